include = "signoff/home_subbank.limits.toml"
design = "$design_json"

[vars]
design_json = "designs/home_subbank.json"

[files]
synth = "build/home_subbank/synth.v"
odb = "build/home_subbank/final.odb"
gds = "build/home_subbank/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/home_subbank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/home_subbank_shift.sdc"]

# Partition budgets, derived in "Floorplan", Port budgets.
[[timing.port]]
name = ["req_in_*", "rsp_in_*", "unb_in_*", "req_out_*", "rsp_out_*", "evt_*", "way_mask*", "rst_n"]
modes = ["func"]
input_ns = [0.03, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.03, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
