# Testbench: two-state runs in Verilator, as sign-off runs them, and a
# four-state run in the simulator of tools/sim.mk

include tools/sim.mk

BENCH_DIR = build/tb
BENCH_TESTS = workload latency chains race full reset_table reset_mid config backpressure tailcall occupancy e1
TEST ?= all
SEED ?= 1
BENCH_JOBS ?= 4
BENCH_PERIOD = 1.176

bench_json = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/bianca_disp.json)
BENCH_SOURCES = $(wildcard sim/*.v) $(call bench_json)
BENCH_RUNS = $(if $(filter all,$(TEST)),$(BENCH_TESTS),$(TEST))

# The probes inside the shards, which the sign-off builds leave out
BENCH_DEFINES = +define+BENCH_PROBES

VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                  --top-module tb -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) $(BENCH_DEFINES)

.PHONY: bench bench-fourstate bench-depth
$(BENCH_DIR)/obj/Vtb: $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/obj -o Vtb $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# A run passes on a last line of BENCH PASS with both occupancy peaks
# printed; a failure listed in signoff/pending is known
bench: $(BENCH_DIR)/obj/Vtb
	@status=0; for test in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Vtb +test=$$test +seed=$(SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	  peaks=$$(grep -c '^FIGURE park_queue_peak \|^FIGURE write_buffer_peak ' $$log); \
	  if [ "$$(grep -v '^- \|^FIGURE' $$log | tail -1)" = "BENCH PASS" ] && [ "$$peaks" = 2 ]; then \
	    printf '%-14s pass  %5.1f s\n' $$test $$seconds; \
	  elif grep -q "^bianca_disp:bench:run/test=$$test " signoff/pending; then \
	    printf '%-14s known %5.1f s  (signoff/pending)\n' $$test $$seconds; \
	  elif [ "$$peaks" != 2 ]; then \
	    printf '%-14s FAIL  %5.1f s  no occupancy peaks, see %s\n' $$test $$seconds $$log; status=1; \
	  else \
	    printf '%-14s FAIL  %5.1f s  see %s\n' $$test $$seconds $$log; status=1; \
	  fi; \
	done; exit $$status

# Four-state run of one test from an unknown start
$(BENCH_DIR)/fourstate.f: $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_SOURCES) > $@

bench-fourstate: $(BENCH_DIR)/fourstate.f
	$(call sim_run,$(BENCH_DIR)/fourstate.f,tb,$(SEED),+test=$(if $(filter all,$(TEST)),latency,$(TEST)) +period_ns=$(BENCH_PERIOD)) \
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

# The copies run one short test, so their C++ is compiled without
# optimization, in about a fifth of the time
DEPTH_BUILD_FLAGS = -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(DEPTH_DIR)/%/obj/Vtb: $(BENCH_SOURCES) tb/bench.mk
	@rm -rf $(DEPTH_DIR)/$* && mkdir -p $(DEPTH_DIR)/$*
	@cp -r rtl $(DEPTH_DIR)/$*/rtl
	@sed -i 's/^\( *parameter $(DEPTH_PARAMETER_$*) *= *\)[0-9][0-9]*/\12/' $(DEPTH_DIR)/$*/rtl/shard/$(DEPTH_FILE_$*)
	@test "$$(diff rtl/shard/$(DEPTH_FILE_$*) $(DEPTH_DIR)/$*/rtl/shard/$(DEPTH_FILE_$*) | grep -c '^>')" = 1 \
	  && grep -q '^ *parameter $(DEPTH_PARAMETER_$*) *= *2\b' $(DEPTH_DIR)/$*/rtl/shard/$(DEPTH_FILE_$*) \
	  || { echo "bench-depth: $(DEPTH_PARAMETER_$*) not set to 2 in the copy of $(DEPTH_FILE_$*)"; exit 1; }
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
