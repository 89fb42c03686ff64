include = ["signoff/home_slice.limits.toml", "signoff/home_slice_bumps.toml"]
design = "$design_json"

[vars]
design_json = "design.json"

[files]
synth = "build/home_slice/synth.v"
odb = "build/home_slice/final.odb"
gds = "build/home_slice/final.gds"

[[macro]]
name = "home_subbank"
lef = "build/home_subbank/abstract/home_subbank.lef"
gds = "build/home_subbank/final.gds"
lib = { slow = "build/home_subbank/abstract/home_subbank_ss.lib", typical = "build/home_subbank/abstract/home_subbank_tt.lib", fast = "build/home_subbank/abstract/home_subbank_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/home_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/home_slice_shift.sdc"]

[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# The resets are asynchronous inputs, bounded by set_max_delay in the SDC.
[[timing.port]]
name = ["rst_n", "lite_rst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"
