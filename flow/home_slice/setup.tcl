# DESIGN
set design(top) home_slice
set design(rtl) {
    rtl/home_pkg.sv
    rtl/reset_sync.sv
    rtl/clock_gate.sv
    rtl/clock_reset.sv
    rtl/ingress.sv
    rtl/egress.sv
    rtl/lite_regs.sv
    rtl/home_slice.sv
}
set design(sdc) constraints/home_slice_func.sdc
set design(clock_port) clk

# PARTITION VIEWS
# The top sees home_subbank only through its abstract: a black box in
# synthesis and a macro from placement on.
set design(partition) home_subbank
set design(views) {
    build/home_subbank/abstract/home_subbank.lef
    build/home_subbank/abstract/home_subbank_ss.lib
}
lappend tech(macro_lefs) [lindex $design(views) 0]
lappend tech(macro_libs) [lindex $design(views) 1]

# With the partitions' M5 obstruction in their abstract, the global router
# gave M6 over them about 3 of 8 tracks a gcell, and the first global route
# ended with 299,508 overflows on M6 (run "Home slice global route, first
# run"). M5 is blocked by the grid stage instead, which the router counts
# on M5 alone.
set design(partition_open_layers) {M5}

# SYNTHESIS
set design(abc_script) speed

# SCAN
set design(scan_chains) 4
set design(scan_enable) scan_en
set design(scan_first_port) 32                  ;# scan_in and scan_out bit of the level's own chain 0

# FLOORPLAN
# Partitions in four columns and two rows, all in R0, with the ingress strip
# on the west, the egress strip on the east and the bus bands north and south.
set design(partition_key) {^u_subbank_(\d+)$}   ;# index, 0 to 3 south row, 4 to 7 north row
set design(columns) 4
set design(channel) 12.0                        ;# between partitions, um
set design(west_strip) 30.0                     ;# ingress, um
set design(east_strip) 45.0                     ;# egress, um
set design(north_band) 34.0                     ;# AXI4-Lite, clocking, north row bus highway, um
set design(south_band) 28.0                     ;# south row bus highway, um
set design(macro_halo) 1.08                     ;# rows kept this far from every partition edge, um
set design(pin_layers) {M4 M5}

# Pin groups by edge, in order from north to south on the west and east
# edges and from west to east on each half of the north edge
set design(pins,west) {
    {rsp_in_*}
    {req_in_*}
    {unb_in_*}
}
set design(pins,east) {
    {rsp_out_*}
    {req_out_*}
}
set design(pins,north_centre) {clk rst_n lite_rst_n lite_phase}
set design(pins,north_west) {
    {scan_in* scan_en test_mode}
    {s_axil_*}
}
set design(pins,north_east) {
    {scan_out*}
}

# POWER GRID
set design(m8_width) 1.8                         ;# um, under the 2 um maximum
set design(m8_pitch) 10.8                        ;# one VDD and one VSS strap, and the via stacks' pitch on each M5 strap, um
set design(m9_width) 1.8                         ;# um
set design(m9_spacing) 1.4                       ;# 1 um at least beside a long strap, um
set design(m9_pitch) 6.4                         ;# one VDD and one VSS strap, um
set design(stack_rows) 4                         ;# cut rows per M5 to M8 via stack, a 0.27 um pad on M6
set design(stack_cut_pitch) 0.078                ;# V6 cuts 46 nm apart, rule 45, um

# PLACEMENT
set design(place_density) 0.60
# Long wires: nets over 200 um run 79% on M6 and M7 and the rest on M2 to
# M5, 18.6 ohm/um on average; M4 to M7 give 19.2 ("Correlation and margin
# record", placement estimate).
set design(estimate_layers) {M4 M5 M6 M7}
set design(strip_resets) {west u_clock_reset.u_core_west east u_clock_reset.u_core_east}   ;# strip and its reset stage
set design(place_displacement) {110 110}          ;# half a partition and the channel, um
set design(setup_goal_ps) -62                   ;# placed worst slack that the stage must reach
set design(east_row_step) 2                     ;# rows between output bits in the egress strip
set design(tree_buffer) BUFx12f_ASAP7_75t_L      ;# select trees in the strips
set design(tree_min_loads) 128                   ;# nets with more loads get a tree
set design(tree_leaf_loads) 24
set design(tree_branches) 4
set design(tree_max_width) $design(east_strip)   ;# loads within one strip's width, um

# CLOCK TREE AND REPAIR
set design(clock_repeater_spacing) 60.0         ;# um, trunk and branches of the designed tree
set design(leaf_span) 30.0                      ;# um, registers of one leaf buffer
set design(leaf_fanout) 32
set design(cts_setup_margin_ps) 20               ;# kept for the move from estimated to extracted wires
set design(cts_hold_margin_ps) 10                ;# fast corner

# The port budgets count from one register's clock pin, and a hold check
# takes that pin's arrival 5% early and the input register's 5% late, with
# no common path between them to credit. On a tree of about 900 ps at SS,
# each input bit took a chain of BUFx2. With the scan hops, the tree stage
# put 6,379 hold buffers in 85 um of the west strip, where the detailed
# router left 2,719 violations (run "Home slice, split leaves"). Delay cells
# hold the same delay in fewer cells, behind the port buffers.
set design(hold_delay_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set design(hold_port_nets_kept) 1
set design(scan_in_hold) 1                      ;# the scan inputs' hold is repaired too

# ROUTING
set design(route_adjustment) {M2 0.3 M3 0.1 M4 0.1 M5 0.1 M6 0.1 M7 0.1}   ;# share of tracks kept free, per layer
set design(groute_critical_pct) 5                ;# worst-slack nets routed first, on low-resistance layers
# Global-route iterations are bounded by run time, not by convergence.
# Fifteen congestion iterations took 1 h 34 min and left 252 overflows, five
# took 16 minutes and left 10,463, which the detailed router must then clear
# (run "Home slice, spread egress"). The detailed router keeps its default
# count: seven iterations left 45 violations in three spots, and each of the
# last three took under two minutes at 7 threads (run "Home slice, hold
# across the divided clock").
set design(groute_iterations) 5                  ;# congestion iterations of the global router, 15 unless set
set design(groute_incremental) 1                 ;# after repair, route again only the nets that changed
set design(groute_buffer_slew) 0                 ;# a buffer cannot stand over a partition, as in the ECO

# STREAM-OUT
set design(partition_gds) build/home_subbank/final.gds
