# Bianca-DISP build: synthesis and layout of the flow shard and the top

include tools/tools.mk
-include tb/bench.mk
-include model/model.mk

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
STAGES = synth floorplan scan pdn place repair dplace abstract
.PHONY: $(addprefix shard-,$(STAGES)) $(addprefix top-,$(STAGES))
$(addprefix shard-,$(STAGES)): shard-%:
	$(MAKE) LEVEL=flow_shard level-$*
$(addprefix top-,$(STAGES)): top-%: shard-abstract
	$(MAKE) LEVEL=bianca_disp level-$*

# Own checks on the placed levels
OPENROAD_EXE ?= openroad
PYTHON ?= python3
export TECH_LEF SC_LEF MACRO_LEFS
.PHONY: check-floorplan count-cells
check-floorplan: export SC_LEF = $(ALL_SC_LEF)
check-floorplan:
	LEVEL=flow_shard PLACED_DEF=$(BUILD)/flow_shard/6_dplace.def BLOCK_LEFS= \
	  $(OPENROAD_EXE) -exit -no_splash scripts/check_floorplan.tcl
	LEVEL=bianca_disp PLACED_DEF=$(BUILD)/bianca_disp/6_dplace.def BLOCK_LEFS=$(BUILD)/flow_shard/abstract/flow_shard.lef \
	  $(OPENROAD_EXE) -exit -no_splash scripts/check_floorplan.tcl
count-cells:
	$(PYTHON) scripts/count_cells.py $(BUILD)/flow_shard/6_dplace.def $(BUILD)/bianca_disp/6_dplace.def

# Pictures of the placed levels
.PHONY: pictures
pictures: export SC_LEF = $(ALL_SC_LEF)
pictures: export QT_QPA_PLATFORM = offscreen
pictures:
	PICTURE_DEF=$(BUILD)/flow_shard/6_dplace.def PICTURE_PNG=runs/flow_shard_placed.png BLOCK_LEFS= \
	  $(OPENROAD_EXE) -exit -no_splash flow/picture.tcl > $(BUILD)/picture_flow_shard.log 2>&1
	PICTURE_DEF=$(BUILD)/bianca_disp/6_dplace.def PICTURE_PNG=runs/bianca_disp_placed.png \
	  BLOCK_LEFS=$(BUILD)/flow_shard/abstract/flow_shard.lef \
	  $(OPENROAD_EXE) -exit -no_splash flow/picture.tcl > $(BUILD)/picture_bianca_disp.log 2>&1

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
export CORE_UTILIZATION MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y IO_PLACER_H IO_PLACER_V TAPCELL_DISTANCE
export SCAN_CHAINS SCAN_CHAIN_LIMIT MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN SETUP_SLACK_MARGIN TNS_END_PERCENT

# Settings by stage. A stage reruns when one of its own values changes.
VARS_synth = SYNTH_VT
VARS_floorplan = CORE_UTILIZATION MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y IO_PLACER_H IO_PLACER_V \
  TAPCELL_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER ASAP7_USE_VT BLOCK_LEFS BLOCK_LIBS
VARS_place = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN SCAN_CHAINS SCAN_CHAIN_LIMIT
VARS_repair = SETUP_SLACK_MARGIN TNS_END_PERCENT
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
layout_stage = mkdir -p $(LOG_DIR) && INPUT_DB=$(2) $(call run_layout,$(1),$(LOG_DIR)/$(or $(3),$(notdir $(@:.odb=.log))))

$(LEVEL_DIR)/1_floorplan.odb: $(call sums,$(NETLIST) $(FLOORPLAN_TCL) $(BLOCK_LEFS) $(BLOCK_LIBS)) $(COMMON) $(LEVEL_DIR)/vars/floorplan.txt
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

# Abstract of the placed shard: one session for each corner
ABSTRACT_DIR = $(LEVEL_DIR)/abstract
$(ABSTRACT_DIR)/$(DESIGN_NAME)_%.lib: $(call sums,$(LEVEL_DIR)/6_dplace.odb flow/abstract.tcl) $(COMMON)
	mkdir -p $(LOG_DIR) && ABSTRACT_CORNER=$* LIB_FILES='$($*_LIB_FILES)' SDC_NO_DRIVERS=1 \
	  INPUT_DB=$(LEVEL_DIR)/6_dplace.odb $(call run_layout,flow/abstract.tcl,$(LOG_DIR)/abstract_$*.log)

$(ABSTRACT_DIR)/$(DESIGN_NAME).lef: $(ABSTRACT_DIR)/$(DESIGN_NAME)_SS.lib

# Gate on the placed level, and equivalence of its netlist with the RTL
$(REPORTS_DIR)/check_place.ok: $(call sums,$(LEVEL_DIR)/4_place.odb flow/check_place.tcl) $(COMMON)
	$(call layout_stage,flow/check_place.tcl,$(LEVEL_DIR)/4_place.odb,check_place.log)
	touch $@
$(LEVEL_DIR)/equiv/4_place.v: $(call sums,$(LEVEL_DIR)/4_place.odb flow/write_netlist.tcl) $(COMMON)
	mkdir -p $(dir $@) && export NETLIST_OUT=$@ && $(call layout_stage,flow/write_netlist.tcl,$(LEVEL_DIR)/4_place.odb,write_netlist.log)
$(LEVEL_DIR)/equiv/pass: $(call sums,$(LEVEL_DIR)/equiv/4_place.v $(LEVEL_FILES))
	$(call run_equivalence,$(DESIGN_NAME),$(LEVEL_DIR)/equiv/4_place.v,$(LEVEL_DIR)/synth/stages,$(LEVEL_DIR)/equiv/run,$(LEVEL_FILES),$(LEVEL_BLACKBOX))
	touch $@

.PHONY: level-check level-equiv level-synth level-floorplan level-scan level-pdn level-place level-repair level-dplace level-abstract
level-synth: $(NETLIST)
level-floorplan: $(LEVEL_DIR)/1_floorplan.odb
level-scan: $(LEVEL_DIR)/2_scan.odb
level-pdn: $(LEVEL_DIR)/3_pdn.odb
level-place: $(LEVEL_DIR)/4_place.odb
level-repair: $(LEVEL_DIR)/5_repair.odb
level-dplace: $(LEVEL_DIR)/6_dplace.odb
level-check: $(REPORTS_DIR)/check_place.ok
level-equiv: $(LEVEL_DIR)/equiv/pass
level-abstract: $(addprefix $(ABSTRACT_DIR)/$(DESIGN_NAME),.lef _SS.lib _TT.lib _FF.lib)
endif
