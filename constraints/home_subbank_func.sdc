# Times in ps, capacitance in fF.

# CLOCK
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram_256x128/fakeram_256x128 fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram_256x128/fakeram_256x128 fakeram7_64x256/fakeram7_64x256}]

# MODE
# Functional mode holds the scan controls low, so the shift paths through SI are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every port is registered at the partition edge, and the crossing to or from
# the top takes a cycle of its own, so 1000 of the 1250 ps lie outside. A
# register in the top launches every input except the scan and test inputs,
# which the top wires straight from its own ports with no minimum delay.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set registered [get_ports {req_in_valid req_in_data* rsp_in_valid rsp_in_data* unb_in_valid unb_in_data* req_out_credit rsp_out_credit way_mask* rst_n}]
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set inputs [concat $registered $test_inputs]
set outputs [get_ports {req_in_credit rsp_in_credit unb_in_credit req_out_valid req_out_data* rsp_out_valid rsp_out_data* evt_hit evt_miss scan_out*}]
set_input_delay {*}$outside -max 1000 $inputs
set_input_delay {*}$outside -min 30 $registered
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 1000 $outputs
set_output_delay {*}$outside -min 0 $outputs
