# Times in ps, capacitance in fF.

# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]

# lite_clk is clk gated every other cycle by the phase register. It is defined
# on the gate's output because a clock on the divider register stops the tree builder.
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 2 [get_pins {u_clock_reset.u_lite_gate.u_icg/GCLK}]

set_clock_uncertainty -setup 38 [get_clocks {clk lite_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk lite_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram_256x128/fakeram_256x128 fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram_256x128/fakeram_256x128 fakeram7_64x256/fakeram7_64x256}]

# MODE
# Functional mode holds the scan controls low, so the shift paths and the clock gate bypass are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Every request that a sub-bank sends has opcode bit 3 set, so the partition
# drives that bit of req_out_data from a constant and its view has no arc to it.
set_case_analysis 1 [get_pins {u_subbank_*/req_out_data[81]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# West edge
set_input_delay {*}$core -max 500 [get_ports {req_in_valid req_in_data* rsp_in_valid rsp_in_data* unb_in_valid unb_in_data*}]
set_input_delay {*}$core -min 0 [get_ports {req_in_valid req_in_data* rsp_in_valid rsp_in_data* unb_in_valid unb_in_data*}]
set_output_delay {*}$core -max 500 [get_ports {req_in_credit rsp_in_credit unb_in_credit}]
set_output_delay {*}$core -min 0 [get_ports {req_in_credit rsp_in_credit unb_in_credit}]

# East edge
set_output_delay {*}$core -max 500 [get_ports {req_out_valid req_out_data* rsp_out_valid rsp_out_data*}]
set_output_delay {*}$core -min 0 [get_ports {req_out_valid req_out_data* rsp_out_valid rsp_out_data*}]
set_input_delay {*}$core -max 500 [get_ports {req_out_credit rsp_out_credit}]
set_input_delay {*}$core -min 0 [get_ports {req_out_credit rsp_out_credit}]

# North edge
set_input_delay {*}$lite -max 1375 [get_ports {s_axil_awaddr* s_axil_awprot* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arprot* s_axil_arvalid s_axil_rready}]
set_input_delay {*}$lite -min 0 [get_ports {s_axil_awaddr* s_axil_awprot* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arprot* s_axil_arvalid s_axil_rready}]
set_output_delay {*}$lite -max 1375 [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_output_delay {*}$lite -min 0 [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_output_delay {*}$core -max 500 [get_ports lite_phase]
set_output_delay {*}$core -min 0 [get_ports lite_phase]
set_input_delay {*}$core -max 5000 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core -max 5000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# SCAN PORTS
# With scan_en held low the scan inputs reach no register's next state:
# sign-off's equivalence check proves each level's netlist equal to its
# unscanned synthesis with scan_en at 0. The scan outputs are low in the RTL
# and carry the chains' last flops for shifting only. The partition views
# keep their scan_in checks and scan_out arcs without the scan enable's
# condition, so these paths would fail the 5 ns port budget at 1.25 ns.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# RESETS
# Both resets are asserted asynchronously and enter reset synchronizers, so
# they keep a bound of one clk period and no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n lite_rst_n}]
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
