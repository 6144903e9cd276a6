# Flow shard partition, as built by the flow in build/flow/flow_shard
include = "signoff/flow_shard.limits.toml"
design = "designs/flow_shard.json"

[files]
synth = "build/flow/flow_shard/synth/netlist.v"
def = "build/flow/flow_shard/final.def"
gds = "build/flow/flow_shard/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/flow_shard_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flow_shard_shift.sdc"]

# Shard port budgets: each path across the shard edge gives 65% of the
# period to the top and 35% to the shard, so 35% of 1.176 ns (0.765 ns)
# lies outside the shard at each port in func, and 40% in shift.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by place after global placement; the RTL leaves scan_in unread and drives scan_out low"
