# Okapi-MIR slice, ECO 1
include = "signoff/mir_slice_eco1.limits.toml"
design = "designs/mir_slice_eco1.json"

[files]
synth = "build/mir_slice_eco1/synth/mir_slice.v"
odb = "build/mir_slice_eco1/6_final.odb"
gds = "build/mir_slice_eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mir_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mir_slice_shift.sdc"]

# Slice port budgets, 70% of the period outside and 30% inside
[[timing.port]]
name = ["*"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# The top's macros, for the bench, which tests the slice where it stands in the top
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin at the floorplan and the chains are stitched after global placement, and functional operation holds scan_en and test_mode low"

# Structure
[[allow]]
what = "unread_input"
names = [
    "evt_enq_data[20]", "evt_enq_data[21]", "evt_enq_data[22]", "evt_enq_data[23]",
    "evt_enq_data[24]", "evt_enq_data[25]", "evt_enq_data[26]", "evt_enq_data[27]",
    "evt_enq_data[28]", "evt_enq_data[29]", "evt_enq_data[30]", "evt_enq_data[31]",
    "evt_enq_data[32]", "evt_enq_data[33]", "evt_enq_data[34]", "evt_enq_data[35]",
    "evt_enq_data[36]", "evt_enq_data[37]", "evt_enq_data[38]", "evt_enq_data[39]",
    "evt_enq_data[40]", "evt_enq_data[41]", "evt_enq_data[42]", "evt_enq_data[43]",
    "evt_enq_data[44]", "evt_enq_data[45]", "evt_enq_data[46]", "evt_enq_data[47]",
    "evt_enq_data[48]", "evt_enq_data[49]", "evt_enq_data[50]", "evt_enq_data[51]",
    "evt_enq_data[52]", "evt_enq_data[53]", "evt_enq_data[54]", "evt_enq_data[55]",
    "evt_enq_data[56]", "evt_enq_data[57]", "evt_enq_data[58]", "evt_enq_data[59]",
    "evt_enq_data[60]", "evt_enq_data[61]", "evt_enq_data[62]", "evt_enq_data[63]",
    "evt_deq_data[40]", "evt_deq_data[41]", "evt_deq_data[42]", "evt_deq_data[43]",
    "evt_deq_data[44]", "evt_deq_data[45]", "evt_deq_data[46]", "evt_deq_data[47]",
    "evt_deq_data[48]", "evt_deq_data[49]", "evt_deq_data[50]", "evt_deq_data[51]",
    "evt_deq_data[52]", "evt_deq_data[53]", "evt_deq_data[54]", "evt_deq_data[55]",
    "evt_deq_data[56]", "evt_deq_data[57]", "evt_deq_data[58]", "evt_deq_data[59]",
    "evt_deq_data[60]", "evt_deq_data[61]", "evt_deq_data[62]", "evt_deq_data[63]"
]
reason = "bits of the buffer manager's events that the specification ignores: 63:20 of an enqueue and 63:40 of a dequeue"

[[allow]]
what = "unread_input"
names = [
    "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]",
    "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"
]
reason = "no slice register is wider than 24 bits, so the top byte of the configuration write data is never stored"

[[allow]]
what = "constant_output"
names = ["trig_data[7]", "trig_data[62]", "trig_data[63]"]
reason = "the trigger message defines bit 7 as 0, and bits 63:62 are left 0 for the top to fill with the slice number"

# The ECO's own bench runs, for coverage and mutants. The design's list already holds sign-off's
# twelve runs, so these count outside a release only, and make eco1-sim runs every run.
[[extra_bench]]
top = "mir_tb"
files = ["build/eco1/source/rtl/top/*.v", "build/eco1/source/tb/*.sv"]
inc = ["build/eco1/source/tb", "build/eco1/source/model"]
plusargs = ["+test=clear_rate", "+test=clear_sweep", "+test=clear_gated", "+test=clear_idle", "+test=clear_reg_reset",
    "+test=clear_saturate", "+test=clear_core_reset"]

[power]
workload = "test=full"

# Edit of the routed release 1.2 slice
# The frozen figures and the placement item leave fill and tap cells out: a copy of the routed slice
# with three of each removed changed base_layers alone.
[frozen]
start = "build/mir_slice/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree", "ports"]
# The cells that the ECO stage removes, as make eco1-frozen-except lists them in flow/eco1/frozen_except.txt.
# The stage adds no flop.
except = [
    "_42231_", "_42232_", "_42233_", "_42234_", "_42235_", "_42236_", "_42237_", "_42238_",
    "_42240_", "_42241_", "_42242_", "_42243_", "_42244_", "_42245_", "_42246_", "_42247_",
    "_42248_", "_42249_", "_42250_", "_42251_", "_42252_", "_42254_", "_42255_", "_42256_",
    "_42257_", "_42258_", "_42259_", "_42260_", "_42261_", "_42262_", "_42263_", "_42264_",
    "_42265_", "_42266_", "_42267_", "_42268_", "_42269_", "_42270_", "_42271_", "_42272_",
    "_42535_", "_42536_", "_42537_", "_42538_", "_42539_", "_42540_", "_42541_", "_42542_",
    "_42543_", "_42544_", "_42545_", "_42546_", "_42547_", "_42548_", "_42549_", "_42550_",
    "_42551_", "_42552_", "_42553_", "_42554_", "_42555_", "_42556_", "_42557_", "_42558_",
    "_42559_", "_42560_", "_42561_", "_42562_", "_42563_", "_42564_", "_42565_", "_42566_",
    "_42567_", "_42568_", "_42569_", "_42570_", "_42571_", "_42572_", "_42573_", "_42574_",
    "_42575_", "_42576_", "_42577_", "_42578_", "_42579_", "_46343_", "_46344_", "_46497_",
    "_46498_", "_46499_"
]
reason = "the ECO removes the next-state logic of the wrapping counts, 43 cells of u_depth_file.saturation_count and 47 of u_trigger_queue.drop_count, whose new logic holds at 0xFFFF and clears on a write"

# ECO targets: cells added, removed and resized together at most 2% of the 27,358 placed cells
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized"
max = 547

[[goal]]
figure = "cells_moved"
max = 0

# At most 3% of the 27,678 signal nets of the release 1.2 slice
[[goal]]
figure = "nets_rerouted"
max = 830

# At most 5 ps below release 1.2: setup +22.666 ps (func, SS), hold +6.643 ps (FF)
[[goal]]
figure = "setup_slack_ns"
min = 0.017666

[[goal]]
figure = "hold_slack_ns"
min = 0.001643
