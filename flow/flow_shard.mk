# Flow shard layout settings

DESIGN_NAME = flow_shard
SDC_FILE = constraints/flow_shard_place.sdc

# Synthesis maps to RVT and LVT, and repair may also take SLVT
SYNTH_VT = RVT LVT
ASAP7_USE_VT = RVT LVT SLVT

# Floorplan
CORE_UTILIZATION = 54
MACRO_ROWS_HALO_X = 2
MACRO_ROWS_HALO_Y = 2
IO_PLACER_H = M4
IO_PLACER_V = M5
TAPCELL_DISTANCE = 25

# Scan
SCAN_CHAINS = 8
SCAN_CHAIN_LIMIT = 1500

# Routing layers
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6

# Global placement
PLACE_DENSITY = 0.62
GPL_TIMING_DRIVEN = 1
GPL_ROUTABILITY_DRIVEN = 1

# Repair
SETUP_SLACK_MARGIN = 0
TNS_END_PERCENT = 100

# Sources and scripts
LEVEL_FILES = $(SHARD_FILES)
LEVEL_BLACKBOX =
FLOORPLAN_TCL = flow/floorplan_shard.tcl
PDN_TCL = flow/pdn_shard.tcl
BLOCK_LEFS =
BLOCK_LIBS =
