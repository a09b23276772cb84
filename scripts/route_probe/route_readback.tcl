# Check a probe route read back

read_db $::env(PROBE_DIR)/routed.odb
set_thread_count $::env(PROBE_THREADS)
set_routing_layers -signal $::env(PROBE_LAYERS) -clock $::env(PROBE_CLOCK_LAYERS)
set start [clock seconds]
drt::check_drc -output_file $::env(PROBE_DIR)/read_back_drc.rpt
set file [open $::env(PROBE_DIR)/read_back_drc.rpt]
set count [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "PROBE check read back: $count markers in [expr {[clock seconds] - $start}] s"
