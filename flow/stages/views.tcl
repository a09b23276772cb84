# Hand-off views of one corner

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
set view_corner $::env(VIEW_CORNER)
# The kind of input check this session's model is for, written with an edge of its own at the data
# inputs (see below)
set view_edge $::env(VIEW_EDGE)
if {$view_edge ni {hold setup}} { error "VIEW_EDGE is '$view_edge', not hold or setup" }
stage_begin views_${view_corner}_$view_edge

# Read the routed block with this corner's libraries alone, since a session with several corners
# gives every view the slow corner's clock-to-output
read_libraries $view_corner
read_db $build_dir/6_final.odb

# Read the functional constraints without the clock's driver, then the extracted wires
set ::env(SDC_VIEWS) 1
# Take plain port budgets, which the model does not depend on, since the boundary table must replace
# the input delays and one with a reference pin cannot be unset
set ::clock_tree_built 0
# Leave out the SDC's driving cells on the data inputs too. write_timing_model counts a driving cell's
# delay into every arc of its input, so that the top's own driver would add it a second time.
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
# Give the clock pin the slew of a BUFx4 beside it, as the top's last delay buffer stands, since the
# model's arcs are not indexed by the clock's slew. Hold at the outputs moved about 1 ps for each ps.
set view_clock_slew [dict create SS 24 TT 17 FF 14]
set_input_transition [dict get $view_clock_slew $view_corner] [get_ports clk]
# An input's setup and hold arcs are single figures, not tables of its slew, and a slower edge at the pin
# makes the path to the first register slower. The hold session gives the data inputs an ideal edge, the
# setup session an 80 ps edge, and flow/merge_models.py takes each kind of arc from its own session.
# Without a driving cell, with the SDC's BUFx4 edge alone, the views read up to 5.6 ps more hold slack
# than flat timing on paths into a slice at SS. The integration notes give both edges.
set view_input_edge [dict create hold 0 setup 80]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ne "clk"} { lappend data_inputs $port }
}
set_input_transition [dict get $view_input_edge $view_edge] $data_inputs
read_spef $build_dir/6_final.spef
report_worst_slack -max
report_worst_slack -min

# Write the mean late rising clock arrival at the block's registers, from its clock pin, for the level above,
# which balances its own registers against it. The model gives only the earliest and latest clock tree
# path, whose middle lay 17 ps before the slice's register mean at SS in release 1.1.
if {$view_edge eq "hold"} {
    set register_arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { continue }
        set vertex [lindex [$pin vertices] 0]
        set latest {}
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            set time [sta::time_sta_ui [$path arrival]]
            if {$latest eq "" || $time > $latest} { set latest $time }
        }
        $paths finish
        if {$latest ne ""} { lappend register_arrivals $latest }
    }
    if {[llength $register_arrivals] == 0} {
        utl::error FLW 120 "no clock arrival at any register of $design"
    }
    file mkdir $views_dir
    set clock_file [open $views_dir/${design}_$view_corner.clock.partial w]
    puts $clock_file "# Late rising clock arrival at the registers of $design from its clock pin, $view_corner, ps (flow/stages/views.tcl)"
    puts $clock_file [format "registers %d" [llength $register_arrivals]]
    puts $clock_file [format "register_mean %.2f" [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]]
    puts $clock_file [format "register_min %.2f" [tcl::mathfunc::min {*}$register_arrivals]]
    puts $clock_file [format "register_max %.2f" [tcl::mathfunc::max {*}$register_arrivals]]
    close $clock_file
    file rename -force $views_dir/${design}_$view_corner.clock.partial $views_dir/${design}_$view_corner.clock
    puts [format "Clock arrival at %d registers, %s: mean %.1f ps" [llength $register_arrivals] $view_corner \
        [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]]
}

# Write the timing model for this session's kind of check, then give its checks the derates and its
# clock-to-output arcs an early copy. The two sessions of a corner run apart, because write_view_arcs
# takes the derates off.
file mkdir $views_dir
set model $views_dir/${design}_$view_corner.$view_edge.lib
write_timing_model -library_name ${design}_$view_corner -cell_name $design $model.written
source flow/view_arcs.tcl
write_view_arcs $views_dir/${design}_${view_corner}_$view_edge.arcs
exec python3 flow/view_arcs.py --model $model.written --arcs $views_dir/${design}_${view_corner}_$view_edge.arcs \
    --out $model.partial >@ stdout
file rename -force $model.partial $model
file delete $model.written
puts "Wrote $model, for its $view_edge arcs, with a [dict get $view_input_edge $view_edge] ps edge at the data inputs"

# Write the abstract once, without the M6 bands, which stay free for the top's wires
if {$view_corner eq [lindex $view_corners 0] && $view_edge eq "hold"} {
    set block [ord::get_db_block]
    set bloated $build_dir/reports/${design}_bloated.lef
    write_abstract_lef -bloat_occupied_layers $bloated
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq $top_routing_layer} {
            odb::dbObstruction_destroy $obstruction
        }
    }

    # Block M6 between the bands, except on the supply pins, so that the top's wires over the slice
    # stay in the bands. The slice's own shapes alone left room at its north edge, which the top used.
    set m6 [[ord::get_db_tech] findLayer $top_routing_layer]
    set die [$block getDieArea]
    set margin [ord::microns_to_dbu 0.036]
    set pin_boxes {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { continue }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $m6} {
                    lappend pin_boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set pin_boxes [lsort -integer -index 0 $pin_boxes]
    set period [ord::microns_to_dbu $band_period]
    set height [ord::microns_to_dbu $band_height]
    set added 0
    for {set gap_bottom $height} {$gap_bottom < [$die yMax]} {incr gap_bottom $period} {
        set gap_top [expr {min($gap_bottom - $height + $period, [$die yMax])}]
        set y $gap_bottom
        foreach pin $pin_boxes {
            lassign $pin pin_bottom pin_top pin_left pin_right
            if {$pin_top <= $gap_bottom || $pin_bottom >= $gap_top} { continue }
            set below [expr {max($pin_bottom - $margin, $gap_bottom)}]
            if {$below > $y} {
                odb::dbObstruction_create $block $m6 [$die xMin] $y [$die xMax] $below
                incr added
            }
            if {$pin_left - $margin > [$die xMin]} {
                odb::dbObstruction_create $block $m6 [$die xMin] $pin_bottom [expr {$pin_left - $margin}] $pin_top
                incr added
            }
            if {$pin_right + $margin < [$die xMax]} {
                odb::dbObstruction_create $block $m6 [expr {$pin_right + $margin}] $pin_bottom [$die xMax] $pin_top
                incr added
            }
            set y [expr {min($pin_top + $margin, $gap_top)}]
        }
        if {$gap_top > $y} {
            odb::dbObstruction_create $block $m6 [$die xMin] $y [$die xMax] $gap_top
            incr added
        }
    }
    puts "Blocked $top_routing_layer between the bands with $added obstructions"

    set abstract $views_dir/$design.lef
    write_abstract_lef $abstract.partial
    file rename -force $abstract.partial $abstract
    puts "Wrote $abstract, and $bloated for the abstract check's failing case"

    # Write the netlist and copy the extracted wires for the integrator's flat timing
    write_verilog $views_dir/$design.v
    file copy -force $build_dir/6_final.spef $views_dir/$design.spef
    puts "Wrote $views_dir/$design.v and $views_dir/$design.spef"
}
stage_end
