# Functional ECO on the routed flow shard
#
# Included at the end of the Makefile, after the level rules. Each eco-STEP
# target runs the step in a level make of its own whose level folder is
# ECO_DIR, so that the level's synthesis, final, gds, abstract and
# equivalence rules serve the ECO unchanged. For example
#   make eco ECO_PATCH=eco/e1.patch ECO_DIR=build/eco1

ECO_START ?= build/flow/flow_shard
# Synthesized netlist of the start, against which changes are found
ECO_BASE ?= $(ECO_START)/synth/netlist.v
ECO_DIR ?= build/eco1
ECO_PATCH ?= eco/e1.patch
# Folder that holds the rtl/ and sim/ trees to be patched
ECO_SOURCE ?= .
# Start of the names of new cells and nets
ECO_NAME ?= $(notdir $(ECO_DIR))
ECO_PATTERNS ?= 2048

ECO_DESIGN = $(ECO_DIR)/flow_shard.json
eco_files = $$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))
eco_make = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory LEVEL=flow_shard \
  BUILD=$(ECO_DIR) LEVEL_DIR=$(ECO_DIR) ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_NAME=$(ECO_NAME) \
  ECO_BASE=$(ECO_BASE) ECO_PATTERNS=$(ECO_PATTERNS) ECO_LEVEL=1 SHARD_FILES="$(eco_files)"

ECO_STEPS = synth cones place repair groute droute final gds abstract equiv report
.PHONY: eco eco-rtl $(addprefix eco-,$(ECO_STEPS))
eco: eco-report eco-gds eco-abstract eco-equiv

# Patched copy of the RTL and the simulation models, and a design file
# that lists the copy. A patch that needs fuzz or an offset is refused,
# because it was made against other sources.
ECO_SOURCES = $(wildcard $(ECO_SOURCE)/rtl/*/*.v $(ECO_SOURCE)/sim/*.v)
eco-rtl: $(ECO_DESIGN)
$(ECO_DESIGN): $(ECO_PATCH) $(ECO_SOURCES) designs/flow_shard.json eco/eco.mk
	rm -rf $(ECO_DIR)/rtl $@
	mkdir -p $(ECO_DIR)/rtl $(ECO_DIR)/logs
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/sim $(ECO_DIR)/rtl/
	patch -d $(ECO_DIR)/rtl -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  -i $(abspath $(ECO_PATCH)) > $(ECO_DIR)/logs/eco_rtl.log 2>&1 \
	  || { cat $(ECO_DIR)/logs/eco_rtl.log; exit 1; }
	@if grep -E -i 'offset|fuzz|hunk .*(failed|ignored)|reversed|reject' $(ECO_DIR)/logs/eco_rtl.log; then \
	  echo "eco-rtl: $(ECO_PATCH) does not apply cleanly"; exit 1; fi
	cat $(ECO_DIR)/logs/eco_rtl.log
	@python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  local = lambda path: sys.argv[2] + "/" + path if path.split("/")[0] in ("rtl", "sim") else path; \
	  design["files"] = [local(path) for path in design["files"]]; \
	  design["bench"]["files"] = [local(path) for path in design["bench"]["files"]]; \
	  design["bench"]["plusargs"] = [run + " +eco1" for run in design["bench"]["plusargs"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' designs/flow_shard.json $(ECO_DIR)/rtl $@.new
	mv $@.new $@

# Each step is a level make on the ECO folder
ECO_TARGET_synth = $(ECO_DIR)/synth/netlist.v
ECO_TARGET_cones = $(ECO_DIR)/cones/edits.txt
ECO_TARGET_place = $(ECO_DIR)/eco_place.odb
ECO_TARGET_repair = $(ECO_DIR)/eco_repair.odb
ECO_TARGET_groute = $(ECO_DIR)/eco_groute.odb
ECO_TARGET_droute = $(ECO_DIR)/eco_droute.odb
ECO_TARGET_final = level-final
ECO_TARGET_gds = level-gds
ECO_TARGET_abstract = level-abstract
ECO_TARGET_equiv = level-equiv-final
ECO_TARGET_report = $(ECO_DIR)/reports/eco_changes.txt
ECO_AFTER_DROUTE = final gds abstract equiv report
$(addprefix eco-,$(ECO_STEPS)): eco-%: $(ECO_DESIGN)
	$(eco_make) $(if $(filter $*,$(ECO_AFTER_DROUTE)),eco-link -o $(ECO_DIR)/9_droute.odb) $(ECO_TARGET_$*)

# Flat timing and the netlist checks over the ECO'd hierarchy: the top's
# routed netlist (which the ECO leaves alone) with the ECO'd shard in all
# four places
ECO_CHECK_VARS = SHARD_NETLIST=$(ECO_DIR)/final.v SHARD_SPEF=$(ECO_DIR)/final.spef \
  NETSIM_SHARD=$(ECO_DIR)/final.v
.PHONY: eco-flat eco-netsim eco-s1-paths eco-picture
# The ECO'd shard's units, with the cells that the ECO added in black
eco-picture:
	@mkdir -p $(ECO_DIR)/analysis
	$(MAKE) --no-print-directory SHARD_LAYOUT=$(ECO_DIR) ANALYSIS_DIR=$(ECO_DIR)/analysis \
	  UNIT_PICTURE_FIRST='"ECO 1 cells:0x000000:^$(ECO_NAME)_"' unit-picture-shard
eco-s1-paths:
	$(MAKE) --no-print-directory SHARD_LAYOUT=$(ECO_DIR) ANALYSIS_DIR=$(ECO_DIR)/analysis S1_ECO=1 s1-paths
eco-flat:
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) FLAT_DIR=$(ECO_DIR)/flat flat
eco-netsim:
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) NETSIM_DIR=$(ECO_DIR)/netsim netsim

ifneq ($(ECO_LEVEL),)
ifeq ($(origin layout_stage),undefined)
$(error eco/eco.mk must be included after the level rules of the Makefile)
endif

# The level's final rule reads 9_droute.odb, which make is told not to
# remake (-o), so that it stands for the ECO's routed database
.PHONY: eco-link
eco-link: $(ECO_DIR)/eco_droute.odb
	ln -sf eco_droute.odb $(ECO_DIR)/9_droute.odb

ECO_LOGS = $(ECO_DIR)/logs
ECO_EDITS = $(ECO_DIR)/cones/edits.txt
export ECO_EDITS ECO_NAME
export ECO_START_SPEF = $(ECO_START)/final.spef

# Cone transplant: the patched netlist against the routed start netlist
ECO_LIBS = $(sort $(call asap7_libs,SS,RVT LVT SLVT)) $(MACRO_LIBS)
$(ECO_EDITS): $(call sums,$(NETLIST) $(ECO_BASE) $(ECO_START)/final.v $(ECO_START)/final.def scripts/eco_cones.py)
	mkdir -p $(dir $@) $(ECO_LOGS)
	$(PYTHON) scripts/eco_cones.py transplant --top $(DESIGN_NAME) \
	  --start $(ECO_START)/final.v --base $(ECO_BASE) --patched $(NETLIST) --placement $(ECO_START)/final.def \
	  $(addprefix --lib ,$(ECO_LIBS)) $(addprefix --macro ,$(MACRO_NAMES)) --hold scan_en=0 --hold test_mode=0 --skip-port 'scan_out*' \
	  --prefix $(ECO_NAME) --patterns $(ECO_PATTERNS) -o $@ > $(ECO_LOGS)/eco_cones.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/eco_cones.log; exit 1; }
	grep '^cones' $(ECO_LOGS)/eco_cones.log

# Layout steps, each from the database of the one before
$(ECO_DIR)/eco_place.odb: $(call sums,$(ECO_START)/final.odb $(ECO_EDITS) flow/eco_place.tcl flow/eco_common.tcl) $(COMMON)
	$(call post_cts_stage,flow/eco_place.tcl,$(ECO_START)/final.odb,eco_place.log)
	@grep '^eco_place' $(ECO_LOGS)/eco_place.log
$(ECO_DIR)/eco_repair.odb: $(call sums,$(ECO_DIR)/eco_place.odb $(ECO_START)/final.spef flow/eco_repair.tcl flow/eco_common.tcl) $(COMMON) $(LEVEL_DIR)/vars/cts.txt
	$(call post_cts_stage,flow/eco_repair.tcl,$(ECO_DIR)/eco_place.odb,eco_repair.log)
	@grep '^eco_repair' $(ECO_LOGS)/eco_repair.log
$(ECO_DIR)/eco_groute.odb: $(call sums,$(ECO_DIR)/eco_repair.odb flow/eco_groute.tcl flow/eco_common.tcl) $(COMMON) $(LEVEL_DIR)/vars/groute.txt
	$(call post_cts_stage,flow/eco_groute.tcl,$(ECO_DIR)/eco_repair.odb,eco_groute.log)
	@grep '^eco_groute' $(ECO_LOGS)/eco_groute.log
$(ECO_DIR)/eco_droute.odb: $(call sums,$(ECO_DIR)/eco_groute.odb flow/eco_droute.tcl flow/eco_common.tcl) $(COMMON) $(LEVEL_DIR)/vars/droute.txt
	$(call post_cts_stage,flow/eco_droute.tcl,$(ECO_DIR)/eco_groute.odb,eco_droute.log)
	@grep '^eco_droute' $(ECO_LOGS)/eco_droute.log

# Changes against the start, counted as the sign-off's frozen check
# counts them
$(ECO_DIR)/reports/eco_changes.txt: $(call sums,$(ECO_START)/final.def $(ECO_DIR)/final.def scripts/eco_cones.py)
	mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_cones.py report --start $(ECO_START)/final.def --final $(ECO_DIR)/final.def -o $@
	cat $@
endif
