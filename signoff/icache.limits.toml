kind = "block"
kit = "asap7"
cells = 24000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "fetch_req_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "itlb_*"
modes = ["func"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = "fetch_rsp_*"
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "snoop_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_hit_windows_per_cycle"
min = 1.0

[[goal]]
figure = "bench_snoops_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_fetch_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_snoop_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
max = 313433
