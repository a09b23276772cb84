# Okapi-MIR slice, ECO 1: the specification's limits, the same as the slice's
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.6

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.2

# Outline at 52% utilization, fixed at RTL freeze: 78.192 x 116.910 um
[[goal]]
figure = "die_area_um2"
max = 9300

# 3:2 rectangle, long edge vertical
[[goal]]
figure = "slice_aspect"
value = "die_height_um / die_width_um"
min = 1.47
max = 1.53
