# Top ECO stage

source flow/common.tcl
source flow/mir_top/setup.tcl
source flow/mir_top/timing.tcl
set eco_step $::env(ECO_STEP)
stage_begin eco_$eco_step

read_corner_views $cts_corners
# The routed top, or the stage that a run puts between the route and this ECO (TOP_ECO_INPUT)
set eco_input 5_route
if {[info exists ::env(TOP_ECO_INPUT)] && $::env(TOP_ECO_INPUT) ne ""} { set eco_input $::env(TOP_ECO_INPUT) }
read_db $build_dir/$eco_input.odb
set_top_parasitics
set block [ord::get_db_block]

# At most a few endpoints are left to the ECO, each with a few buffers
set eco_hold_margin 0.0
set eco_max_endpoints 40
set eco_buffers_per_endpoint 8

# The core scan inputs' hold budget counts from the register that at_mean_arrival picks when the
# constraints are read. Flat timing now takes shift's register from its functional session, as
# sign-off does (runs/flat_shift_hold.rst), and the two picks lie 2.2 ps apart in early arrival at SS
# on the release 1.1 top. The ECO takes those inputs 5 ps earlier for hold to cover such a near tie.
set scan_in_hold_margin 5

# Extract the routed wires in a session of its own, which finds the edits and writes no database,
# because extraction drops the router's patches from the database that it reads
set spef $build_dir/reports/5_2_eco_start.spef
set edits $build_dir/reports/5_2_eco_edits.tcl
if {$eco_step eq "find"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}
foreach corner $cts_corners {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints [dict get $sdc_files func]
free_test_inputs $test_inputs $core_clock
set_propagated_clock [all_clocks]
time_test_inputs_from_tree $test_inputs
set core_scan_inputs {}
for {set chain 0} {$chain < 35} {incr chain} { lappend core_scan_inputs "scan_in\[$chain\]" }
set_input_delay {*}[at_mean_arrival $core_clock] -min [expr {-$scan_in_hold_margin}] [get_ports $core_scan_inputs]
report_corner_slack "Before the ECO"

if {$eco_step eq "find"} {
    # Swap the driver of each net over the slew limit to its SLVT twin, which has the same footprint and
    # pins, so the routing stands. A scan connection of 91 um from a flop's QN reached 330 ps at SS.
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set slew_report [utl::teeStringEnd]
    set swaps [dict create]
    foreach line [split $slew_report "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} { continue }
        set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
        set driver [[$net getFirstOutput] getInst]
        set master_name [[$driver getMaster] getName]
        if {![regsub {_ASAP7_75t_L$} $master_name _ASAP7_75t_SL twin_name]} {
            utl::error FLW 93 "$pin_name is over the slew limit, and its driver [$driver getName] ($master_name) has no faster twin"
        }
        dict set swaps [$driver getName] $twin_name
        puts "ECO: [$driver getName] to be swapped from $master_name to $twin_name for the slew at $pin_name"
    }
    dict for {name master_name} $swaps {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master_name]
    }
    report_check_types -max_slew -violators

    # List the hold endpoints under the ECO's margin at either corner
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $eco_hold_margin] {
        lappend misses [get_full_name [get_property $path endpoint]]
    }
    set misses [lsort -unique $misses]
    puts "ECO: [llength $misses] hold endpoints under $eco_hold_margin ps"
    if {[llength $misses] > [llength [lrange $misses 0 [expr {$eco_max_endpoints - 1}]]]} {
        utl::error FLW 90 "[llength $misses] hold endpoints need the ECO, more than $eco_max_endpoints: repair them in the flow"
    }

    # Write the edits for the session that applies them
    set file [open $edits w]
    puts $file [list set eco_swaps $swaps]
    puts $file [list set eco_misses $misses]
    close $file
    puts "ECO: wrote $edits"
    stage_end
    exit
}

# Apply the swaps, which keep every pin and footprint
source $edits
dict for {name master_name} $eco_swaps {
    set inst [$block findInst $name]
    puts "ECO: [$inst getName] swapped from [[$inst getMaster] getName] to $master_name"
    $inst swapMaster [[ord::get_db] findMaster $master_name]
}
report_check_types -max_slew -violators
set misses $eco_misses

if {[llength $misses] > 0} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental

    # Put hold buffers in front of each endpoint until it meets the margin. The new nets have no
    # extracted wires, so each buffer's delay is taken without its wire, which errs on the safe side.
    set touched {}
    set count 0
    foreach pin_name $misses {
        set pin [get_pins $pin_name]
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
        set added 0
        while {[get_property $pin slack_min] < $eco_hold_margin} {
            if {[incr added] > $eco_buffers_per_endpoint} {
                utl::error FLW 91 "$pin_name still misses hold after $eco_buffers_per_endpoint buffers"
            }
            lappend touched [[$iterm getNet] getName]
            set name eco_hold_$count
            insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin_name] -buffer_cell $hold_buffer \
                -location $location -buffer_name $name -net_name ${name}_net
            set buffer [[[$iterm getNet] getFirstOutput] getInst]
            foreach buffer_pin [$buffer getITerms] {
                if {[$buffer_pin getNet] ne "NULL" && ![[$buffer_pin getNet] isSpecial]} {
                    lappend touched [[$buffer_pin getNet] getName]
                }
            }
            incr count
        }
        puts [format "ECO: %s, %d buffers, hold slack %.1f ps" $pin_name [expr {$added}] [get_property $pin slack_min]]
    }

    # Legalize the new buffers alone, and take the wires off the nets whose pins changed
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net_name [lsort -unique $touched] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_connect
    global_route -end_incremental
    set fillers [lsort -unique [concat {*}[lmap vt $vt_list {lmap cell $fill_cells {regsub {_[A-Z]+$} $cell _$vt}}]]]
    filler_placement $fillers
    check_placement -verbose
    global_connect

    # List a wire's shapes. The path iterator skips the patches, so each is placed from the point
    # before it in the wire's codes (4 and 5 set x and y, 14 starts a patch).
    proc wire_shapes {wire} {
        set shapes {}
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    lappend shapes "[$via getName] [$shape getViaXY]"
                } else {
                    lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                }
            }
        }
        set x 0
        set y 0
        for {set index 0} {$index < [$wire length]} {incr index} {
            switch [expr {[$wire getOpcode $index] & 31}] {
                4 { set x [$wire getData $index] }
                5 { set y [$wire getData $index] }
                14 { lappend shapes "patch $x $y [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]" }
            }
        }
        return [lsort $shapes]
    }

    # Note each net's shapes, to count the nets that the router changes
    proc net_shapes {block} {
        set shapes [dict create]
        foreach net [$block getNets] {
            if {[$net isSpecial]} { continue }
            set wire [$net getWire]
            dict set shapes [$net getName] [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
        }
        return $shapes
    }
    set shapes_before [net_shapes $block]

    # Route step by step, because each of the first three passes of the router's own schedule visits
    # every tile of the die however few nets lack wires. Only the first pass here covers the die: it
    # routes the nets without wires and keeps the wires of every other net. The rest are the repair
    # passes of rows 3 to 16 of the router's schedule, which visit only the tiles with a violation. Each
    # row gives the offset, and the costs of routed and of fixed shapes in units of the route shape
    # cost (8), at a marker cost of 32.
    set repair_passes {0 1 2  -1 1 2  -2 1 2  -3 1 2  -4 1 2  -5 1 2  -6 1 2
        0 2 3  -1 2 3  -2 2 3  -3 2 3  -4 2 3  -5 2 4  -6 2 4}
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set drc_report $build_dir/reports/5_2_eco_drc.rpt
    set route_start [clock seconds]

    # Take the tree's non-default rules off the routed clock nets for this route, and put them back after
    # it. Read back from the database, those nets break their own rule's spacing at about 200 places on
    # M1 and M2, although the first route left no violation and sign-off's check passed, and the router
    # reroutes most clock trunks to clear them.
    set rules {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
            set copy [odb::dbWire_create $block 0]
            $copy append [$net getWire] 0
            lappend rules $net $rule $copy
            $net setNonDefaultRule NULL
        }
    }
    puts "ECO: non-default rules taken off [expr {[llength $rules] / 3}] routed nets for the route"

    # The router can stop on a pin without access point (DRT-1231) of a net that the ECO did not
    # touch. That net then loses its wires too, and the route runs again.
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -single_step_dr -output_drc $drc_report -verbose 1
            drt::step_dr 7 0 3 8 0 8 0.95 3 1
            set passes 1
            foreach {offset shape fixed} $repair_passes {
                if {[drt::detailed_route_num_drvs] == 0} { break }
                drt::step_dr 7 $offset 8 [expr {8 * $shape}] 32 [expr {8 * $fixed}] 0.95 0 0
                incr passes
            }
            drt::step_end
        } message]
        set route_log [utl::teeStringEnd]
        if {!$failed} { break }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {[llength $pins] == 0 || $attempt == 3} {
            utl::error FLW 95 "detailed_route stopped: $message"
        }
        foreach {match pin_name} $pins {
            set iterm [$block findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 96 "detailed_route found no access point at $pin_name, which is no connected instance pin"
            }
            set net [$iterm getNet]
            puts "ECO: no access point at $pin_name, so [$net getName] is routed again as well"
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    set route_seconds [expr {[clock seconds] - $route_start}]

    # Put the rules back. The router writes these nets out again without their rule even where it left
    # their shapes alone, so each gets its wire from before the route back where the shapes are unchanged.
    foreach {net rule copy} $rules {
        $net setNonDefaultRule $rule
        set wire [$net getWire]
        if {$wire ne "NULL" && [wire_shapes $wire] eq [wire_shapes $copy]} {
            $copy attach $net
        } else {
            odb::dbWire_destroy $copy
            puts "ECO: [$net getName] rerouted without its non-default rule"
        }
    }

    # Count the nets whose wires changed, and stop on any violation left
    set violations [drt::detailed_route_num_drvs]
    set changed {}
    dict for {name shapes} [net_shapes $block] {
        if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $shapes} { lappend changed $name }
    }
    puts "ECO: detailed route changed the shapes of [llength $changed] of [dict size $shapes_before] nets\
        in $passes passes and $route_seconds s: [join $changed]"
    if {$violations != 0} {
        write_stage $build_dir/5_2_eco_failed.odb
        utl::error FLW 92 "$violations routing violations left after the ECO, see $drc_report"
    }
    puts "ECO: $count hold buffers, routed with $violations violations"
}

check_supplies
write_stage $build_dir/5_2_eco.odb
stage_end
