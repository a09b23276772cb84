# Global placement stage

source flow/common.tcl
source flow/scan.tcl
source flow/$::env(BLOCK)/setup.tcl
stage_begin global_place

load_stage $build_dir/1_floorplan.odb
read_constraints [dict get $sdc_files func]
free_test_inputs $test_inputs $core_clock
set_layer_parasitics
set_dont_use $dont_use_cells

# The scan enable reaches every flop. The placer's own repair sizes a buffer to the library's target
# slew, and gave this net 167 buffers of 70.6 um2, mostly BUFx24, where it carries no timed path in
# any mode of sign-off. Keep the placer off it and buffer it at the placement stage with
# small buffers only.
set scan_enable_net [[sta::sta_to_db_port [get_ports $scan_enable]] getNet]
set_dont_touch [get_nets [$scan_enable_net getName]]

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density
unset_dont_touch [get_nets [$scan_enable_net getName]]

# Stitch the scan chains along the placed flops
scan_stitch_chains $scan_chains $scan_in_port $scan_out_port $scan_row_pitch
estimate_parasitics -placement

# Buffer every port, including the inputs that buffer_ports skips under case analysis
buffer_ports -buffer_cell $port_buffer
foreach port [all_inputs -no_clocks] {
    set net [[sta::sta_to_db_port $port] getNet]
    if {$net eq "NULL"} { continue }
    set loads [llength [$net getITerms]]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} { set buffered 1 }
    }
    if {$loads > 0 && !$buffered} {
        regsub -all {[^A-Za-z0-9_]} [get_full_name $port] _ base
        insert_buffer -net [$net getName] -buffer_cell $port_buffer \
            -buffer_name ${base}_port_buffer -net_name ${base}_buffered
        puts "Buffered [get_full_name $port] by insert_buffer"
    }
}
global_connect

check_constrained
check_macros $macro_orientations $macro_halo
check_supplies 0
report_utilization
write_stage $build_dir/2_global_place.odb
stage_end
