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
lib = { slow = "build/flow/icache_bank/icache_bank_ss.lib", typical = "build/flow/icache_bank/icache_bank_tt.lib", fast = "build/flow/icache_bank/icache_bank_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL leaves scan_in unread and ties scan_out low"
