# Clock gate enable paths of the ECO'd slice

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/eco1/gates.tcl
set_thread_count $threads

# Load both corners and the extracted wires before the constraints, as the report stage does
load_stage_corners $build_dir/6_final.odb $timing_corners
set ::clock_tree_built 1
set_layer_parasitics
foreach timing_corner $timing_corners {
    read_spef -corner $timing_corner $build_dir/6_final.spef
}
read_constraints [dict get $sdc_files func]
set_propagated_clock [all_clocks]

# Report the worst path to each gate's enable and the slack at every copy of the gate, setup at SS and
# hold at FF
foreach {corner delay check} {SS max setup FF min hold} {
    set report $build_dir/reports/${eco_name}_gates_${corner}_$check.rpt
    set file [open $report.partial w]
    puts $file "Clock gate enables, $check at $corner, mode func"
    close $file
    foreach gate [concat $eco_kept_gates $eco_gates] {
        set pins [lmap iterm [gate_enable_pins $gate] {get_pins [[$iterm getInst] getName]/ENA}]
        if {[llength $pins] == 0} { utl::error FLW 320 "no enable pin of $gate" }
        set file [open $report.partial a]
        puts $file "\n$gate: [llength $pins] copies, enable net [[[[find_instance $gate.u_icg] findITerm ENA] getNet] getName]"
        close $file
        report_checks -to $pins -path_delay $delay -corner $corner -group_path_count [llength $pins] \
            -endpoint_path_count 1 -format end >> $report.partial
        report_checks -to $pins -path_delay $delay -corner $corner -fields {slew cap fanout} -digits 1 >> $report.partial
    }
    file rename -force $report.partial $report
    puts "Wrote $report"
}
