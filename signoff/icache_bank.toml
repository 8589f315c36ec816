include = "signoff/icache_bank.limits.toml"
design = "designs/icache_bank.json"

[files]
synth = "build/synth/icache_bank/synth.v"
def = "build/flow/icache_bank/6_final.def"
gds = "build/flow/icache_bank/6_final.gds"

# Port budgets of the bank, derived in its SDC
[[timing.port]]
name = "win_*"
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.900]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/icache_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icache_bank.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL leaves scan_in unread and ties scan_out low"
