# ECO MARGINS
set design(eco_setup_margin_ps) 10
set design(eco_hold_margin_ps) 10
set design(eco_slew_margin_pct) 10
set design(eco_buffer_slew) 0           ;# a buffer cannot stand over a partition

# Drivers keep their size. Channel stages cross a whole partition on M6, and
# their slew is the wire's: of equal stages, those behind a BUFx6f read
# 0.362 ns at SS (median) and those behind a BUFx24 0.356 ns (run "Home
# slice, deciding registers together"). Upsizing the weaker drivers still
# left 2,193 pins over the limit (run "Home slice, split leaves"), and in run
# "Home slice, hold across the divided clock" its 24 larger cells moved about
# 300 neighbours in legalization, whose nets were all routed again.
set design(eco_upsize) 0

# DELAY CELLS
set design(eco_delay_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
