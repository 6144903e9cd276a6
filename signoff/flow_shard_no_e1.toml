# Coverage and mutants of the frozen design without the e1 run. Both need
# every bench run to pass, and e1 fails on the frozen design by intent
# (erratum E1). scripts/design_without_e1.py writes the design file.
include = "signoff/flow_shard.limits.toml"
design = "build/designs/flow_shard.json"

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
