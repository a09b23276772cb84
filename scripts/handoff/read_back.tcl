# Hand-off read-back session

source flow/common.tcl
set step $::env(HANDOFF_STEP)
set dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_LINK_CORNER)
set failures 0

proc note {result kind path detail} {
    puts [format "READ BACK %s %-8s %s: %s" $result $kind $path $detail]
    if {$result ne "OK"} { incr ::failures }
}

# Run a read command and tell whether it passed without an error or a warning, noting a failure
proc checked {kind path script {context ""}} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $script} message]
    set output [utl::teeStringEnd]
    set errors {}
    foreach line [regexp -all -inline -line {^\[(?:ERROR|WARNING) [A-Z]+-[0-9]+\].*$} $output] {
        # The kit has no Liberty of its fill, decap and tap cells, which are physical only
        if {[regexp {^\[WARNING ORD-2011\] LEF master (FILLER|DECAP|TAPCELL)\S* has no liberty cell} $line]} { continue }
        lappend errors $line
    }
    if {$failed} {
        set first [lsearch -inline -glob $errors {\[ERROR*}]
        if {$first eq ""} { set first [lindex [concat $errors [list [string trim [lindex [split $message \n] 0]]]] 0] }
        note FAIL $kind $path $context$first
        return 0
    }
    if {[llength $errors] > 0} {
        note FAIL $kind $path "$context[llength $errors] errors or warnings, first: [lindex $errors 0]"
        return 0
    }
    return 1
}

# Read the kit at one corner, with the slice's views for the top, and link the netlist
proc read_level {level path} {
    global dir corner
    uplevel #0 [list source flow/$level/setup.tcl]
    read_libraries $corner
    if {$level eq "mir_top"} {
        read_lef $dir/mir_slice/mir_slice.lef
        read_liberty $dir/mir_slice/mir_slice_$corner.lib
    }
    if {![checked netlist $path { read_verilog $path; link_design $level }]} {
        return 0
    }
    set block [ord::get_db_block]
    set slices 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "mir_slice" && [[$inst getMaster] isBlock]} { incr slices }
    }
    set detail "module $level, [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
    if {$level eq "mir_top"} {
        if {$slices == 0} {
            note FAIL netlist $path "no instance of the block mir_slice"
            return 0
        }
        append detail ", $slices instances of the block mir_slice"
    }
    if {$::step ne "sdc"} {
        note OK netlist $path $detail
    }
    return 1
}

# Tell whether a pin other than the driver loads the driver's net: a cell input or an output port
proc has_load {driver} {
    set pins [$driver connected_pin_iterator]
    set found 0
    while {[$pins has_next]} {
        set pin [$pins next]
        if {$pin eq $driver} { continue }
        set direction [get_property $pin direction]
        if {[$pin is_top_level_port] ? $direction in {output bidirect} : $direction in {input bidirect}} {
            set found 1
        }
    }
    $pins finish
    return $found
}

# Count the signal nets with a driver and a load: a cell output or input port, and a cell input or
# output port
proc count_loaded_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        set driven 0
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driven 1 }
            if {[$iterm isInputSignal]} { set loaded 1 }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} { set driven 1 }
            if {[$bterm getIoType] in {OUTPUT INOUT}} { set loaded 1 }
        }
        if {$driven && $loaded} { incr count }
    }
    return $count
}

# Read the extracted wires and fail on any net with a driver and a load that they leave out, in whole
# or at one of its loads. A driver without a load is listed by the annotation report but not counted.
proc check_parasitics {level path} {
    if {![checked spef $path { read_spef $path }]} { return }
    utl::teeStringBegin
    set failed [catch {report_parasitic_annotation -report_unannotated} message]
    set report [utl::teeStringEnd]
    if {$failed} {
        note FAIL spef $path "report_parasitic_annotation stopped: $message"
        return
    }
    set section ""
    set counts {}
    set missing {}
    set partial {}
    set unloaded 0
    foreach line [split $report \n] {
        if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            set section $kind
            dict set counts $kind $count
        } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partially unannotated"} {
            lappend partial $load
        } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
            dict incr counts "$section listed"
            if {$section ne "unannotated"} { continue }
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} {
                note FAIL spef $path "report_parasitic_annotation names $name, which the netlist does not hold"
                return
            }
            if {[has_load $pin]} { lappend missing $name } else { incr unloaded }
        } elseif {[string trim $line] ne ""} {
            note FAIL spef $path "unparsed line of report_parasitic_annotation: $line"
            return
        }
    }
    foreach kind {unannotated "partially unannotated"} {
        if {![dict exists $counts $kind]} {
            note FAIL spef $path "no count of $kind drivers in the output of report_parasitic_annotation"
            return
        }
        set listed [expr {[dict exists $counts "$kind listed"] ? [dict get $counts "$kind listed"] : 0}]
        if {$listed != [dict get $counts $kind]} {
            note FAIL spef $path "report_parasitic_annotation counts [dict get $counts $kind] $kind drivers but lists $listed"
            return
        }
    }
    set partial_drivers [dict get $counts "partially unannotated"]
    set problems {}
    if {[llength $missing] > 0} {
        lappend problems "[llength $missing] nets with a driver and a load not annotated (first driver [lindex $missing 0])"
    }
    if {$partial_drivers > 0} {
        lappend problems "$partial_drivers nets annotated without [llength $partial] of their loads (first load [lindex $partial 0])"
    }
    if {[llength $problems] > 0} {
        note FAIL spef $path [join $problems ", "]
        return
    }
    note OK spef $path [format "on %s, %d nets with a driver and a load, all annotated (%d drivers without a load left out)" \
        $level [count_loaded_nets] $unloaded]
}

switch $step {
    views {
        # Read the kit's technology and cells, and the banks and SRAMs that the levels hold
        source flow/mir_slice/setup.tcl
        set masters $macro_masters
        source flow/mir_top/setup.tcl
        lappend masters {*}$macro_masters
        read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
        foreach vt $vt_list {
            read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        foreach master $masters {
            read_lef $platform_dir/lef/$master.lef
        }

        # Read each abstract into its own library
        foreach path $::env(HANDOFF_LEF) {
            set name [file rootname [file tail $path]]
            if {![checked lef $path { read_lef $path }]} { continue }
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL"} {
                note FAIL lef $path "no macro $name"
                continue
            }
            set pins [llength [$master getMTerms]]
            note OK lef $path [format "macro %s, %s, %.3f x %.3f um, %d pins" $name [$master getType] \
                [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $pins]
        }

        # Read each timing model on its own, since no cell of the kit is needed
        foreach path $::env(HANDOFF_LIBERTY) {
            set name [file rootname [file tail $path]]
            if {![checked liberty $path { read_liberty $path }]} { continue }
            set cell [get_lib_cells -quiet $name/[regsub {_[A-Z]+$} $name {}]]
            if {[llength $cell] == 0} {
                note FAIL liberty $path "no cell [regsub {_[A-Z]+$} $name {}] in library $name"
                continue
            }
            set bits 0
            foreach port [get_lib_pins -quiet [get_full_name $cell]/*] {
                if {![$port is_bus]} { incr bits }
            }
            note OK liberty $path "library $name, $bits pins"
        }
    }
    mir_slice - mir_top {
        if {![read_level $step $::env(HANDOFF_NETLIST)]} {
            note FAIL spef $::env(HANDOFF_SPEF) "not read, the netlist did not link"
            exit 1
        }
        check_parasitics $step $::env(HANDOFF_SPEF)
    }
    sdc {
        set level $::env(HANDOFF_LEVEL)
        set path $::env(HANDOFF_SDC)
        unset -nocomplain ::env(SDC_VIEWS)
        if {![read_level $level $::env(HANDOFF_NETLIST)]} {
            note FAIL sdc $path "not read, the netlist did not link"
            exit 1
        }

        # Read the constraints with the clocks' drivers, then again as the view writers do, without them.
        # A second read of the same file replaces the first without a warning.
        if {![checked sdc $path { read_sdc $path }]} { exit 1 }
        set ::env(SDC_VIEWS) 1
        if {![checked sdc $path { read_sdc $path } "with SDC_VIEWS=1, "]} { exit 1 }
        note OK sdc $path [format "on %s, %d clocks, read with and without SDC_VIEWS, no warning" $level [llength [all_clocks]]]
    }
    default {
        puts "READ BACK FAIL: unknown step $step"
        exit 1
    }
}
exit [expr {$failures > 0}]
