# Top hand-off views of one corner

source flow/common.tcl
source flow/mir_top/setup.tcl
source flow/mir_top/timing.tcl
set view_corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_OUT)
set started [clock seconds]
set_thread_count $::env(HANDOFF_THREADS)

proc fail {message} {
    puts "HANDOFF FAIL: $message"
    exit 1
}

foreach path [list $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) [dict get $sdc_files func]] {
    if {![file exists $path]} { fail "$path does not exist" }
}
puts "handoff: mir_top views at $view_corner from $::env(HANDOFF_ODB)"

# Read the routed top with this corner's cells and slice view alone, since a session with several
# corners gives every view the slow corner's clock-to-output
read_libraries $view_corner
read_liberty [slice_view _$view_corner.lib]
read_db $::env(HANDOFF_ODB)

# Read the extracted wires, then the functional constraints without the clocks' drivers
read_spef $::env(HANDOFF_SPEF)
set ::env(SDC_VIEWS) 1
# Take plain port budgets, which the model does not depend on, since the boundary table must replace
# the input delays and one with a reference pin cannot be unset
set ::clock_tree_built 0
read_constraints [dict get $sdc_files func]
set_propagated_clock [all_clocks]
# Time the outputs at zero load before any timing update. With the SDC's 5 fF, the model writer took
# the arrivals at that load but built its load table around zero, so the arcs came out up to 11 ps
# late at small loads. Set after a timing update, the new load did not reach the model.
set_load 0 [all_outputs]
# Give the clock pins the slices' pin slews, since the model's arcs are not indexed by the clock's
# slew. The integration notes give them as the slews that the chip's tree must deliver.
set view_clock_slew [dict create SS 24 TT 17 FF 14]
set_input_transition [dict get $view_clock_slew $view_corner] [get_ports {clk reg_clk}]
report_worst_slack -max
report_worst_slack -min

# Report the clocks' arrival at the top's registers. The model's clock tree paths can end at a slice's
# clock pin instead, without the slice's own insertion delay.
report_clock_latency -include_internal_latency
foreach clock {core_clk reg_clk} {
    puts [format "Mean %s arrival at %s: %.1f ps" $clock $view_corner [mean_clock_arrival $clock]]
}

# Write the timing model, then give its checks the derates and its clock-to-output arcs an early copy
file mkdir $out_dir
set model $out_dir/mir_top_$view_corner.lib
write_timing_model -library_name mir_top_$view_corner -cell_name mir_top $model.written
source flow/view_arcs.tcl
write_view_arcs $out_dir/mir_top_$view_corner.arcs
if {[catch {exec python3 flow/view_arcs.py --model $model.written --arcs $out_dir/mir_top_$view_corner.arcs \
        --out $model.partial >@ stdout} message]} {
    fail "the model's arcs were not corrected: $message"
}
file rename -force $model.partial $model
file delete $model.written
puts "Wrote $model"

# Write the abstract in the first corner's session only. Every layer that holds shapes is covered,
# because the engine keeps no tracks free for the integrator's wires.
if {$view_corner eq [lindex $::env(HANDOFF_CORNERS) 0]} {
    set abstract $out_dir/mir_top.lef
    write_abstract_lef -bloat_occupied_layers $abstract.partial
    file rename -force $abstract.partial $abstract
    puts "Wrote $abstract"
}
puts "handoff: mir_top views at $view_corner done in [expr {[clock seconds] - $started}] s"
