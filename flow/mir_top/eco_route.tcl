# Route of changed nets on the routed top

# List a wire's shapes. The path iterator skips the patches, so each is placed from the point before it
# in the wire's codes (4 and 5 set x and y, 14 starts a patch).
proc eco_wire_shapes {wire} {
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

# Each signal net's shapes, to count the nets that the router changes
proc eco_net_shapes {block} {
    set shapes [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} { continue }
        set wire [$net getWire]
        dict set shapes [$net getName] [expr {$wire eq "NULL" ? {} : [eco_wire_shapes $wire]}]
    }
    return $shapes
}

# Route the nets without wires and repair what that breaks, then stop on any violation left. The first
# pass covers the die, routes the nets without wires and keeps every other net's wires; the rest are
# the repair passes of rows 3 to 16 of the router's schedule, which visit only the tiles with a
# violation. Each row gives the offset, and the costs of routed and of fixed shapes in units of the
# route shape cost (8), at a marker cost of 32. The tree's non-default rules come off the routed clock
# nets for the route and go back on after it, since nets read back from the database break their own
# rule's spacing and the router would reroute most clock trunks to clear them. A pin without access
# point (DRT-1231) on an untouched net takes that net's wires off too, and the route runs again.
proc eco_route {drc_report label} {
    set block [ord::get_db_block]
    set shapes_before [eco_net_shapes $block]
    set repair_passes {0 1 2  -1 1 2  -2 1 2  -3 1 2  -4 1 2  -5 1 2  -6 1 2
        0 2 3  -1 2 3  -2 2 3  -3 2 3  -4 2 3  -5 2 4  -6 2 4}
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set route_start [clock seconds]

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
    puts "$label: non-default rules taken off [expr {[llength $rules] / 3}] routed nets for the route"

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
            utl::error FLW 130 "detailed_route stopped: $message"
        }
        foreach {match pin_name} $pins {
            set iterm [$block findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 131 "detailed_route found no access point at $pin_name, which is no connected instance pin"
            }
            set net [$iterm getNet]
            puts "$label: no access point at $pin_name, so [$net getName] is routed again as well"
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    set route_seconds [expr {[clock seconds] - $route_start}]

    # The router writes the rules' nets out again without their rule even where it left their shapes
    # alone, so each gets its wire from before the route back where the shapes are unchanged
    foreach {net rule copy} $rules {
        $net setNonDefaultRule $rule
        set wire [$net getWire]
        if {$wire ne "NULL" && [eco_wire_shapes $wire] eq [eco_wire_shapes $copy]} {
            $copy attach $net
        } else {
            odb::dbWire_destroy $copy
            puts "$label: [$net getName] rerouted without its non-default rule"
        }
    }

    set violations [drt::detailed_route_num_drvs]
    set changed {}
    dict for {name shapes} [eco_net_shapes $block] {
        if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $shapes} { lappend changed $name }
    }
    puts "$label: detailed route changed the shapes of [llength $changed] of [dict size $shapes_before] nets\
        in $passes passes and $route_seconds s: [join $changed]"
    return $violations
}
