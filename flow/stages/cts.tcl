# Clock tree stage

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
stage_begin cts

load_stage_corners $build_dir/3_place.odb $timing_corners
read_constraints [dict get $sdc_files func]
free_test_inputs $test_inputs $core_clock
set_layer_parasitics
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Build the tree to the clock gates alone, with each leaf gate driving its registers
source flow/gate_tree.tcl
set ::gate_tree_nets {}
set ::gate_tree_roots {}
split_port_net $gate_tree_clock_port $gate_tree_port_buffer $gate_tree_root_gate
split_leaf_gates $gate_tree_leaf_size $gate_tree_leaf_span $gate_tree_leaf_sizes $gate_tree_bank_gate
puts "Tree nets: [lmap net $::gate_tree_nets {$net getName}]"
detailed_placement

# Keep each leaf's flops together in the chains
source flow/scan.tcl
scan_group_chains $scan_in_port $scan_out_port
lock_gate_tree_roots LOCKED
clock_tree_synthesis -clk_nets [lmap net $::gate_tree_nets {$net getName}] -buf_list $cts_buffers \
    -root_buf $cts_root_buffer -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -sink_clustering_buffer $cts_sink_buffer \
    -dont_use_dummy_load
lock_gate_tree_roots PLACED
set_propagated_clock [all_clocks]
repair_clock_nets
global_connect

# Balance the branches at the pin
detailed_placement
estimate_parasitics -placement
report_clock_arrivals
balance_gate_tree $::gate_tree_nets $gate_tree_delay_buffer $gate_tree_offsets

# Read the constraints again, so that the port budgets count from the built tree
read_tree_constraints [dict get $sdc_files func]

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement
report_clock_arrivals
report_corner_slack $timing_corners

# Repair setup at the slow corner and hold at the fast one, with margins for routing and the top
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_constrained
check_supplies
report_clock_arrivals
report_checks -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"] \
    -group_path_count 3 -format end
check_slvt_share
report_utilization
report_corner_slack $timing_corners
report_timing_summary func
write_stage $build_dir/4_cts.odb
stage_end
