# Tool commands of the flow

SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= laypnr
EQUIV_EXE ?= eqcheck

FLOW_THREADS ?= 8
# Cores to pin tool runs to (for example 7-14), or empty
FLOW_CPUS ?=
PIN_CPUS = $(if $(FLOW_CPUS),taskset -c $(FLOW_CPUS))

# Layout options and hooks of the layout tool. The skew bound and slew aim
# of its tree builder take the flow's settings.
CTS_TOOL_ARGS = -max_skew $(CLOCK_MAX_SKEW) -max_slew $(CLOCK_MAX_SLEW)
ROUTE_REPAIR_HOOK = tools/hooks/route_repair.tcl
ROUTE_CHECK_HOOK = tools/hooks/route_check.tcl
# Settings of the layout tool for one level, sourced by its floorplan
# script and kept in its database: the top's repairs buffer only for the
# limits, not against switching neighbours
LAYOUT_SETTINGS_bianca_disp = tools/hooks/top_settings.tcl
LAYOUT_SETTINGS_HOOK = $(LAYOUT_SETTINGS_$(DESIGN_NAME))
export CTS_TOOL_ARGS ROUTE_REPAIR_HOOK ROUTE_CHECK_HOOK LAYOUT_SETTINGS_HOOK

# Synthesis of one level: $(1) top, $(2) sources, $(3) black boxes, $(4) SDC,
# $(5) output folder
define run_synthesis
	mkdir -p $(5)
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_BLACKBOX='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_DIR='$(5)' SYNTH_LIBS='$(SYNTH_LIB_FILES) $(MACRO_LIBS)' \
	SYNTH_DONT_USE='$(DONT_USE_CELLS)' FLOW_THREADS=$(FLOW_THREADS) \
	$(PIN_CPUS) $(SYNTH_EXE) --run-record $(5)/run.json tools/synth.tcl > $(5)/synth.log 2>&1 \
	  || { tail -30 $(5)/synth.log; exit 1; }
endef

# One layout stage: $(1) script, $(2) log
define run_layout
	$(PIN_CPUS) $(LAYOUT_EXE) -exit -no_splash -threads $(FLOW_THREADS) -log $(2) $(1) > /dev/null 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# Equivalence of a layout netlist with the RTL: $(1) top, $(2) netlist,
# $(3) synthesis stages, $(4) work folder, $(5) sources, $(6) black boxes
define run_equivalence
	mkdir -p $(4)
	SS_LIB_FILES='$(SS_LIB_FILES)' MACRO_LIBS='$(MACRO_LIBS)' FLOW_THREADS=$(FLOW_THREADS) \
	EQUIV_BLACKBOX='$(6)' SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) \
	$(PIN_CPUS) tools/equiv.sh $(1) $(2) $(3) $(4) $(5) > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
	tail -1 $(4).log
endef

# Mutant proofs: the equivalence tool's run on each mutated copy
PROOF_TOOLS = SS_LIB_FILES='$(SS_LIB_FILES)' FLOW_THREADS=$(FLOW_THREADS) SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE)
