# Bianca-DISP top level, with the four shards as hardened blocks
include = "signoff/bianca_disp.limits.toml"
design = "designs/bianca_disp.json"

[files]
synth = "build/flow/bianca_disp/synth/netlist.v"
def = "build/flow/bianca_disp/final.def"
gds = "build/flow/bianca_disp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bianca_disp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bianca_disp_shift.sdc"]

[[macro]]
name = "flow_shard"
lef = "build/flow/flow_shard/abstract/flow_shard.lef"
gds = "build/flow/flow_shard/final.gds"
lib = { slow = "build/flow/flow_shard/abstract/flow_shard_SS.lib", typical = "build/flow/flow_shard/abstract/flow_shard_TT.lib", fast = "build/flow/flow_shard/abstract/flow_shard_FF.lib" }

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
reason = "the scan flops are swapped in after the floorplan and stitched by place after global placement; the RTL leaves the top's four scan inputs unread and drives their outputs low"

# Reset: asserted asynchronously, released through the two-flop reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n reaches only the reset_sync flops, whose second stage releases the block"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses reset_sync, so that scan drives the reset straight from rst_n"
