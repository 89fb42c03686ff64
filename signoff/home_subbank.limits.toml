# Sub-bank partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 4.0, fakeram7_64x256 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Outline at RTL freeze: 192.24 um square, the side that 53% starting utilization gives
[[goal]]
figure = "die_area_um2"
max = 36960
