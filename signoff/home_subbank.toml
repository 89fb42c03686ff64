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

# The top wires the scan and test inputs straight from its own ports.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# In shift mode as well, the top's launching register gives every other
# input at least 30 ps (0.3% of the shift period).
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.3, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# SCAN AND STRUCTURE
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"

[[allow]]
what = "unread_input"
names = ["unb_in_data[5]", "unb_in_data[6]", "unb_in_data[7]", "unb_in_data[8]", "unb_in_data[9]", "unb_in_data[10]"]
reason = "the unblock's node field; an unblock closes its entry by the entry number alone"

[[allow]]
what = "constant_output"
names = ["req_out_data[81]"]
reason = "opcode bit 3 of a request that the sub-bank sends: Inv, RecallS, RecallI and MemRead all have it set"
