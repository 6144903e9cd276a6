# Bianca-DISP top level (bianca_disp): the specification's limits.
# The static-drop budget of 3% per rail is split between the levels
# as the specification derives it: 2.25% here, 0.75% in each shard.

kind = "block"
kit = "asap7"
cells = 32000   # ceiling: twice the top level's own estimate of 16,000 cells

[limits]
ir_drop_pct = 2.25   # top grid's share of the 3% per rail; a shard keeps 0.75%

[routing]
top_layer = "M7"          # the top routes signals on M1 to M7
top_supply_layer = "M9"   # M8 and M9 carry power

[power.macro_mw]
fakeram_256x64 = 2.5      # per program-table macro, for the static-drop analysis

# core_clk at 850 MHz in functional mode, 100 MHz in scan shift.
# Uncertainty is [hold, setup].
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

# Functional mode: the ingress link faces the adjacent parser.
[[timing.port]]
name = ["ing*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Functional mode: dispatch, credit, tail-call and write-back links face the
# engines across the die; every other port is held to the same budget.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan shift: every port gets 40% of the shift period outside the block.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Throughput and latency, from the bench's FIGURE lines.
[[goal]]
figure = "bench_lookups_per_cycle"     # +test=workload: descriptors accepted per cycle
min = 2.0

[[goal]]
figure = "bench_dispatch_latency"      # +test=latency: descriptor to dispatch, cycles, no contention
max = 12

[[goal]]
figure = "bench_tailcall_latency"      # +test=latency: tail-call to re-dispatch, cycles, no contention
max = 5

# Outline at RTL freeze: four shards at 54% utilization, channels of 12 um,
# the west and east strips and the spine, 523.368 x 260.82 um (2.01:1).
[[goal]]
figure = "die_area_um2"
max = 136505
