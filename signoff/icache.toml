include = "signoff/icache.limits.toml"
design = "design.json"

[files]
synth = "build/synth/icache/synth.v"
def = "build/flow/icache/6_final.def"
gds = "build/flow/icache/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/icache.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icache.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "icache_bank"
lef = "build/flow/icache_bank/icache_bank.lef"
gds = "build/flow/icache_bank/6_final.gds"
lib = { slow = "build/flow/icache_bank/icache_bank_ss.lib", typical = "build/flow/icache_bank/icache_bank_tt.lib", fast = "build/flow/icache_bank/icache_bank_ff_early.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL leaves scan_in unread and ties scan_out low"

[[allow]]
what = "unread_input"
names = [
    "fetch_req_va[0]", "fetch_req_va[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
    "s_axi_wdata[1]", "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]",
    "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]",
    "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]",
    "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
    "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]",
    "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
]
reason = "instructions are word aligned, so the fetch address's byte offset is unused; the slave takes word accesses and CTRL has one writable bit (FLUSH, byte lane 0), so the other address, data and strobe bits are not read"

# Bumps on a 43.2 um grid for each rail, staggered between the rails. Each 16 um pad is
# fed as three points on the M9 strap of its rail that runs under it. The table below is
# the output of scripts/bump_sources.py.
[power]
sources.VDD = [
    ["M9", 8.6, 15.6], ["M9", 8.6, 21.6], ["M9", 8.6, 27.6],
    ["M9", 8.6, 58.8], ["M9", 8.6, 64.8], ["M9", 8.6, 70.8],
    ["M9", 8.6, 102.0], ["M9", 8.6, 108.0], ["M9", 8.6, 114.0],
    ["M9", 8.6, 145.2], ["M9", 8.6, 151.2], ["M9", 8.6, 157.2],
    ["M9", 8.6, 188.4], ["M9", 8.6, 194.4], ["M9", 8.6, 200.4],
    ["M9", 8.6, 231.6], ["M9", 8.6, 237.6], ["M9", 8.6, 243.6],
    ["M9", 8.6, 274.8], ["M9", 8.6, 280.8], ["M9", 8.6, 286.8],
    ["M9", 8.6, 318.0], ["M9", 8.6, 324.0], ["M9", 8.6, 330.0],
    ["M9", 8.6, 361.2], ["M9", 8.6, 367.2], ["M9", 8.6, 373.2],
    ["M9", 51.8, 15.6], ["M9", 51.8, 21.6], ["M9", 51.8, 27.6],
    ["M9", 51.8, 58.8], ["M9", 51.8, 64.8], ["M9", 51.8, 70.8],
    ["M9", 51.8, 102.0], ["M9", 51.8, 108.0], ["M9", 51.8, 114.0],
    ["M9", 51.8, 145.2], ["M9", 51.8, 151.2], ["M9", 51.8, 157.2],
    ["M9", 51.8, 188.4], ["M9", 51.8, 194.4], ["M9", 51.8, 200.4],
    ["M9", 51.8, 231.6], ["M9", 51.8, 237.6], ["M9", 51.8, 243.6],
    ["M9", 51.8, 274.8], ["M9", 51.8, 280.8], ["M9", 51.8, 286.8],
    ["M9", 51.8, 318.0], ["M9", 51.8, 324.0], ["M9", 51.8, 330.0],
    ["M9", 51.8, 361.2], ["M9", 51.8, 367.2], ["M9", 51.8, 373.2],
    ["M9", 95.0, 15.6], ["M9", 95.0, 21.6], ["M9", 95.0, 27.6],
    ["M9", 95.0, 58.8], ["M9", 95.0, 64.8], ["M9", 95.0, 70.8],
    ["M9", 95.0, 102.0], ["M9", 95.0, 108.0], ["M9", 95.0, 114.0],
    ["M9", 95.0, 145.2], ["M9", 95.0, 151.2], ["M9", 95.0, 157.2],
    ["M9", 95.0, 188.4], ["M9", 95.0, 194.4], ["M9", 95.0, 200.4],
    ["M9", 95.0, 231.6], ["M9", 95.0, 237.6], ["M9", 95.0, 243.6],
    ["M9", 95.0, 274.8], ["M9", 95.0, 280.8], ["M9", 95.0, 286.8],
    ["M9", 95.0, 318.0], ["M9", 95.0, 324.0], ["M9", 95.0, 330.0],
    ["M9", 95.0, 361.2], ["M9", 95.0, 367.2], ["M9", 95.0, 373.2],
    ["M9", 138.2, 15.6], ["M9", 138.2, 21.6], ["M9", 138.2, 27.6],
    ["M9", 138.2, 58.8], ["M9", 138.2, 64.8], ["M9", 138.2, 70.8],
    ["M9", 138.2, 102.0], ["M9", 138.2, 108.0], ["M9", 138.2, 114.0],
    ["M9", 138.2, 145.2], ["M9", 138.2, 151.2], ["M9", 138.2, 157.2],
    ["M9", 138.2, 188.4], ["M9", 138.2, 194.4], ["M9", 138.2, 200.4],
    ["M9", 138.2, 231.6], ["M9", 138.2, 237.6], ["M9", 138.2, 243.6],
    ["M9", 138.2, 274.8], ["M9", 138.2, 280.8], ["M9", 138.2, 286.8],
    ["M9", 138.2, 318.0], ["M9", 138.2, 324.0], ["M9", 138.2, 330.0],
    ["M9", 138.2, 361.2], ["M9", 138.2, 367.2], ["M9", 138.2, 373.2],
    ["M9", 181.4, 15.6], ["M9", 181.4, 21.6], ["M9", 181.4, 27.6],
    ["M9", 181.4, 58.8], ["M9", 181.4, 64.8], ["M9", 181.4, 70.8],
    ["M9", 181.4, 102.0], ["M9", 181.4, 108.0], ["M9", 181.4, 114.0],
    ["M9", 181.4, 145.2], ["M9", 181.4, 151.2], ["M9", 181.4, 157.2],
    ["M9", 181.4, 188.4], ["M9", 181.4, 194.4], ["M9", 181.4, 200.4],
    ["M9", 181.4, 231.6], ["M9", 181.4, 237.6], ["M9", 181.4, 243.6],
    ["M9", 181.4, 274.8], ["M9", 181.4, 280.8], ["M9", 181.4, 286.8],
    ["M9", 181.4, 318.0], ["M9", 181.4, 324.0], ["M9", 181.4, 330.0],
    ["M9", 181.4, 361.2], ["M9", 181.4, 367.2], ["M9", 181.4, 373.2],
    ["M9", 224.6, 15.6], ["M9", 224.6, 21.6], ["M9", 224.6, 27.6],
    ["M9", 224.6, 58.8], ["M9", 224.6, 64.8], ["M9", 224.6, 70.8],
    ["M9", 224.6, 102.0], ["M9", 224.6, 108.0], ["M9", 224.6, 114.0],
    ["M9", 224.6, 145.2], ["M9", 224.6, 151.2], ["M9", 224.6, 157.2],
    ["M9", 224.6, 188.4], ["M9", 224.6, 194.4], ["M9", 224.6, 200.4],
    ["M9", 224.6, 231.6], ["M9", 224.6, 237.6], ["M9", 224.6, 243.6],
    ["M9", 224.6, 274.8], ["M9", 224.6, 280.8], ["M9", 224.6, 286.8],
    ["M9", 224.6, 318.0], ["M9", 224.6, 324.0], ["M9", 224.6, 330.0],
    ["M9", 224.6, 361.2], ["M9", 224.6, 367.2], ["M9", 224.6, 373.2],
    ["M9", 267.8, 15.6], ["M9", 267.8, 21.6], ["M9", 267.8, 27.6],
    ["M9", 267.8, 58.8], ["M9", 267.8, 64.8], ["M9", 267.8, 70.8],
    ["M9", 267.8, 102.0], ["M9", 267.8, 108.0], ["M9", 267.8, 114.0],
    ["M9", 267.8, 145.2], ["M9", 267.8, 151.2], ["M9", 267.8, 157.2],
    ["M9", 267.8, 188.4], ["M9", 267.8, 194.4], ["M9", 267.8, 200.4],
    ["M9", 267.8, 231.6], ["M9", 267.8, 237.6], ["M9", 267.8, 243.6],
    ["M9", 267.8, 274.8], ["M9", 267.8, 280.8], ["M9", 267.8, 286.8],
    ["M9", 267.8, 318.0], ["M9", 267.8, 324.0], ["M9", 267.8, 330.0],
    ["M9", 267.8, 361.2], ["M9", 267.8, 367.2], ["M9", 267.8, 373.2],
    ["M9", 311.0, 15.6], ["M9", 311.0, 21.6], ["M9", 311.0, 27.6],
    ["M9", 311.0, 58.8], ["M9", 311.0, 64.8], ["M9", 311.0, 70.8],
    ["M9", 311.0, 102.0], ["M9", 311.0, 108.0], ["M9", 311.0, 114.0],
    ["M9", 311.0, 145.2], ["M9", 311.0, 151.2], ["M9", 311.0, 157.2],
    ["M9", 311.0, 188.4], ["M9", 311.0, 194.4], ["M9", 311.0, 200.4],
    ["M9", 311.0, 231.6], ["M9", 311.0, 237.6], ["M9", 311.0, 243.6],
    ["M9", 311.0, 274.8], ["M9", 311.0, 280.8], ["M9", 311.0, 286.8],
    ["M9", 311.0, 318.0], ["M9", 311.0, 324.0], ["M9", 311.0, 330.0],
    ["M9", 311.0, 361.2], ["M9", 311.0, 367.2], ["M9", 311.0, 373.2],
    ["M9", 354.2, 15.6], ["M9", 354.2, 21.6], ["M9", 354.2, 27.6],
    ["M9", 354.2, 58.8], ["M9", 354.2, 64.8], ["M9", 354.2, 70.8],
    ["M9", 354.2, 102.0], ["M9", 354.2, 108.0], ["M9", 354.2, 114.0],
    ["M9", 354.2, 145.2], ["M9", 354.2, 151.2], ["M9", 354.2, 157.2],
    ["M9", 354.2, 188.4], ["M9", 354.2, 194.4], ["M9", 354.2, 200.4],
    ["M9", 354.2, 231.6], ["M9", 354.2, 237.6], ["M9", 354.2, 243.6],
    ["M9", 354.2, 274.8], ["M9", 354.2, 280.8], ["M9", 354.2, 286.8],
    ["M9", 354.2, 318.0], ["M9", 354.2, 324.0], ["M9", 354.2, 330.0],
    ["M9", 354.2, 361.2], ["M9", 354.2, 367.2], ["M9", 354.2, 373.2],
    ["M9", 397.4, 15.6], ["M9", 397.4, 21.6], ["M9", 397.4, 27.6],
    ["M9", 397.4, 58.8], ["M9", 397.4, 64.8], ["M9", 397.4, 70.8],
    ["M9", 397.4, 102.0], ["M9", 397.4, 108.0], ["M9", 397.4, 114.0],
    ["M9", 397.4, 145.2], ["M9", 397.4, 151.2], ["M9", 397.4, 157.2],
    ["M9", 397.4, 188.4], ["M9", 397.4, 194.4], ["M9", 397.4, 200.4],
    ["M9", 397.4, 231.6], ["M9", 397.4, 237.6], ["M9", 397.4, 243.6],
    ["M9", 397.4, 274.8], ["M9", 397.4, 280.8], ["M9", 397.4, 286.8],
    ["M9", 397.4, 318.0], ["M9", 397.4, 324.0], ["M9", 397.4, 330.0],
    ["M9", 397.4, 361.2], ["M9", 397.4, 367.2], ["M9", 397.4, 373.2],
    ["M9", 440.6, 15.6], ["M9", 440.6, 21.6], ["M9", 440.6, 27.6],
    ["M9", 440.6, 58.8], ["M9", 440.6, 64.8], ["M9", 440.6, 70.8],
    ["M9", 440.6, 102.0], ["M9", 440.6, 108.0], ["M9", 440.6, 114.0],
    ["M9", 440.6, 145.2], ["M9", 440.6, 151.2], ["M9", 440.6, 157.2],
    ["M9", 440.6, 188.4], ["M9", 440.6, 194.4], ["M9", 440.6, 200.4],
    ["M9", 440.6, 231.6], ["M9", 440.6, 237.6], ["M9", 440.6, 243.6],
    ["M9", 440.6, 274.8], ["M9", 440.6, 280.8], ["M9", 440.6, 286.8],
    ["M9", 440.6, 318.0], ["M9", 440.6, 324.0], ["M9", 440.6, 330.0],
    ["M9", 440.6, 361.2], ["M9", 440.6, 367.2], ["M9", 440.6, 373.2],
    ["M9", 483.8, 15.6], ["M9", 483.8, 21.6], ["M9", 483.8, 27.6],
    ["M9", 483.8, 58.8], ["M9", 483.8, 64.8], ["M9", 483.8, 70.8],
    ["M9", 483.8, 102.0], ["M9", 483.8, 108.0], ["M9", 483.8, 114.0],
    ["M9", 483.8, 145.2], ["M9", 483.8, 151.2], ["M9", 483.8, 157.2],
    ["M9", 483.8, 188.4], ["M9", 483.8, 194.4], ["M9", 483.8, 200.4],
    ["M9", 483.8, 231.6], ["M9", 483.8, 237.6], ["M9", 483.8, 243.6],
    ["M9", 483.8, 274.8], ["M9", 483.8, 280.8], ["M9", 483.8, 286.8],
    ["M9", 483.8, 318.0], ["M9", 483.8, 324.0], ["M9", 483.8, 330.0],
    ["M9", 483.8, 361.2], ["M9", 483.8, 367.2], ["M9", 483.8, 373.2],
    ["M9", 527.0, 15.6], ["M9", 527.0, 21.6], ["M9", 527.0, 27.6],
    ["M9", 527.0, 58.8], ["M9", 527.0, 64.8], ["M9", 527.0, 70.8],
    ["M9", 527.0, 102.0], ["M9", 527.0, 108.0], ["M9", 527.0, 114.0],
    ["M9", 527.0, 145.2], ["M9", 527.0, 151.2], ["M9", 527.0, 157.2],
    ["M9", 527.0, 188.4], ["M9", 527.0, 194.4], ["M9", 527.0, 200.4],
    ["M9", 527.0, 231.6], ["M9", 527.0, 237.6], ["M9", 527.0, 243.6],
    ["M9", 527.0, 274.8], ["M9", 527.0, 280.8], ["M9", 527.0, 286.8],
    ["M9", 527.0, 318.0], ["M9", 527.0, 324.0], ["M9", 527.0, 330.0],
    ["M9", 527.0, 361.2], ["M9", 527.0, 367.2], ["M9", 527.0, 373.2],
    ["M9", 570.2, 15.6], ["M9", 570.2, 21.6], ["M9", 570.2, 27.6],
    ["M9", 570.2, 58.8], ["M9", 570.2, 64.8], ["M9", 570.2, 70.8],
    ["M9", 570.2, 102.0], ["M9", 570.2, 108.0], ["M9", 570.2, 114.0],
    ["M9", 570.2, 145.2], ["M9", 570.2, 151.2], ["M9", 570.2, 157.2],
    ["M9", 570.2, 188.4], ["M9", 570.2, 194.4], ["M9", 570.2, 200.4],
    ["M9", 570.2, 231.6], ["M9", 570.2, 237.6], ["M9", 570.2, 243.6],
    ["M9", 570.2, 274.8], ["M9", 570.2, 280.8], ["M9", 570.2, 286.8],
    ["M9", 570.2, 318.0], ["M9", 570.2, 324.0], ["M9", 570.2, 330.0],
    ["M9", 570.2, 361.2], ["M9", 570.2, 367.2], ["M9", 570.2, 373.2],
    ["M9", 613.4, 15.6], ["M9", 613.4, 21.6], ["M9", 613.4, 27.6],
    ["M9", 613.4, 58.8], ["M9", 613.4, 64.8], ["M9", 613.4, 70.8],
    ["M9", 613.4, 102.0], ["M9", 613.4, 108.0], ["M9", 613.4, 114.0],
    ["M9", 613.4, 145.2], ["M9", 613.4, 151.2], ["M9", 613.4, 157.2],
    ["M9", 613.4, 188.4], ["M9", 613.4, 194.4], ["M9", 613.4, 200.4],
    ["M9", 613.4, 231.6], ["M9", 613.4, 237.6], ["M9", 613.4, 243.6],
    ["M9", 613.4, 274.8], ["M9", 613.4, 280.8], ["M9", 613.4, 286.8],
    ["M9", 613.4, 318.0], ["M9", 613.4, 324.0], ["M9", 613.4, 330.0],
    ["M9", 613.4, 361.2], ["M9", 613.4, 367.2], ["M9", 613.4, 373.2],
    ["M9", 656.6, 15.6], ["M9", 656.6, 21.6], ["M9", 656.6, 27.6],
    ["M9", 656.6, 58.8], ["M9", 656.6, 64.8], ["M9", 656.6, 70.8],
    ["M9", 656.6, 102.0], ["M9", 656.6, 108.0], ["M9", 656.6, 114.0],
    ["M9", 656.6, 145.2], ["M9", 656.6, 151.2], ["M9", 656.6, 157.2],
    ["M9", 656.6, 188.4], ["M9", 656.6, 194.4], ["M9", 656.6, 200.4],
    ["M9", 656.6, 231.6], ["M9", 656.6, 237.6], ["M9", 656.6, 243.6],
    ["M9", 656.6, 274.8], ["M9", 656.6, 280.8], ["M9", 656.6, 286.8],
    ["M9", 656.6, 318.0], ["M9", 656.6, 324.0], ["M9", 656.6, 330.0],
    ["M9", 656.6, 361.2], ["M9", 656.6, 367.2], ["M9", 656.6, 373.2],
    ["M9", 699.8, 15.6], ["M9", 699.8, 21.6], ["M9", 699.8, 27.6],
    ["M9", 699.8, 58.8], ["M9", 699.8, 64.8], ["M9", 699.8, 70.8],
    ["M9", 699.8, 102.0], ["M9", 699.8, 108.0], ["M9", 699.8, 114.0],
    ["M9", 699.8, 145.2], ["M9", 699.8, 151.2], ["M9", 699.8, 157.2],
    ["M9", 699.8, 188.4], ["M9", 699.8, 194.4], ["M9", 699.8, 200.4],
    ["M9", 699.8, 231.6], ["M9", 699.8, 237.6], ["M9", 699.8, 243.6],
    ["M9", 699.8, 274.8], ["M9", 699.8, 280.8], ["M9", 699.8, 286.8],
    ["M9", 699.8, 318.0], ["M9", 699.8, 324.0], ["M9", 699.8, 330.0],
    ["M9", 699.8, 361.2], ["M9", 699.8, 367.2], ["M9", 699.8, 373.2],
    ["M9", 743.0, 15.6], ["M9", 743.0, 21.6], ["M9", 743.0, 27.6],
    ["M9", 743.0, 58.8], ["M9", 743.0, 64.8], ["M9", 743.0, 70.8],
    ["M9", 743.0, 102.0], ["M9", 743.0, 108.0], ["M9", 743.0, 114.0],
    ["M9", 743.0, 145.2], ["M9", 743.0, 151.2], ["M9", 743.0, 157.2],
    ["M9", 743.0, 188.4], ["M9", 743.0, 194.4], ["M9", 743.0, 200.4],
    ["M9", 743.0, 231.6], ["M9", 743.0, 237.6], ["M9", 743.0, 243.6],
    ["M9", 743.0, 274.8], ["M9", 743.0, 280.8], ["M9", 743.0, 286.8],
    ["M9", 743.0, 318.0], ["M9", 743.0, 324.0], ["M9", 743.0, 330.0],
    ["M9", 743.0, 361.2], ["M9", 743.0, 367.2], ["M9", 743.0, 373.2],
    ["M9", 786.2, 15.6], ["M9", 786.2, 21.6], ["M9", 786.2, 27.6],
    ["M9", 786.2, 58.8], ["M9", 786.2, 64.8], ["M9", 786.2, 70.8],
    ["M9", 786.2, 102.0], ["M9", 786.2, 108.0], ["M9", 786.2, 114.0],
    ["M9", 786.2, 145.2], ["M9", 786.2, 151.2], ["M9", 786.2, 157.2],
    ["M9", 786.2, 188.4], ["M9", 786.2, 194.4], ["M9", 786.2, 200.4],
    ["M9", 786.2, 231.6], ["M9", 786.2, 237.6], ["M9", 786.2, 243.6],
    ["M9", 786.2, 274.8], ["M9", 786.2, 280.8], ["M9", 786.2, 286.8],
    ["M9", 786.2, 318.0], ["M9", 786.2, 324.0], ["M9", 786.2, 330.0],
    ["M9", 786.2, 361.2], ["M9", 786.2, 367.2], ["M9", 786.2, 373.2],
]
sources.VSS = [
    ["M9", 27.0, 37.2], ["M9", 27.0, 43.2], ["M9", 27.0, 49.2],
    ["M9", 27.0, 80.4], ["M9", 27.0, 86.4], ["M9", 27.0, 92.4],
    ["M9", 27.0, 123.6], ["M9", 27.0, 129.6], ["M9", 27.0, 135.6],
    ["M9", 27.0, 166.8], ["M9", 27.0, 172.8], ["M9", 27.0, 178.8],
    ["M9", 27.0, 210.0], ["M9", 27.0, 216.0], ["M9", 27.0, 222.0],
    ["M9", 27.0, 253.2], ["M9", 27.0, 259.2], ["M9", 27.0, 265.2],
    ["M9", 27.0, 296.4], ["M9", 27.0, 302.4], ["M9", 27.0, 308.4],
    ["M9", 27.0, 339.6], ["M9", 27.0, 345.6], ["M9", 27.0, 351.6],
    ["M9", 70.2, 37.2], ["M9", 70.2, 43.2], ["M9", 70.2, 49.2],
    ["M9", 70.2, 80.4], ["M9", 70.2, 86.4], ["M9", 70.2, 92.4],
    ["M9", 70.2, 123.6], ["M9", 70.2, 129.6], ["M9", 70.2, 135.6],
    ["M9", 70.2, 166.8], ["M9", 70.2, 172.8], ["M9", 70.2, 178.8],
    ["M9", 70.2, 210.0], ["M9", 70.2, 216.0], ["M9", 70.2, 222.0],
    ["M9", 70.2, 253.2], ["M9", 70.2, 259.2], ["M9", 70.2, 265.2],
    ["M9", 70.2, 296.4], ["M9", 70.2, 302.4], ["M9", 70.2, 308.4],
    ["M9", 70.2, 339.6], ["M9", 70.2, 345.6], ["M9", 70.2, 351.6],
    ["M9", 113.4, 37.2], ["M9", 113.4, 43.2], ["M9", 113.4, 49.2],
    ["M9", 113.4, 80.4], ["M9", 113.4, 86.4], ["M9", 113.4, 92.4],
    ["M9", 113.4, 123.6], ["M9", 113.4, 129.6], ["M9", 113.4, 135.6],
    ["M9", 113.4, 166.8], ["M9", 113.4, 172.8], ["M9", 113.4, 178.8],
    ["M9", 113.4, 210.0], ["M9", 113.4, 216.0], ["M9", 113.4, 222.0],
    ["M9", 113.4, 253.2], ["M9", 113.4, 259.2], ["M9", 113.4, 265.2],
    ["M9", 113.4, 296.4], ["M9", 113.4, 302.4], ["M9", 113.4, 308.4],
    ["M9", 113.4, 339.6], ["M9", 113.4, 345.6], ["M9", 113.4, 351.6],
    ["M9", 156.6, 37.2], ["M9", 156.6, 43.2], ["M9", 156.6, 49.2],
    ["M9", 156.6, 80.4], ["M9", 156.6, 86.4], ["M9", 156.6, 92.4],
    ["M9", 156.6, 123.6], ["M9", 156.6, 129.6], ["M9", 156.6, 135.6],
    ["M9", 156.6, 166.8], ["M9", 156.6, 172.8], ["M9", 156.6, 178.8],
    ["M9", 156.6, 210.0], ["M9", 156.6, 216.0], ["M9", 156.6, 222.0],
    ["M9", 156.6, 253.2], ["M9", 156.6, 259.2], ["M9", 156.6, 265.2],
    ["M9", 156.6, 296.4], ["M9", 156.6, 302.4], ["M9", 156.6, 308.4],
    ["M9", 156.6, 339.6], ["M9", 156.6, 345.6], ["M9", 156.6, 351.6],
    ["M9", 199.8, 37.2], ["M9", 199.8, 43.2], ["M9", 199.8, 49.2],
    ["M9", 199.8, 80.4], ["M9", 199.8, 86.4], ["M9", 199.8, 92.4],
    ["M9", 199.8, 123.6], ["M9", 199.8, 129.6], ["M9", 199.8, 135.6],
    ["M9", 199.8, 166.8], ["M9", 199.8, 172.8], ["M9", 199.8, 178.8],
    ["M9", 199.8, 210.0], ["M9", 199.8, 216.0], ["M9", 199.8, 222.0],
    ["M9", 199.8, 253.2], ["M9", 199.8, 259.2], ["M9", 199.8, 265.2],
    ["M9", 199.8, 296.4], ["M9", 199.8, 302.4], ["M9", 199.8, 308.4],
    ["M9", 199.8, 339.6], ["M9", 199.8, 345.6], ["M9", 199.8, 351.6],
    ["M9", 243.0, 37.2], ["M9", 243.0, 43.2], ["M9", 243.0, 49.2],
    ["M9", 243.0, 80.4], ["M9", 243.0, 86.4], ["M9", 243.0, 92.4],
    ["M9", 243.0, 123.6], ["M9", 243.0, 129.6], ["M9", 243.0, 135.6],
    ["M9", 243.0, 166.8], ["M9", 243.0, 172.8], ["M9", 243.0, 178.8],
    ["M9", 243.0, 210.0], ["M9", 243.0, 216.0], ["M9", 243.0, 222.0],
    ["M9", 243.0, 253.2], ["M9", 243.0, 259.2], ["M9", 243.0, 265.2],
    ["M9", 243.0, 296.4], ["M9", 243.0, 302.4], ["M9", 243.0, 308.4],
    ["M9", 243.0, 339.6], ["M9", 243.0, 345.6], ["M9", 243.0, 351.6],
    ["M9", 286.2, 37.2], ["M9", 286.2, 43.2], ["M9", 286.2, 49.2],
    ["M9", 286.2, 80.4], ["M9", 286.2, 86.4], ["M9", 286.2, 92.4],
    ["M9", 286.2, 123.6], ["M9", 286.2, 129.6], ["M9", 286.2, 135.6],
    ["M9", 286.2, 166.8], ["M9", 286.2, 172.8], ["M9", 286.2, 178.8],
    ["M9", 286.2, 210.0], ["M9", 286.2, 216.0], ["M9", 286.2, 222.0],
    ["M9", 286.2, 253.2], ["M9", 286.2, 259.2], ["M9", 286.2, 265.2],
    ["M9", 286.2, 296.4], ["M9", 286.2, 302.4], ["M9", 286.2, 308.4],
    ["M9", 286.2, 339.6], ["M9", 286.2, 345.6], ["M9", 286.2, 351.6],
    ["M9", 329.4, 37.2], ["M9", 329.4, 43.2], ["M9", 329.4, 49.2],
    ["M9", 329.4, 80.4], ["M9", 329.4, 86.4], ["M9", 329.4, 92.4],
    ["M9", 329.4, 123.6], ["M9", 329.4, 129.6], ["M9", 329.4, 135.6],
    ["M9", 329.4, 166.8], ["M9", 329.4, 172.8], ["M9", 329.4, 178.8],
    ["M9", 329.4, 210.0], ["M9", 329.4, 216.0], ["M9", 329.4, 222.0],
    ["M9", 329.4, 253.2], ["M9", 329.4, 259.2], ["M9", 329.4, 265.2],
    ["M9", 329.4, 296.4], ["M9", 329.4, 302.4], ["M9", 329.4, 308.4],
    ["M9", 329.4, 339.6], ["M9", 329.4, 345.6], ["M9", 329.4, 351.6],
    ["M9", 372.6, 37.2], ["M9", 372.6, 43.2], ["M9", 372.6, 49.2],
    ["M9", 372.6, 80.4], ["M9", 372.6, 86.4], ["M9", 372.6, 92.4],
    ["M9", 372.6, 123.6], ["M9", 372.6, 129.6], ["M9", 372.6, 135.6],
    ["M9", 372.6, 166.8], ["M9", 372.6, 172.8], ["M9", 372.6, 178.8],
    ["M9", 372.6, 210.0], ["M9", 372.6, 216.0], ["M9", 372.6, 222.0],
    ["M9", 372.6, 253.2], ["M9", 372.6, 259.2], ["M9", 372.6, 265.2],
    ["M9", 372.6, 296.4], ["M9", 372.6, 302.4], ["M9", 372.6, 308.4],
    ["M9", 372.6, 339.6], ["M9", 372.6, 345.6], ["M9", 372.6, 351.6],
    ["M9", 415.8, 37.2], ["M9", 415.8, 43.2], ["M9", 415.8, 49.2],
    ["M9", 415.8, 80.4], ["M9", 415.8, 86.4], ["M9", 415.8, 92.4],
    ["M9", 415.8, 123.6], ["M9", 415.8, 129.6], ["M9", 415.8, 135.6],
    ["M9", 415.8, 166.8], ["M9", 415.8, 172.8], ["M9", 415.8, 178.8],
    ["M9", 415.8, 210.0], ["M9", 415.8, 216.0], ["M9", 415.8, 222.0],
    ["M9", 415.8, 253.2], ["M9", 415.8, 259.2], ["M9", 415.8, 265.2],
    ["M9", 415.8, 296.4], ["M9", 415.8, 302.4], ["M9", 415.8, 308.4],
    ["M9", 415.8, 339.6], ["M9", 415.8, 345.6], ["M9", 415.8, 351.6],
    ["M9", 459.0, 37.2], ["M9", 459.0, 43.2], ["M9", 459.0, 49.2],
    ["M9", 459.0, 80.4], ["M9", 459.0, 86.4], ["M9", 459.0, 92.4],
    ["M9", 459.0, 123.6], ["M9", 459.0, 129.6], ["M9", 459.0, 135.6],
    ["M9", 459.0, 166.8], ["M9", 459.0, 172.8], ["M9", 459.0, 178.8],
    ["M9", 459.0, 210.0], ["M9", 459.0, 216.0], ["M9", 459.0, 222.0],
    ["M9", 459.0, 253.2], ["M9", 459.0, 259.2], ["M9", 459.0, 265.2],
    ["M9", 459.0, 296.4], ["M9", 459.0, 302.4], ["M9", 459.0, 308.4],
    ["M9", 459.0, 339.6], ["M9", 459.0, 345.6], ["M9", 459.0, 351.6],
    ["M9", 502.2, 37.2], ["M9", 502.2, 43.2], ["M9", 502.2, 49.2],
    ["M9", 502.2, 80.4], ["M9", 502.2, 86.4], ["M9", 502.2, 92.4],
    ["M9", 502.2, 123.6], ["M9", 502.2, 129.6], ["M9", 502.2, 135.6],
    ["M9", 502.2, 166.8], ["M9", 502.2, 172.8], ["M9", 502.2, 178.8],
    ["M9", 502.2, 210.0], ["M9", 502.2, 216.0], ["M9", 502.2, 222.0],
    ["M9", 502.2, 253.2], ["M9", 502.2, 259.2], ["M9", 502.2, 265.2],
    ["M9", 502.2, 296.4], ["M9", 502.2, 302.4], ["M9", 502.2, 308.4],
    ["M9", 502.2, 339.6], ["M9", 502.2, 345.6], ["M9", 502.2, 351.6],
    ["M9", 545.4, 37.2], ["M9", 545.4, 43.2], ["M9", 545.4, 49.2],
    ["M9", 545.4, 80.4], ["M9", 545.4, 86.4], ["M9", 545.4, 92.4],
    ["M9", 545.4, 123.6], ["M9", 545.4, 129.6], ["M9", 545.4, 135.6],
    ["M9", 545.4, 166.8], ["M9", 545.4, 172.8], ["M9", 545.4, 178.8],
    ["M9", 545.4, 210.0], ["M9", 545.4, 216.0], ["M9", 545.4, 222.0],
    ["M9", 545.4, 253.2], ["M9", 545.4, 259.2], ["M9", 545.4, 265.2],
    ["M9", 545.4, 296.4], ["M9", 545.4, 302.4], ["M9", 545.4, 308.4],
    ["M9", 545.4, 339.6], ["M9", 545.4, 345.6], ["M9", 545.4, 351.6],
    ["M9", 588.6, 37.2], ["M9", 588.6, 43.2], ["M9", 588.6, 49.2],
    ["M9", 588.6, 80.4], ["M9", 588.6, 86.4], ["M9", 588.6, 92.4],
    ["M9", 588.6, 123.6], ["M9", 588.6, 129.6], ["M9", 588.6, 135.6],
    ["M9", 588.6, 166.8], ["M9", 588.6, 172.8], ["M9", 588.6, 178.8],
    ["M9", 588.6, 210.0], ["M9", 588.6, 216.0], ["M9", 588.6, 222.0],
    ["M9", 588.6, 253.2], ["M9", 588.6, 259.2], ["M9", 588.6, 265.2],
    ["M9", 588.6, 296.4], ["M9", 588.6, 302.4], ["M9", 588.6, 308.4],
    ["M9", 588.6, 339.6], ["M9", 588.6, 345.6], ["M9", 588.6, 351.6],
    ["M9", 631.8, 37.2], ["M9", 631.8, 43.2], ["M9", 631.8, 49.2],
    ["M9", 631.8, 80.4], ["M9", 631.8, 86.4], ["M9", 631.8, 92.4],
    ["M9", 631.8, 123.6], ["M9", 631.8, 129.6], ["M9", 631.8, 135.6],
    ["M9", 631.8, 166.8], ["M9", 631.8, 172.8], ["M9", 631.8, 178.8],
    ["M9", 631.8, 210.0], ["M9", 631.8, 216.0], ["M9", 631.8, 222.0],
    ["M9", 631.8, 253.2], ["M9", 631.8, 259.2], ["M9", 631.8, 265.2],
    ["M9", 631.8, 296.4], ["M9", 631.8, 302.4], ["M9", 631.8, 308.4],
    ["M9", 631.8, 339.6], ["M9", 631.8, 345.6], ["M9", 631.8, 351.6],
    ["M9", 675.0, 37.2], ["M9", 675.0, 43.2], ["M9", 675.0, 49.2],
    ["M9", 675.0, 80.4], ["M9", 675.0, 86.4], ["M9", 675.0, 92.4],
    ["M9", 675.0, 123.6], ["M9", 675.0, 129.6], ["M9", 675.0, 135.6],
    ["M9", 675.0, 166.8], ["M9", 675.0, 172.8], ["M9", 675.0, 178.8],
    ["M9", 675.0, 210.0], ["M9", 675.0, 216.0], ["M9", 675.0, 222.0],
    ["M9", 675.0, 253.2], ["M9", 675.0, 259.2], ["M9", 675.0, 265.2],
    ["M9", 675.0, 296.4], ["M9", 675.0, 302.4], ["M9", 675.0, 308.4],
    ["M9", 675.0, 339.6], ["M9", 675.0, 345.6], ["M9", 675.0, 351.6],
    ["M9", 718.2, 37.2], ["M9", 718.2, 43.2], ["M9", 718.2, 49.2],
    ["M9", 718.2, 80.4], ["M9", 718.2, 86.4], ["M9", 718.2, 92.4],
    ["M9", 718.2, 123.6], ["M9", 718.2, 129.6], ["M9", 718.2, 135.6],
    ["M9", 718.2, 166.8], ["M9", 718.2, 172.8], ["M9", 718.2, 178.8],
    ["M9", 718.2, 210.0], ["M9", 718.2, 216.0], ["M9", 718.2, 222.0],
    ["M9", 718.2, 253.2], ["M9", 718.2, 259.2], ["M9", 718.2, 265.2],
    ["M9", 718.2, 296.4], ["M9", 718.2, 302.4], ["M9", 718.2, 308.4],
    ["M9", 718.2, 339.6], ["M9", 718.2, 345.6], ["M9", 718.2, 351.6],
    ["M9", 761.4, 37.2], ["M9", 761.4, 43.2], ["M9", 761.4, 49.2],
    ["M9", 761.4, 80.4], ["M9", 761.4, 86.4], ["M9", 761.4, 92.4],
    ["M9", 761.4, 123.6], ["M9", 761.4, 129.6], ["M9", 761.4, 135.6],
    ["M9", 761.4, 166.8], ["M9", 761.4, 172.8], ["M9", 761.4, 178.8],
    ["M9", 761.4, 210.0], ["M9", 761.4, 216.0], ["M9", 761.4, 222.0],
    ["M9", 761.4, 253.2], ["M9", 761.4, 259.2], ["M9", 761.4, 265.2],
    ["M9", 761.4, 296.4], ["M9", 761.4, 302.4], ["M9", 761.4, 308.4],
    ["M9", 761.4, 339.6], ["M9", 761.4, 345.6], ["M9", 761.4, 351.6],
]
