# Kithara-SME chain partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 130000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.4
macro_mw.fakeregfile_128x64 = 1.1

# Partition outline at 63% utilization of the core, from the first full pass's area
# (core 179.28 x 146.34 um; 181.44 x 148.50 um with a 1.08 um core margin)
[[goal]]
figure = "die_area_um2"
min = 25974
max = 27213
