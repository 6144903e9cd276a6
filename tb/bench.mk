# Testbench: two-state runs in Verilator, as sign-off runs them, and a
# four-state run in the simulator of tools/sim.mk

include tools/sim.mk

BENCH_DIR = build/tb
BENCH_TESTS = workload latency chains race full reset_table reset_mid config backpressure tailcall e1
TEST ?= all
SEED ?= 1
BENCH_JOBS ?= 4
BENCH_PERIOD = 1.176

bench_json = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/bianca_disp.json)
BENCH_SOURCES = $(wildcard sim/*.v) $(call bench_json)
BENCH_RUNS = $(if $(filter all,$(TEST)),$(BENCH_TESTS),$(TEST))

VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                  --top-module tb -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS)

.PHONY: bench bench-fourstate
$(BENCH_DIR)/obj/Vtb: $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/obj -o Vtb $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# A run passes on a last line of BENCH PASS; a failure listed in signoff/pending is known
bench: $(BENCH_DIR)/obj/Vtb
	@status=0; for test in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Vtb +test=$$test +seed=$(SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$test.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  grep '^FIGURE' $(BENCH_DIR)/$$test.log | sed 's/^/    /'; \
	  if [ "$$(grep -v '^- \|^FIGURE' $(BENCH_DIR)/$$test.log | tail -1)" = "BENCH PASS" ]; then \
	    printf '%-14s pass  %5.1f s\n' $$test $$seconds; \
	  elif grep -q "^bianca_disp:bench:run/test=$$test " signoff/pending; then \
	    printf '%-14s known %5.1f s  (signoff/pending)\n' $$test $$seconds; \
	  else \
	    printf '%-14s FAIL  %5.1f s  see %s\n' $$test $$seconds $(BENCH_DIR)/$$test.log; status=1; \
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
