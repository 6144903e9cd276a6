# The top after ECO 1: the frozen top's routed layout with the ECO'd
# shard's views and GDS. ECO 1 changes nothing at the shard's pins, so the
# top's own netlist and wires stay as they are, and only its GDS is merged
# again. Sign-off of signoff/bianca_disp_eco1.toml then times it against
# the ECO'd shard's Liberty.

# The inner level make that merges the GDS has ECO_TOP_LEVEL set and skips
# these rules, whose final.gds would otherwise replace the level's own.
ifeq ($(ECO_TOP_LEVEL),)
ECO_TOP_START ?= build/flow/bianca_disp
ECO_TOP_DIR ?= $(ECO_DIR)_top
ECO_TOP_FILES = final.odb final.def final.v final.spef

.PHONY: eco-top
eco-top: $(ECO_TOP_DIR)/final.gds

$(ECO_TOP_DIR)/final.def: $(addprefix $(ECO_TOP_START)/,$(ECO_TOP_FILES))
	mkdir -p $(ECO_TOP_DIR)/logs
	cp $(addprefix $(ECO_TOP_START)/,$(ECO_TOP_FILES)) $(ECO_TOP_DIR)/
	cp -r $(ECO_TOP_START)/synth $(ECO_TOP_DIR)/

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/abstract/flow_shard.lef
	$(MAKE) --no-print-directory ECO_TOP_LEVEL=1 LEVEL=bianca_disp BUILD=$(ECO_TOP_DIR)/build LEVEL_DIR=$(ECO_TOP_DIR) \
	  BLOCK_GDS=$(ECO_DIR)/final.gds BLOCK_LEFS=$(ECO_DIR)/abstract/flow_shard.lef \
	  BLOCK_LIBS=$(ECO_DIR)/abstract/flow_shard_SS.lib level-gds -o $(ECO_TOP_DIR)/final.def

# What the ECO leaves alone at the top, checked by the project: the top's
# DEF, netlist and parasitics are byte for byte those of the frozen top.
# It stands in for the sign-off's frozen check, which refuses a start
# whose content equals the final layout (signoff/pending).
.PHONY: eco-top-same
eco-top-same:
	@status=0; for file in final.def final.v final.spef; do \
	  if cmp -s $(ECO_TOP_START)/$$file $(ECO_TOP_DIR)/$$file; then echo "eco-top-same: $$file unchanged"; \
	  else echo "eco-top-same: $$file differs from $(ECO_TOP_START)/$$file"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS eco-top-same: the top's layout, netlist and parasitics are the frozen top's"; \
	else echo "FAIL eco-top-same"; fi; exit $$status

# Design file of the top over the patched RTL copy of eco-rtl
ECO_TOP_DESIGN = $(ECO_DIR)/bianca_disp.json
.PHONY: eco-top-design
eco-top-design: $(ECO_TOP_DESIGN)
$(ECO_TOP_DESIGN): $(ECO_DESIGN) designs/bianca_disp.json eco/eco_top.mk
	@python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  local = lambda path: sys.argv[2] + "/" + path if path.split("/")[0] in ("rtl", "sim") else path; \
	  design["files"] = [local(path) for path in design["files"]]; \
	  design["bench"]["files"] = [local(path) for path in design["bench"]["files"]]; \
	  design["bench"]["plusargs"] = [run + " +eco1" for run in design["bench"]["plusargs"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' designs/bianca_disp.json $(ECO_DIR)/rtl $@.new
	mv $@.new $@
endif
