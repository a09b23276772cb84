# Okapi-MIR top, ECO 2
include = ["signoff/mir_top_eco2.limits.toml", "flow/mir_top/bumps.toml"]
design = "designs/mir_top_eco2.json"

# The patched top's netlist, laid out again by the top's own flow on the ECO 1 slice's views, and its
# GDS merged with the ECO 1 slice
[files]
synth = "build/mir_top_eco2/synth/mir_top.v"
odb = "build/mir_top_1.4/6_final.odb"
gds = "build/mir_top_1.4/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mir_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mir_top_shift.sdc"]

# The ECO'd slice's abstract, GDS, timing views and sign-off run
[[macro]]
name = "mir_slice"
lef = "build/mir_slice_eco1/views/mir_slice.lef"
gds = "build/mir_slice_eco1/6_final.gds"
lib = { slow = "build/mir_slice_eco1/views/mir_slice_SS.lib", typical = "build/mir_slice_eco1/views/mir_slice_TT.lib", fast = "build/mir_slice_eco1/views/mir_slice_FF.lib" }
report = "build/signoff/mir_slice_eco1/report.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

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

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_reg", "u_reg_port.core_ack_reg"]
reason = "the register request and the core acknowledge of the four-phase handshake each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write*", "u_reg_port.request_addr*", "u_reg_port.request_wdata*"]
reason = "held from the request's rise until the acknowledge, and used by the core only after the request has passed u_reg_port.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata*"]
to = ["u_reg_port.reg_rdata*"]
reason = "held by the core side while its acknowledge is high, and loaded on the register side only after the acknowledge has passed u_reg_port.u_ack_sync"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_reg"]
reason = "the core reset is asynchronous at the pin and reaches only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.u_reset_sync.stage1_reg"]
reason = "the register port reset is asynchronous at the pin and reaches only its two-flop synchronizer"

# The bench runs of both ECOs, for coverage and mutants. The design's list already holds sign-off's
# twelve runs, so these count outside a release only, and make eco2-sim runs every run.
[[extra_bench]]
top = "mir_tb"
files = ["build/eco2/source/tb/*.sv"]
inc = ["build/eco2/source/tb", "build/eco2/source/model"]
plusargs = ["+test=clear_rate", "+test=clear_sweep", "+test=clear_gated", "+test=clear_idle", "+test=clear_reg_reset",
    "+test=clear_saturate", "+test=clear_core_reset", "+test=bist_trigger", "+test=bist_two_triggers",
    "+test=bist_held_copy", "+test=bist_fifo", "+test=bist_fault"]

[power]
workload = "test=full"

# Release 1.3's routed top, whose layout is release 1.2's. The new run keeps its outline, pins and
# ports, so that the integrator's floorplan and the slices' places stand.
[frozen]
start = "build/mir_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
