# Global route stage

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
stage_begin global_route

load_stage_corners $build_dir/4_cts.odb $timing_corners
read_tree_constraints [dict get $sdc_files func]
set_layer_parasitics
set_dont_use $dont_use_cells

# Route with the slice's layers; the M6 bands are obstructions in the database
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route_checked -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose

# Repair what the routed wires changed, rerouting only the nets that the repair touched
estimate_parasitics -global_routing
report_corner_slack $timing_corners
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
clone_clock_drivers [slow_loads [get_pins -of_objects [all_registers] -filter "is_clock"] $route_clock_slew] \
    20000 16 split_clock $clock_split_buffer

# Legalize the copies before timing repair, which otherwise judges hold on overlapping cells
detailed_placement
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_cells
detailed_placement
global_route_checked -end_incremental -verbose
global_connect
estimate_parasitics -global_routing

# Antennas on the global routes
check_antennas -report_file $build_dir/reports/5_1_antenna.rpt

check_placement -verbose
check_constrained
check_supplies
check_slvt_share
report_utilization
report_clock_arrivals
report_corner_slack $timing_corners
report_timing_summary func
write_stage $build_dir/5_1_grt.odb
stage_end
