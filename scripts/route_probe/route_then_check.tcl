# Route, then check in the same session

# Read and route
read_db $::env(PROBE_DB)
set_thread_count $::env(PROBE_THREADS)
set_routing_layers -signal $::env(PROBE_LAYERS) -clock $::env(PROBE_CLOCK_LAYERS)
set start [clock seconds]
detailed_route -output_drc $::env(PROBE_DIR)/route_drc.rpt -save_guide_updates -verbose 1
puts "PROBE route: [drt::detailed_route_num_drvs] violations in [expr {[clock seconds] - $start}] s"

# Check in this session
set start [clock seconds]
drt::check_drc -output_file $::env(PROBE_DIR)/in_session_drc.rpt
set file [open $::env(PROBE_DIR)/in_session_drc.rpt]
set count [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "PROBE check in the routing session: $count markers in [expr {[clock seconds] - $start}] s"

write_db $::env(PROBE_DIR)/routed.odb
