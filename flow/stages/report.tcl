# Timing report of one mode

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
set mode $::env(MODE)
set_thread_count $threads

# Load the stage at SS, or at every timing corner with the extracted parasitics once routed
set extracted [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$extracted} {
    load_stage_corners $build_dir/$::env(STAGE).odb $timing_corners
} else {
    load_stage $build_dir/$::env(STAGE).odb
}
set propagated [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]
if {$propagated} {
    set ::clock_tree_built 1
}
# Once routed, the extracted wires are read before the constraints, as the sign-off reads them, since
# the register that the port budgets count from (at_mean_arrival) is chosen when the constraints are read
set_layer_parasitics
if {$extracted} {
    foreach timing_corner $timing_corners {
        read_spef -corner $timing_corner $::env(SPEF)
    }
}
read_constraints [dict get $sdc_files $mode]
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, which leaves the gated
# registers untimed in shift. Hold the scan flops' SE pins instead of the ports for this report, and
# time the freed ports as inputs at the clock edge, or at the registers' mean arrival once the tree is built.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports $test_inputs]
    if {$propagated} {
        set_input_delay 0 {*}[at_mean_arrival $core_clock] [get_ports $test_inputs]
    } else {
        set_input_delay 0 -clock $core_clock [get_ports $test_inputs]
    }
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
}
if {!$extracted} {
    estimate_parasitics -placement
}
check_constrained
report_timing_summary $mode
if {$extracted} {
    report_corner_slack $timing_corners
    report_checks -path_delay min -group_path_count 5 -format end
    report_clock_arrivals
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_cell_counts
report_utilization
