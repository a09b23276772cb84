# ECO stage on the routed database

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
set eco_step $::env(ECO_STEP)
set eco_name $::env(ECO_NAME)
stage_begin ${eco_name}_$eco_step

load_stage_corners $build_dir/$::env(ECO_INPUT).odb $timing_corners

# The edit step reads the extracted wires before the constraints, as the sign-off reads them: the
# register that the port budgets count from (at_mean_arrival) is chosen when the constraints are read,
# and on estimated wires it was another register, which put the stage's slack of cfg_addr[4] 1.3 ps
# over the sign-off's (runs/mir_slice_eco.rst).
set spef $build_dir/reports/${eco_name}_start.spef
if {$eco_step ne "extract"} {
    foreach timing_corner $timing_corners {
        read_spef -corner $timing_corner $spef
    }
}
read_tree_constraints [dict get $sdc_files func]
set_layer_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Read a marker list of the router's checker as type, layer, box and the nets involved. The names are
# split at white space and never read as a Tcl list, because they keep the backslashes of escaped names.
proc read_markers {report} {
    if {![file exists $report]} {
        utl::error FLW 23 "no marker list $report"
    }
    set block [ord::get_db_block]
    set markers {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*violation type:\s*(.*\S)} $line -> type]} {
            set nets {}
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[string match net:* $source]} {
                    lappend nets [string range $source 4 end]
                } elseif {[string match iterm:* $source]} {
                    set iterm [$block findITerm [string range $source 6 end]]
                    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
                }
            }
        } elseif {[regexp {^\s*bbox = (.*\S)\s+on Layer (\S+)} $line -> box layer]} {
            lappend markers [list $type $layer [string map {" " ""} $box] [lsort -unique $nets]]
        } elseif {[string trim $line] ne ""} {
            utl::error FLW 24 "unread line in $report: $line"
        }
    }
    close $file
    return $markers
}

# Print markers by type and layer, how many touch a net with a rule, a net of the edit or only kept
# nets, and how many repeat a marker of the reference list
proc report_markers {title markers rule_nets edited_nets {reference {}}} {
    set counts [dict create]
    set on_rule 0
    set on_edit 0
    set on_kept 0
    set known 0
    set places [dict create]
    foreach marker $reference {
        dict set places [join [lrange $marker 0 2]] 1
    }
    foreach marker $markers {
        lassign $marker type layer box nets
        dict incr counts [format "%-24s %-4s" $type $layer]
        set rule 0
        set edit 0
        foreach net $nets {
            if {[dict exists $rule_nets $net]} { set rule 1 }
            if {[dict exists $edited_nets $net]} { set edit 1 }
        }
        incr on_rule $rule
        incr on_edit $edit
        if {!$edit} { incr on_kept }
        if {[dict exists $places [join [lrange $marker 0 2]]]} { incr known }
    }
    puts "Markers, $title: [llength $markers]"
    foreach key [lsort [dict keys $counts]] {
        puts [format "  %s %6d" $key [dict get $counts $key]]
    }
    puts "Markers, $title: $on_rule on a net with a non-default rule, $on_edit on a net of the edit,\
        $on_kept on kept nets only"
    if {[llength $reference] > 0} {
        puts "Markers, $title: $known where the check before the ECO has a marker of the same type, layer and box"
    }
}

# Name the routed nets that carry a non-default rule
proc rule_nets {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { dict set nets [$net getName] 1 }
    }
    return $nets
}

# Check the routed slice as read back with the router's own checker, before any edit. The check runs
# in this session, because the router keeps its view of the design for the session, and a route after
# the check reported markers on wires that it had not touched.
set start_check $build_dir/reports/${eco_name}_start_drc.rpt
if {$eco_step eq "extract"} {
    file delete $start_check
    drt::check_drc -output_file $start_check
    report_markers "check before the ECO" [read_markers $start_check] [rule_nets $block] {}
}

# Extract the routed wires in a session of its own that writes no database, because extraction drops
# the router's patches from the database that it reads. The next session reads this SPEF.
if {$eco_step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef.partial
    file rename -force $spef.partial $spef
    puts "Wrote $spef"
    stage_end
    exit
}
puts "Before the ECO"
report_corner_slack $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout

# Note each cell's master and lock the placed cells, so that only new and resized cells move
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Apply the slice's edits
global_route -start_incremental
source flow/$::env(BLOCK)/eco.tcl
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend changed $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

# Reroute every net of a new or resized cell, and no other
set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} { continue }
        lappend rerouted $net
    }
}
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [llength $changed] cells new or resized, [llength $rerouted] nets rerouted"
global_connect
global_route_checked -end_incremental -verbose

# Route the changed nets, and only when there is an edit
set violations 0
if {[llength $changed] > 0} {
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

    # Route step by step. The first pass covers the die in the router's incremental mode, which routes
    # the nets without wires around the wires of every other net. Two more such passes (rows 1 and 2 of
    # the router's schedule) reroute only those nets off the markers that the first pass left. The
    # repair passes after them (rows 3 to 16) visit only the tiles with a violation, but rip up every net
    # at a marker, kept nets included. Each repair row gives the offset, and the costs of routed and of
    # fixed shapes in units of the route shape cost (8), at a marker cost of 32.
    set incremental_passes {-2 -5}
    set repair_passes {0 1 2  -1 1 2  -2 1 2  -3 1 2  -4 1 2  -5 1 2  -6 1 2
        0 2 3  -1 2 3  -2 2 3  -3 2 3  -4 2 3  -5 2 4  -6 2 4}
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set drc_report $build_dir/reports/${eco_name}_drc.rpt
    file delete $drc_report {*}[glob -nocomplain $drc_report-*.rpt $build_dir/reports/${eco_name}_drc_pass*.rpt]
    set route_start [clock seconds]

    # Take the tree's non-default rules off the routed clock nets for this route, and put them back after
    # it. On the top, the router read its own clock wires as breaking their rule's spacing at about 200
    # places, although the first route left no violation, and rerouted most of them.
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

    # Write the marker list of every pass. The debug group does this from the first pass on, where
    # -drc_report_iter_step starts at the second.
    set_debug_level DRT report 1

    # The router can stop on a pin without access point (DRT-1231) next to the edits. Every net of
    # that pin's cell then loses its wires too, and the route runs again.
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -single_step_dr -output_drc $drc_report -verbose 1
            drt::step_dr 7 0 3 8 0 8 0.95 3 1
            set passes 1
            foreach offset $incremental_passes {
                if {[drt::detailed_route_num_drvs] == 0} { break }
                drt::step_dr 7 $offset 3 8 8 8 0.95 3 1
                incr passes
            }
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
            utl::error FLW 21 "detailed_route stopped: $message"
        }
        foreach {match pin_name} $pins {
            set iterm [$block findITerm $pin_name]
            if {$iterm eq "NULL"} {
                utl::error FLW 22 "detailed_route found no access point at $pin_name, which is no instance pin"
            }
            foreach cell_iterm [[$iterm getInst] getITerms] {
                set net [$cell_iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
                puts "ECO: no access point at $pin_name, so [$net getName] is routed again as well"
                odb::dbWire_destroy [$net getWire]
                lappend rerouted $net
            }
        }

        # Rebuild the router's view of the design from the database, which the stopped route leaves
        # in the session. Pin access starts it afresh.
        pin_access
    }
    set_debug_level DRT report 0
    set route_seconds [expr {[clock seconds] - $route_start}]

    # Keep the pass lists under names of their own, and drop their marker groups from the database
    foreach pass_report [glob -nocomplain $drc_report-*.rpt] {
        regexp {(\d+)\.rpt$} $pass_report -> pass
        file rename -force $pass_report $build_dir/reports/${eco_name}_drc_pass$pass.rpt
    }
    foreach category [$block getMarkerCategories] {
        if {[string match "DRC - iter *" [$category getName]]} { odb::dbMarkerCategory_destroy $category }
    }

    # Put the rules back. The router writes these nets out again without their rule even where it left
    # their shapes alone, so each gets its wire from before the route back where the shapes are unchanged.
    set restored_rules [dict create]
    foreach {net rule copy} $rules {
        dict set restored_rules [$net getName] 1
        $net setNonDefaultRule $rule
        set wire [$net getWire]
        if {$wire ne "NULL" && [wire_shapes $wire] eq [wire_shapes $copy]} {
            $copy attach $net
        } else {
            odb::dbWire_destroy $copy
            puts "ECO: [$net getName] rerouted without its non-default rule"
        }
    }

    # Count the nets whose wires changed, and those of them that the stage kept
    set edited [dict create]
    foreach net $rerouted {
        dict set edited [$net getName] 1
    }
    set changed_nets {}
    set kept_nets {}
    dict for {name shapes} [net_shapes $block] {
        if {[dict exists $shapes_before $name] && [dict get $shapes_before $name] eq $shapes} { continue }
        lappend changed_nets $name
        if {![dict exists $edited $name]} { lappend kept_nets $name }
    }
    puts "ECO: detailed route changed the shapes of [llength $changed_nets] of [dict size $shapes_before] nets\
        in $passes passes and $route_seconds s: [join $changed_nets]"
    puts "ECO: [llength $kept_nets] of them are nets whose wires the stage kept: [join $kept_nets]"

    # Compare the first pass's markers with the check before the edit
    set first_pass $build_dir/reports/${eco_name}_drc_pass0.rpt
    report_markers "first pass" [read_markers $first_pass] $restored_rules $edited [read_markers $start_check]

    set violations [count_route_violations $drc_report]
    check_antennas -report_file $build_dir/reports/${eco_name}_antenna.rpt
}

# Fill as the fill stage does
set fillers {}
foreach vt $vt_list {
    foreach cell $fill_cells { lappend fillers [regsub {[A-Z]+$} $cell $vt] }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
check_slvt_share
report_utilization
write_stage $build_dir/$eco_name.odb
if {$violations > 0} {
    utl::error FLW 18 "the ECO's detailed routing left $violations violations, see $drc_report"
}
stage_end
