# ECO MARGINS
# Flat timing reads hold inside a partition 4 to 6 ps worse than the
# partition alone, so the hold margin keeps that and a little more.
set design(eco_setup_margin_ps) 10
set design(eco_hold_margin_ps) 10
set design(eco_slew_margin_pct) 10

# SRAM clock pins, during hold repair only. With the clock's 8 ps replaced,
# the write-data pins are repaired to 25 ps, for the coupling that rerouted
# neighbours take away.
set design(eco_macro_hold_uncertainty_ps) 23

# DELAY CELLS
set design(eco_delay_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
