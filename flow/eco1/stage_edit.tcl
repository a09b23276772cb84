# ECO 1 on the routed slice

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/eco1/gates.tcl
stage_begin ${eco_name}_edit

load_stage $start_dir/6_final.odb
set_layer_parasitics
set block [ord::get_db_block]
set db [ord::get_db]
set report_file [open $build_dir/reports/${eco_name}_edit.rpt.partial w]
proc note {text} {
    puts "ECO: $text"
    puts $::report_file $text
}

# Note masters and places for the counts
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [llength [$block getNets]]

# Read the edit list
set cones_file $::env(ECO_CONES)
set endpoints {}
set cone_cells {}
set leaves [dict create]
set file [open $cones_file]
foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        endpoint { lappend endpoints [lrange $words 1 3] }
        cell { lappend cone_cells [lrange $words 1 end] }
        leaf {
            lassign $words - net kind
            if {$kind ne "register"} {
                utl::error FLW 302 "leaf $net is a $kind, and the stage connects register outputs only"
            }
            dict set leaves $net [lrange $words 3 4]
        }
        "" - "#" {}
        default {
            if {![string match "#*" [lindex $words 0]]} { utl::error FLW 303 "unread line in $cones_file: $line" }
        }
    }
}
close $file
note "Edit list $cones_file: [llength $endpoints] endpoints, [llength $cone_cells] cells, [dict size $leaves] leaves"

# Start the incremental global route before any edit
global_route -start_incremental

# Find the leaf registers' outputs
set leaf_nets [dict create]
dict for {net leaf} $leaves {
    lassign $leaf register pin
    set iterm [[find_instance $register] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 304 "register $register has no connected pin $pin in the database"
    }
    dict set leaf_nets $net [$iterm getNet]
}

# Copy the cones' cells under new names, with new nets inside the cones. Leaf pins are connected once
# the cells are placed, to the nearest buffered copy of the register's output.
set new_cells {}
set new_nets [dict create]
set leaf_pins {}
proc cone_net {net} {
    if {![dict exists $::new_nets $net]} {
        dict set ::new_nets $net [odb::dbNet_create $::block $::eco_prefix[string trim $net _]]
    }
    return [dict get $::new_nets $net]
}
foreach cell $cone_cells {
    set pins [lassign $cell name master_name]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 305 "no master $master_name" }
    set inst [odb::dbInst_create $block $master $eco_prefix[string trim $name _]]
    lappend new_cells $inst
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {[dict exists $leaf_nets $net]} {
            lappend leaf_pins $iterm $net
        } else {
            $iterm connect [cone_net $net]
        }
    }
}
note "Added [llength $new_cells] cells and [dict size $new_nets] nets"

# Note the registers that each old cone cell feeds
set old_cones [dict create]
foreach endpoint $endpoints {
    lassign $endpoint name pin
    if {[string match "*_gate.u_icg" $name]} { continue }
    regsub {\[[0-9]+\]_reg$} $name {} register
    set nets [list [[[find_instance $name] findITerm $pin] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { continue }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} { continue }
        if {[dict exists $old_cones [$inst getName]] && $register in [dict get $old_cones [$inst getName]]} { continue }
        dict lappend old_cones [$inst getName] $register
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
}

# Connect the data inputs to the new cones
set touched [dict create]
set gate_endpoints {}
foreach endpoint $endpoints {
    lassign $endpoint name pin net
    if {[string match "*_gate.u_icg" $name] && $pin eq "ENA"} {
        lappend gate_endpoints [string range $name 0 end-6] $net
        continue
    }
    set iterm [[find_instance $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    dict set touched [$old getName] 1
    if {[dict exists $leaf_nets $net]} {
        lappend leaf_pins $iterm $net
    } else {
        $iterm connect [cone_net $net]
    }
}

# Move each branch gate's enable to its new cone. Every copy of the gate gets the new enable, and so
# does each buffer that leads to gates alone; the loads that lead elsewhere keep the old net, so the
# root gate's enable keeps its cone.
proc leads_to_gates {iterm} {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [expr {[[$iterm getMTerm] getName] eq "ENA"}] }
    if {![is_buffer $inst]} { return 0 }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return 0 }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![leads_to_gates $load]} { return 0 }
    }
    return 1
}
foreach {gate net} $gate_endpoints {
    set gate_pins [llength [gate_enable_pins $gate]]
    set old_root [enable_root $gate]
    set moved {}
    set nets [list $old_root]
    while {[llength $nets] > 0} {
        set nets [lassign $nets old]
        foreach iterm [$old getITerms] {
            if {![$iterm isInputSignal]} { continue }
            if {[leads_to_gates $iterm]} {
                lappend moved $iterm $old
            } elseif {[is_buffer [$iterm getInst]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    if {[llength $moved] == 0} { utl::error FLW 306 "no load of the enable of $gate leads to its gates alone" }
    foreach {iterm old} $moved {
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        $iterm disconnect
        dict set touched [$old getName] 1
        if {[dict exists $leaf_nets $net]} {
            lappend leaf_pins $iterm $net
        } else {
            $iterm connect [cone_net $net]
        }
        note "Moved $pin_name from [$old getName] to the new enable of $gate"
    }
    set left 0
    foreach copy [buffered_copies $old_root] {
        foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { incr left }
        }
    }
    note "$gate: [expr {[llength $moved] / 2}] loads moved to the new enable, which reaches\
        [llength [gate_enable_pins $gate]] of the gate's $gate_pins copies; $left copies left on [$old_root getName]"
    if {$left > 0 || [llength [gate_enable_pins $gate]] != $gate_pins} {
        utl::error FLW 308 "the new enable of $gate does not reach every copy of the gate"
    }
}
foreach gate $eco_kept_gates {
    note "$gate keeps its enable net [[[[find_instance $gate.u_icg] findITerm ENA] getNet] getName]"
}

# Sweep the dead logic
set removed {}
set worklist [dict keys $touched]
while {[llength $worklist] > 0} {
    set worklist [lassign $worklist name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0} { continue }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"
                || [string match ICG* [$master getName]]} { continue }
        set inputs {}
        set dead 1
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net isSpecial]} { continue }
            if {[$iterm isOutputSignal] && $pin_net ne $net} { set dead 0 }
            if {[$iterm isInputSignal]} { lappend inputs [$pin_net getName] }
        }
        if {!$dead} { continue }
        set feeds [expr {[dict exists $old_cones [$inst getName]] ? [dict get $old_cones [$inst getName]] : "none"}]
        lappend removed [$inst getName] [$master getName] [join [lsort $feeds] ,]
        odb::dbInst_destroy $inst
        lappend worklist {*}$inputs
        foreach input $inputs {
            dict set touched $input 1
        }
    }
    dict unset touched $name
    odb::dbNet_destroy $net
}
note "Removed [expr {[llength $removed] / 3}] cells that drove only the old data inputs"
foreach {name master feeds} $removed {
    note "  removed $name $master, next state of $feeds"
}

# Collect the rows and the free gaps in them between cells, taps, macros and blockages. Fill counts as
# free, and only the fill under a new cell is removed.
set rows {}
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [llength $rows]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set taken [dict create]
set fill_at [dict create]
set is_new [dict create]
foreach inst $new_cells {
    dict set is_new $inst 1
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [dict exists $is_new $inst]} { continue }
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict lappend fill_at [$box yMin] [list [$box xMin] [$box xMax] $inst]
        continue
    }
    if {[dict exists $rows_at [$box yMin]] && [$box getDY] <= [lindex $rows 0 3] - [lindex $rows 0 1]} {
        foreach index [dict get $rows_at [$box yMin]] {
            dict lappend taken $index [list [$box xMin] [$box xMax]]
        }
        continue
    }
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo xMax], [$halo yMin], [$halo yMax])}]
    for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] rx0 ry0 rx1 ry1
        if {$ry0 < [$box yMax] + $margin && [$box yMin] - $margin < $ry1} {
            dict lappend taken $index [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        }
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] rx0 ry0 rx1 ry1
        if {$ry0 < [$box yMax] && [$box yMin] < $ry1} { dict lappend taken $index [list [$box xMin] [$box xMax]] }
    }
}
set gaps [dict create]
for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] rx0 ry0 rx1 ry1
    set x $rx0
    set row_gaps {}
    set intervals [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
    foreach interval $intervals {
        lassign $interval x0 x1
        if {$x0 > $x} { lappend row_gaps [list $x [expr {min($x0, $rx1)}]] }
        set x [expr {max($x, $x1)}]
    }
    if {$x < $rx1} { lappend row_gaps [list $x $rx1] }
    dict set gaps $index $row_gaps
}

# Give each new cell a target: the mean of the pins it connects to, found by repeated averaging over
# its nets. A leaf register whose output is buffered to several places pulls no cell, since the pin
# is taken from the copy nearest the cell.
set position [dict create]
set fixed [dict create]
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}
foreach {iterm net} $leaf_pins {
    set copies [buffered_copies [dict get $leaf_nets $net]]
    if {[llength $copies] > 4} { continue }
    set driver [[dict get $leaf_nets $net] getFirstOutput]
    dict lappend fixed [$iterm getInst] [pin_xy $driver]
}
set links [dict create]
foreach {net db_net} $new_nets {
    set members {}
    set points {}
    foreach iterm [$db_net getITerms] {
        if {[dict exists $is_new [$iterm getInst]]} {
            lappend members [$iterm getInst]
        } else {
            lappend points [pin_xy $iterm]
        }
    }
    foreach inst $members {
        foreach other $members {
            if {$other ne $inst} { dict lappend links $inst $other }
        }
        foreach point $points { dict lappend fixed $inst $point }
    }
}
set all_points [concat {*}[dict values $fixed]]
set centre [list [expr {[tcl::mathop::+ {*}[lmap p $all_points {lindex $p 0}]] / [llength $all_points]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $all_points {lindex $p 1}]] / [llength $all_points]}]]
foreach inst $new_cells {
    dict set position $inst $centre
}
for {set round 0} {$round < 60} {incr round} {
    foreach inst $new_cells {
        set points [expr {[dict exists $fixed $inst] ? [dict get $fixed $inst] : {}}]
        if {[dict exists $links $inst]} {
            foreach other [dict get $links $inst] { lappend points [dict get $position $other] }
        }
        if {[llength $points] == 0} { continue }
        dict set position $inst [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points])}] \
            [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points])}]]
    }
}

# Return the site nearest a target in a row's free spans, as its index, x and distance
proc nearest_slot {spans rx0 site width tx} {
    set best {}
    set span_index 0
    foreach span $spans {
        lassign $span s0 s1
        if {$s1 - $s0 >= $width} {
            set x [expr {min(max($tx - $width / 2.0, $s0), $s1 - $width)}]
            set x [expr {$rx0 + int(round(($x - $rx0) / double($site))) * $site}]
            if {$x < $s0} { incr x $site }
            if {$x + $width > $s1} { incr x -$site }
            set distance [expr {abs($x + $width / 2.0 - $tx)}]
            if {$x >= $s0 && $x + $width <= $s1 && ($best eq "" || $distance < [lindex $best 2])} {
                set best [list $span_index $x $distance]
            }
        }
        incr span_index
    }
    return $best
}

# Return a row's holes: its free spans without fill
proc row_holes {index} {
    set y [lindex $::rows $index 1]
    set fill [expr {[dict exists $::fill_at $y] ? [lsort -integer -index 0 [dict get $::fill_at $y]] : {}}]
    set holes {}
    foreach gap [dict get $::gaps $index] {
        lassign $gap x g1
        foreach filler $fill {
            lassign $filler f0 f1
            if {$f1 <= $x || $f0 >= $g1} { continue }
            if {$f0 > $x} { lappend holes [list $x $f0] }
            set x [expr {max($x, $f1)}]
        }
        if {$x < $g1} { lappend holes [list $x $g1] }
    }
    return $holes
}
set holes [dict create]
foreach index [dict keys $gaps] {
    dict set holes $index [row_holes $index]
}

# Place each new cell on the free sites nearest its target, in the row's orientation. A hole left by
# the removed logic is taken before fill up to fill_penalty farther away, so that the fill stays as
# it was wherever it can.
set fill_penalty [ord::microns_to_dbu 5.0]
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
set displacement 0.0
set on_holes 0
foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $new_cells] {
    lassign [dict get $position $inst] tx ty
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost inf
    set order [lsort -real -index 1 [lmap index [dict keys $gaps] {
        list $index [expr {abs([lindex $rows $index 1] + $row_height / 2.0 - $ty)}]
    }]]
    foreach entry $order {
        lassign $entry index dy
        if {$dy >= $best_cost} { break }
        lassign [lindex $rows $index] rx0 ry0 rx1 ry1 site
        foreach {kind penalty} [list holes 0 gaps $fill_penalty] {
            set slot [nearest_slot [dict get [set $kind] $index] $rx0 $site $width $tx]
            if {$slot eq ""} { continue }
            set cost [expr {[lindex $slot 2] + $dy + $penalty}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $index [lindex $slot 1] $kind [expr {[lindex $slot 2] + $dy}]]
            }
        }
    }
    if {$best eq ""} { utl::error FLW 307 "no free sites for [$inst getName]" }
    lassign $best index x kind distance
    set y [lindex $rows $index 1]
    $inst setOrient [lindex $rows $index 5]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set displacement [expr {$displacement + $distance}]
    if {$kind eq "holes"} { incr on_holes }

    # Take the sites out of the row's gaps
    set row_gaps {}
    foreach gap [dict get $gaps $index] {
        lassign $gap g0 g1
        if {$g1 <= $x || $g0 >= $x + $width} {
            lappend row_gaps $gap
            continue
        }
        if {$g0 < $x} { lappend row_gaps [list $g0 $x] }
        if {$x + $width < $g1} { lappend row_gaps [list [expr {$x + $width}] $g1] }
    }
    dict set gaps $index $row_gaps

    # Remove the fill under the cell
    set kept_fill {}
    foreach filler [expr {[dict exists $fill_at $y] ? [dict get $fill_at $y] : {}}] {
        lassign $filler f0 f1 filler_inst
        if {$f0 < $x + $width && $x < $f1} {
            lappend removed_fill [$filler_inst getName] [[$filler_inst getMaster] getName]
            odb::dbInst_destroy $filler_inst
        } else {
            lappend kept_fill $filler
        }
    }
    dict set fill_at $y $kept_fill
    dict set holes $index [row_holes $index]
}
note [format "Placed %d cells, %d of them in holes without fill, %.1f um from their targets on average" \
    [llength $new_cells] $on_holes [expr {[ord::dbu_to_microns [expr {int($displacement)}]] / [llength $new_cells]}]]
if {![info exists removed_fill]} { set removed_fill {} }
note "Removed [expr {[llength $removed_fill] / 2}] fill cells under the new cells"

# Connect each leaf pin to the nearest buffered copy of its register's output
foreach {iterm net} $leaf_pins {
    lassign [pin_xy $iterm] x y
    set best ""
    foreach copy [buffered_copies [dict get $leaf_nets $net]] {
        lassign [pin_xy [$copy getFirstOutput]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    $iterm connect $best
    dict set touched [$best getName] 1
}

# Reroute the nets of new cells and the nets whose pins changed
set rerouted [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] $net }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set rerouted $name $net }
}
set rerouted [dict values $rerouted]
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
note "[llength $rerouted] nets to route"
global_connect
global_route_checked -end_incremental -verbose

# Read a marker list of the router's checker as type, layer and box, and the nets involved. The names
# are split at white space and never read as a Tcl list, because they keep the backslashes of escaped
# names.
proc read_markers {report} {
    if {![file exists $report]} {
        utl::error FLW 309 "no marker list $report"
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
            utl::error FLW 310 "unread line in $report: $line"
        }
    }
    close $file
    return $markers
}

# List a wire's shapes. The path iterator skips the patches, so each is placed from the point before
# it in the wire's codes (4 and 5 set x and y, 14 starts a patch).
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

# Route as the slice's own ECO stage does: one pass over the die in the router's incremental mode,
# which routes the nets without wires around every other wire, two more incremental passes, and only
# then the repair passes, which rip up every net at a marker.
set incremental_passes {-2 -5}
set repair_passes {0 1 2  -1 1 2  -2 1 2  -3 1 2  -4 1 2  -5 1 2  -6 1 2
    0 2 3  -1 2 3  -2 2 3  -3 2 3  -4 2 3  -5 2 4  -6 2 4}
set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_report $build_dir/reports/${eco_name}_drc.rpt
file delete $drc_report {*}[glob -nocomplain $drc_report-*.rpt $build_dir/reports/${eco_name}_drc_pass*.rpt]
set route_start [clock seconds]

# Keep the tree's non-default rules on the clock nets for the route. The slice's own ECO stage takes
# them off, and a data net rerouted so ran on the next track beside the root clock net, which added
# 2.5 fF to it and 4 to 5 ps to the insertion delay under the root gate. With the rules kept, the
# router reroutes a few clock trunk nets next to the edit, under their rules.
set rule_nets [dict create]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { dict set rule_nets [$net getName] 1 }
}
note "[dict size $rule_nets] nets keep their non-default rules for the route"

# Write the marker list of every pass
set_debug_level DRT report 1

# The router can stop on a pin without access point (DRT-1231) next to the edits. Every net of that
# pin's cell then loses its wires too, and the route runs again.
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
        utl::error FLW 311 "detailed_route stopped: $message"
    }
    foreach {match pin_name} $pins {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            utl::error FLW 312 "detailed_route found no access point at $pin_name, which is no instance pin"
        }
        foreach cell_iterm [[$iterm getInst] getITerms] {
            set net [$cell_iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
            note "No access point at $pin_name, so [$net getName] is routed again as well"
            odb::dbWire_destroy [$net getWire]
            lappend rerouted $net
        }
    }
    pin_access
}
set_debug_level DRT report 0
set route_seconds [expr {[clock seconds] - $route_start}]

# Rename the pass lists and drop their marker groups
foreach pass_report [glob -nocomplain $drc_report-*.rpt] {
    regexp {(\d+)\.rpt$} $pass_report -> pass
    file rename -force $pass_report $build_dir/reports/${eco_name}_drc_pass$pass.rpt
}
foreach category [$block getMarkerCategories] {
    if {[string match "DRC - iter *" [$category getName]]} { odb::dbMarkerCategory_destroy $category }
}

# Count the nets whose wires changed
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
note "Detailed route changed the shapes of [llength $changed_nets] nets in $passes passes and $route_seconds s"
note "[llength $kept_nets] of them are nets whose wires the stage kept: [join $kept_nets]"
set kept_rule_nets [lmap name $kept_nets {expr {[dict exists $rule_nets $name] ? $name : [continue]}}]
note "[llength $kept_rule_nets] of them carry a non-default rule: [join $kept_rule_nets]"
set first_markers [read_markers $build_dir/reports/${eco_name}_drc_pass0.rpt]
set on_kept 0
foreach marker $first_markers {
    set edit 0
    foreach net [lindex $marker 3] {
        if {[dict exists $edited $net]} { set edit 1 }
    }
    if {!$edit} { incr on_kept }
}
note "Markers after the first pass: [llength $first_markers], $on_kept of them on kept nets only"
set violations [count_route_violations $drc_report]
check_antennas -report_file $build_dir/reports/${eco_name}_antenna.rpt

# Fill the gaps that the edit left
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

# Count changed cells, fill apart
set counts [dict create]
foreach key {added removed resized moved fill_added fill_removed fill_changed} {
    dict set counts $key 0
}
set end_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set fill [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set end_cells $name 1
    if {![dict exists $start_cells $name]} {
        dict incr counts [expr {$fill ? "fill_added" : "added"}]
        continue
    }
    set before [dict get $start_cells $name]
    if {[lindex $before 0] ne [lindex $now 0]} { dict incr counts [expr {$fill ? "fill_changed" : "resized"}] }
    if {!$fill && [lrange $before 1 end] ne [lrange $now 1 end]} {
        dict incr counts moved
        note "Moved [$inst getName] from [lrange $before 1 end] to [lrange $now 1 end]"
    }
}
set removed_names {}
dict for {name before} $start_cells {
    if {[dict exists $end_cells $name]} { continue }
    if {[string match FILLER* [lindex $before 0]]} {
        dict incr counts fill_removed
    } else {
        dict incr counts removed
        lappend removed_names $name
    }
}
note "Cells: [dict get $counts added] added, [dict get $counts removed] removed, [dict get $counts resized] resized,\
    [dict get $counts moved] moved; fill: [dict get $counts fill_added] added, [dict get $counts fill_removed] removed,\
    [dict get $counts fill_changed] replaced under the same name"
note "Nets: [llength $rerouted] routed by the stage, [llength $changed_nets] with new shapes, of $start_nets at the start"

# List the removed cells
set removed_file [open $build_dir/reports/${eco_name}_removed.txt.partial w]
foreach {name master feeds} $removed {
    if {$name ni $removed_names} { utl::error FLW 314 "$name was removed by the sweep but is in the database" }
    puts $removed_file "$name $master $feeds"
}
if {[llength $removed_names] != [llength $removed] / 3} {
    utl::error FLW 315 "[llength $removed_names] cells missing against the start, [expr {[llength $removed] / 3}] removed by the sweep"
}
close $removed_file
file rename -force $build_dir/reports/${eco_name}_removed.txt.partial $build_dir/reports/${eco_name}_removed.txt

write_stage $build_dir/5_${eco_name}.odb
close $report_file
file rename -force $build_dir/reports/${eco_name}_edit.rpt.partial $build_dir/reports/${eco_name}_edit.rpt
if {$violations > 0} {
    utl::error FLW 313 "the ECO's detailed routing left $violations violations, see $drc_report"
}
stage_end
