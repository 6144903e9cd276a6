# Hand-off views for chip integration, for example make handoff HANDOFF_SETS=frozen

$(if $(and $(BUILD),$(MACRO_LIBS)),,$(error scripts/handoff.mk must be included after BUILD and flow/asap7.mk))

HANDOFF_SETS ?= frozen eco1
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_MODES ?= func shift
HANDOFF_THREADS ?= 4
HANDOFF_TOLERANCE ?= 1.0
STA_EXE ?= sta

# Routed levels of each set: the shard's level folder, with its abstract,
# and the top's
HANDOFF_SHARD_frozen ?= $(BUILD)/flow_shard
HANDOFF_TOP_frozen ?= $(BUILD)/bianca_disp
HANDOFF_SHARD_eco1 ?= build/eco1
HANDOFF_TOP_eco1 ?= build/eco1_top

HANDOFF_LEVELS = flow_shard bianca_disp
HANDOFF_MACROS = $(MACRO_NAMES) flow_shard
handoff_source = $(HANDOFF_$(if $(filter flow_shard,$(2)),SHARD,TOP)_$(1))
handoff_level_dir = $(HANDOFF_DIR)/$(1)/$(2)
handoff_block_lib = $(if $(filter bianca_disp,$(2)),$(call handoff_level_dir,$(1),flow_shard)/flow_shard_$(3).lib)
handoff_libs = $(call asap7_libs,$(3),RVT LVT SLVT) $(MACRO_LIBS) $(call handoff_block_lib,$(1),$(2),$(3))

# Views of one set that are copies: pairs of view and source
handoff_abstract = $(call handoff_source,$(1),flow_shard)/abstract
handoff_copies = $(foreach level,$(HANDOFF_LEVELS),\
    $(call handoff_level_dir,$(1),$(level))/$(level).gds:$(call handoff_source,$(1),$(level))/final.gds \
    $(call handoff_level_dir,$(1),$(level))/$(level).v:$(call handoff_source,$(1),$(level))/final.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_level_dir,$(1),$(level))/$(level)_$(corner).spef:$(call handoff_source,$(1),$(level))/final.spef)) \
  $(call handoff_level_dir,$(1),flow_shard)/flow_shard.lef:$(call handoff_abstract,$(1))/flow_shard.lef \
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(call handoff_level_dir,$(1),flow_shard)/flow_shard_$(corner).lib:$(call handoff_abstract,$(1))/flow_shard_$(corner).lib \
    $(call handoff_level_dir,$(1),flow_shard)/flow_shard_$(corner).latency:$(call handoff_abstract,$(1))/flow_shard_$(corner).latency)
handoff_inputs = $(sort $(foreach pair,$(call handoff_copies,$(1)),$(lastword $(subst :, ,$(pair)))))
handoff_sdcs = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(call handoff_level_dir,$(1),$(level))/$(level)_$(mode)_$(corner).sdc)))
handoff_check_names = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
  $(level)_$(mode)_$(corner))))

# Session settings of one level, mode and corner: $(1) set, $(2) level,
# $(3) mode, $(4) corner
handoff_env = HANDOFF_LEVEL=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
  HANDOFF_LIBS='$(call handoff_libs,$(1),$(2),$(4))' HANDOFF_MACROS='$(HANDOFF_MACROS)' \
  HANDOFF_NETLIST=$(call handoff_level_dir,$(1),$(2))/$(2).v \
  HANDOFF_SPEF=$(call handoff_level_dir,$(1),$(2))/$(2)_$(4).spef

$(HANDOFF_DIR)/%: FLOW_THREADS = $(HANDOFF_THREADS)

define handoff_copy_rule
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@.new && mv $$@.new $$@
endef

# SDC of one mode and corner, from a layout session at that corner
define handoff_sdc_rule
$(call handoff_level_dir,$(1),$(2))/$(2)_$(3)_$(4).sdc: $(call handoff_level_dir,$(1),$(2))/$(2).v \
    $(call handoff_level_dir,$(1),$(2))/$(2)_$(4).spef $(call handoff_block_lib,$(1),$(2),$(4)) \
    constraints/$(2)_$(3).sdc constraints/$(2).sdc scripts/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	$(call handoff_env,$(1),$(2),$(3),$(4)) HANDOFF_SDC=constraints/$(2)_$(3).sdc HANDOFF_OUT=$$@ \
	  HANDOFF_LAYOUT=$(call handoff_source,$(1),$(2)) \
	  HANDOFF_SPEF_SUM=$$$$(md5sum < $(call handoff_level_dir,$(1),$(2))/$(2)_$(4).spef | cut -c1-32) \
	  $$(call run_layout,scripts/handoff_sdc.tcl,$(HANDOFF_DIR)/$(1)/logs/sdc_$(2)_$(3)_$(4).log)
	@grep -h '^handoff: ' $(HANDOFF_DIR)/$(1)/logs/sdc_$(2)_$(3)_$(4).log
endef

# Read-back of one SDC: a session with it, then one with the project's SDC
# that compares. The row is kept only when the check passes, and a failed
# check leaves its row as .fail for the summary.
define handoff_check_rule
$(HANDOFF_DIR)/$(1)/check/$(2)_$(3)_$(4).row: $(call handoff_level_dir,$(1),$(2))/$(2)_$(3)_$(4).sdc \
    $(call handoff_level_dir,$(1),$(2))/$(2).v $(call handoff_level_dir,$(1),$(2))/$(2)_$(4).spef \
    $(call handoff_block_lib,$(1),$(2),$(4)) constraints/$(2)_$(3).sdc constraints/$(2).sdc \
    scripts/handoff_check.tcl scripts/handoff_sdc.tcl
	@mkdir -p $$(@D)
	@rm -f $$@ $$(@:.row=.fail)
	@export $(call handoff_env,$(1),$(2),$(3),$(4)) HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
	  HANDOFF_CHECK_LABEL='$(2) $(3) $(4)' HANDOFF_CHECK_FIGURES=$$(@:.row=.figures) HANDOFF_CHECK_ROW=$$@.new; \
	HANDOFF_CHECK_KIND=handoff HANDOFF_CHECK_SDC=$(call handoff_level_dir,$(1),$(2))/$(2)_$(3)_$(4).sdc \
	  $(PIN_CPUS) $(STA_EXE) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_check.tcl \
	  > $$(@:.row=_handoff.log) 2>&1; status=$$$$?; \
	grep -h '^handoff check' $$(@:.row=_handoff.log); \
	if [ $$$$status -ne 0 ]; then tail -5 $$(@:.row=_handoff.log); \
	  printf '%s\tFAIL the hand-off session ended with exit %s\n' '$(2) $(3) $(4)' $$$$status > $$(@:.row=.fail); exit 1; fi; \
	HANDOFF_CHECK_KIND=project HANDOFF_CHECK_SDC=constraints/$(2)_$(3).sdc \
	  $(PIN_CPUS) $(STA_EXE) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_check.tcl \
	  > $$(@:.row=_project.log) 2>&1; status=$$$$?; \
	grep -h '^handoff check' $$(@:.row=_project.log); \
	if [ $$$$status -eq 0 ] && grep -q "^handoff check $(2) $(3) $(4): PASS$$$$" $$(@:.row=_project.log) && [ -s $$@.new ]; then \
	  mv $$@.new $$@; \
	else \
	  [ -s $$@.new ] && mv $$@.new $$(@:.row=.fail) || printf '%s\tFAIL the project session ended with exit %s and no verdict\n' '$(2) $(3) $(4)' $$$$status > $$(@:.row=.fail); \
	  exit 1; \
	fi
endef

# Views, the list of views and the read-back of one set
define handoff_set_rules
$(foreach pair,$(call handoff_copies,$(1)),$(eval $(call handoff_copy_rule,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(1),$(level),$(mode),$(corner))))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
  $(eval $(call handoff_check_rule,$(1),$(level),$(mode),$(corner))))))

# Every copy is compared with its source again, so that the list never
# stands for a view that has drifted from the layout
$(HANDOFF_DIR)/$(1)/views.txt: $(foreach pair,$(call handoff_copies,$(1)),$(firstword $(subst :, ,$(pair)))) $(call handoff_sdcs,$(1))
	@{ echo "# Views of set $(1), written by scripts/handoff.mk: md5, view, source"; \
	  for pair in $(call handoff_copies,$(1)); do \
	    view=$$$${pair%%:*}; source=$$$${pair#*:}; \
	    cmp -s $$$$view $$$$source || { echo "handoff $(1): $$$$view differs from $$$$source" >&2; exit 1; }; \
	    echo "$$$$(md5sum < $$$$view | cut -c1-32)  $$$${view#$(HANDOFF_DIR)/$(1)/}  copy of $$$$source"; \
	  done; \
	  for view in $(call handoff_sdcs,$(1)); do \
	    echo "$$$$(md5sum < $$$$view | cut -c1-32)  $$$${view#$(HANDOFF_DIR)/$(1)/}  scripts/handoff_sdc.tcl"; \
	  done; } > $$@.new && mv $$@.new $$@
	@echo "handoff $(1): $$$$(grep -vc '^#' $$@) views in $(HANDOFF_DIR)/$(1)"

.PHONY: handoff-$(1) handoff-views-$(1) handoff-checks-$(1)
handoff-views-$(1): $(HANDOFF_DIR)/$(1)/views.txt
handoff-checks-$(1): $(foreach name,$(call handoff_check_names,$(1)),$(HANDOFF_DIR)/$(1)/check/$(name).row)

handoff-$(1):
	@missing=''; for file in $(call handoff_inputs,$(1)); do test -f $$$$file || missing="$$$$missing $$$$file"; done; \
	if [ -n "$$$$missing" ]; then \
	  echo "handoff $(1): FAIL, the routed levels of this set are incomplete, missing:"; \
	  for file in $$$$missing; do echo "  $$$$file"; done; \
	  echo "handoff $(1): build them first, or leave the set out (for example HANDOFF_SETS=frozen)"; \
	  exit 1; fi
	@$$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-views-$(1)
	@status=0; $$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-checks-$(1) || status=1; \
	summary=$(HANDOFF_DIR)/$(1)/check.txt; \
	{ echo "# Read-back of the hand-off SDCs of set $(1), written by scripts/handoff.mk from scripts/handoff_check.tcl"; \
	  echo "# slacks in ps, hand-off / project; offsets of the reference register from the mean, early and late"; \
	  printf '%s\t' case setup setup hold hold reg_setup reg_setup reg_hold reg_hold mean early late residual ports; echo verdict; \
	  for name in $(call handoff_check_names,$(1)); do \
	    row=$(HANDOFF_DIR)/$(1)/check/$$$$name; \
	    if [ -s $$$$row.row ]; then cat $$$$row.row; \
	    elif [ -s $$$$row.fail ]; then cat $$$$row.fail; \
	    else printf '%s\tFAIL not run\n' "$$$$name"; fi; \
	  done; } > $$$$summary; \
	grep '^#' $$$$summary; grep -v '^#' $$$$summary | column -t -s "$$$$(printf '\t')"; \
	if grep -q 'FAIL' $$$$summary; then status=1; fi; \
	echo "handoff $(1): $$$$([ $$$$status -eq 0 ] && echo PASS || echo FAIL), $$$$(grep -c 'PASS$$$$' $$$$summary) of $(words $(call handoff_check_names,$(1))) read-backs pass"; \
	exit $$$$status
endef

$(foreach set,$(sort $(HANDOFF_SETS) frozen eco1),$(if $(HANDOFF_SHARD_$(set)),,$(error handoff: no routed levels named for set $(set) (HANDOFF_SHARD_$(set), HANDOFF_TOP_$(set)))))
$(foreach set,$(sort $(HANDOFF_SETS) frozen eco1),$(eval $(call handoff_set_rules,$(set))))

# Every set runs, and the target fails at the end if any did
.PHONY: handoff
handoff:
	@status=0; for set in $(HANDOFF_SETS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-$$set || status=1; \
	done; exit $$status

# One SDC of one's own timed against the project's, for example
# make handoff-check-sdc HANDOFF_CHECK_SDC=x.sdc HANDOFF_CHECK_LEVEL=bianca_disp HANDOFF_CHECK_CORNER=FF
HANDOFF_CHECK_SET ?= frozen
HANDOFF_CHECK_LEVEL ?= flow_shard
HANDOFF_CHECK_MODE ?= func
HANDOFF_CHECK_CORNER ?= SS
HANDOFF_CHECK_DIR ?= build/h_handoff/check
handoff_own = $(HANDOFF_CHECK_DIR)/$(HANDOFF_CHECK_LEVEL)_$(HANDOFF_CHECK_MODE)_$(HANDOFF_CHECK_CORNER)
.PHONY: handoff-check-sdc
handoff-check-sdc:
	@test -f "$(HANDOFF_CHECK_SDC)" || { echo "handoff-check-sdc: HANDOFF_CHECK_SDC names no file"; exit 1; }
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@export $(call handoff_env,$(HANDOFF_CHECK_SET),$(HANDOFF_CHECK_LEVEL),$(HANDOFF_CHECK_MODE),$(HANDOFF_CHECK_CORNER)) \
	  HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) HANDOFF_CHECK_LABEL='$(HANDOFF_CHECK_LEVEL) $(HANDOFF_CHECK_MODE) $(HANDOFF_CHECK_CORNER)' \
	  HANDOFF_CHECK_FIGURES=$(handoff_own).figures HANDOFF_CHECK_ROW=$(handoff_own).row; \
	HANDOFF_CHECK_KIND=handoff HANDOFF_CHECK_SDC=$(HANDOFF_CHECK_SDC) \
	  $(STA_EXE) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_check.tcl > $(handoff_own)_handoff.log 2>&1; \
	status=$$?; grep -h '^handoff check' $(handoff_own)_handoff.log || tail -5 $(handoff_own)_handoff.log; \
	[ $$status -eq 0 ] || exit 1; \
	HANDOFF_CHECK_KIND=project HANDOFF_CHECK_SDC=constraints/$(HANDOFF_CHECK_LEVEL)_$(HANDOFF_CHECK_MODE).sdc \
	  $(STA_EXE) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_check.tcl > $(handoff_own)_project.log 2>&1; \
	status=$$?; grep -h '^handoff check' $(handoff_own)_project.log || tail -5 $(handoff_own)_project.log; exit $$status
