# Okapi-MIR top, ECO 1
include = ["signoff/mir_top_eco1.limits.toml", "flow/mir_top/bumps.toml"]
design = "designs/mir_top_eco1.json"

# The top's netlist and placed and routed design are release 1.2's. Its database is read again from
# release 1.2's DEF on the ECO'd slice abstract, and its GDS is merged anew with the ECO'd slice.
[files]
synth = "build/mir_top/synth/mir_top.v"
odb = "build/mir_top_eco1/6_final.odb"
gds = "build/mir_top_eco1/6_final.gds"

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

# The ECO's own bench runs, for coverage and mutants. The design's list already holds sign-off's
# twelve runs, so these count outside a release only, and make eco1-sim runs every run.
[[extra_bench]]
top = "mir_tb"
files = ["build/eco1/source/tb/*.sv"]
inc = ["build/eco1/source/tb", "build/eco1/source/model"]
plusargs = ["+test=clear_rate", "+test=clear_sweep", "+test=clear_gated", "+test=clear_idle", "+test=clear_reg_reset",
    "+test=clear_saturate", "+test=clear_core_reset"]

[power]
workload = "test=full"

# Release 1.2's routed top, unchanged. The check does not take the final database as its own start,
# so the start is the DEF that the top's final stage writes beside it.
[frozen]
start = "build/mir_top/6_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

# ECO targets: no cell of the top added, removed, resized or moved, and no net rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# At most 5 ps below release 1.2: setup +91.772 ps (func, SS), hold +8.981 ps (SS)
[[goal]]
figure = "setup_slack_ns"
min = 0.086772

[[goal]]
figure = "hold_slack_ns"
min = 0.003981
