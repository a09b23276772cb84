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
# Leave out the SDC's driving cells on the data inputs too. write_timing_model counts a driving cell's
# delay into every arc of its input, so that the integrator's own driver would add it a second time: on
# this top's long port nets, hold read up to 39 ps optimistic at SS against the netlist.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_constraints [dict get $sdc_files func]
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]
# Time the outputs at zero load before any timing update. With the SDC's 5 fF, the model writer took
# the arrivals at that load but built its load table around zero, so the arcs came out up to 11 ps
# late at small loads. Set after a timing update, the new load did not reach the model.
set_load 0 [all_outputs]
# Give the clock pins the slices' pin slews, since the model's arcs are not indexed by the clock's
# slew. The integration notes give them as the slews that the chip's tree must deliver.
set view_clock_slew [dict create SS 24 TT 17 FF 14]
# The slow edge at the data inputs for the setup arcs, in ps. The SDC's driving cell, a BUFx4, gives up
# to 104 ps at SS on the longest port nets with its own delay into them; the integration notes give the
# figure as the slowest edge the setup arcs allow for.
set input_slow_edge 80
set input_fast_edge 0
set_input_transition [dict get $view_clock_slew $view_corner] [get_ports {clk reg_clk}]
# The data inputs' edge for this session's kind of check, set before any timing update as the load is
set input_check $::env(HANDOFF_INPUT_EDGE)
if {$input_check ni {hold setup}} { fail "HANDOFF_INPUT_EDGE is '$input_check', not hold or setup" }
set slew [expr {$input_check eq "hold" ? $input_fast_edge : $input_slow_edge}]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk reg_clk}} { lappend data_inputs $port }
}
set_input_transition $slew $data_inputs
report_worst_slack -max
report_worst_slack -min

# Report the clocks' arrival at the top's registers. The model's clock tree paths can end at a slice's
# clock pin instead, without the slice's own insertion delay.
report_clock_latency -include_internal_latency
foreach clock {core_clk reg_clk} {
    puts [format "Mean %s arrival at %s: %.1f ps" $clock $view_corner [mean_clock_arrival $clock]]
}

# Write the timing model for one kind of check. An input's setup and hold arcs are single figures, not
# tables of its slew, and a slower edge at the pin makes the path to the first register slower. A session
# with an ideal edge at every data input gives the hold arcs, one with a slow edge the setup arcs, and
# flow/merge_models.py joins the two. Each session gives its model's checks the derates and its
# clock-to-output arcs an early copy. The two run apart because write_view_arcs takes the derates off.
file mkdir $out_dir
set model $out_dir/mir_top_$view_corner.$input_check.lib
write_timing_model -library_name mir_top_$view_corner -cell_name mir_top $model.written
source flow/view_arcs.tcl
write_view_arcs $out_dir/mir_top_${view_corner}_$input_check.arcs
if {[catch {exec python3 flow/view_arcs.py --model $model.written --arcs $out_dir/mir_top_${view_corner}_$input_check.arcs \
        --out $model.partial >@ stdout} message]} {
    fail "the model's arcs were not corrected: $message"
}
file rename -force $model.partial $model
file delete $model.written
puts "Wrote $model, for its $input_check arcs, with a $slew ps edge at the data inputs"

# Write the abstract in the first corner's session only. Every layer that holds shapes is covered,
# because the engine keeps no tracks free for the integrator's wires.
if {$view_corner eq [lindex $::env(HANDOFF_CORNERS) 0] && $input_check eq "hold"} {
    set abstract $out_dir/mir_top.lef
    write_abstract_lef -bloat_occupied_layers $abstract.partial
    file rename -force $abstract.partial $abstract
    puts "Wrote $abstract"
}
puts "handoff: mir_top views at $view_corner ($input_check arcs) done in [expr {[clock seconds] - $started}] s"
