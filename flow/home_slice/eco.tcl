# ECO MARGINS
set design(eco_setup_margin_ps) 10
set design(eco_hold_margin_ps) 10
set design(eco_slew_margin_pct) 10
set design(eco_buffer_slew) 0           ;# weak drivers are upsized instead

# Channel stages cross a whole partition on M6, and their slew is the wire's.
# Of equal stages, those behind a BUFx6f read 0.362 ns at SS (median) and
# those behind a BUFx24 0.356 ns (run "Home slice, deciding registers
# together"), so drivers from x6 up keep their size.
set design(eco_upsize_below) 6

# DELAY CELLS
set design(eco_delay_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
