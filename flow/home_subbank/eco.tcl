# ECO MARGINS
# Flat timing reads hold inside a partition 4 to 6 ps worse than the
# partition alone, so the hold margin keeps that and a little more.
set design(eco_setup_margin_ps) 10
set design(eco_hold_margin_ps) 10

# A second full detailed route took as long as the first, about 100 minutes
# with 8 threads (run "Sub-bank, tag SRAMs facing"), so only Vt swaps are
# made on the routed partition for now.
set design(eco_reroute) 0
