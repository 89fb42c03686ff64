# Home slice top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.port]]
name = ["req_in_*", "rsp_in_*", "unb_in_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["req_out_*", "rsp_out_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["lite_phase"]
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 5.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_rsp_gbps"
min = 51.2

[[goal]]
figure = "bench_req_mps"
min = 800.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

# Outline at RTL freeze: 881.28 x 462.24 um, four columns of partitions with 10.8 um channels
[[goal]]
figure = "die_area_um2"
max = 407400
