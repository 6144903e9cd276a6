# Testbench: two-state runs in Verilator, as sign-off runs them, and a
# four-state run in the simulator of tools/sim.mk

include tools/sim.mk

BENCH_DIR = build/tb
BENCH_TESTS = workload latency chains race full reset_table reset_mid config backpressure tailcall occupancy e1 \
              lane_share engine_share lone_result lane_turn throughput reset_edge
TEST ?= all
SEED ?= 1
BENCH_JOBS ?= 4
BENCH_PERIOD = 1.176

bench_json = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/bianca_disp.json)
BENCH_SOURCES = $(wildcard sim/*.v) $(call bench_json)
BENCH_RUNS = $(if $(filter all,$(TEST)),$(BENCH_TESTS),$(TEST))

# Folder that holds the rtl/ and sim/ trees to build, for example a patched
# copy. BENCH_ECO=1 marks ECO 1's RTL: the runs get +eco1, and signoff/pending
# no longer excuses a failing run.
BENCH_RTL_ROOT ?= .
BENCH_ECO ?=
bench_root = $(if $(filter .,$(BENCH_RTL_ROOT)),$(1),$(patsubst sim/%,$(BENCH_RTL_ROOT)/sim/%,$(patsubst rtl/%,$(BENCH_RTL_ROOT)/rtl/%,$(1))))
BENCH_BUILD_SOURCES = $(call bench_root,$(BENCH_SOURCES))
BENCH_PLUSARGS = $(if $(BENCH_ECO), +eco1)
BENCH_PENDING = $(if $(BENCH_ECO),/dev/null,signoff/pending)

# The probes inside the shards, which the sign-off builds leave out
BENCH_DEFINES = +define+BENCH_PROBES

VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                  --top-module tb -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) $(BENCH_DEFINES)

.PHONY: bench bench-fourstate bench-depth bench-mutants
$(BENCH_DIR)/obj/Vtb: $(BENCH_BUILD_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/obj -o Vtb $(BENCH_BUILD_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# A run passes on a last line of BENCH PASS with both occupancy peaks
# printed; a failure listed in signoff/pending is known
bench: $(BENCH_DIR)/obj/Vtb
	@status=0; for test in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Vtb +test=$$test +seed=$(SEED) +period_ns=$(BENCH_PERIOD)$(BENCH_PLUSARGS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	  peaks=$$(grep -c '^FIGURE park_queue_peak \|^FIGURE write_buffer_peak ' $$log); \
	  if [ "$$(grep -v '^- \|^FIGURE' $$log | tail -1)" = "BENCH PASS" ] && [ "$$peaks" = 2 ]; then \
	    printf '%-14s pass  %5.1f s\n' $$test $$seconds; \
	  elif grep -q "^bianca_disp:bench:run/test=$$test " $(BENCH_PENDING); then \
	    printf '%-14s known %5.1f s  (signoff/pending)\n' $$test $$seconds; \
	  elif [ "$$peaks" != 2 ]; then \
	    printf '%-14s FAIL  %5.1f s  no occupancy peaks, see %s\n' $$test $$seconds $$log; status=1; \
	  else \
	    printf '%-14s FAIL  %5.1f s  see %s\n' $$test $$seconds $$log; status=1; \
	  fi; \
	done; exit $$status

# Four-state run of one test from an unknown start
$(BENCH_DIR)/fourstate.f: $(BENCH_BUILD_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_BUILD_SOURCES) > $@

bench-fourstate: $(BENCH_DIR)/fourstate.f
	$(call sim_run,$(BENCH_DIR)/fourstate.f,tb,$(SEED),+test=$(if $(filter all,$(TEST)),latency,$(TEST)) +period_ns=$(BENCH_PERIOD)$(BENCH_PLUSARGS)) \
	  > $(BENCH_DIR)/fourstate.log 2>&1; grep '^FIGURE\|^ERROR\|^BENCH' $(BENCH_DIR)/fourstate.log; \
	  test "$$(grep -v '^FIGURE' $(BENCH_DIR)/fourstate.log | tail -1)" = "BENCH PASS"

# Occupancy bounds seen to fail: the occupancy run on a copy of the RTL with
# one park-queue register fewer, on one with one write-buffer entry fewer,
# and on the RTL as it is
DEPTH_DIR = $(BENCH_DIR)/depth
DEPTH_FILE_queue = park_store.v
DEPTH_PARAMETER_queue = QUEUE_DEPTH
DEPTH_FILE_buffer = bank_sched.v
DEPTH_PARAMETER_buffer = DEPTH
depth_default = $(shell sed -n 's/^ *parameter $(1) *= *\([0-9]*\).*/\1/p' rtl/shard/$(2))
QUEUE_BOUND = $(call depth_default,QUEUE_DEPTH,park_store.v)
BUFFER_BOUND = $(call depth_default,DEPTH,bank_sched.v)
DEPTH_SHORT_queue = $(shell expr $(QUEUE_BOUND) - 1)
DEPTH_SHORT_buffer = $(shell expr $(BUFFER_BOUND) - 1)

# The copies run one short test, so their C++ is compiled without
# optimization, in about a fifth of the time
DEPTH_BUILD_FLAGS = -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(DEPTH_DIR)/%/obj/Vtb: $(BENCH_SOURCES) tb/bench.mk
	@rm -rf $(DEPTH_DIR)/$* && mkdir -p $(DEPTH_DIR)/$*
	@cp -r rtl $(DEPTH_DIR)/$*/rtl
	@sed -i 's/^\( *parameter $(DEPTH_PARAMETER_$*) *= *\)[0-9][0-9]*/\1$(DEPTH_SHORT_$*)/' $(DEPTH_DIR)/$*/rtl/shard/$(DEPTH_FILE_$*)
	@test "$$(diff rtl/shard/$(DEPTH_FILE_$*) $(DEPTH_DIR)/$*/rtl/shard/$(DEPTH_FILE_$*) | grep -c '^>')" = 1 \
	  && grep -q '^ *parameter $(DEPTH_PARAMETER_$*) *= *$(DEPTH_SHORT_$*)\b' $(DEPTH_DIR)/$*/rtl/shard/$(DEPTH_FILE_$*) \
	  || { echo "bench-depth: $(DEPTH_PARAMETER_$*) not set to $(DEPTH_SHORT_$*) in the copy of $(DEPTH_FILE_$*)"; exit 1; }
	$(VERILATOR) $(VERILATOR_FLAGS) $(DEPTH_BUILD_FLAGS) -Mdir $(DEPTH_DIR)/$*/obj -o Vtb \
	  $(patsubst rtl/%,$(DEPTH_DIR)/$*/rtl/%,$(BENCH_SOURCES)) > $(DEPTH_DIR)/$*/build.log 2>&1 \
	  || { tail -30 $(DEPTH_DIR)/$*/build.log; exit 1; }

bench-depth: $(BENCH_DIR)/obj/Vtb $(DEPTH_DIR)/queue/obj/Vtb $(DEPTH_DIR)/buffer/obj/Vtb
	@status=0; \
	for copy in rtl queue buffer; do \
	  if [ $$copy = rtl ]; then program=$(BENCH_DIR)/obj/Vtb; else program=$(DEPTH_DIR)/$$copy/obj/Vtb; fi; \
	  log=$(DEPTH_DIR)/$$copy.log; \
	  $$program +test=occupancy +seed=$(SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -v '^- \|^FIGURE' $$log | tail -1); \
	  first=$$(grep -m1 '^ERROR' $$log); \
	  queue=$$(sed -n 's/^FIGURE park_queue_peak //p' $$log); \
	  buffer=$$(sed -n 's/^FIGURE write_buffer_peak //p' $$log); \
	  case $$copy in \
	    rtl)    expect="BENCH PASS and peaks of $(QUEUE_BOUND) and $(BUFFER_BOUND)"; \
	            [ "$$verdict" = "BENCH PASS" ] && [ -n "$$queue" ] && [ "$$queue" = "$(QUEUE_BOUND)" ] \
	              && [ -n "$$buffer" ] && [ "$$buffer" = "$(BUFFER_BOUND)" ]; ok=$$? ;; \
	    queue)  expect="the park write queue assertion first"; \
	            case "$$first" in *"occupancy: the park write queue of shard"*"QUEUE_DEPTH)") ok=0 ;; *) ok=1 ;; esac; \
	            case "$$verdict" in "BENCH FAIL"*) ;; *) ok=1 ;; esac ;; \
	    buffer) expect="the write buffer assertion first"; \
	            case "$$first" in *"occupancy: the write buffer of shard"*"(DEPTH)") ok=0 ;; *) ok=1 ;; esac; \
	            case "$$verdict" in "BENCH FAIL"*) ;; *) ok=1 ;; esac ;; \
	  esac; \
	  if [ $$ok = 0 ]; then result=pass; else result=FAIL; status=1; fi; \
	  printf '%-7s %-5s expected %s; peaks %s and %s, %s\n' $$copy $$result "$$expect" "$${queue:-none}" "$${buffer:-none}" "$$verdict"; \
	  [ -n "$$first" ] && echo "        $$first"; \
	done; exit $$status

# Mutants that the sign-off's mutation analysis once left alive, each killed
# by a directed run: a copy of the RTL with one line rewritten by sed, run on
# its test. The copies and the unchanged RTL are built without the probes, as
# the sign-off builds the bench, so a kill must come from the ports. A new
# mutant needs a name in MUTANTS and the five variables below, its error
# being one word that the first error of its run must contain.
MUTANT_DIR = $(BENCH_DIR)/mutants
MUTANTS = m31 t108

# Bit 0 of bank 1's next count inverted in the write-back room rule
MUTANT_FILE_m31 = rtl/shard/flow_shard.v
MUTANT_FROM_m31 = buffer_count_next\[b\*3 +: 3\] + accepted
MUTANT_TO_m31 = (buffer_count_next[b*3 +: 3] ^ {2'd0, b == 1}) + accepted
MUTANT_TEST_m31 = occupancy
MUTANT_ERROR_m31 = context

# Lane 1 hands the turn back to lane 0 when both lanes issue
MUTANT_FILE_t108 = rtl/shard/issue_ctrl.v
MUTANT_FROM_t108 = go1 \& lane0_valid \& ~go0
MUTANT_TO_t108 = go1 \& lane0_valid \& 1'b1
MUTANT_TEST_t108 = lane_turn
MUTANT_ERROR_t108 = turn

MUTANT_FLAGS = $(filter-out $(BENCH_DEFINES),$(VERILATOR_FLAGS)) $(DEPTH_BUILD_FLAGS)
mutant_sources = $(call bench_root,$(filter sim/%,$(BENCH_SOURCES))) \
                 $(patsubst rtl/%,$(1)/rtl/%,$(filter-out sim/%,$(BENCH_SOURCES)))

$(MUTANT_DIR)/rtl/obj/Vtb: $(BENCH_BUILD_SOURCES) tb/bench.mk
	@mkdir -p $(MUTANT_DIR)/rtl
	$(VERILATOR) $(MUTANT_FLAGS) -Mdir $(MUTANT_DIR)/rtl/obj -o Vtb $(BENCH_BUILD_SOURCES) \
	  > $(MUTANT_DIR)/rtl/build.log 2>&1 || { tail -30 $(MUTANT_DIR)/rtl/build.log; exit 1; }

$(MUTANT_DIR)/%/obj/Vtb: $(BENCH_BUILD_SOURCES) tb/bench.mk
	@rm -rf $(MUTANT_DIR)/$* && mkdir -p $(MUTANT_DIR)/$*
	@cp -r $(BENCH_RTL_ROOT)/rtl $(MUTANT_DIR)/$*/rtl
	@sed -i "s/$(MUTANT_FROM_$*)/$(MUTANT_TO_$*)/" $(MUTANT_DIR)/$*/$(MUTANT_FILE_$*)
	@test "$$(diff $(BENCH_RTL_ROOT)/$(MUTANT_FILE_$*) $(MUTANT_DIR)/$*/$(MUTANT_FILE_$*) | grep -c '^>')" = 1 \
	  || { echo "bench-mutants: the pattern of $* does not match exactly one line of $(MUTANT_FILE_$*)"; exit 1; }
	$(VERILATOR) $(MUTANT_FLAGS) -Mdir $(MUTANT_DIR)/$*/obj -o Vtb $(call mutant_sources,$(MUTANT_DIR)/$*) \
	  > $(MUTANT_DIR)/$*/build.log 2>&1 || { tail -30 $(MUTANT_DIR)/$*/build.log; exit 1; }

# Each mutant must fail with its error from the ports first, and the
# unchanged RTL must pass every test that the mutants use
bench-mutants: $(MUTANT_DIR)/rtl/obj/Vtb $(foreach mutant,$(MUTANTS),$(MUTANT_DIR)/$(mutant)/obj/Vtb)
	@status=0; \
	for run in $(foreach mutant,$(MUTANTS),$(mutant):$(MUTANT_TEST_$(mutant)):$(MUTANT_ERROR_$(mutant))) \
	           $(addprefix rtl:,$(sort $(foreach mutant,$(MUTANTS),$(MUTANT_TEST_$(mutant))))); do \
	  copy=$${run%%:*}; rest=$${run#*:}; test=$${rest%%:*}; error=$${rest#*:}; \
	  log=$(MUTANT_DIR)/$$copy-$$test.log; \
	  $(MUTANT_DIR)/$$copy/obj/Vtb +test=$$test +seed=$(SEED) +period_ns=$(BENCH_PERIOD)$(BENCH_PLUSARGS) > $$log 2>&1; \
	  verdict=$$(grep -v '^- \|^FIGURE' $$log | tail -1); \
	  first=$$(grep -m1 '^ERROR' $$log); \
	  if [ $$copy = rtl ]; then \
	    expect="BENCH PASS"; \
	    [ "$$verdict" = "BENCH PASS" ]; ok=$$?; \
	  else \
	    expect="BENCH FAIL, first a port error with '$$error'"; \
	    case "$$first" in *"): bench: "*) ok=1 ;; *"$$error"*) ok=0 ;; *) ok=1 ;; esac; \
	    case "$$verdict" in "BENCH FAIL"*) ;; *) ok=1 ;; esac; \
	  fi; \
	  if [ $$ok = 0 ]; then result=pass; else result=FAIL; status=1; fi; \
	  printf '%-7s %-5s %-10s expected %s; %s\n' $$copy $$result $$test "$$expect" "$$verdict"; \
	  [ -n "$$first" ] && echo "        $$first"; \
	done; exit $$status

# The conditions on the chain table's slots under which mutant 107 is proved
# (tests/proofs/m107): every run of the bench under the monitor of
# tests/proofs/m107/chain_monitor.sv, then copies of the RTL that break one
# condition each, which must fail it first. The unchanged RTL must meet every
# condition in every run, and the runs together must meet the two slot
# conditions often.
CHAIN_DIR = $(BENCH_DIR)/chain
CHAIN_MONITOR = tests/proofs/m107/chain_monitor.sv
CHAIN_FLAGS = $(filter-out --top-module tb,$(VERILATOR_FLAGS)) --top-module chain_monitor
CHAIN_COPIES = release two_slots
CHAIN_TEST = chains

# A released record issued with the entry next to its own
CHAIN_FILE_release = rtl/shard/issue_ctrl.v
CHAIN_FROM_release = s0_entry    <= release_entry;
CHAIN_TO_release = s0_entry    <= release_entry ^ 5'd1;
# Lane 1 issued in the bank of lane 0
CHAIN_FILE_two_slots = rtl/shard/issue_ctrl.v
CHAIN_FROM_two_slots = \& ~(go0_a \& (bank1 == bank0))
CHAIN_TO_two_slots = \& 1'b1

$(CHAIN_DIR)/rtl/obj/Vtb: $(BENCH_BUILD_SOURCES) $(CHAIN_MONITOR) tb/bench.mk
	@mkdir -p $(CHAIN_DIR)/rtl
	$(VERILATOR) $(CHAIN_FLAGS) -Mdir $(CHAIN_DIR)/rtl/obj -o Vtb $(BENCH_BUILD_SOURCES) $(CHAIN_MONITOR) \
	  > $(CHAIN_DIR)/rtl/build.log 2>&1 || { tail -30 $(CHAIN_DIR)/rtl/build.log; exit 1; }

$(CHAIN_DIR)/%/obj/Vtb: $(BENCH_BUILD_SOURCES) $(CHAIN_MONITOR) tb/bench.mk
	@rm -rf $(CHAIN_DIR)/$* && mkdir -p $(CHAIN_DIR)/$*
	@cp -r $(BENCH_RTL_ROOT)/rtl $(CHAIN_DIR)/$*/rtl
	@sed -i "s/$(CHAIN_FROM_$*)/$(CHAIN_TO_$*)/" $(CHAIN_DIR)/$*/$(CHAIN_FILE_$*)
	@test "$$(diff $(BENCH_RTL_ROOT)/$(CHAIN_FILE_$*) $(CHAIN_DIR)/$*/$(CHAIN_FILE_$*) | grep -c '^>')" = 1 \
	  || { echo "bench-chain: the pattern of $* does not match exactly one line of $(CHAIN_FILE_$*)"; exit 1; }
	$(VERILATOR) $(CHAIN_FLAGS) $(DEPTH_BUILD_FLAGS) -Mdir $(CHAIN_DIR)/$*/obj -o Vtb \
	  $(call mutant_sources,$(CHAIN_DIR)/$*) $(CHAIN_MONITOR) \
	  > $(CHAIN_DIR)/$*/build.log 2>&1 || { tail -30 $(CHAIN_DIR)/$*/build.log; exit 1; }

.PHONY: bench-chain
bench-chain: $(CHAIN_DIR)/rtl/obj/Vtb $(foreach copy,$(CHAIN_COPIES),$(CHAIN_DIR)/$(copy)/obj/Vtb)
	@status=0; two=0; releases=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(CHAIN_DIR)/rtl-$$test.log; \
	  $(CHAIN_DIR)/rtl/obj/Vtb +test=$$test +seed=$(SEED) +period_ns=$(BENCH_PERIOD)$(BENCH_PLUSARGS) > $$log 2>&1; \
	  verdict=$$(grep -v '^- \|^FIGURE' $$log | tail -1); \
	  errors=$$(sed -n 's/^FIGURE chain_condition_errors //p' $$log); \
	  run_two=$$(sed -n 's/^FIGURE chain_two_slots_shard[0-3] //p' $$log | paste -sd+ | bc); \
	  run_releases=$$(sed -n 's/^FIGURE chain_releases_shard[0-3] //p' $$log | paste -sd+ | bc); \
	  two=$$((two + $${run_two:-0})); releases=$$((releases + $${run_releases:-0})); \
	  if [ "$$errors" = 0 ] && { [ "$$verdict" = "BENCH PASS" ] || grep -q "^bianca_disp:bench:run/test=$$test " $(BENCH_PENDING); }; then \
	    result=pass; else result=FAIL; status=1; fi; \
	  printf 'rtl       %-5s %-12s condition errors %s, two slots %s, releases %s; %s\n' \
	    $$result $$test "$${errors:-none}" "$${run_two:-none}" "$${run_releases:-none}" "$$verdict"; \
	done; \
	if [ $$two -gt 0 ] && [ $$releases -gt 0 ]; then result=pass; else result=FAIL; status=1; fi; \
	printf 'rtl       %-5s all runs: two slots met %s times, releases %s times\n' $$result $$two $$releases; \
	for copy in $(CHAIN_COPIES); do \
	  log=$(CHAIN_DIR)/$$copy-$(CHAIN_TEST).log; \
	  $(CHAIN_DIR)/$$copy/obj/Vtb +test=$(CHAIN_TEST) +seed=$(SEED) +period_ns=$(BENCH_PERIOD)$(BENCH_PLUSARGS) > $$log 2>&1; \
	  first=$$(grep -m1 '^ERROR' $$log); \
	  want=$$(echo $$copy | tr _ ' '); \
	  case "$$first" in *"chain condition $$want:"*) result=pass ;; *) result=FAIL; status=1 ;; esac; \
	  printf '%-9s %-5s %-12s expected the condition %s to fail first\n' $$copy $$result $(CHAIN_TEST) "$$want"; \
	  [ -n "$$first" ] && echo "        $$first"; \
	done; exit $$status
