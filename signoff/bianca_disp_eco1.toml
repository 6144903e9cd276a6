# Bianca-DISP top level after ECO 1: the frozen top with the four shards
# as hardened blocks of the ECO'd shard (make eco-top), with the same
# limits as the frozen top
include = "signoff/bianca_disp.limits.toml"

design = "build/eco1/bianca_disp.json"

[files]
synth = "build/eco1_top/synth/netlist.v"
def = "build/eco1_top/final.def"
gds = "build/eco1_top/final.gds"

# ECO 1 changes nothing at the shard's pins, so the top keeps its netlist,
# its clock tree, its placement, pins and outline
[frozen]
start = "build/flow/bianca_disp/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "ECO 1 is inside the shard; the top only takes the ECO'd shard's views and GDS"

# Targets of the ECO at the top (specification, ECO 1, Layout): nothing of
# the top's own changes
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/bianca_disp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bianca_disp_shift.sdc"]

[[macro]]
name = "flow_shard"
lef = "build/eco1/abstract/flow_shard.lef"
gds = "build/eco1/final.gds"
lib = { slow = "build/eco1/abstract/flow_shard_SS.lib", typical = "build/eco1/abstract/flow_shard_TT.lib", fast = "build/eco1/abstract/flow_shard_FF.lib" }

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

# Input bits that the interface specification leaves unused
[[allow]]
what = "unread_input"
names = [
    "ing0_data[384]", "ing0_data[385]", "ing0_data[386]", "ing0_data[387]", "ing0_data[388]", "ing0_data[389]", "ing0_data[390]", "ing0_data[391]",
    "ing1_data[384]", "ing1_data[385]", "ing1_data[386]", "ing1_data[387]", "ing1_data[388]", "ing1_data[389]", "ing1_data[390]", "ing1_data[391]",
]
reason = "bits 391 to 384 of an ingress descriptor are the parser's metadata, which the interface specification says the block does not use"

[[allow]]
what = "unread_input"
names = [
    "tc0_data[173]", "tc0_data[174]", "tc0_data[175]", "tc1_data[173]", "tc1_data[174]", "tc1_data[175]",
]
reason = "bits 175 to 173 of a tail-call word are reserved and ignored (interface specification, tail-call word)"

[[allow]]
what = "unread_input"
names = [
    "wb0_data[0]", "wb0_data[1]", "wb0_data[2]", "wb0_data[3]", "wb0_data[4]", "wb0_data[5]", "wb0_data[6]", "wb0_data[7]",
    "wb0_data[8]", "wb0_data[9]", "wb0_data[10]", "wb0_data[11]", "wb0_data[12]", "wb0_data[13]", "wb0_data[14]", "wb0_data[15]",
    "wb0_data[16]", "wb0_data[17]", "wb0_data[18]", "wb0_data[19]", "wb0_data[20]", "wb0_data[30]", "wb0_data[31]", "wb0_data[32]",
    "wb0_data[33]", "wb0_data[34]", "wb0_data[35]", "wb0_data[36]", "wb0_data[37]", "wb0_data[38]", "wb0_data[39]", "wb0_data[40]",
    "wb0_data[41]", "wb0_data[42]", "wb0_data[43]", "wb0_data[44]", "wb0_data[45]", "wb0_data[46]", "wb0_data[47]", "wb0_data[48]",
    "wb0_data[49]", "wb0_data[50]", "wb0_data[51]", "wb0_data[52]", "wb0_data[53]", "wb0_data[54]", "wb0_data[55]", "wb0_data[56]",
    "wb0_data[57]", "wb0_data[58]", "wb0_data[59]", "wb0_data[60]", "wb0_data[61]", "wb0_data[62]", "wb0_data[63]", "wb0_data[64]",
    "wb0_data[65]", "wb0_data[66]", "wb0_data[67]", "wb0_data[68]", "wb0_data[69]", "wb0_data[70]", "wb0_data[71]", "wb0_data[72]",
    "wb0_data[73]", "wb0_data[74]", "wb0_data[75]", "wb0_data[76]", "wb0_data[77]", "wb0_data[78]", "wb0_data[79]", "wb0_data[80]",
    "wb0_data[81]", "wb0_data[82]", "wb0_data[83]", "wb0_data[84]", "wb0_data[85]", "wb0_data[86]", "wb0_data[87]", "wb0_data[88]",
    "wb0_data[89]", "wb0_data[90]", "wb0_data[91]", "wb0_data[92]", "wb0_data[93]", "wb0_data[94]", "wb0_data[95]", "wb0_data[96]",
    "wb0_data[97]", "wb0_data[98]", "wb0_data[99]", "wb0_data[100]", "wb0_data[101]", "wb0_data[102]", "wb0_data[103]", "wb0_data[104]",
    "wb0_data[105]", "wb0_data[106]", "wb0_data[107]", "wb0_data[108]", "wb0_data[109]", "wb0_data[141]", "wb0_data[142]", "wb0_data[143]",
    "wb1_data[0]", "wb1_data[1]", "wb1_data[2]", "wb1_data[3]", "wb1_data[4]", "wb1_data[5]", "wb1_data[6]", "wb1_data[7]",
    "wb1_data[8]", "wb1_data[9]", "wb1_data[10]", "wb1_data[11]", "wb1_data[12]", "wb1_data[13]", "wb1_data[14]", "wb1_data[15]",
    "wb1_data[16]", "wb1_data[17]", "wb1_data[18]", "wb1_data[19]", "wb1_data[20]", "wb1_data[30]", "wb1_data[31]", "wb1_data[32]",
    "wb1_data[33]", "wb1_data[34]", "wb1_data[35]", "wb1_data[36]", "wb1_data[37]", "wb1_data[38]", "wb1_data[39]", "wb1_data[40]",
    "wb1_data[41]", "wb1_data[42]", "wb1_data[43]", "wb1_data[44]", "wb1_data[45]", "wb1_data[46]", "wb1_data[47]", "wb1_data[48]",
    "wb1_data[49]", "wb1_data[50]", "wb1_data[51]", "wb1_data[52]", "wb1_data[53]", "wb1_data[54]", "wb1_data[55]", "wb1_data[56]",
    "wb1_data[57]", "wb1_data[58]", "wb1_data[59]", "wb1_data[60]", "wb1_data[61]", "wb1_data[62]", "wb1_data[63]", "wb1_data[64]",
    "wb1_data[65]", "wb1_data[66]", "wb1_data[67]", "wb1_data[68]", "wb1_data[69]", "wb1_data[70]", "wb1_data[71]", "wb1_data[72]",
    "wb1_data[73]", "wb1_data[74]", "wb1_data[75]", "wb1_data[76]", "wb1_data[77]", "wb1_data[78]", "wb1_data[79]", "wb1_data[80]",
    "wb1_data[81]", "wb1_data[82]", "wb1_data[83]", "wb1_data[84]", "wb1_data[85]", "wb1_data[86]", "wb1_data[87]", "wb1_data[88]",
    "wb1_data[89]", "wb1_data[90]", "wb1_data[91]", "wb1_data[92]", "wb1_data[93]", "wb1_data[94]", "wb1_data[95]", "wb1_data[96]",
    "wb1_data[97]", "wb1_data[98]", "wb1_data[99]", "wb1_data[100]", "wb1_data[101]", "wb1_data[102]", "wb1_data[103]", "wb1_data[104]",
    "wb1_data[105]", "wb1_data[106]", "wb1_data[107]", "wb1_data[108]", "wb1_data[109]", "wb1_data[141]", "wb1_data[142]", "wb1_data[143]",
]
reason = "of a write-back word only the flow id, operation bit 0 and the engine-owned context fields (program index and program state) are used (interface specification, write-back word); the other bits are the engines' own"

[[allow]]
what = "constant_output"
names = ["dsp1_data[1]"]
reason = "bit 1 of the kind field is set only for a configuration response (kind 2), which only dispatch lane 0 carries (interface specification, dispatch word and integration notes), so lane 1 drives it low"

# Power and area of the top (specification, Power and area of the top):
# the top of release 1.0 without the 11,167 buffers that the router-stage
# repair added against switching neighbours, which no limit asks for
[[goal]]
figure = "placed_cells"
max = 32000

[[goal]]
figure = "cell_area_um2"
max = 4690

# The top's own share: its power less the four shards' own runs
# (shard after ECO 1: 42.1242 mW each, its sign-off run's power_mw)
[[goal]]
figure = "top_power_mw"
value = "power_mw - 4 * 42.1242"
max = 36.0

# The top is fed at its supply bumps: 16 um pads on a 43.2 um square
# array over the M9 straps, VDD and VSS on alternate rows, as the
# integration notes require of the chip. scripts/bump_points.py prints
# this table from the final DEF.
[power]
sources.VDD = [
    ["M9", 16.200, 15.600], ["M9", 16.200, 18.600], ["M9", 16.200, 21.600], ["M9", 16.200, 24.600], ["M9", 16.200, 27.600],
    ["M9", 22.280, 15.600], ["M9", 22.280, 18.600], ["M9", 22.280, 21.600], ["M9", 22.280, 24.600], ["M9", 22.280, 27.600],
    ["M9", 28.360, 15.600], ["M9", 28.360, 18.600], ["M9", 28.360, 21.600], ["M9", 28.360, 24.600], ["M9", 28.360, 27.600],
    ["M9", 58.760, 15.600], ["M9", 58.760, 18.600], ["M9", 58.760, 21.600], ["M9", 58.760, 24.600], ["M9", 58.760, 27.600],
    ["M9", 64.840, 15.600], ["M9", 64.840, 18.600], ["M9", 64.840, 21.600], ["M9", 64.840, 24.600], ["M9", 64.840, 27.600],
    ["M9", 70.920, 15.600], ["M9", 70.920, 18.600], ["M9", 70.920, 21.600], ["M9", 70.920, 24.600], ["M9", 70.920, 27.600],
    ["M9", 101.320, 15.600], ["M9", 101.320, 18.600], ["M9", 101.320, 21.600], ["M9", 101.320, 24.600], ["M9", 101.320, 27.600],
    ["M9", 107.400, 15.600], ["M9", 107.400, 18.600], ["M9", 107.400, 21.600], ["M9", 107.400, 24.600], ["M9", 107.400, 27.600],
    ["M9", 113.480, 15.600], ["M9", 113.480, 18.600], ["M9", 113.480, 21.600], ["M9", 113.480, 24.600], ["M9", 113.480, 27.600],
    ["M9", 149.960, 15.600], ["M9", 149.960, 18.600], ["M9", 149.960, 21.600], ["M9", 149.960, 24.600], ["M9", 149.960, 27.600],
    ["M9", 156.040, 15.600], ["M9", 156.040, 18.600], ["M9", 156.040, 21.600], ["M9", 156.040, 24.600], ["M9", 156.040, 27.600],
    ["M9", 192.520, 15.600], ["M9", 192.520, 18.600], ["M9", 192.520, 21.600], ["M9", 192.520, 24.600], ["M9", 192.520, 27.600],
    ["M9", 198.600, 15.600], ["M9", 198.600, 18.600], ["M9", 198.600, 21.600], ["M9", 198.600, 24.600], ["M9", 198.600, 27.600],
    ["M9", 235.080, 15.600], ["M9", 235.080, 18.600], ["M9", 235.080, 21.600], ["M9", 235.080, 24.600], ["M9", 235.080, 27.600],
    ["M9", 241.160, 15.600], ["M9", 241.160, 18.600], ["M9", 241.160, 21.600], ["M9", 241.160, 24.600], ["M9", 241.160, 27.600],
    ["M9", 277.640, 15.600], ["M9", 277.640, 18.600], ["M9", 277.640, 21.600], ["M9", 277.640, 24.600], ["M9", 277.640, 27.600],
    ["M9", 283.720, 15.600], ["M9", 283.720, 18.600], ["M9", 283.720, 21.600], ["M9", 283.720, 24.600], ["M9", 283.720, 27.600],
    ["M9", 320.200, 15.600], ["M9", 320.200, 18.600], ["M9", 320.200, 21.600], ["M9", 320.200, 24.600], ["M9", 320.200, 27.600],
    ["M9", 326.280, 15.600], ["M9", 326.280, 18.600], ["M9", 326.280, 21.600], ["M9", 326.280, 24.600], ["M9", 326.280, 27.600],
    ["M9", 362.760, 15.600], ["M9", 362.760, 18.600], ["M9", 362.760, 21.600], ["M9", 362.760, 24.600], ["M9", 362.760, 27.600],
    ["M9", 368.840, 15.600], ["M9", 368.840, 18.600], ["M9", 368.840, 21.600], ["M9", 368.840, 24.600], ["M9", 368.840, 27.600],
    ["M9", 405.320, 15.600], ["M9", 405.320, 18.600], ["M9", 405.320, 21.600], ["M9", 405.320, 24.600], ["M9", 405.320, 27.600],
    ["M9", 411.400, 15.600], ["M9", 411.400, 18.600], ["M9", 411.400, 21.600], ["M9", 411.400, 24.600], ["M9", 411.400, 27.600],
    ["M9", 447.880, 15.600], ["M9", 447.880, 18.600], ["M9", 447.880, 21.600], ["M9", 447.880, 24.600], ["M9", 447.880, 27.600],
    ["M9", 453.960, 15.600], ["M9", 453.960, 18.600], ["M9", 453.960, 21.600], ["M9", 453.960, 24.600], ["M9", 453.960, 27.600],
    ["M9", 460.040, 15.600], ["M9", 460.040, 18.600], ["M9", 460.040, 21.600], ["M9", 460.040, 24.600], ["M9", 460.040, 27.600],
    ["M9", 490.440, 15.600], ["M9", 490.440, 18.600], ["M9", 490.440, 21.600], ["M9", 490.440, 24.600], ["M9", 490.440, 27.600],
    ["M9", 496.520, 15.600], ["M9", 496.520, 18.600], ["M9", 496.520, 21.600], ["M9", 496.520, 24.600], ["M9", 496.520, 27.600],
    ["M9", 502.600, 15.600], ["M9", 502.600, 18.600], ["M9", 502.600, 21.600], ["M9", 502.600, 24.600], ["M9", 502.600, 27.600],
    ["M9", 16.200, 102.000], ["M9", 16.200, 105.000], ["M9", 16.200, 108.000], ["M9", 16.200, 111.000], ["M9", 16.200, 114.000],
    ["M9", 22.280, 102.000], ["M9", 22.280, 105.000], ["M9", 22.280, 108.000], ["M9", 22.280, 111.000], ["M9", 22.280, 114.000],
    ["M9", 28.360, 102.000], ["M9", 28.360, 105.000], ["M9", 28.360, 108.000], ["M9", 28.360, 111.000], ["M9", 28.360, 114.000],
    ["M9", 58.760, 102.000], ["M9", 58.760, 105.000], ["M9", 58.760, 108.000], ["M9", 58.760, 111.000], ["M9", 58.760, 114.000],
    ["M9", 64.840, 102.000], ["M9", 64.840, 105.000], ["M9", 64.840, 108.000], ["M9", 64.840, 111.000], ["M9", 64.840, 114.000],
    ["M9", 70.920, 102.000], ["M9", 70.920, 105.000], ["M9", 70.920, 108.000], ["M9", 70.920, 111.000], ["M9", 70.920, 114.000],
    ["M9", 101.320, 102.000], ["M9", 101.320, 105.000], ["M9", 101.320, 108.000], ["M9", 101.320, 111.000], ["M9", 101.320, 114.000],
    ["M9", 107.400, 102.000], ["M9", 107.400, 105.000], ["M9", 107.400, 108.000], ["M9", 107.400, 111.000], ["M9", 107.400, 114.000],
    ["M9", 113.480, 102.000], ["M9", 113.480, 105.000], ["M9", 113.480, 108.000], ["M9", 113.480, 111.000], ["M9", 113.480, 114.000],
    ["M9", 149.960, 102.000], ["M9", 149.960, 105.000], ["M9", 149.960, 108.000], ["M9", 149.960, 111.000], ["M9", 149.960, 114.000],
    ["M9", 156.040, 102.000], ["M9", 156.040, 105.000], ["M9", 156.040, 108.000], ["M9", 156.040, 111.000], ["M9", 156.040, 114.000],
    ["M9", 192.520, 102.000], ["M9", 192.520, 105.000], ["M9", 192.520, 108.000], ["M9", 192.520, 111.000], ["M9", 192.520, 114.000],
    ["M9", 198.600, 102.000], ["M9", 198.600, 105.000], ["M9", 198.600, 108.000], ["M9", 198.600, 111.000], ["M9", 198.600, 114.000],
    ["M9", 235.080, 102.000], ["M9", 235.080, 105.000], ["M9", 235.080, 108.000], ["M9", 235.080, 111.000], ["M9", 235.080, 114.000],
    ["M9", 241.160, 102.000], ["M9", 241.160, 105.000], ["M9", 241.160, 108.000], ["M9", 241.160, 111.000], ["M9", 241.160, 114.000],
    ["M9", 277.640, 102.000], ["M9", 277.640, 105.000], ["M9", 277.640, 108.000], ["M9", 277.640, 111.000], ["M9", 277.640, 114.000],
    ["M9", 283.720, 102.000], ["M9", 283.720, 105.000], ["M9", 283.720, 108.000], ["M9", 283.720, 111.000], ["M9", 283.720, 114.000],
    ["M9", 320.200, 102.000], ["M9", 320.200, 105.000], ["M9", 320.200, 108.000], ["M9", 320.200, 111.000], ["M9", 320.200, 114.000],
    ["M9", 326.280, 102.000], ["M9", 326.280, 105.000], ["M9", 326.280, 108.000], ["M9", 326.280, 111.000], ["M9", 326.280, 114.000],
    ["M9", 362.760, 102.000], ["M9", 362.760, 105.000], ["M9", 362.760, 108.000], ["M9", 362.760, 111.000], ["M9", 362.760, 114.000],
    ["M9", 368.840, 102.000], ["M9", 368.840, 105.000], ["M9", 368.840, 108.000], ["M9", 368.840, 111.000], ["M9", 368.840, 114.000],
    ["M9", 405.320, 102.000], ["M9", 405.320, 105.000], ["M9", 405.320, 108.000], ["M9", 405.320, 111.000], ["M9", 405.320, 114.000],
    ["M9", 411.400, 102.000], ["M9", 411.400, 105.000], ["M9", 411.400, 108.000], ["M9", 411.400, 111.000], ["M9", 411.400, 114.000],
    ["M9", 447.880, 102.000], ["M9", 447.880, 105.000], ["M9", 447.880, 108.000], ["M9", 447.880, 111.000], ["M9", 447.880, 114.000],
    ["M9", 453.960, 102.000], ["M9", 453.960, 105.000], ["M9", 453.960, 108.000], ["M9", 453.960, 111.000], ["M9", 453.960, 114.000],
    ["M9", 460.040, 102.000], ["M9", 460.040, 105.000], ["M9", 460.040, 108.000], ["M9", 460.040, 111.000], ["M9", 460.040, 114.000],
    ["M9", 490.440, 102.000], ["M9", 490.440, 105.000], ["M9", 490.440, 108.000], ["M9", 490.440, 111.000], ["M9", 490.440, 114.000],
    ["M9", 496.520, 102.000], ["M9", 496.520, 105.000], ["M9", 496.520, 108.000], ["M9", 496.520, 111.000], ["M9", 496.520, 114.000],
    ["M9", 502.600, 102.000], ["M9", 502.600, 105.000], ["M9", 502.600, 108.000], ["M9", 502.600, 111.000], ["M9", 502.600, 114.000],
    ["M9", 16.200, 188.400], ["M9", 16.200, 191.400], ["M9", 16.200, 194.400], ["M9", 16.200, 197.400], ["M9", 16.200, 200.400],
    ["M9", 22.280, 188.400], ["M9", 22.280, 191.400], ["M9", 22.280, 194.400], ["M9", 22.280, 197.400], ["M9", 22.280, 200.400],
    ["M9", 28.360, 188.400], ["M9", 28.360, 191.400], ["M9", 28.360, 194.400], ["M9", 28.360, 197.400], ["M9", 28.360, 200.400],
    ["M9", 58.760, 188.400], ["M9", 58.760, 191.400], ["M9", 58.760, 194.400], ["M9", 58.760, 197.400], ["M9", 58.760, 200.400],
    ["M9", 64.840, 188.400], ["M9", 64.840, 191.400], ["M9", 64.840, 194.400], ["M9", 64.840, 197.400], ["M9", 64.840, 200.400],
    ["M9", 70.920, 188.400], ["M9", 70.920, 191.400], ["M9", 70.920, 194.400], ["M9", 70.920, 197.400], ["M9", 70.920, 200.400],
    ["M9", 101.320, 188.400], ["M9", 101.320, 191.400], ["M9", 101.320, 194.400], ["M9", 101.320, 197.400], ["M9", 101.320, 200.400],
    ["M9", 107.400, 188.400], ["M9", 107.400, 191.400], ["M9", 107.400, 194.400], ["M9", 107.400, 197.400], ["M9", 107.400, 200.400],
    ["M9", 113.480, 188.400], ["M9", 113.480, 191.400], ["M9", 113.480, 194.400], ["M9", 113.480, 197.400], ["M9", 113.480, 200.400],
    ["M9", 149.960, 188.400], ["M9", 149.960, 191.400], ["M9", 149.960, 194.400], ["M9", 149.960, 197.400], ["M9", 149.960, 200.400],
    ["M9", 156.040, 188.400], ["M9", 156.040, 191.400], ["M9", 156.040, 194.400], ["M9", 156.040, 197.400], ["M9", 156.040, 200.400],
    ["M9", 192.520, 188.400], ["M9", 192.520, 191.400], ["M9", 192.520, 194.400], ["M9", 192.520, 197.400], ["M9", 192.520, 200.400],
    ["M9", 198.600, 188.400], ["M9", 198.600, 191.400], ["M9", 198.600, 194.400], ["M9", 198.600, 197.400], ["M9", 198.600, 200.400],
    ["M9", 235.080, 188.400], ["M9", 235.080, 191.400], ["M9", 235.080, 194.400], ["M9", 235.080, 197.400], ["M9", 235.080, 200.400],
    ["M9", 241.160, 188.400], ["M9", 241.160, 191.400], ["M9", 241.160, 194.400], ["M9", 241.160, 197.400], ["M9", 241.160, 200.400],
    ["M9", 277.640, 188.400], ["M9", 277.640, 191.400], ["M9", 277.640, 194.400], ["M9", 277.640, 197.400], ["M9", 277.640, 200.400],
    ["M9", 283.720, 188.400], ["M9", 283.720, 191.400], ["M9", 283.720, 194.400], ["M9", 283.720, 197.400], ["M9", 283.720, 200.400],
    ["M9", 320.200, 188.400], ["M9", 320.200, 191.400], ["M9", 320.200, 194.400], ["M9", 320.200, 197.400], ["M9", 320.200, 200.400],
    ["M9", 326.280, 188.400], ["M9", 326.280, 191.400], ["M9", 326.280, 194.400], ["M9", 326.280, 197.400], ["M9", 326.280, 200.400],
    ["M9", 362.760, 188.400], ["M9", 362.760, 191.400], ["M9", 362.760, 194.400], ["M9", 362.760, 197.400], ["M9", 362.760, 200.400],
    ["M9", 368.840, 188.400], ["M9", 368.840, 191.400], ["M9", 368.840, 194.400], ["M9", 368.840, 197.400], ["M9", 368.840, 200.400],
    ["M9", 405.320, 188.400], ["M9", 405.320, 191.400], ["M9", 405.320, 194.400], ["M9", 405.320, 197.400], ["M9", 405.320, 200.400],
    ["M9", 411.400, 188.400], ["M9", 411.400, 191.400], ["M9", 411.400, 194.400], ["M9", 411.400, 197.400], ["M9", 411.400, 200.400],
    ["M9", 447.880, 188.400], ["M9", 447.880, 191.400], ["M9", 447.880, 194.400], ["M9", 447.880, 197.400], ["M9", 447.880, 200.400],
    ["M9", 453.960, 188.400], ["M9", 453.960, 191.400], ["M9", 453.960, 194.400], ["M9", 453.960, 197.400], ["M9", 453.960, 200.400],
    ["M9", 460.040, 188.400], ["M9", 460.040, 191.400], ["M9", 460.040, 194.400], ["M9", 460.040, 197.400], ["M9", 460.040, 200.400],
    ["M9", 490.440, 188.400], ["M9", 490.440, 191.400], ["M9", 490.440, 194.400], ["M9", 490.440, 197.400], ["M9", 490.440, 200.400],
    ["M9", 496.520, 188.400], ["M9", 496.520, 191.400], ["M9", 496.520, 194.400], ["M9", 496.520, 197.400], ["M9", 496.520, 200.400],
    ["M9", 502.600, 188.400], ["M9", 502.600, 191.400], ["M9", 502.600, 194.400], ["M9", 502.600, 197.400], ["M9", 502.600, 200.400],
]
sources.VSS = [
    ["M9", 37.480, 58.800], ["M9", 37.480, 61.800], ["M9", 37.480, 64.800], ["M9", 37.480, 67.800], ["M9", 37.480, 70.800],
    ["M9", 43.560, 58.800], ["M9", 43.560, 61.800], ["M9", 43.560, 64.800], ["M9", 43.560, 67.800], ["M9", 43.560, 70.800],
    ["M9", 49.640, 58.800], ["M9", 49.640, 61.800], ["M9", 49.640, 64.800], ["M9", 49.640, 67.800], ["M9", 49.640, 70.800],
    ["M9", 80.040, 58.800], ["M9", 80.040, 61.800], ["M9", 80.040, 64.800], ["M9", 80.040, 67.800], ["M9", 80.040, 70.800],
    ["M9", 86.120, 58.800], ["M9", 86.120, 61.800], ["M9", 86.120, 64.800], ["M9", 86.120, 67.800], ["M9", 86.120, 70.800],
    ["M9", 92.200, 58.800], ["M9", 92.200, 61.800], ["M9", 92.200, 64.800], ["M9", 92.200, 67.800], ["M9", 92.200, 70.800],
    ["M9", 128.680, 58.800], ["M9", 128.680, 61.800], ["M9", 128.680, 64.800], ["M9", 128.680, 67.800], ["M9", 128.680, 70.800],
    ["M9", 134.760, 58.800], ["M9", 134.760, 61.800], ["M9", 134.760, 64.800], ["M9", 134.760, 67.800], ["M9", 134.760, 70.800],
    ["M9", 171.240, 58.800], ["M9", 171.240, 61.800], ["M9", 171.240, 64.800], ["M9", 171.240, 67.800], ["M9", 171.240, 70.800],
    ["M9", 177.320, 58.800], ["M9", 177.320, 61.800], ["M9", 177.320, 64.800], ["M9", 177.320, 67.800], ["M9", 177.320, 70.800],
    ["M9", 213.800, 58.800], ["M9", 213.800, 61.800], ["M9", 213.800, 64.800], ["M9", 213.800, 67.800], ["M9", 213.800, 70.800],
    ["M9", 219.880, 58.800], ["M9", 219.880, 61.800], ["M9", 219.880, 64.800], ["M9", 219.880, 67.800], ["M9", 219.880, 70.800],
    ["M9", 256.360, 58.800], ["M9", 256.360, 61.800], ["M9", 256.360, 64.800], ["M9", 256.360, 67.800], ["M9", 256.360, 70.800],
    ["M9", 262.440, 58.800], ["M9", 262.440, 61.800], ["M9", 262.440, 64.800], ["M9", 262.440, 67.800], ["M9", 262.440, 70.800],
    ["M9", 298.920, 58.800], ["M9", 298.920, 61.800], ["M9", 298.920, 64.800], ["M9", 298.920, 67.800], ["M9", 298.920, 70.800],
    ["M9", 305.000, 58.800], ["M9", 305.000, 61.800], ["M9", 305.000, 64.800], ["M9", 305.000, 67.800], ["M9", 305.000, 70.800],
    ["M9", 341.480, 58.800], ["M9", 341.480, 61.800], ["M9", 341.480, 64.800], ["M9", 341.480, 67.800], ["M9", 341.480, 70.800],
    ["M9", 347.560, 58.800], ["M9", 347.560, 61.800], ["M9", 347.560, 64.800], ["M9", 347.560, 67.800], ["M9", 347.560, 70.800],
    ["M9", 384.040, 58.800], ["M9", 384.040, 61.800], ["M9", 384.040, 64.800], ["M9", 384.040, 67.800], ["M9", 384.040, 70.800],
    ["M9", 390.120, 58.800], ["M9", 390.120, 61.800], ["M9", 390.120, 64.800], ["M9", 390.120, 67.800], ["M9", 390.120, 70.800],
    ["M9", 426.600, 58.800], ["M9", 426.600, 61.800], ["M9", 426.600, 64.800], ["M9", 426.600, 67.800], ["M9", 426.600, 70.800],
    ["M9", 432.680, 58.800], ["M9", 432.680, 61.800], ["M9", 432.680, 64.800], ["M9", 432.680, 67.800], ["M9", 432.680, 70.800],
    ["M9", 438.760, 58.800], ["M9", 438.760, 61.800], ["M9", 438.760, 64.800], ["M9", 438.760, 67.800], ["M9", 438.760, 70.800],
    ["M9", 469.160, 58.800], ["M9", 469.160, 61.800], ["M9", 469.160, 64.800], ["M9", 469.160, 67.800], ["M9", 469.160, 70.800],
    ["M9", 475.240, 58.800], ["M9", 475.240, 61.800], ["M9", 475.240, 64.800], ["M9", 475.240, 67.800], ["M9", 475.240, 70.800],
    ["M9", 481.320, 58.800], ["M9", 481.320, 61.800], ["M9", 481.320, 64.800], ["M9", 481.320, 67.800], ["M9", 481.320, 70.800],
    ["M9", 511.720, 58.800], ["M9", 511.720, 61.800], ["M9", 511.720, 64.800], ["M9", 511.720, 67.800], ["M9", 511.720, 70.800],
    ["M9", 517.800, 58.800], ["M9", 517.800, 61.800], ["M9", 517.800, 64.800], ["M9", 517.800, 67.800], ["M9", 517.800, 70.800],
    ["M9", 37.480, 145.200], ["M9", 37.480, 148.200], ["M9", 37.480, 151.200], ["M9", 37.480, 154.200], ["M9", 37.480, 157.200],
    ["M9", 43.560, 145.200], ["M9", 43.560, 148.200], ["M9", 43.560, 151.200], ["M9", 43.560, 154.200], ["M9", 43.560, 157.200],
    ["M9", 49.640, 145.200], ["M9", 49.640, 148.200], ["M9", 49.640, 151.200], ["M9", 49.640, 154.200], ["M9", 49.640, 157.200],
    ["M9", 80.040, 145.200], ["M9", 80.040, 148.200], ["M9", 80.040, 151.200], ["M9", 80.040, 154.200], ["M9", 80.040, 157.200],
    ["M9", 86.120, 145.200], ["M9", 86.120, 148.200], ["M9", 86.120, 151.200], ["M9", 86.120, 154.200], ["M9", 86.120, 157.200],
    ["M9", 92.200, 145.200], ["M9", 92.200, 148.200], ["M9", 92.200, 151.200], ["M9", 92.200, 154.200], ["M9", 92.200, 157.200],
    ["M9", 128.680, 145.200], ["M9", 128.680, 148.200], ["M9", 128.680, 151.200], ["M9", 128.680, 154.200], ["M9", 128.680, 157.200],
    ["M9", 134.760, 145.200], ["M9", 134.760, 148.200], ["M9", 134.760, 151.200], ["M9", 134.760, 154.200], ["M9", 134.760, 157.200],
    ["M9", 171.240, 145.200], ["M9", 171.240, 148.200], ["M9", 171.240, 151.200], ["M9", 171.240, 154.200], ["M9", 171.240, 157.200],
    ["M9", 177.320, 145.200], ["M9", 177.320, 148.200], ["M9", 177.320, 151.200], ["M9", 177.320, 154.200], ["M9", 177.320, 157.200],
    ["M9", 213.800, 145.200], ["M9", 213.800, 148.200], ["M9", 213.800, 151.200], ["M9", 213.800, 154.200], ["M9", 213.800, 157.200],
    ["M9", 219.880, 145.200], ["M9", 219.880, 148.200], ["M9", 219.880, 151.200], ["M9", 219.880, 154.200], ["M9", 219.880, 157.200],
    ["M9", 256.360, 145.200], ["M9", 256.360, 148.200], ["M9", 256.360, 151.200], ["M9", 256.360, 154.200], ["M9", 256.360, 157.200],
    ["M9", 262.440, 145.200], ["M9", 262.440, 148.200], ["M9", 262.440, 151.200], ["M9", 262.440, 154.200], ["M9", 262.440, 157.200],
    ["M9", 298.920, 145.200], ["M9", 298.920, 148.200], ["M9", 298.920, 151.200], ["M9", 298.920, 154.200], ["M9", 298.920, 157.200],
    ["M9", 305.000, 145.200], ["M9", 305.000, 148.200], ["M9", 305.000, 151.200], ["M9", 305.000, 154.200], ["M9", 305.000, 157.200],
    ["M9", 341.480, 145.200], ["M9", 341.480, 148.200], ["M9", 341.480, 151.200], ["M9", 341.480, 154.200], ["M9", 341.480, 157.200],
    ["M9", 347.560, 145.200], ["M9", 347.560, 148.200], ["M9", 347.560, 151.200], ["M9", 347.560, 154.200], ["M9", 347.560, 157.200],
    ["M9", 384.040, 145.200], ["M9", 384.040, 148.200], ["M9", 384.040, 151.200], ["M9", 384.040, 154.200], ["M9", 384.040, 157.200],
    ["M9", 390.120, 145.200], ["M9", 390.120, 148.200], ["M9", 390.120, 151.200], ["M9", 390.120, 154.200], ["M9", 390.120, 157.200],
    ["M9", 426.600, 145.200], ["M9", 426.600, 148.200], ["M9", 426.600, 151.200], ["M9", 426.600, 154.200], ["M9", 426.600, 157.200],
    ["M9", 432.680, 145.200], ["M9", 432.680, 148.200], ["M9", 432.680, 151.200], ["M9", 432.680, 154.200], ["M9", 432.680, 157.200],
    ["M9", 438.760, 145.200], ["M9", 438.760, 148.200], ["M9", 438.760, 151.200], ["M9", 438.760, 154.200], ["M9", 438.760, 157.200],
    ["M9", 469.160, 145.200], ["M9", 469.160, 148.200], ["M9", 469.160, 151.200], ["M9", 469.160, 154.200], ["M9", 469.160, 157.200],
    ["M9", 475.240, 145.200], ["M9", 475.240, 148.200], ["M9", 475.240, 151.200], ["M9", 475.240, 154.200], ["M9", 475.240, 157.200],
    ["M9", 481.320, 145.200], ["M9", 481.320, 148.200], ["M9", 481.320, 151.200], ["M9", 481.320, 154.200], ["M9", 481.320, 157.200],
    ["M9", 511.720, 145.200], ["M9", 511.720, 148.200], ["M9", 511.720, 151.200], ["M9", 511.720, 154.200], ["M9", 511.720, 157.200],
    ["M9", 517.800, 145.200], ["M9", 517.800, 148.200], ["M9", 517.800, 151.200], ["M9", 517.800, 154.200], ["M9", 517.800, 157.200],
    ["M9", 37.480, 231.600], ["M9", 37.480, 234.600], ["M9", 37.480, 237.600], ["M9", 37.480, 240.600], ["M9", 37.480, 243.600],
    ["M9", 43.560, 231.600], ["M9", 43.560, 234.600], ["M9", 43.560, 237.600], ["M9", 43.560, 240.600], ["M9", 43.560, 243.600],
    ["M9", 49.640, 231.600], ["M9", 49.640, 234.600], ["M9", 49.640, 237.600], ["M9", 49.640, 240.600], ["M9", 49.640, 243.600],
    ["M9", 80.040, 231.600], ["M9", 80.040, 234.600], ["M9", 80.040, 237.600], ["M9", 80.040, 240.600], ["M9", 80.040, 243.600],
    ["M9", 86.120, 231.600], ["M9", 86.120, 234.600], ["M9", 86.120, 237.600], ["M9", 86.120, 240.600], ["M9", 86.120, 243.600],
    ["M9", 92.200, 231.600], ["M9", 92.200, 234.600], ["M9", 92.200, 237.600], ["M9", 92.200, 240.600], ["M9", 92.200, 243.600],
    ["M9", 128.680, 231.600], ["M9", 128.680, 234.600], ["M9", 128.680, 237.600], ["M9", 128.680, 240.600], ["M9", 128.680, 243.600],
    ["M9", 134.760, 231.600], ["M9", 134.760, 234.600], ["M9", 134.760, 237.600], ["M9", 134.760, 240.600], ["M9", 134.760, 243.600],
    ["M9", 171.240, 231.600], ["M9", 171.240, 234.600], ["M9", 171.240, 237.600], ["M9", 171.240, 240.600], ["M9", 171.240, 243.600],
    ["M9", 177.320, 231.600], ["M9", 177.320, 234.600], ["M9", 177.320, 237.600], ["M9", 177.320, 240.600], ["M9", 177.320, 243.600],
    ["M9", 213.800, 231.600], ["M9", 213.800, 234.600], ["M9", 213.800, 237.600], ["M9", 213.800, 240.600], ["M9", 213.800, 243.600],
    ["M9", 219.880, 231.600], ["M9", 219.880, 234.600], ["M9", 219.880, 237.600], ["M9", 219.880, 240.600], ["M9", 219.880, 243.600],
    ["M9", 256.360, 231.600], ["M9", 256.360, 234.600], ["M9", 256.360, 237.600], ["M9", 256.360, 240.600], ["M9", 256.360, 243.600],
    ["M9", 262.440, 231.600], ["M9", 262.440, 234.600], ["M9", 262.440, 237.600], ["M9", 262.440, 240.600], ["M9", 262.440, 243.600],
    ["M9", 298.920, 231.600], ["M9", 298.920, 234.600], ["M9", 298.920, 237.600], ["M9", 298.920, 240.600], ["M9", 298.920, 243.600],
    ["M9", 305.000, 231.600], ["M9", 305.000, 234.600], ["M9", 305.000, 237.600], ["M9", 305.000, 240.600], ["M9", 305.000, 243.600],
    ["M9", 341.480, 231.600], ["M9", 341.480, 234.600], ["M9", 341.480, 237.600], ["M9", 341.480, 240.600], ["M9", 341.480, 243.600],
    ["M9", 347.560, 231.600], ["M9", 347.560, 234.600], ["M9", 347.560, 237.600], ["M9", 347.560, 240.600], ["M9", 347.560, 243.600],
    ["M9", 384.040, 231.600], ["M9", 384.040, 234.600], ["M9", 384.040, 237.600], ["M9", 384.040, 240.600], ["M9", 384.040, 243.600],
    ["M9", 390.120, 231.600], ["M9", 390.120, 234.600], ["M9", 390.120, 237.600], ["M9", 390.120, 240.600], ["M9", 390.120, 243.600],
    ["M9", 426.600, 231.600], ["M9", 426.600, 234.600], ["M9", 426.600, 237.600], ["M9", 426.600, 240.600], ["M9", 426.600, 243.600],
    ["M9", 432.680, 231.600], ["M9", 432.680, 234.600], ["M9", 432.680, 237.600], ["M9", 432.680, 240.600], ["M9", 432.680, 243.600],
    ["M9", 438.760, 231.600], ["M9", 438.760, 234.600], ["M9", 438.760, 237.600], ["M9", 438.760, 240.600], ["M9", 438.760, 243.600],
    ["M9", 469.160, 231.600], ["M9", 469.160, 234.600], ["M9", 469.160, 237.600], ["M9", 469.160, 240.600], ["M9", 469.160, 243.600],
    ["M9", 475.240, 231.600], ["M9", 475.240, 234.600], ["M9", 475.240, 237.600], ["M9", 475.240, 240.600], ["M9", 475.240, 243.600],
    ["M9", 481.320, 231.600], ["M9", 481.320, 234.600], ["M9", 481.320, 237.600], ["M9", 481.320, 240.600], ["M9", 481.320, 243.600],
    ["M9", 511.720, 231.600], ["M9", 511.720, 234.600], ["M9", 511.720, 237.600], ["M9", 511.720, 240.600], ["M9", 511.720, 243.600],
    ["M9", 517.800, 231.600], ["M9", 517.800, 234.600], ["M9", 517.800, 237.600], ["M9", 517.800, 240.600], ["M9", 517.800, 243.600],
]
