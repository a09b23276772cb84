# ECO stage on the routed database

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
set eco_step $::env(ECO_STEP)
stage_begin eco_$eco_step

load_stage_corners $build_dir/5_3_fill.odb $timing_corners
read_tree_constraints [dict get $sdc_files func]
set_layer_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Extract the routed wires in a session of its own that writes no database, because extraction drops
# the router's patches from the database that it reads. The next session reads this SPEF.
set spef $build_dir/reports/5_4_eco_start.spef
if {$eco_step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef.partial
    file rename -force $spef.partial $spef
    puts "Wrote $spef"
    stage_end
    exit
}
foreach timing_corner $timing_corners {
    read_spef -corner $timing_corner $spef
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

# Route the changed nets. This router version reads every net's guides in a new session and routes
# them all again, so it runs only when there is an edit.
set violations 0
if {[llength $changed] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set drc_report $build_dir/reports/5_4_eco_drc.rpt

    # The router can stop on a pin without access point (DRT-1231) next to the edits. Every net of
    # that pin's cell then loses its wires too, and the route runs again.
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch { detailed_route -output_drc $drc_report -verbose 1 } message]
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
            }
        }
    }
    set violations [count_route_violations $drc_report]
    check_antennas -report_file $build_dir/reports/5_4_eco_antenna.rpt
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
write_stage $build_dir/5_4_eco.odb
if {$violations > 0} {
    utl::error FLW 18 "the ECO's detailed routing left $violations violations, see $drc_report"
}
stage_end
