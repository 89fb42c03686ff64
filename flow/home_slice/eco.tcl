# ECO MARGINS
set design(eco_setup_margin_ps) 10
set design(eco_hold_margin_ps) 10
