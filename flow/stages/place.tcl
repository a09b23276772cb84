# Placement stage

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
stage_begin place

load_stage $build_dir/2_global_place.odb
read_constraints [dict get $sdc_files func]
free_test_inputs $test_inputs $core_clock
set_layer_parasitics
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Repair slew, capacitance and fanout. The scan enable comes unbuffered from global placement; no buffer
# of large_enable_buffers serves it, nor any other net repaired here.
set large_buffers [get_lib_cells $large_enable_buffers]
set_dont_use $large_buffers
repair_design
unset_dont_use $large_buffers
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_constrained
check_macros $macro_orientations $macro_halo
check_supplies
report_utilization
check_slvt_share
report_timing_summary func
write_stage $build_dir/3_place.odb
stage_end
