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

# The top is fed at its supply bumps: 16 um pads on a 43.2 um square
# array over the M9 straps, VDD and VSS on alternate rows, as the
# integration notes require of the chip. scripts/bump_points.py prints
# this table from the final DEF.
[power]
sources.VDD = [
    ["M9", 8.600, 13.600], ["M9", 8.600, 17.600], ["M9", 8.600, 21.600], ["M9", 8.600, 25.600], ["M9", 8.600, 29.600],
    ["M9", 51.800, 13.600], ["M9", 51.800, 17.600], ["M9", 51.800, 21.600], ["M9", 51.800, 25.600], ["M9", 51.800, 29.600],
    ["M9", 95.000, 13.600], ["M9", 95.000, 17.600], ["M9", 95.000, 21.600], ["M9", 95.000, 25.600], ["M9", 95.000, 29.600],
    ["M9", 138.200, 13.600], ["M9", 138.200, 17.600], ["M9", 138.200, 21.600], ["M9", 138.200, 25.600], ["M9", 138.200, 29.600],
    ["M9", 181.400, 13.600], ["M9", 181.400, 17.600], ["M9", 181.400, 21.600], ["M9", 181.400, 25.600], ["M9", 181.400, 29.600],
    ["M9", 224.600, 13.600], ["M9", 224.600, 17.600], ["M9", 224.600, 21.600], ["M9", 224.600, 25.600], ["M9", 224.600, 29.600],
    ["M9", 267.800, 13.600], ["M9", 267.800, 17.600], ["M9", 267.800, 21.600], ["M9", 267.800, 25.600], ["M9", 267.800, 29.600],
    ["M9", 311.000, 13.600], ["M9", 311.000, 17.600], ["M9", 311.000, 21.600], ["M9", 311.000, 25.600], ["M9", 311.000, 29.600],
    ["M9", 354.200, 13.600], ["M9", 354.200, 17.600], ["M9", 354.200, 21.600], ["M9", 354.200, 25.600], ["M9", 354.200, 29.600],
    ["M9", 397.400, 13.600], ["M9", 397.400, 17.600], ["M9", 397.400, 21.600], ["M9", 397.400, 25.600], ["M9", 397.400, 29.600],
    ["M9", 440.600, 13.600], ["M9", 440.600, 17.600], ["M9", 440.600, 21.600], ["M9", 440.600, 25.600], ["M9", 440.600, 29.600],
    ["M9", 483.800, 13.600], ["M9", 483.800, 17.600], ["M9", 483.800, 21.600], ["M9", 483.800, 25.600], ["M9", 483.800, 29.600],
    ["M9", 8.600, 100.000], ["M9", 8.600, 104.000], ["M9", 8.600, 108.000], ["M9", 8.600, 112.000], ["M9", 8.600, 116.000],
    ["M9", 51.800, 100.000], ["M9", 51.800, 104.000], ["M9", 51.800, 108.000], ["M9", 51.800, 112.000], ["M9", 51.800, 116.000],
    ["M9", 95.000, 100.000], ["M9", 95.000, 104.000], ["M9", 95.000, 108.000], ["M9", 95.000, 112.000], ["M9", 95.000, 116.000],
    ["M9", 138.200, 100.000], ["M9", 138.200, 104.000], ["M9", 138.200, 108.000], ["M9", 138.200, 112.000], ["M9", 138.200, 116.000],
    ["M9", 181.400, 100.000], ["M9", 181.400, 104.000], ["M9", 181.400, 108.000], ["M9", 181.400, 112.000], ["M9", 181.400, 116.000],
    ["M9", 224.600, 100.000], ["M9", 224.600, 104.000], ["M9", 224.600, 108.000], ["M9", 224.600, 112.000], ["M9", 224.600, 116.000],
    ["M9", 267.800, 100.000], ["M9", 267.800, 104.000], ["M9", 267.800, 108.000], ["M9", 267.800, 112.000], ["M9", 267.800, 116.000],
    ["M9", 311.000, 100.000], ["M9", 311.000, 104.000], ["M9", 311.000, 108.000], ["M9", 311.000, 112.000], ["M9", 311.000, 116.000],
    ["M9", 354.200, 100.000], ["M9", 354.200, 104.000], ["M9", 354.200, 108.000], ["M9", 354.200, 112.000], ["M9", 354.200, 116.000],
    ["M9", 397.400, 100.000], ["M9", 397.400, 104.000], ["M9", 397.400, 108.000], ["M9", 397.400, 112.000], ["M9", 397.400, 116.000],
    ["M9", 440.600, 100.000], ["M9", 440.600, 104.000], ["M9", 440.600, 108.000], ["M9", 440.600, 112.000], ["M9", 440.600, 116.000],
    ["M9", 483.800, 100.000], ["M9", 483.800, 104.000], ["M9", 483.800, 108.000], ["M9", 483.800, 112.000], ["M9", 483.800, 116.000],
    ["M9", 8.600, 186.400], ["M9", 8.600, 190.400], ["M9", 8.600, 194.400], ["M9", 8.600, 198.400], ["M9", 8.600, 202.400],
    ["M9", 51.800, 186.400], ["M9", 51.800, 190.400], ["M9", 51.800, 194.400], ["M9", 51.800, 198.400], ["M9", 51.800, 202.400],
    ["M9", 95.000, 186.400], ["M9", 95.000, 190.400], ["M9", 95.000, 194.400], ["M9", 95.000, 198.400], ["M9", 95.000, 202.400],
    ["M9", 138.200, 186.400], ["M9", 138.200, 190.400], ["M9", 138.200, 194.400], ["M9", 138.200, 198.400], ["M9", 138.200, 202.400],
    ["M9", 181.400, 186.400], ["M9", 181.400, 190.400], ["M9", 181.400, 194.400], ["M9", 181.400, 198.400], ["M9", 181.400, 202.400],
    ["M9", 224.600, 186.400], ["M9", 224.600, 190.400], ["M9", 224.600, 194.400], ["M9", 224.600, 198.400], ["M9", 224.600, 202.400],
    ["M9", 267.800, 186.400], ["M9", 267.800, 190.400], ["M9", 267.800, 194.400], ["M9", 267.800, 198.400], ["M9", 267.800, 202.400],
    ["M9", 311.000, 186.400], ["M9", 311.000, 190.400], ["M9", 311.000, 194.400], ["M9", 311.000, 198.400], ["M9", 311.000, 202.400],
    ["M9", 354.200, 186.400], ["M9", 354.200, 190.400], ["M9", 354.200, 194.400], ["M9", 354.200, 198.400], ["M9", 354.200, 202.400],
    ["M9", 397.400, 186.400], ["M9", 397.400, 190.400], ["M9", 397.400, 194.400], ["M9", 397.400, 198.400], ["M9", 397.400, 202.400],
    ["M9", 440.600, 186.400], ["M9", 440.600, 190.400], ["M9", 440.600, 194.400], ["M9", 440.600, 198.400], ["M9", 440.600, 202.400],
    ["M9", 483.800, 186.400], ["M9", 483.800, 190.400], ["M9", 483.800, 194.400], ["M9", 483.800, 198.400], ["M9", 483.800, 202.400],
]
sources.VSS = [
    ["M9", 27.000, 56.800], ["M9", 27.000, 60.800], ["M9", 27.000, 64.800], ["M9", 27.000, 68.800], ["M9", 27.000, 72.800],
    ["M9", 70.200, 56.800], ["M9", 70.200, 60.800], ["M9", 70.200, 64.800], ["M9", 70.200, 68.800], ["M9", 70.200, 72.800],
    ["M9", 113.400, 56.800], ["M9", 113.400, 60.800], ["M9", 113.400, 64.800], ["M9", 113.400, 68.800], ["M9", 113.400, 72.800],
    ["M9", 156.600, 56.800], ["M9", 156.600, 60.800], ["M9", 156.600, 64.800], ["M9", 156.600, 68.800], ["M9", 156.600, 72.800],
    ["M9", 199.800, 56.800], ["M9", 199.800, 60.800], ["M9", 199.800, 64.800], ["M9", 199.800, 68.800], ["M9", 199.800, 72.800],
    ["M9", 243.000, 56.800], ["M9", 243.000, 60.800], ["M9", 243.000, 64.800], ["M9", 243.000, 68.800], ["M9", 243.000, 72.800],
    ["M9", 286.200, 56.800], ["M9", 286.200, 60.800], ["M9", 286.200, 64.800], ["M9", 286.200, 68.800], ["M9", 286.200, 72.800],
    ["M9", 329.400, 56.800], ["M9", 329.400, 60.800], ["M9", 329.400, 64.800], ["M9", 329.400, 68.800], ["M9", 329.400, 72.800],
    ["M9", 372.600, 56.800], ["M9", 372.600, 60.800], ["M9", 372.600, 64.800], ["M9", 372.600, 68.800], ["M9", 372.600, 72.800],
    ["M9", 415.800, 56.800], ["M9", 415.800, 60.800], ["M9", 415.800, 64.800], ["M9", 415.800, 68.800], ["M9", 415.800, 72.800],
    ["M9", 459.000, 56.800], ["M9", 459.000, 60.800], ["M9", 459.000, 64.800], ["M9", 459.000, 68.800], ["M9", 459.000, 72.800],
    ["M9", 502.200, 56.800], ["M9", 502.200, 60.800], ["M9", 502.200, 64.800], ["M9", 502.200, 68.800], ["M9", 502.200, 72.800],
    ["M9", 27.000, 143.200], ["M9", 27.000, 147.200], ["M9", 27.000, 151.200], ["M9", 27.000, 155.200], ["M9", 27.000, 159.200],
    ["M9", 70.200, 143.200], ["M9", 70.200, 147.200], ["M9", 70.200, 151.200], ["M9", 70.200, 155.200], ["M9", 70.200, 159.200],
    ["M9", 113.400, 143.200], ["M9", 113.400, 147.200], ["M9", 113.400, 151.200], ["M9", 113.400, 155.200], ["M9", 113.400, 159.200],
    ["M9", 156.600, 143.200], ["M9", 156.600, 147.200], ["M9", 156.600, 151.200], ["M9", 156.600, 155.200], ["M9", 156.600, 159.200],
    ["M9", 199.800, 143.200], ["M9", 199.800, 147.200], ["M9", 199.800, 151.200], ["M9", 199.800, 155.200], ["M9", 199.800, 159.200],
    ["M9", 243.000, 143.200], ["M9", 243.000, 147.200], ["M9", 243.000, 151.200], ["M9", 243.000, 155.200], ["M9", 243.000, 159.200],
    ["M9", 286.200, 143.200], ["M9", 286.200, 147.200], ["M9", 286.200, 151.200], ["M9", 286.200, 155.200], ["M9", 286.200, 159.200],
    ["M9", 329.400, 143.200], ["M9", 329.400, 147.200], ["M9", 329.400, 151.200], ["M9", 329.400, 155.200], ["M9", 329.400, 159.200],
    ["M9", 372.600, 143.200], ["M9", 372.600, 147.200], ["M9", 372.600, 151.200], ["M9", 372.600, 155.200], ["M9", 372.600, 159.200],
    ["M9", 415.800, 143.200], ["M9", 415.800, 147.200], ["M9", 415.800, 151.200], ["M9", 415.800, 155.200], ["M9", 415.800, 159.200],
    ["M9", 459.000, 143.200], ["M9", 459.000, 147.200], ["M9", 459.000, 151.200], ["M9", 459.000, 155.200], ["M9", 459.000, 159.200],
    ["M9", 502.200, 143.200], ["M9", 502.200, 147.200], ["M9", 502.200, 151.200], ["M9", 502.200, 155.200], ["M9", 502.200, 159.200],
    ["M9", 27.000, 229.600], ["M9", 27.000, 233.600], ["M9", 27.000, 237.600], ["M9", 27.000, 241.600], ["M9", 27.000, 245.600],
    ["M9", 70.200, 229.600], ["M9", 70.200, 233.600], ["M9", 70.200, 237.600], ["M9", 70.200, 241.600], ["M9", 70.200, 245.600],
    ["M9", 113.400, 229.600], ["M9", 113.400, 233.600], ["M9", 113.400, 237.600], ["M9", 113.400, 241.600], ["M9", 113.400, 245.600],
    ["M9", 156.600, 229.600], ["M9", 156.600, 233.600], ["M9", 156.600, 237.600], ["M9", 156.600, 241.600], ["M9", 156.600, 245.600],
    ["M9", 199.800, 229.600], ["M9", 199.800, 233.600], ["M9", 199.800, 237.600], ["M9", 199.800, 241.600], ["M9", 199.800, 245.600],
    ["M9", 243.000, 229.600], ["M9", 243.000, 233.600], ["M9", 243.000, 237.600], ["M9", 243.000, 241.600], ["M9", 243.000, 245.600],
    ["M9", 286.200, 229.600], ["M9", 286.200, 233.600], ["M9", 286.200, 237.600], ["M9", 286.200, 241.600], ["M9", 286.200, 245.600],
    ["M9", 329.400, 229.600], ["M9", 329.400, 233.600], ["M9", 329.400, 237.600], ["M9", 329.400, 241.600], ["M9", 329.400, 245.600],
    ["M9", 372.600, 229.600], ["M9", 372.600, 233.600], ["M9", 372.600, 237.600], ["M9", 372.600, 241.600], ["M9", 372.600, 245.600],
    ["M9", 415.800, 229.600], ["M9", 415.800, 233.600], ["M9", 415.800, 237.600], ["M9", 415.800, 241.600], ["M9", 415.800, 245.600],
    ["M9", 459.000, 229.600], ["M9", 459.000, 233.600], ["M9", 459.000, 237.600], ["M9", 459.000, 241.600], ["M9", 459.000, 245.600],
    ["M9", 502.200, 229.600], ["M9", 502.200, 233.600], ["M9", 502.200, 237.600], ["M9", 502.200, 241.600], ["M9", 502.200, 245.600],
]
