# Simulator command lines for the testbench's four-state runs

SIM_EXE ?= poppy

# One run: $(1) file list, $(2) bench top, $(3) seed, $(4) plusargs
sim_run = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) $(4)

# Netlist runs: the kit's cell models without their timing, from X.
# $(1) file list, $(2) bench top
sim_netlist = $(call sim_run,$(1),$(2),1,-nospecify --timescale 1ns/1ps)
