# Okapi-MIR top, ECO 2: the specification's limits, the same as the top's
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.8

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["mir_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["mir_*"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram_256x128 = 2.5

[[goal]]
figure = "bench_mirror_cycles_per_trigger"
max = 40

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 9

# Outline of two slice pairs beside the spine, fixed at RTL freeze: 211.464 x 246.240 um
[[goal]]
figure = "die_area_um2"
max = 53000
