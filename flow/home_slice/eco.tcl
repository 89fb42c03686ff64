# ECO MARGINS
set design(eco_setup_margin_ps) 10
set design(eco_hold_margin_ps) 10
set design(eco_slew_margin_pct) 10
set design(eco_buffer_slew) 0           ;# drivers are upsized instead

# DELAY CELLS
set design(eco_delay_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
