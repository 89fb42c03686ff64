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

# FLIT FIELDS AND REGISTER BITS
[[allow]]
what = "constant_output"
names = ["req_out_data[0]", "req_out_data[1]", "req_out_data[2]", "req_out_data[3]", "req_out_data[4]", "req_out_data[5]", "req_out_data[6]", "req_out_data[7]", "rsp_out_data[512]", "rsp_out_data[513]", "rsp_out_data[514]", "rsp_out_data[515]", "rsp_out_data[516]", "rsp_out_data[517]", "rsp_out_data[518]", "rsp_out_data[519]"]
reason = "bits 7:0 of every request and response header that the slice sends are zero"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR, never EXOKAY or DECERR"

[[allow]]
what = "unread_input"
names = ["req_in_data[0]", "req_in_data[1]", "req_in_data[2]", "req_in_data[3]", "req_in_data[4]", "req_in_data[5]", "req_in_data[6]", "req_in_data[7]", "req_in_data[46]", "req_in_data[47]", "req_in_data[48]", "req_in_data[49]", "req_in_data[50]", "req_in_data[51]", "req_in_data[52]", "req_in_data[53]", "rsp_in_data[512]", "rsp_in_data[513]", "rsp_in_data[514]", "rsp_in_data[515]", "rsp_in_data[516]", "rsp_in_data[517]", "rsp_in_data[518]", "rsp_in_data[519]"]
reason = "bits 7:0 of incoming request and response headers, and the HID field of an incoming request, are ignored"

[[allow]]
what = "unread_input"
names = ["unb_in_data[0]", "unb_in_data[1]", "unb_in_data[2]", "unb_in_data[3]", "unb_in_data[4]", "unb_in_data[5]", "unb_in_data[6]", "unb_in_data[7]", "unb_in_data[8]", "unb_in_data[9]", "unb_in_data[10]", "unb_in_data[11]", "unb_in_data[12]", "unb_in_data[13]"]
reason = "bits 13:0 of an unblock are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "the writable registers hold at most eight bits, all in byte 0, and protection is not checked"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_bus_gate", "u_clock_reset.u_bus_sync.u_stage_1", "u_clock_reset.u_bus_sync.u_stage_2", "u_clock_reset.u_core_sync.u_stage_1", "u_clock_reset.u_core_sync.u_stage_2", "u_clock_reset.u_core_west", "u_clock_reset.u_core_east"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its two-stage synchronizer, followed by a third stage beside each strip; it also clears the lite synchronizer and the bus output gate"

[[crossing]]
scheme = "reset"
from = ["lite_rst_n"]
to = ["u_clock_reset.u_bus_gate", "u_clock_reset.u_bus_sync.u_stage_1", "u_clock_reset.u_bus_sync.u_stage_2", "u_clock_reset.u_config_sync.u_stage_1", "u_clock_reset.u_config_sync.u_stage_2"]
modes = ["func"]
reason = "the lite reset is asserted asynchronously and released through the lite and configuration synchronizers; it also clears the bus output gate"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_subbank_*.scan_in"]
modes = ["func"]
reason = "scan inputs move only in shift mode; in functional mode scan_en holds every scan flop on its functional input"
