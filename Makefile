# Bianca-DISP build: synthesis and layout of the flow shard and the top

include tools/tools.mk
-include tb/bench.mk
-include model/model.mk
include scripts/analysis.mk

FLOW_HOME ?= /opt/orfs/flow
include flow/asap7.mk

BUILD = build/flow
SUMS = $(BUILD)/sums

.DEFAULT_GOAL := all
.PHONY: all FORCE
all: top-dplace

# Content sums: a stamp changes only when its file does, so that stages
# rerun on edits and not on dates
sums = $(addprefix $(SUMS)/,$(addsuffix .md5,$(1)))
$(SUMS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

# RTL of each level, as the design files list it
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
SHARD_FILES ?= $(or $(call design_files,flow_shard),$(wildcard rtl/common/*.v rtl/shard/*.v))
TOP_FILES ?= $(or $(call design_files,bianca_disp),$(wildcard rtl/common/*.v rtl/shard/*.v rtl/top/*.v))

# Level targets: shard-STAGE and top-STAGE run one level up to that stage
STAGES = synth floorplan scan pdn place repair dplace cts groute droute final gds abstract equiv-final
.PHONY: $(addprefix shard-,$(STAGES)) $(addprefix top-,$(STAGES))
$(addprefix shard-,$(STAGES)): shard-%:
	$(MAKE) LEVEL=flow_shard level-$*
$(addprefix top-,$(STAGES)): top-%: shard-abstract shard-gds
	$(MAKE) LEVEL=bianca_disp level-$*

# Own checks on the placed and routed levels
OPENROAD_EXE ?= openroad
PYTHON ?= python3
export TECH_LEF SC_LEF MACRO_LEFS SS_LIB_FILES FF_LIB_FILES MACRO_LIBS
.PHONY: check-floorplan check-floorplan-shard count-cells
check-floorplan-shard check-floorplan: export SC_LEF = $(ALL_SC_LEF)
check-floorplan-shard:
	LEVEL=flow_shard PLACED_DEF=$(BUILD)/flow_shard/6_dplace.def BLOCK_LEFS= \
	  $(OPENROAD_EXE) -exit -no_splash scripts/check_floorplan.tcl
check-floorplan: check-floorplan-shard
	LEVEL=bianca_disp PLACED_DEF=$(BUILD)/bianca_disp/6_dplace.def BLOCK_LEFS=$(BUILD)/flow_shard/abstract/flow_shard.lef \
	  $(OPENROAD_EXE) -exit -no_splash scripts/check_floorplan.tcl
count-cells:
	$(PYTHON) scripts/count_cells.py $(BUILD)/flow_shard/final.def $(BUILD)/bianca_disp/final.def

# Pictures of both levels: placed, routed, the top's congestion after
# global routing, and a small routed top without its supply grid
SHARD_LEF_VIEW = $(BUILD)/flow_shard/abstract/flow_shard.lef
picture = PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_WIDTH=$(4) BLOCK_LEFS='$(5)' \
  $(OPENROAD_EXE) -exit -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }
.PHONY: pictures
pictures: export SC_LEF = $(ALL_SC_LEF)
pictures: export QT_QPA_PLATFORM = offscreen
pictures:
	$(call picture,$(BUILD)/flow_shard/6_dplace.def,runs/flow_shard_placed.png,placed,1600,)
	$(call picture,$(BUILD)/bianca_disp/6_dplace.def,runs/bianca_disp_placed.png,placed,1600,$(SHARD_LEF_VIEW))
	$(call picture,$(BUILD)/flow_shard/final.def,runs/flow_shard_routed.png,routed,1600,)
	$(call picture,$(BUILD)/bianca_disp/final.def,runs/bianca_disp_routed.png,routed,1600,$(SHARD_LEF_VIEW))
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(BUILD)/bianca_disp/final.def > $(BUILD)/bianca_disp/final_signal.def
	$(call picture,$(BUILD)/bianca_disp/final_signal.def,runs/bianca_disp_small.png,routed,640,$(SHARD_LEF_VIEW))
	klayout -zz -r flow/congestion_picture.py -rd def=$(BUILD)/bianca_disp/8_groute.def \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd lefs='$(abspath $(TECH_LEF) $(ALL_SC_LEF) $(MACRO_LEFS) $(SHARD_LEF_VIEW))' \
	  -rd report=$(BUILD)/bianca_disp/reports/8_congestion_final.rpt -rd out=runs/bianca_disp_congestion.png

# Flat timing of both routed levels: clock insertion and skew at SS and FF,
# then setup and hold in each mode at each corner
FLAT_DIR = $(BUILD)/flat
FLAT_MODES = func shift
flat_run = mkdir -p $(FLAT_DIR) && FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_TABLE=$(4:.log=.tsv) $(call run_layout,$(3),$(4)); \
  status=$$?; grep -h '^flat ' $(4); exit $$status
.PHONY: flat-clock flat-timing flat
flat-clock flat-timing: ASAP7_USE_VT = RVT LVT SLVT
flat-clock flat-timing: export SC_LEF = $(ALL_SC_LEF)
flat-clock flat-timing: export TOP_NETLIST = $(BUILD)/bianca_disp/final.v
flat-clock flat-timing: export TOP_SPEF = $(BUILD)/bianca_disp/final.spef
flat-clock flat-timing: export SHARD_NETLIST = $(BUILD)/flow_shard/final.v
flat-clock flat-timing: export SHARD_SPEF = $(BUILD)/flow_shard/final.spef
flat-clock:
	@status=0; for corner in SS FF; do \
	  ( $(call flat_run,$$corner,func,scripts/flat_clock.tcl,$(FLAT_DIR)/clock_$$corner.log) ) || status=1; \
	done; exit $$status
flat-timing:
	@status=0; for mode in $(FLAT_MODES); do for corner in SS FF; do \
	  ( $(call flat_run,$$corner,$$mode,scripts/flat_timing.tcl,$(FLAT_DIR)/timing_$${mode}_$$corner.log) ) || status=1; \
	done; done; exit $$status
flat: flat-clock flat-timing

# Own checks on the routed netlists: scan chains, scan shift and reset from
# an unknown state, each over both levels. Logs and one result line a level
# go to build/netsim/LEVEL/.
NETSIM_DIR = build/netsim
NETSIM_SHARD ?= $(BUILD)/flow_shard/final.v
NETSIM_TOP ?= $(BUILD)/bianca_disp/final.v
NETSIM_TIMEOUT ?= 1800
NETSIM_MEMORIES = sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeregfile_64x64.v
netsim_netlists = $(if $(filter bianca_disp,$(1)),$(NETSIM_SHARD) $(NETSIM_TOP),$(NETSIM_SHARD))
netsim_chains = $(if $(filter bianca_disp,$(1)),$(NETSIM_TOP) --block $(NETSIM_SHARD) --chains 36 --block-chains 8,$(NETSIM_SHARD) --chains 8)

# The kit models its cells in RVT only. The LVT and SLVT twins are renamed
# copies, and every flavour of ICGx1 takes the project's clock gate model.
KIT_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
NETSIM_CELLS = $(NETSIM_DIR)/cells.v
$(NETSIM_CELLS): $(KIT_CELL_MODELS) sim/ICGx1_ASAP7_75t_R.v Makefile
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(dir $@)
	@for flavour in R L SL; do \
	  sed -e "s/^\(module [A-Za-z0-9_]*_ASAP7_75t_\)R\b/\1$$flavour/" -e '/^module ICGx1_ASAP7_75t_/,/^endmodule/d' $(KIT_CELL_MODELS) || exit 1; \
	  sed "s/\bICGx1_ASAP7_75t_R\b/ICGx1_ASAP7_75t_$$flavour/" sim/ICGx1_ASAP7_75t_R.v || exit 1; \
	done > $@.new && mv $@.new $@

# One check of one level: $(1) level, $(2) check, $(3) command. The result
# is the last PASS or FAIL line of the log, and a run without one fails on
# the log's last line.
define netsim_step
( dir=$(NETSIM_DIR)/$(1); mkdir -p $$dir; start=$$(date +%s); \
  ( $(3) ) > $$dir/$(2).log 2>&1; code=$$?; \
  last=$$(grep -E '^(PASS|FAIL) ' $$dir/$(2).log | tail -1); \
  if [ $$code -eq 0 ] && [ "$${last%% *}" = PASS ]; then verdict=PASS; else verdict=FAIL; fi; \
  [ -z "$$last" ] && last="FAIL $$(grep -v '^ *$$' $$dir/$(2).log | tail -1)"; \
  [ $$verdict = FAIL ] && [ "$${last%% *}" = PASS ] && last="FAIL after $$last"; \
  [ $$code -eq 124 ] && last="FAIL timed out after $(NETSIM_TIMEOUT) s"; \
  printf '%-12s %-14s %s  %s (exit %s, %s s)\n' $(1) $(2) $$verdict "$${last#* }" $$code $$(( $$(date +%s) - start )) \
    | tee $$dir/$(2).result; \
  [ $$verdict = PASS ] )
endef

netsim_sim = printf '%s\n' $(NETSIM_CELLS) $(NETSIM_MEMORIES) $(call netsim_netlists,$(1)) $(NETSIM_DIR)/$(1)/$(2)_tb.sv > $(NETSIM_DIR)/$(1)/$(2).f \
  && $(PIN_CPUS) timeout $(NETSIM_TIMEOUT) $(call sim_netlist,$(NETSIM_DIR)/$(1)/$(2).f,netsim_$(2))

.PHONY: scan-chains scan-shift netlist-reset netsim
netsim_report = $(PYTHON) scripts/scan_chains.py $(call netsim_chains,$(1)) --json $(NETSIM_DIR)/$(1)/chains.json
scan-chains:
	@status=0; \
	$(call netsim_step,flow_shard,scan-chains,$(call netsim_report,flow_shard)) || status=1; \
	$(call netsim_step,bianca_disp,scan-chains,$(call netsim_report,bianca_disp)) || status=1; \
	exit $$status

# The shift bench is written from a fresh chain report of the same netlists
netsim_shift = $(call netsim_report,$(1)) \
  && $(PYTHON) scripts/netsim_bench.py shift $(lastword $(call netsim_netlists,$(1))) --module $(1) \
       --chains $(NETSIM_DIR)/$(1)/chains.json -o $(NETSIM_DIR)/$(1)/shift_tb.sv \
  && $(call netsim_sim,$(1),shift)
scan-shift: $(NETSIM_CELLS)
	@status=0; \
	$(call netsim_step,flow_shard,scan-shift,$(call netsim_shift,flow_shard)) || status=1; \
	$(call netsim_step,bianca_disp,scan-shift,$(call netsim_shift,bianca_disp)) || status=1; \
	exit $$status

netsim_reset = $(PYTHON) scripts/netsim_bench.py reset $(lastword $(call netsim_netlists,$(1))) --module $(1) \
       -o $(NETSIM_DIR)/$(1)/reset_tb.sv \
  && $(call netsim_sim,$(1),reset)
netlist-reset: $(NETSIM_CELLS)
	@status=0; \
	$(call netsim_step,flow_shard,netlist-reset,$(call netsim_reset,flow_shard)) || status=1; \
	$(call netsim_step,bianca_disp,netlist-reset,$(call netsim_reset,bianca_disp)) || status=1; \
	exit $$status

netsim:
	@status=0; \
	$(MAKE) --no-print-directory scan-chains || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory netlist-reset || status=1; \
	exit $$status

# Sign-off: both levels to GDS and ECO 1 on the routed shard, the sign-off
# command on the frozen shard and top, then with the release bars on the
# ECO'd shard and top, and the project's own checks on both hierarchies.
# Every step runs, and the target fails at the end if any step did.
SIGNOFF ?= signoff
SIGNOFF_OUT = build/signoff
# For example SIGNOFF_FLAGS=--record, to write the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
# The ECO configurations run with the release bars, except in a run that
# records figures, which the sign-off command does not combine with them
ECO_RELEASE = $(if $(filter --record,$(SIGNOFF_FLAGS)),,--release)
.PHONY: signoff
signoff:
	$(MAKE) top-gds
	$(MAKE) eco eco-top eco-top-design
	@status=0; \
	$(PIN_CPUS) $(SIGNOFF) run -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) signoff/flow_shard.toml --out $(SIGNOFF_OUT)/flow_shard || status=1; \
	$(PIN_CPUS) $(SIGNOFF) run -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) signoff/bianca_disp.toml --out $(SIGNOFF_OUT)/bianca_disp || status=1; \
	$(PIN_CPUS) $(SIGNOFF) run -j $(FLOW_THREADS) $(ECO_RELEASE) $(SIGNOFF_FLAGS) signoff/flow_shard_eco1.toml --out $(SIGNOFF_OUT)/flow_shard_eco1 || status=1; \
	$(PIN_CPUS) $(SIGNOFF) run -j $(FLOW_THREADS) $(ECO_RELEASE) $(SIGNOFF_FLAGS) signoff/bianca_disp_eco1.toml --out $(SIGNOFF_OUT)/bianca_disp_eco1 || status=1; \
	$(MAKE) flat || status=1; \
	$(MAKE) netsim || status=1; \
	$(MAKE) eco-flat || status=1; \
	$(MAKE) eco-netsim || status=1; \
	$(MAKE) check-floorplan count-cells || status=1; \
	exit $$status

# Mutants that no traffic at the ports can show, proved equal to the design
# from reset on the frozen RTL and on ECO 1's copy, beside one that must differ
PROOF_DIR = build/proofs
.PHONY: mutant-proofs
mutant-proofs: eco-rtl
	@status=0; \
	$(PROOF_TOOLS) $(PIN_CPUS) python3 scripts/mutant_proofs.py --out $(PROOF_DIR)/frozen --root . \
	  --seq-lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib --macro-dir $(LIB_DIR) || status=1; \
	$(PROOF_TOOLS) $(PIN_CPUS) python3 scripts/mutant_proofs.py --out $(PROOF_DIR)/eco1 --root $(ECO_DIR)/rtl \
	  --seq-lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib --macro-dir $(LIB_DIR) shard_m107 || status=1; \
	exit $$status

# Mutant 107 proved at the chain table's ports in two parts with open formal
# tools, and the first of its two slot conditions at the shard, with the
# copies that must fail; at the shard, the second condition broken without
# the interface's write-back rule and a release reached with it, in bounded
# runs (doc/design_review.rst, section Mutant 107). ECO 1 leaves the chain
# table and its clock gate as they are, which the comparison shows, so the
# table's proof stands for both; the shard's runs again on ECO 1's copy.
.PHONY: m107-proof
m107-proof: eco-rtl
	cmp rtl/shard/chain_table.v $(ECO_DIR)/rtl/rtl/shard/chain_table.v
	cmp rtl/common/clock_gate.v $(ECO_DIR)/rtl/rtl/common/clock_gate.v
	@status=0; \
	$(PIN_CPUS) python3 scripts/m107_proof.py --out $(PROOF_DIR)/m107 || status=1; \
	$(PIN_CPUS) python3 scripts/m107_proof.py --out $(PROOF_DIR)/m107_eco1 --root $(ECO_DIR)/rtl slots slots_bad || status=1; \
	exit $$status

# The inductions at the shard under the write-back rule, outside CI: the
# second slot condition, and mutant 107 beside the design at the shard's
# ports, each split into one solver run a source line of assertions, and the
# bounded run of the port comparison on a copy that must differ. In run r28
# some lines gave no answer within 100 minutes each (run record r28).
M107_JOBS ?= 12
.PHONY: m107-induction
m107-induction:
	@status=0; \
	$(PIN_CPUS) python3 scripts/m107_proof.py --out $(PROOF_DIR)/m107_induction --jobs $(M107_JOBS) \
	  --timeout 6000 release shard_rule shard_rule_stuck || status=1; \
	exit $$status

# CI: the shard through global placement, its gate, and its equivalence
.PHONY: ci-flow
ci-flow:
	$(MAKE) LEVEL=flow_shard level-place level-check level-equiv

ifneq ($(LEVEL),)
include flow/$(LEVEL).mk

LEVEL_DIR = $(BUILD)/$(LEVEL)
NETLIST = $(LEVEL_DIR)/synth/netlist.v
RESULTS_DIR = $(LEVEL_DIR)
REPORTS_DIR = $(LEVEL_DIR)/reports
LOG_DIR = $(LEVEL_DIR)/logs
LIB_FILES = $(SS_LIB_FILES)
export TECH_LEF SC_LEF MACRO_LEFS LIB_FILES MACRO_LIBS BLOCK_LEFS BLOCK_LIBS
export PLATFORM_DIR SET_RC_TCL MAKE_TRACKS PLACE_SITE TAP_CELL_NAME DONT_USE_CELLS
export DESIGN_NAME SDC_FILE NETLIST RESULTS_DIR REPORTS_DIR
export SHARD_WIDTH SHARD_HEIGHT MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y IO_PLACER_H IO_PLACER_V TAPCELL_DISTANCE
export SCAN_CHAINS SCAN_CHAIN_LIMIT MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN SETUP_SLACK_MARGIN TNS_END_PERCENT
export SS_LIB_FILES TT_LIB_FILES FF_LIB_FILES MACRO_NAMES RCX_RULES FILL_CELLS
export CLOCK_ROOT_BUFFER CLOCK_MACRO_LATE CLOCK_MACRO_BUFFER CLOCK_DELAY_BUFFER CLOCK_DELAY_STEP CLOCK_GATE_CELL CLOCK_BUFFERS CLOCK_MAX_SKEW CLOCK_MAX_SLEW CLOCK_ROUTING_LAYERS
export HOLD_SLACK_MARGIN ROUTING_ADJUSTMENT

# Settings by stage. A stage reruns when one of its own values changes.
VARS_synth = SYNTH_VT
VARS_floorplan = SHARD_WIDTH SHARD_HEIGHT MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y IO_PLACER_H IO_PLACER_V \
  TAPCELL_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER ASAP7_USE_VT BLOCK_LEFS BLOCK_LIBS
VARS_place = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN SCAN_CHAINS SCAN_CHAIN_LIMIT
VARS_repair = SETUP_SLACK_MARGIN TNS_END_PERCENT
VARS_cts = CLOCK_ROOT_BUFFER CLOCK_MACRO_LATE CLOCK_MACRO_BUFFER CLOCK_DELAY_BUFFER CLOCK_DELAY_STEP CLOCK_GATE_CELL CLOCK_BUFFERS CLOCK_MAX_SKEW CLOCK_MAX_SLEW CLOCK_ROUTING_LAYERS \
  HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
VARS_groute = ROUTING_ADJUSTMENT HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
VARS_droute = HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
VARS_final = FILL_CELLS
# A level may bar other cells from the clock tree on than synthesis and
# placement do (LAYOUT_DONT_USE_CELLS in its settings)
ifneq ($(LAYOUT_DONT_USE_CELLS),)
VARS_cts += LAYOUT_DONT_USE_CELLS
VARS_groute += LAYOUT_DONT_USE_CELLS
VARS_droute += LAYOUT_DONT_USE_CELLS
VARS_final += LAYOUT_DONT_USE_CELLS
$(addprefix $(LEVEL_DIR)/,7_cts.odb 8_groute.odb 9_droute.odb final.odb): private DONT_USE_CELLS = $(LAYOUT_DONT_USE_CELLS)
endif
# A level may repair hold at the tree stage with a margin of its own
# (CTS_HOLD_SLACK_MARGIN in its settings)
ifneq ($(CTS_HOLD_SLACK_MARGIN),)
$(LEVEL_DIR)/7_cts.odb $(LEVEL_DIR)/vars/cts.txt: private HOLD_SLACK_MARGIN := $(CTS_HOLD_SLACK_MARGIN)
endif
$(LEVEL_DIR)/vars/%.txt: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(foreach v,$(VARS_$*),'$(v)=$($(v))') > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

SDC_SOURCES = $(wildcard constraints/$(DESIGN_NAME)*.sdc)
COMMON = $(call sums,flow/common.tcl flow/asap7.mk $(SDC_SOURCES))

# Synthesis
$(NETLIST): $(call sums,$(LEVEL_FILES) tools/synth.tcl $(SDC_SOURCES)) $(LEVEL_DIR)/vars/synth.txt
	$(call run_synthesis,$(DESIGN_NAME),$(LEVEL_FILES),$(LEVEL_BLACKBOX),$(SDC_FILE),$(LEVEL_DIR)/synth)

# Layout stages, each from the database of the one before
layout_stage = mkdir -p $(LOG_DIR) && $(4) INPUT_DB=$(2) $(call run_layout,$(1),$(LOG_DIR)/$(or $(3),$(notdir $(@:.odb=.log))))

BLOCK_VIEWS = $(BLOCK_LEFS) $(foreach corner,SS TT FF,$(BLOCK_LIBS:_SS.lib=_$(corner).lib) $(BLOCK_LIBS:_SS.lib=_$(corner).latency))
$(LEVEL_DIR)/1_floorplan.odb: $(call sums,$(NETLIST) $(FLOORPLAN_TCL) $(LAYOUT_SETTINGS_HOOK) $(BLOCK_VIEWS)) $(COMMON) $(LEVEL_DIR)/vars/floorplan.txt
	$(call layout_stage,$(FLOORPLAN_TCL),)
$(LEVEL_DIR)/2_scan.odb: $(call sums,$(LEVEL_DIR)/1_floorplan.odb flow/scan_swap.tcl) $(COMMON)
	$(call layout_stage,flow/scan_swap.tcl,$(LEVEL_DIR)/1_floorplan.odb)
$(LEVEL_DIR)/3_pdn.odb: $(call sums,$(LEVEL_DIR)/2_scan.odb $(PDN_TCL)) $(COMMON)
	$(call layout_stage,$(PDN_TCL),$(LEVEL_DIR)/2_scan.odb)
$(LEVEL_DIR)/4_place.odb: $(call sums,$(LEVEL_DIR)/3_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl) $(COMMON) $(LEVEL_DIR)/vars/place.txt
	$(call layout_stage,flow/global_place.tcl,$(LEVEL_DIR)/3_pdn.odb)
$(LEVEL_DIR)/5_repair.odb: $(call sums,$(LEVEL_DIR)/4_place.odb flow/repair.tcl) $(COMMON) $(LEVEL_DIR)/vars/repair.txt
	$(call layout_stage,flow/repair.tcl,$(LEVEL_DIR)/4_place.odb)
$(LEVEL_DIR)/6_dplace.odb: $(call sums,$(LEVEL_DIR)/5_repair.odb flow/detail_place.tcl) $(COMMON)
	$(call layout_stage,flow/detail_place.tcl,$(LEVEL_DIR)/5_repair.odb)

# From the clock tree on, each stage times SS and FF in one session
post_cts_stage = $(call layout_stage,$(1),$(2),$(3),FLOW_CORNERS='SS FF' CLOCK_TREE_BUILT=1)

$(LEVEL_DIR)/7_cts.odb: $(call sums,$(LEVEL_DIR)/6_dplace.odb flow/clock_tree.tcl flow/scan_restitch.tcl) $(COMMON) $(LEVEL_DIR)/vars/cts.txt
	$(call layout_stage,flow/clock_tree.tcl,$(LEVEL_DIR)/6_dplace.odb,,FLOW_CORNERS='SS FF')
$(LEVEL_DIR)/8_groute.odb: $(call sums,$(LEVEL_DIR)/7_cts.odb flow/global_route.tcl) $(COMMON) $(LEVEL_DIR)/vars/groute.txt
	$(call post_cts_stage,flow/global_route.tcl,$(LEVEL_DIR)/7_cts.odb)
$(LEVEL_DIR)/9_droute.odb: $(call sums,$(LEVEL_DIR)/8_groute.odb flow/detail_route.tcl) $(COMMON) $(LEVEL_DIR)/vars/droute.txt
	$(call post_cts_stage,flow/detail_route.tcl,$(LEVEL_DIR)/8_groute.odb)
$(LEVEL_DIR)/final.odb: $(call sums,$(LEVEL_DIR)/9_droute.odb flow/finish.tcl) $(COMMON) $(LEVEL_DIR)/vars/final.txt
	$(call post_cts_stage,flow/finish.tcl,$(LEVEL_DIR)/9_droute.odb,10_final.log)
$(LEVEL_DIR)/final.def $(LEVEL_DIR)/final.v $(LEVEL_DIR)/final.spef: $(LEVEL_DIR)/final.odb

# GDS: the final DEF streamed by KLayout with the cells' and blocks' GDS
GDS_LEFS = $(TECH_LEF) $(ALL_SC_LEF) $(MACRO_LEFS) $(BLOCK_LEFS)
$(LEVEL_DIR)/final.gds: $(call sums,$(LEVEL_DIR)/final.def flow/merge_gds.py $(BLOCK_GDS))
	klayout -zz -r flow/merge_gds.py -rd design=$(DESIGN_NAME) -rd def=$(LEVEL_DIR)/final.def \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs='$(abspath $(GDS_LEFS))' \
	  -rd gds='$(abspath $(ALL_SC_GDS) $(BLOCK_GDS))' -rd out=$@ > $(LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	tail -1 $(LOG_DIR)/gds.log

# Abstract of the routed shard: one session for each corner, on its own
# parasitics
ABSTRACT_DIR = $(LEVEL_DIR)/abstract
$(ABSTRACT_DIR)/$(DESIGN_NAME)_%.lib: $(call sums,$(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.spef flow/abstract.tcl) $(COMMON)
	mkdir -p $(LOG_DIR) && ABSTRACT_CORNER=$* LIB_FILES='$($*_LIB_FILES)' SDC_NO_DRIVERS=1 CLOCK_TREE_BUILT=1 \
	  INPUT_DB=$(LEVEL_DIR)/final.odb $(call run_layout,flow/abstract.tcl,$(LOG_DIR)/abstract_$*.log)

$(ABSTRACT_DIR)/$(DESIGN_NAME).lef: $(ABSTRACT_DIR)/$(DESIGN_NAME)_SS.lib
$(ABSTRACT_DIR)/$(DESIGN_NAME)_%.latency: $(ABSTRACT_DIR)/$(DESIGN_NAME)_%.lib ; @:

# Gate on the placed level, and equivalence of its netlist with the RTL
$(REPORTS_DIR)/check_place.ok: $(call sums,$(LEVEL_DIR)/4_place.odb flow/check_place.tcl) $(COMMON)
	$(call layout_stage,flow/check_place.tcl,$(LEVEL_DIR)/4_place.odb,check_place.log)
	touch $@
$(LEVEL_DIR)/equiv/4_place.v: $(call sums,$(LEVEL_DIR)/4_place.odb flow/write_netlist.tcl) $(COMMON)
	mkdir -p $(dir $@) && export NETLIST_OUT=$@ && $(call layout_stage,flow/write_netlist.tcl,$(LEVEL_DIR)/4_place.odb,write_netlist.log)
$(LEVEL_DIR)/equiv/pass: $(call sums,$(LEVEL_DIR)/equiv/4_place.v $(LEVEL_FILES))
	$(call run_equivalence,$(DESIGN_NAME),$(LEVEL_DIR)/equiv/4_place.v,$(LEVEL_DIR)/synth/stages,$(LEVEL_DIR)/equiv/run,$(LEVEL_FILES),$(LEVEL_BLACKBOX))
	touch $@
$(LEVEL_DIR)/equiv/final.pass: $(call sums,$(LEVEL_DIR)/final.v $(LEVEL_FILES))
	$(call run_equivalence,$(DESIGN_NAME),$(LEVEL_DIR)/final.v,$(LEVEL_DIR)/synth/stages,$(LEVEL_DIR)/equiv/final,$(LEVEL_FILES),$(LEVEL_BLACKBOX))
	touch $@

.PHONY: level-check level-equiv level-equiv-final level-synth level-floorplan level-scan level-pdn level-place level-repair level-dplace
# A script of one's own on a saved stage, for example
# make LEVEL=flow_shard level-run RUN_SCRIPT=x.tcl RUN_DB=build/flow/flow_shard/7_cts.odb
RUN_CORNERS ?= SS FF
RUN_ENV ?= CLOCK_TREE_BUILT=1
.PHONY: level-run
level-run:
	$(call layout_stage,$(RUN_SCRIPT),$(RUN_DB),run.log,FLOW_CORNERS='$(RUN_CORNERS)' $(RUN_ENV))
	@grep -v '^\[INFO ODB\|^read \|^wrote ' $(LOG_DIR)/run.log | tail -n +2

.PHONY: level-cts level-groute level-droute level-final level-gds level-abstract
level-synth: $(NETLIST)
level-floorplan: $(LEVEL_DIR)/1_floorplan.odb
level-scan: $(LEVEL_DIR)/2_scan.odb
level-pdn: $(LEVEL_DIR)/3_pdn.odb
level-place: $(LEVEL_DIR)/4_place.odb
level-repair: $(LEVEL_DIR)/5_repair.odb
level-dplace: $(LEVEL_DIR)/6_dplace.odb
level-cts: $(LEVEL_DIR)/7_cts.odb
level-groute: $(LEVEL_DIR)/8_groute.odb
level-droute: $(LEVEL_DIR)/9_droute.odb
level-final: $(LEVEL_DIR)/final.odb
level-gds: $(LEVEL_DIR)/final.gds
level-check: $(REPORTS_DIR)/check_place.ok
level-equiv: $(LEVEL_DIR)/equiv/pass
level-equiv-final: $(LEVEL_DIR)/equiv/final.pass
level-abstract: $(addprefix $(ABSTRACT_DIR)/$(DESIGN_NAME),.lef _SS.lib _TT.lib _FF.lib _SS.latency _TT.latency _FF.latency)
endif

# The test command of the README: every CI step, then a line with the counts
.PHONY: ci
ci:
	scripts/ci.sh

# Hand-off views for chip integration
include scripts/handoff.mk

# Functional ECO 1 on the routed shard, and the top over its views
include eco/eco.mk
include eco/eco_top.mk
