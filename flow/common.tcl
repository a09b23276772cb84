# Flow library

set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc stage_begin {name} {
    set ::stage_name $name
    set ::stage_start [clock seconds]
    set_thread_count $::threads

    # Make the report folder, which no stage before detailed routing needs on a clean build
    file mkdir $::build_dir/reports
    puts "== $::design $name: start"
}

proc stage_end {} {
    set seconds [expr {[clock seconds] - $::stage_start}]
    puts "== $::design $::stage_name: done in $seconds s"
    set log [open $::build_dir/runtime.txt a]
    puts $log "$::stage_name $seconds"
    close $log
}

# Read the kit's technology, cells and macros for one corner
proc read_libraries {corner} {
    set lib_dir $::platform_dir/lib/NLDM
    source $::platform_dir/liberty_suppressions.tcl
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $::vt_list {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set files [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*]
            read_liberty [lindex [lsort $files] 0]
        }
    }
    foreach macro $::macro_masters {
        read_lef $::platform_dir/lef/$macro.lef
        read_liberty $::platform_dir/lib/NLDM/$macro.lib
    }
}

# Return a bus's ports in bit order, whether the netlist escaped its brackets or not
proc port_bits {bus} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $bus} {
            lappend bits [list $bterm -1]
        } elseif {[regexp {^(.*?)\\?\[([0-9]+)\\?\]$} $name -> base index] && $base eq $bus} {
            lappend bits [list $bterm $index]
        }
    }
    set ordered {}
    foreach bit [lsort -integer -index 1 $bits] {
        lappend ordered [lindex $bit 0]
    }
    return $ordered
}

proc load_stage {odb} {
    read_libraries $::corner
    read_db $odb
}

# Read constraints and stop on any warning, such as a name that matches nothing
proc read_constraints {sdc} {
    puts "Reading $sdc"
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-[0-9]+\].*$} $messages]
    if {[llength $warnings] > 0} {
        utl::error FLW 1 "$sdc: [llength $warnings] warnings while reading it, see above"
    }
}

# Free the test inputs that the functional constraints hold, so that repair buffers the scan enable and
# its hold paths stay timed. They change only between test phases at the shift clock, so their setup
# paths are not held to the core period. Sign-off holds them again by case analysis in each mode.
proc free_test_inputs {ports clock} {
    unset_case_analysis [get_ports $ports]
    set_input_delay 0 -clock $clock [get_ports $ports]
    set_false_path -setup -from [get_ports $ports]
}

proc set_layer_parasitics {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_rc_layer
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc write_stage {odb} {
    write_db $odb.partial
    file rename -force $odb.partial $odb
    puts "Wrote $odb"
}

# Stop on an endpoint without a required time or a register without a clock
proc check_constrained {} {
    utl::teeStringBegin
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
    set messages [utl::teeStringEnd]
    if {!$clean || [string trim $messages] ne ""} {
        utl::error FLW 2 "check_setup found unconstrained or unclocked logic, see above"
    }
    puts "check_setup: every endpoint constrained"
}

# Stop on a macro outside the core, off the grid, overlapping or in a wrong orientation
proc check_macros {allowed_orientations halo} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set name [$inst getName]
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            utl::error FLW 3 "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 4 "$name lies outside the core"
        }
        foreach value $corners {
            if {$value % $grid != 0} { utl::error FLW 5 "$name is off the manufacturing grid" }
        }
        if {[lsearch -exact $allowed_orientations [$inst getOrient]] < 0} {
            utl::error FLW 6 "$name has orientation [$inst getOrient], not one of $allowed_orientations"
        }
        set margin [ord::microns_to_dbu $halo]
        foreach {other other_box} $boxes {
            if {[$box xMin] - $margin < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] + $margin
                    && [$box yMin] - $margin < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax] + $margin} {
                utl::error FLW 7 "$name and $other are closer than the halo of $halo um"
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                utl::error FLW 8 "$name/[[$iterm getMTerm] getName] is not connected"
            }
        }
        lappend boxes $name $corners
        puts "Macro $name at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]"
    }
    if {[llength $boxes] / 2 != $::macro_count} {
        utl::error FLW 9 "found [expr {[llength $boxes] / 2}] macros, expected $::macro_count"
    }
}

# Stop on a supply pin without a net or a supply net in pieces; before legalization only the grid is checked
proc check_supplies {{legal 1}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open > 0} {
        utl::error FLW 10 "$open supply pins are not connected"
    }
    foreach net {VDD VSS} {
        if {$legal} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
    puts "Supplies: every supply pin connected, VDD and VSS each in one piece"
}

# Count standard cells by threshold voltage
proc report_cell_counts {} {
    set counts [dict create]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
        incr total
        regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
        dict incr counts $vt
    }
    puts "Standard cells: $total (taps and fill excluded)"
    dict for {vt count} $counts {
        puts [format "  %-3s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
    }
    return [list $total $counts]
}

# Stop when SLVT cells pass their share of the standard cells
proc check_slvt_share {} {
    lassign [report_cell_counts] total counts
    set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
    if {$slvt > $::slvt_share_max * $total} {
        utl::error FLW 11 "$slvt SLVT cells of $total, above the share of $::slvt_share_max"
    }
}

proc report_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set used [expr {$used + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    }
    set utilization [expr {100.0 * $used / $core_area}]
    puts [format "Utilization: %.2f%% of %.1f um2 core (cells, taps and macros %.1f um2)" $utilization $core_area $used]
    return $utilization
}

proc report_timing_summary {mode} {
    puts "Timing, mode $mode, corner $::corner"
    report_tns
    report_wns
    report_worst_slack -max
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
}

# Read the technology, cells and macros once, and each corner's Liberty under its own name. The banks
# have one typical view, which stands at every corner under the derate that the constraints give it.
proc read_corner_libraries {corners} {
    set lib_dir $::platform_dir/lib/NLDM
    source $::platform_dir/liberty_suppressions.tcl
    define_corners {*}$corners
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $::vt_list {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::macro_masters {
        read_lef $::platform_dir/lef/$macro.lef
    }
    foreach corner $corners {
        foreach vt $::vt_list {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                set files [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*]
                read_liberty -corner $corner [lindex [lsort $files] 0]
            }
        }
        foreach macro $::macro_masters {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
}

proc load_stage_corners {odb corners} {
    read_corner_libraries $corners
    read_db $odb
}

# Read the constraints of a built tree, with the test inputs free as in placement
proc read_tree_constraints {sdc} {
    set ::clock_tree_built 1
    read_constraints $sdc
    free_test_inputs_at_tree $::test_inputs $::core_clock
    set_propagated_clock [all_clocks]
}

proc report_corner_slack {corners} {
    foreach corner $corners {
        foreach {side label} {max setup min hold} {
            set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
            puts [format "Slack %-5s %-2s %8.1f ps" $label $corner [expr {$slack * 1e12}]]
        }
    }
    report_tns
    report_tns -min
}

# Name the clock gate or port that a clock pin hangs from, through the tree's buffers and inverters
proc clock_source_of {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {1} {
        if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "undriven" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return [$inst getName] }
        set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set net [$input getNet]
    }
}

# Report insertion delay and skew of the register clock pins, by clock gate and for the port registers
proc report_clock_arrivals {} {
    set late {}
    set early {}
    set groups [dict create]
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
        set name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} { continue }
        dict set late $name $arrival
        dict set early $name [get_property $pin arrival_min_rise]
        regsub -all {\\?\[[0-9]+\\?\]} [clock_source_of $pin] {[*]} source
        dict lappend groups $source $arrival
    }
    set values [dict values $late]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "Clock pins: %d, late arrival %.1f to %.1f ps, mean %.1f ps, early arrival %.1f to %.1f ps" \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
        [tcl::mathfunc::min {*}[dict values $early]] [tcl::mathfunc::max {*}[dict values $early]]]
    puts [format "%-44s %6s %8s %8s %8s" "Source" "Pins" "Min" "Mean" "Max"]
    foreach source [lsort [dict keys $groups]] {
        set times [dict get $groups $source]
        puts [format "%-44s %6d %8.1f %8.1f %8.1f" $source [llength $times] [tcl::mathfunc::min {*}$times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    }

    # Port registers against the mean, which is what the port budgets count from
    set port_registers [port_registers]
    set worst 0.0
    set worst_pin ""
    foreach inst $port_registers {
        foreach iterm [$inst getITerms] {
            set key [$inst getName]/[[$iterm getMTerm] getName]
            if {![dict exists $late $key]} { continue }
            set offset [expr {abs([dict get $late $key] - $mean)}]
            if {$offset > $worst} { set worst $offset; set worst_pin $key }
        }
    }
    puts [format "Port registers: %d, furthest from the mean by %.1f ps (%s)" [llength $port_registers] $worst $worst_pin]
    foreach pin [macro_clock_pins] {
        puts [format "Macro clock %s: late %.1f ps, early %.1f ps" [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
}

# Find the registers next to the signal ports, through port buffers and inverters, leaving out the
# test inputs that reach every flop
proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $::test_inputs} { continue }
        set nets [list [$bterm getNet]]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            if {$net eq "NULL"} { continue }
            foreach iterm [$net getITerms] {
                if {[$bterm getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} { continue }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential]} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                    foreach other [$inst getITerms] {
                        if {[$bterm getIoType] eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
                            lappend nets [$other getNet]
                        }
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock"]
        }
    }
    return $pins
}

# Free the test inputs as free_test_inputs does, at the registers' mean clock arrival once the tree is built
proc free_test_inputs_at_tree {ports clock} {
    unset_case_analysis [get_ports $ports]
    set_input_delay 0 {*}[at_mean_arrival $clock] [get_ports $ports]
    set_false_path -setup -from [get_ports $ports]
}

# Run global_route with its arguments, and stop on any overflow in its final congestion report, or on a
# report that can't be read, because detailed routing would only turn an overflow into violations
proc global_route_checked {args} {
    utl::teeStringBegin
    set failed [catch {global_route {*}$args} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 13 "global_route stopped: $message"
    }
    if {![regexp -line {^Total\s+([0-9]+)\s+([0-9]+)\s+([0-9.]+)%\s+([0-9]+)\s*/\s*([0-9]+)\s*/\s*([0-9]+)} $output -> \
            resource demand usage horizontal vertical overflow]} {
        utl::error FLW 14 "no final congestion report in the output of global_route"
    }
    puts "Global route: usage $usage%, overflow $overflow"
    if {$overflow > 0} {
        utl::error FLW 15 "global routing left an overflow of $overflow"
    }
    return $overflow
}

# Count the markers in a report of the router's checker
proc count_route_violations {report} {
    if {![file exists $report]} {
        utl::error FLW 17 "no violation report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    puts "Routing violations: $count"
    return $count
}

# Return the load pins whose slew exceeds the limit, net by net
proc slow_loads {pins limit} {
    set nets [dict create]
    foreach pin $pins {
        if {[get_property $pin slew_max] > $limit} {
            set net [[sta::sta_to_db_pin $pin] getNet]
            dict lappend nets [$net getName] $pin
        }
    }
    return $nets
}

# Group pins that lie within reach of a cluster's centre, at most size to a cluster
proc cluster_pins {pins reach size} {
    set clusters {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set placed 0
        for {set i 0} {$i < [llength $clusters]} {incr i} {
            lassign [lindex $clusters $i] cx cy members
            if {abs($cx - $x) + abs($cy - $y) < $reach && [llength $members] < $size} {
                lappend members $pin
                set n [llength $members]
                lset clusters $i [list [expr {($cx * ($n - 1) + $x) / $n}] [expr {($cy * ($n - 1) + $y) / $n}] $members]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend clusters [list $x $y [list $pin]] }
    }
    return $clusters
}

# Give each cluster of slow loads a buffer of its own at the cluster's centre. The slow loads are the far
# ends of long nets, and one net can hold more than one cluster.
proc buffer_clusters {nets master reach size prefix} {
    set block [ord::get_db_block]
    set count 0
    dict for {net_name pins} $nets {
        set clusters [cluster_pins $pins $reach $size]
        set net [$block findNet $net_name]
        if {[llength [$net getITerms]] == 2} {
            # A single load behind a weak driver: buffer next to the driver, so that the wire sees the buffer
            lassign [[$net getFirstOutput] getAvgXY] found x y
            set clusters [list [list $x $y $pins]]
        }
        foreach cluster $clusters {
            lassign $cluster x y members
            set name ${prefix}_$count
            set location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]]
            insert_buffer -net $net_name -load_pins [lmap pin $members {get_full_name $pin}] -buffer_cell $master \
                -location $location -buffer_name $name -net_name ${name}_net
            puts "ECO: $name ($master) at $location drives [llength $members] loads of $net_name"
            incr count
        }
    }
    return $count
}

# Give each cluster of slow clock pins a copy of the leaf's driver, fed from the driver's input net and
# placed at the cluster's centre. A copy in parallel keeps the insertion delay that a buffer in series
# would add, and with it the hold of the flops behind it. A clock gate is copied with all its inputs.
proc clone_clock_drivers {nets reach size prefix buffer_master} {
    set block [ord::get_db_block]
    set count 0
    dict for {net_name pins} $nets {
        set net [$block findNet $net_name]
        set driver [[$net getFirstOutput] getInst]
        if {[$driver findITerm A] ne "NULL" && [$driver findITerm Y] ne "NULL"} {
            set inputs {A}
            set output Y
        } elseif {[string match ICG* [[$driver getMaster] getName]]} {
            # A clock gate's copy takes the same clock, enable and test enable, and passes the same edges
            set inputs {CLK ENA SE}
            set output GCLK
        } else {
            incr count [buffer_clusters [dict create $net_name $pins] $buffer_master $reach $size ${prefix}_buffer]
            continue
        }
        foreach cluster [cluster_pins $pins $reach $size] {
            lassign $cluster x y members
            set name ${prefix}_$count
            set copy [odb::dbInst_create $block [$driver getMaster] $name]
            set copy_net [odb::dbNet_create $block ${name}_net]
            $copy_net setSigType CLOCK
            foreach input $inputs {
                [$copy findITerm $input] connect [[$driver findITerm $input] getNet]
            }
            [$copy findITerm $output] connect $copy_net
            foreach pin $members {
                set iterm [sta::sta_to_db_pin $pin]
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation [expr {int($x)}] [expr {int($y)}]
            $copy setPlacementStatus PLACED
            puts "ECO: $name ([[$driver getMaster] getName]) beside [$driver getName] drives [llength $members] clock pins of $net_name"
            incr count
        }
    }
    return $count
}
