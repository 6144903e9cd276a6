# Bianca-DISP top layout settings

DESIGN_NAME = bianca_disp
SDC_FILE = constraints/bianca_disp_place.sdc

# Synthesis maps to RVT and LVT, and repair may also take SLVT
SYNTH_VT = RVT LVT
ASAP7_USE_VT = RVT LVT SLVT

# Floorplan
MACRO_ROWS_HALO_X = 2
MACRO_ROWS_HALO_Y = 2
IO_PLACER_H = M4 M6
IO_PLACER_V = M5
TAPCELL_DISTANCE = 25

# Scan
SCAN_CHAINS = 4
SCAN_CHAIN_LIMIT = 1500

# Routing layers
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# Global placement
PLACE_DENSITY = 0.55
GPL_TIMING_DRIVEN = 1
GPL_ROUTABILITY_DRIVEN = 1

# Repair
SETUP_SLACK_MARGIN = 0
TNS_END_PERCENT = 100

# Sources and scripts, with the placed shard as a block
LEVEL_FILES = $(TOP_FILES)
LEVEL_BLACKBOX = flow_shard
FLOORPLAN_TCL = flow/floorplan_top.tcl
PDN_TCL = flow/pdn_top.tcl
BLOCK_LEFS = $(BUILD)/flow_shard/abstract/flow_shard.lef
BLOCK_LIBS = $(BUILD)/flow_shard/abstract/flow_shard_SS.lib
