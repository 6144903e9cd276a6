# Bianca-DISP flow shard partition (flow_shard): the specification's limits.
# The shard's port budgets are derived from the top's in the specification
# and set in signoff/flow_shard.toml.

kind = "block"
kit = "asap7"
cells = 46000   # ceiling: twice the shard's own estimate of 23,000 cells

[limits]
ir_drop_pct = 0.75   # the shard's share of the 3% per rail; the top keeps 2.25%

[routing]
top_layer = "M6"     # shards route M1 to M6

[power.macro_mw]
fakeram_256x128 = 3.5     # per context bank
fakeregfile_64x64 = 1.5   # per parked-packet macro

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: the shard at 54% utilization of its frozen netlist
# and macros, 225.612 x 106.38 um.
[[goal]]
figure = "die_area_um2"
max = 24001
