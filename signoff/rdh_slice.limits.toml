# posadas-rdh slice: limits from the specification
kind = "block"
kit = "asap7"
# ceiling on synthesised cells, twice the specification's estimate of 24,000
cells = 48000

# the slice's share of the 3% static drop; the top takes 2.0%
[limits]
ir_drop_pct = 1.0
size_ratio = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# targets stand at SS, 0.63 V, 100 C; every SRAM counts 2 mW
[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline frozen with the RTL: 142.2 um square, routed at 52.7% utilisation
[[goal]]
figure = "die_area_um2"
max = 20221
