# Run the router's own checker on one routed slice database, read back in a session of its own, and
# write its marker list. Used to find at which stage the markers that the ECO stage's check reports on
# kept wires first appear (runs/mir_slice_eco.rst). PROBE_DB is the database, PROBE_REPORT the list.
source flow/common.tcl
source flow/mir_slice/setup.tcl
set_thread_count $::env(PROBE_THREADS)
load_stage $::env(PROBE_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set start [clock seconds]
drt::check_drc -output_file $::env(PROBE_REPORT)
set file [open $::env(PROBE_REPORT)]
set count [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "PROBE $::env(PROBE_DB): $count markers in [expr {[clock seconds] - $start}] s"
