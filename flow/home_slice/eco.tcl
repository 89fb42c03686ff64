# ECO MARGINS
set design(eco_setup_margin_ps) 10
set design(eco_hold_margin_ps) 10

# As in the partition, only Vt swaps until a second full route fits.
set design(eco_reroute) 0
