# Top global route stage

source flow/common.tcl
source flow/mir_top/setup.tcl
source flow/mir_top/timing.tcl
stage_begin global_route

# Read the clock tree at the slow and the fast corner, with propagated clocks
read_corner_views $cts_corners
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints [dict get $sdc_files func]
free_test_inputs $test_inputs $core_clock
set_propagated_clock [all_clocks]
time_test_inputs_from_tree $test_inputs
set_top_parasitics
set_dont_use $dont_use_cells

# Route signals on M2 to M7, with part of each layer held back for the detailed router
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/5_global_route_congestion.rpt \
    -verbose
estimate_parasitics -global_routing
report_corner_slack "Global route"

# Repair what the routed wires broke, and route the changed nets again. Aim a fifth under the slew
# limit, as the slice does: in the release 1.2 run, with a tenth, a scan enable net read up to 336.5 ps
# once extracted at FF against 320 ps, in a pin cluster too dense for an ECO to split it
global_route -start_incremental
repair_design -slew_margin 20
repair_clock_slew $route_clock_slew -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/5_global_route_incremental.rpt
estimate_parasitics -global_routing

# Repair the slew that the rerouted nets changed, once more
global_route -start_incremental
repair_design -slew_margin 20
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/5_global_route_incremental.rpt
estimate_parasitics -global_routing

# The kit's technology LEF has no antenna rules and the kit has no diode cell, so a violation here
# could not be repaired and stops the flow.
set antenna_violations [check_antennas -verbose]
if {$antenna_violations > 0} {
    utl::error FLW 80 "$antenna_violations antenna violations after global route"
}

# Check the result
check_constrained
check_macros $macro_orientations $macro_halo
check_supplies
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_counts
report_utilization
report_corner_slack "After repair"
write_stage $build_dir/5_1_global_route.odb
stage_end
