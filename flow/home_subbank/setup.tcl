# DESIGN
set design(top) home_subbank
set design(rtl) {
    rtl/home_pkg.sv
    rtl/ram_256x128.sv
    rtl/ram_64x256.sv
    rtl/sb_inq.sv
    rtl/sb_lookup.sv
    rtl/sb_txn.sv
    rtl/sb_data.sv
    rtl/sb_outq.sv
    rtl/home_subbank.sv
}
set design(sdc) constraints/home_subbank_func.sdc
set design(clock_port) clk

# SYNTHESIS
set design(abc_script) speed

# SCAN
set design(scan_chains) 4
set design(scan_enable) scan_en
set design(scan_first_port) 0                   ;# scan_in and scan_out bit of the level's own chain 0

# FLOORPLAN
set design(utilization) 0.53                    ;# cells and macros over the core, at floorplan
set design(core_side) 187.92                    ;# um, fixed at RTL freeze (die 192.24 um)
set design(data_ram) fakeram_256x128
set design(data_ram_key) {g_group\[(\d+)\]\.g_quarter\[(\d+)\]}   ;# group, quarter
set design(tag_ram) fakeram7_64x256
set design(tag_ram_key) {g_tag\[(\d+)\]}
set design(macro_halo) 2.0                      ;# rows kept this far from every SRAM edge, um
set design(pin_layers) {M4 M5}
# Signal pins stand at least three M4 tracks apart. At two, the pin placer
# packed the 564 response pins of each edge into 54 um of the 100 um band
# (abstract of run "Sub-bank, pin-channel straps"), where the detailed
# router left all its violations, and the top's response buses arrived in one
# band of M6 over each partition row.
set design(pin_min_distance) 0.144

# Pin groups by edge, in order from north to south along each edge
set design(pins,west) {
    {clk rst_n scan_en test_mode scan_in* way_mask*}
    {rsp_in_*}
    {req_in_*}
    {unb_in_*}
}
set design(pins,east) {
    {scan_out*}
    {rsp_out_*}
    {req_out_*}
    {evt_*}
}

# PLACEMENT
set design(place_density) 0.62
set design(setup_goal_ps) -62                   ;# placed worst slack that the stage must reach

# CLOCK TREE AND REPAIR
set design(cts_setup_margin_ps) 20               ;# kept for the move from estimated to extracted wires
# Hold margin at the tree and at global route. At 15 ps (run "Sub-bank,
# pin-channel straps") repair added 10,357 hold buffers against 7,384 at
# 10 ps, 3,345 of them within 20 um of the west response pins, where the
# detailed router then left all its 1,316 violations (177 before), and
# setup at global route fell from -45.0 to -129.8 ps. The -9.0 ps of hold that sign-off read after a
# 10 ps margin is left to an ECO on the routed database.
set design(cts_hold_margin_ps) 10                ;# fast corner

# ROUTING
set design(route_adjustment) {M2 0.3 M3 0.1 M4 0.1 M5 0.1}   ;# share of tracks kept free, per layer
