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

# Clock tree: SLVT buffers, which took the top's own registers from 551 to
# 519 ps at SS, since its tree spans the whole die; nets above the leaves
# on M4-M6
CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
CLOCK_BUFFERS = BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CLOCK_MACRO_BUFFER = BUFx16f_ASAP7_75t_SL
# The program tables' clocks aim 12 ps after the registers' mean, which
# brings them level with the earliest registers once routed (see clock_tree.tcl)
CLOCK_MACRO_LATE = 12
# Delay in front of the shards' clock pins, about 13 ps a step at SS
CLOCK_DELAY_BUFFER = BUFx4f_ASAP7_75t_SL
CLOCK_DELAY_STEP = 13
CLOCK_GATE_CELL = ICGx1_ASAP7_75t_SL
# Skew bound of the tree builder. At 30 ps the gated groups that capture
# the input ports sat up to 22 ps after the mean, inside the bound, which
# their hold paths from the ports pay for in delay cells; 15 ps keeps them
# nearer the mean.
CLOCK_MAX_SKEW = 15
CLOCK_MAX_SLEW = 60
CLOCK_ROUTING_LAYERS = M4-M6
HOLD_SLACK_MARGIN = 10
# No hold repair at the tree stage: its placement estimates of the tree left
# the port paths' hold slack at 17 to 25 ps at FF, which global routing then
# read as about 40 ps, so padding there was spent twice. Hold is repaired
# from global routing on, at HOLD_SLACK_MARGIN.
CTS_HOLD_SLACK_MARGIN = -1000
# From the clock tree on, hold repair may take the kit's delay cells
# (HB1xp67 to HB4xp67), which the weak-drive pattern *xp* bars: at FF a
# BUFx2 gives about 11.5 ps and an HB4xp67 about 35 ps, so a port path
# that needs 60 ps of delay takes two cells instead of five or six. The
# other weak cells stay barred.
LAYOUT_DONT_USE_CELLS := $(filter-out *xp*_ASAP7*,$(DONT_USE_CELLS)) \
  *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* INVxp67_ASAP7* N*2xp67_ASAP7* *I31xp67_ASAP7*

# Routing
ROUTING_ADJUSTMENT = 0.2

# Sources and scripts, with the placed shard as a block
LEVEL_FILES = $(TOP_FILES)
LEVEL_BLACKBOX = flow_shard
FLOORPLAN_TCL = flow/floorplan_top.tcl
PDN_TCL = flow/pdn_top.tcl
BLOCK_LEFS = $(BUILD)/flow_shard/abstract/flow_shard.lef
BLOCK_LIBS = $(BUILD)/flow_shard/abstract/flow_shard_SS.lib
BLOCK_GDS = $(BUILD)/flow_shard/final.gds
