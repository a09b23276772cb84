# Flat timing session

# Take the cell lists, the macros of both levels and the test inputs from the flow's settings
source flow/common.tcl
source flow/mir_slice/setup.tcl
set slice_macros $macro_masters
source flow/mir_top/setup.tcl
lappend macro_masters {*}$slice_macros

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set view $::env(FLAT_VIEW)
set out $::env(FLAT_OUT)
set sdc $::env(FLAT_SDC)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set session ${mode}_$corner
set summary [open $out/${session}_$view.txt w]

proc note {line} {
    puts $line
    puts $::summary $line
}

proc require_file {path} {
    if {![file readable $path]} {
        error "$path does not exist"
    }
}

# Run a script and return what it printed, stopping on its error
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set output [sta::redirect_string_end]
    if {$failed} {
        puts $output
        error $message
    }
    return $output
}

proc warnings_in {output} {
    return [regexp -all -inline -line {^Warning.*$} $output]
}

proc ps {seconds} {
    return [format "%.2f" [expr {$seconds * 1e12}]]
}

proc leaf_drivers {net} {
    set drivers {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[$pin is_leaf]} { lappend drivers $pin }
    }
    return $drivers
}

# Tell whether a net is missing or drives no pin and no port
proc unloaded {net} {
    if {$net eq "NULL"} {
        return 1
    }
    set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $pins] + [llength $ports] == 0}]
}

# Name the slice instance that a pin lies in, or top
proc region {name} {
    if {[regexp {^(u_slice[0-9]+)/} $name -> instance]} {
        return $instance
    }
    return top
}

# Return the data path's pins from its start, leaving out the launching clock
proc data_pins {path_end} {
    set pins [lreverse [[$path_end path] pins]]
    set start 0
    for {set index 0} {$index < [llength $pins]} {incr index} {
        if {[get_property [lindex $pins $index] is_register_clock]} {
            set start $index
        }
    }
    return [lrange $pins $start end]
}

# Describe a path as its slack, start, end and, at a slice boundary, the pin it crosses
proc describe {path_end} {
    set pins [data_pins $path_end]
    set start [get_full_name [lindex $pins 0]]
    set end [get_full_name [lindex $pins end]]
    set crossings {}
    for {set index 1} {$index < [llength $pins]} {incr index} {
        set before [get_full_name [lindex $pins [expr {$index - 1}]]]
        set after [get_full_name [lindex $pins $index]]
        if {[region $before] eq [region $after]} { continue }
        set inner [expr {[region $after] eq "top" ? [lindex $pins [expr {$index - 1}]] : [lindex $pins $index]}]
        lappend crossings [get_full_name [get_nets -of_objects $inner]]
    }
    return [list [ps [$path_end slack]] $start $end $crossings]
}

proc path_line {fields} {
    lassign $fields slack start end
    return [format "  %9s  %s -> %s" $slack $start $end]
}

# Worst paths of one check, one for each endpoint, worst first
proc worst_paths {delay count args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
        -sort_by_slack {*}$args]
    return [lrange $ends 0 [expr {$count - 1}]]
}

if {[catch {
    set started [clock seconds]

    # Read the kit and the banks through the flow's own procedure. sta reads no LEF and needs none,
    # because the netlists and SPEF carry the connections and the wires.
    proc read_lef {file} {}
    proc suppress_message {tool id} { suppress_msg $id }
    puts "Reading the $corner libraries of $vt_list cells and $macro_masters"
    read_libraries $corner
    if {$view eq "abstract"} {
        require_file $::env(FLAT_SLICE_LIB)
        read_liberty $::env(FLAT_SLICE_LIB)
    }

    # Link the top with the slice netlist or the slice view
    set netlists [list $top_netlist]
    if {$view eq "flat"} {
        set netlists [list $::env(FLAT_SLICE_NETLIST) $top_netlist]
    }
    foreach netlist $netlists {
        require_file $netlist
        puts "Reading $netlist"
    }
    set output [captured {
        foreach netlist $netlists {
            read_verilog $netlist
        }
        link_design mir_top
    }]
    set black_boxes 0
    foreach warning [warnings_in $output] {
        if {[regexp {module (\S+) not found} $warning -> master] && [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
            incr black_boxes
            continue
        }
        puts $output
        error "linking the netlists: $warning"
    }
    set slices [lsort [lmap cell [get_cells -filter "ref_name == mir_slice"] {get_full_name $cell}]]
    if {[llength $slices] == 0} {
        error "the top netlist has no mir_slice instance"
    }
    puts "Linked mir_top with [llength $slices] slices ([join $slices {, }]), $black_boxes fill, decap and tap cells left empty"

    # Remove the dead buffers that the netlist writer joins to an output port. It gives the buffer's
    # unloaded net the port's name, so the netlist reads as two drivers on the port.
    set removed {}
    foreach port [get_ports -filter "direction == output"] {
        set name [get_full_name $port]
        set drivers [leaf_drivers [get_nets $name]]
        if {[llength $drivers] < 2} { continue }
        foreach driver $drivers {
            set instance [$driver instance]
            set tied 1
            foreach input [get_pins -of_objects $instance -filter "direction == input"] {
                foreach source [leaf_drivers [get_nets -of_objects $input]] {
                    if {![string match TIE* [get_property [$source instance] ref_name]]} { set tied 0 }
                }
            }
            if {$tied} {
                puts "Removed [get_full_name $instance] ([get_property $instance ref_name]), a tied driver joined to $name"
                lappend removed [get_full_name $instance]
                delete_instance $instance
            }
        }
        if {[llength [leaf_drivers [get_nets $name]]] > 1} {
            error "output $name has several drivers"
        }
    }

    # Read the top's wires, and the slice's once for each copy
    require_file $top_spef
    if {$view eq "flat"} {
        require_file $::env(FLAT_SLICE_SPEF)
    }
    puts "Reading $top_spef"
    set output [captured { read_spef $top_spef }]
    if {$view eq "flat"} {
        foreach slice $slices {
            puts "Reading $::env(FLAT_SLICE_SPEF) under $slice"
            append output [captured { read_spef -path $slice $::env(FLAT_SLICE_SPEF) }]
        }
    }
    foreach warning [warnings_in $output] {
        if {[regexp {(?:instance|net) ([^: ]+)\S* not found} $warning -> name] && $name in $removed} { continue }
        puts $output
        error "reading the parasitics: $warning"
    }

    # Check that every driven net has its wires
    set output [captured { report_parasitic_annotation -report_unannotated }]
    set section ""
    set missing {}
    set loose 0
    foreach line [split $output \n] {
        if {[regexp {^Found [0-9]+ (partially )?unannotated drivers} $line -> partial]} {
            set section [expr {$partial eq "" ? "none" : "partial"}]
        } elseif {[regexp {^ (\S+)$} $line -> pin]} {
            if {$section eq "none" && [unloaded [[get_pins $pin] net]]} {
                incr loose
            } else {
                lappend missing "$pin ($section)"
            }
        } elseif {[regexp {^  \S} $line]} {
            continue
        } elseif {[string trim $line] ne ""} {
            error "unparsed line in the annotation report: $line"
        }
    }
    if {$section eq ""} {
        error "no annotation report"
    }
    if {[llength $missing] > 0} {
        error "[llength $missing] drivers without parasitics: [lrange $missing 0 9]"
    }
    puts "Parasitics: every driven net annotated, $loose drivers without a load left out"

    # Apply the top's constraints of the mode to the built tree
    require_file $sdc
    set references $out/${mode}_${corner}_references.txt
    if {$mode eq "shift"} {
        # Take shift's reference registers from the functional session. With the test enables held
        # at 1 OpenSTA passes no rising edge through the kit's clock gates, so at_mean_arrival would
        # count only the ungated registers, 184 of the top's 3,858 clock pins, where sign-off counts
        # them all in both modes (runs/flat_shift_hold.rst).
        set references $out/func_${corner}_references.txt
    }
    if {$view eq "flat" || $mode eq "shift"} {
        # Take each port budget's reference register from the top with slice views, as the top's
        # sign-off does. Measured flat, the mean arrival would count the slices' flops too.
        require_file $references
        set file [open $sdc]
        set text [read $file]
        close $file
        set file [open $references]
        foreach line [split [string trim [read $file]] "\n"] {
            lassign $line clock pin_name
            set text [string map [list "\[at_mean_arrival $clock\]" \
                "\[list -clock $clock -reference_pin \[get_pins {$pin_name}\]\]"] $text]
            puts "Port budgets of $clock count from $pin_name"
        }
        close $file
        if {[string first "at_mean_arrival" $text] >= 0} {
            error "$sdc: a port budget has no reference register from the top with slice views"
        }
        set sdc $out/${mode}_${corner}_flat.sdc
        set file [open $sdc w]
        puts -nonewline $file $text
        close $file
    }
    puts "Reading $sdc"
    set ::clock_tree_built 1
    set output [captured { read_sdc $sdc }]
    if {$view eq "abstract" && $mode eq "func"} {
        set file [open $references w]
        foreach key [lsort [array names ::clock_arrival::chosen]] {
            set comma [string first , $key]
            puts $file [list [string range $key 0 [expr {$comma - 1}]] [string range $key [expr {$comma + 1}] end]]
        }
        close $file
    }
    if {[info exists ::env(FLAT_REFERENCES_ONLY)]} {
        puts "Wrote $references"
        exit 0
    }
    if {[llength [warnings_in $output]] > 0} {
        puts $output
        error "$sdc: [llength [warnings_in $output]] warnings while reading it"
    }

    # Derate the slices' register banks as the slice's own constraints do, because the kit has only a
    # typical view of them. The top's constraints derate only the top's macros.
    if {$view eq "flat"} {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
        set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
    }

    # Free the test inputs in shift and hold the scan flops' SE pins at 1 instead, because OpenSTA
    # passes no clock edge through an ICG whose test enable is held at 1. The inputs stay constant for
    # the whole shift, so no path from them is timed.
    if {$mode eq "shift"} {
        free_test_inputs_at_tree $test_inputs $core_clock
        set_false_path -hold -from [get_ports $test_inputs]
        set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
        set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
        puts "Shift: SE held at 1 on [llength $scan_flops] scan flops"
    }
    set_propagated_clock [all_clocks]

    # Report the reference of the port budgets
    set mean [mean_clock_arrival $core_clock]
    note [format "Mean %s arrival %s %s %s: %.1f ps" $core_clock $mode $corner $view $mean]

    # Check that every endpoint is constrained. In shift, the clock gates' test enables are reached
    # from the freed test inputs alone, which the mode holds constant, so they are left out.
    set output [captured { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }]
    puts $output
    set section ""
    set unconstrained {}
    set held 0
    set other_faults {}
    foreach line [split $output \n] {
        if {[string trim $line] eq ""} { continue }
        if {[regexp {^\S} $line]} {
            set section [expr {[regexp {unconstrained endpoints} $line] ? "unconstrained" : "other"}]
            if {$section eq "other"} { lappend other_faults $line }
            continue
        }
        if {$section ne "unconstrained"} { continue }
        set pin [string trim $line]
        set sources [get_fanin -to [get_pins $pin] -flat -startpoints_only]
        set from_test_inputs [expr {$mode eq "shift" && [llength $sources] > 0}]
        foreach source $sources {
            if {[get_full_name $source] ni $test_inputs} { set from_test_inputs 0 }
        }
        if {$from_test_inputs} {
            incr held
        } else {
            lappend unconstrained $pin
        }
    }
    if {$view eq "flat"} {
        note "Unconstrained endpoints $mode $corner: [llength $unconstrained] ($held held by the test inputs)"
        foreach pin [lrange $unconstrained 0 19] {
            note "  $pin"
        }
        foreach line $other_faults {
            note "check_setup $mode $corner: $line"
        }
    }
    set constraint_faults [llength $other_faults]

    # Report slack
    set figures {}
    foreach {check delay} {setup max hold min} {
        set wns [sta::worst_slack -$delay]
        set tns [sta::total_negative_slack -$delay]
        set failing [sta::endpoint_violation_count $delay]
        dict set figures $check [list $wns $tns $failing]
        set label [expr {$view eq "flat" ? "" : " (top with slice views)"}]
        note [format "%s %s %s%s: WNS %.2f ps, TNS %.2f ps, %d failing endpoints" \
            [string totitle $check] $mode $corner $label $wns $tns $failing]
    }

    if {$view eq "flat"} {
        # List the worst and the failing paths
        foreach {check delay} {setup max hold min} {
            note "Worst $check paths $mode $corner:"
            foreach path_end [worst_paths $delay 5] {
                note [path_line [describe $path_end]]
            }
            set failing [lindex [dict get $figures $check] 2]
            if {$failing > 0} {
                note "Failing $check endpoints $mode $corner (worst 20 of $failing):"
                foreach path_end [worst_paths $delay 20 -slack_max 0] {
                    if {[$path_end slack] < 0} {
                        note "[path_line [describe $path_end]] (VIOLATED)"
                    }
                }
            }
        }
        report_checks -path_delay max -group_path_count 5 -format end
        report_checks -path_delay min -group_path_count 5 -format end
        report_checks -path_delay max -fields {slew cap fanout}
        report_checks -path_delay min -fields {slew cap fanout}

        # Find the worst paths across the slice boundaries, into the slices and out of them
        set boundary [open $out/${session}_boundary.tsv w]
        foreach {direction port_direction} {into input "out of" output} {
            set pins {}
            foreach slice $slices {
                foreach pin [get_pins $slice/* -filter "direction == $port_direction"] {
                    if {[get_full_name $pin] ne "$slice/clk"} { lappend pins $pin }
                }
            }
            foreach {check delay} {setup max hold min} {
                note "Worst $check paths $direction the slices $mode $corner:"
                foreach path_end [worst_paths $delay 3 -through $pins] {
                    lassign [describe $path_end] slack start end crossings
                    note [format "%s  via %s" [path_line [list $slack $start $end]] [join $crossings ", "]]
                    puts $boundary [join [list $check $direction $slack $start $end {*}$crossings] \t]
                }
            }
        }
        close $boundary

        set result [open $out/${session}_flat.result w]
        foreach check {setup hold} {
            lassign [dict get $figures $check] wns tns failing
            puts $result "${check}_wns $wns"
            puts $result "${check}_tns $tns"
            puts $result "${check}_failing $failing"
        }
        puts $result "unconstrained [llength $unconstrained]"
        puts $result "constraint_faults $constraint_faults"
        puts $result "mean_arrival $mean"
        close $result
    } else {
        # Time each flat boundary path in the top alone. A slice pin stands for the slice's side of it.
        set boundary_file $out/${session}_boundary.tsv
        require_file $boundary_file
        set boundary [open $boundary_file]
        set rows [split [string trim [read $boundary]] \n]
        close $boundary
        set compare [open $out/${session}_compare.tsv w]
        foreach row $rows {
            if {$row eq ""} { continue }
            set fields [split $row \t]
            lassign $fields check direction flat_slack start end
            set crossings [lrange $fields 5 end]
            set arguments {}
            if {[region $start] eq "top"} {
                lappend arguments -from [get_pins -quiet $start] -from [get_ports -quiet $start]
            } else {
                lappend arguments -through [get_pins [lindex $crossings 0]]
            }
            if {[region $end] eq "top"} {
                lappend arguments -to [get_pins -quiet $end] -to [get_ports -quiet $end]
            } else {
                lappend arguments -to [get_pins [lindex $crossings end]]
            }
            set delay [expr {$check eq "setup" ? "max" : "min"}]
            set options {}
            foreach {option objects} $arguments {
                if {[llength $objects] > 0} { lappend options $option $objects }
            }
            set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$options]
            set view_slack "none"
            if {[llength $ends] > 0} {
                set view_slack [ps [[lindex $ends 0] slack]]
            }
            puts $compare [join [list $check $direction $flat_slack $view_slack $start $end {*}$crossings] \t]
        }
        close $compare
        set result [open $out/${session}_abstract.result w]
        foreach check {setup hold} {
            lassign [dict get $figures $check] wns tns failing
            puts $result "${check}_wns $wns"
            puts $result "${check}_tns $tns"
            puts $result "${check}_failing $failing"
        }
        puts $result "mean_arrival $mean"
        close $result
    }
    puts "Session $session $view done in [expr {[clock seconds] - $started}] s"
} message]} {
    puts "SESSION FAIL: $session $view: $message"
    exit 1
}
close $summary
