# Analysis of the routed levels: cell growth, S1 paths and unit pictures.
# Each target reads the layout folders below, so that it can be run again
# on another build, for example
# make cell-growth SHARD_LAYOUT=build/ref/flow_shard TOP_LAYOUT=build/ref/bianca_disp

SHARD_LAYOUT ?= $(BUILD)/flow_shard
TOP_LAYOUT ?= $(BUILD)/bianca_disp
ANALYSIS_DIR ?= build/analysis
ANALYSIS_THREADS ?= 2
ANALYSIS_SHARD_LEF ?= $(SHARD_LAYOUT)/abstract/flow_shard.lef
ANALYSIS_LEFS = $(ALL_SC_LEF) $(MACRO_LEFS) $(ANALYSIS_SHARD_LEF)

.PHONY: cell-growth s1-paths unit-pictures pin-paths analysis
analysis: cell-growth s1-paths unit-pictures pin-paths

# Added cells of both levels by kind, region and stage, the hold buffers by
# what they protect and the top's load_slew buffers by their nets
cell-growth:
	@mkdir -p $(ANALYSIS_DIR)
	@$(PYTHON) scripts/cell_growth.py --lef '$(ANALYSIS_LEFS)' $(SHARD_LAYOUT) $(TOP_LAYOUT) \
	  > $(ANALYSIS_DIR)/cell_growth.txt 2>&1; status=$$?; cat $(ANALYSIS_DIR)/cell_growth.txt; exit $$status

# Worst setup paths into S1 and out of the write-back merge on the routed
# shard, and the fill of the forwarding column
S1_CORNER ?= SS
s1-paths: ASAP7_USE_VT = RVT LVT SLVT
s1-paths: FLOW_THREADS = $(ANALYSIS_THREADS)
s1-paths: export SC_LEF = $(ALL_SC_LEF)
s1-paths: export S1_LAYOUT = $(SHARD_LAYOUT)
s1-paths: export S1_CORNER := $(S1_CORNER)
s1-paths: export S1_REPORT = $(ANALYSIS_DIR)/s1_paths_$(S1_CORNER).rpt
s1-paths: export S1_ECO ?= 0
s1-paths:
	@mkdir -p $(ANALYSIS_DIR)
	@rm -f $(S1_REPORT)
	$(call run_layout,scripts/s1_paths.tcl,$(ANALYSIS_DIR)/s1_paths_$(S1_CORNER).log)
	@grep -h '^s1: ' $(ANALYSIS_DIR)/s1_paths_$(S1_CORNER).log
	@test -s $(S1_REPORT) || { echo "s1-paths: no report $(S1_REPORT)"; exit 1; }

# Placed pictures of both levels with their units in colour, and the count
# of each unit
UNIT_PICTURE_WIDTH ?= 1600
UNIT_PICTURE_FIRST ?=
unit_picture = $(PYTHON) scripts/unit_picture.py --lef '$(ANALYSIS_LEFS)' --width $(UNIT_PICTURE_WIDTH) \
  $(if $(UNIT_PICTURE_FIRST),--first $(UNIT_PICTURE_FIRST)) \
  $(1)/final.def $(ANALYSIS_DIR)/$(2)_units.png > $(ANALYSIS_DIR)/$(2)_units.txt 2>&1; \
  status=$$?; cat $(ANALYSIS_DIR)/$(2)_units.txt; exit $$status
unit-pictures: unit-picture-shard
	@$(call unit_picture,$(TOP_LAYOUT),bianca_disp)
.PHONY: unit-picture-shard
unit-picture-shard:
	@mkdir -p $(ANALYSIS_DIR)
	@$(call unit_picture,$(SHARD_LAYOUT),flow_shard)

# Worst paths into and out of the shards and edge rates at the shard pins,
# on the top's global-route database, on global-route estimates
PIN_PATHS_DB ?= $(TOP_LAYOUT)/8_groute.odb
pin-paths:
	@mkdir -p $(ANALYSIS_DIR)
	@$(MAKE) --no-print-directory LEVEL=bianca_disp level-run RUN_SCRIPT=scripts/pin_paths.tcl RUN_DB=$(PIN_PATHS_DB) \
	  RESULTS_DIR=$(ANALYSIS_DIR) REPORTS_DIR=$(ANALYSIS_DIR) LOG_DIR=$(ANALYSIS_DIR) > $(ANALYSIS_DIR)/pin_paths.log 2>&1; \
	  status=$$?; grep -h '^pins: ' $(ANALYSIS_DIR)/pin_paths.log; exit $$status
