# Clock arrivals of one level at one corner

source flow/common.tcl
set level $::env(CLOCK_LEVEL)
source flow/$level/setup.tcl
set corner $::env(CLOCK_CORNER)
set odb $::env(CLOCK_ODB)
set spef $::env(CLOCK_SPEF)
set out $::env(CLOCK_OUT)
set path_count $::env(CLOCK_PATHS)
set_thread_count $::env(CLOCK_THREADS)

# Read the libraries of this corner alone, with the slice's timing model at the top
puts "clock report: $level $corner, reading $odb"
if {$level eq "mir_top"} {
    source flow/mir_top/timing.tcl
    set views_dir $::env(CLOCK_VIEWS)
    read_corner_views [list $corner]
} else {
    read_corner_libraries [list $corner]
}
read_db $odb

# Read the functional constraints of the built tree without the clock ports' driver, so that insertion
# delay counts from the clock pin, as in the slice's timing model
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
read_constraints [dict get $sdc_files func]
set_propagated_clock [all_clocks]
# Give the slice's clock pin the slew at which its views are written (flow/stages/views.tcl), a BUFx4 beside
# it as the top's last delay buffer stands, so that its insertion and register mean are those that the top
# balances against. With an ideal edge the register mean read 7.0 ps earlier at SS in release 1.1.
if {$level eq "mir_slice"} {
    set_input_transition [dict get {SS 24 TT 17 FF 14} $corner] [get_ports clk]
}

# Read the extracted parasitics and count what they leave out
puts "clock report: reading $spef"
utl::teeStringBegin
read_spef -corner $corner $spef
set messages [utl::teeStringEnd]
set spef_warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages]
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]

set file [open $out.partial w]
puts $file "level $level"
puts $file "corner $corner"
puts $file "odb $odb"
puts $file "spef $spef"
puts $file "spef_warnings [llength $spef_warnings]"
foreach line [lrange $spef_warnings 0 4] {
    puts $file "spef_warning $line"
}

# Count the unannotated drivers that have loads, since CTS dummy loads and unread inputs have none, and
# every partially annotated driver
set block [ord::get_db_block]
set section ""
set listed [dict create whole 0 partial 0]
set found [dict create]
set missing 0
set unloaded 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found\s+([0-9]+)\s+unannotated drivers} $line -> count]} {
        set section whole
        dict set found whole $count
        continue
    }
    if {[regexp {^Found\s+([0-9]+)\s+partially unannotated drivers} $line -> count]} {
        set section partial
        dict set found partial $count
        continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} { continue }
    dict incr listed $section
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
        set net [[$block findBTerm $name] getNet]
    }
    set loads 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
        }
    }
    if {$loads > 0 || $section eq "partial"} {
        incr missing
        if {$missing <= 5} { puts $file "unannotated_net [$net getName] $section" }
    } else {
        incr unloaded
    }
}
if {[dict size $found] != 2 || [dict get $found whole] != [dict get $listed whole] \
        || [dict get $found partial] != [dict get $listed partial]} {
    set missing unread
}
puts $file "unannotated_drivers $missing $unloaded"

# Name the registers on port paths, leaving out the clocks, the asynchronous resets and the test inputs
# that reach every flop
set excluded [concat $test_inputs $::env(CLOCK_ASYNC_INPUTS)]
foreach clock [all_clocks] {
    puts $file "clock [get_name $clock] [sta::time_sta_ui [$clock period]]"
    foreach source [get_property $clock sources] {
        lappend excluded [get_full_name $source]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $excluded} { lappend inputs $port }
}
set port_cells [dict create]
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
    dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    dict set port_cells [get_full_name $cell] 1
}

# Write every register, macro and slice clock pin with its late and early rising arrival
set sinks [dict create]
foreach clock [all_clocks] {
    foreach pin [all_registers -clock_pins -clock $clock] {
        dict set sinks [get_full_name $pin] [list $pin [get_name $clock]]
    }
}
foreach pin [macro_clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        dict set sinks [get_full_name $pin] [list $pin none]
    }
    foreach clock $clocks {
        dict set sinks [get_full_name $pin] [list $pin [get_name $clock]]
    }
}
dict for {name entry} $sinks {
    lassign $entry pin clock
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq "mir_slice"} {
        set kind slice
    } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        set kind macro
    } else {
        set kind register
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        set late none
        set early none
    }
    set port [dict exists $port_cells [get_full_name $cell]]
    puts $file "sink $clock $kind $port $late $early $name"
}
puts "clock report: [dict size $sinks] clock pins, [dict size $port_cells] cells on port paths"

# Write the launch and capture clock pins of the worst paths between registers
foreach {check side} {setup max hold min} {
    set count 0
    set path_ends [find_timing_paths -from [all_registers] -to [all_registers -data_pins] -path_delay $side \
        -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $path_ends {
        if {![$path_end is_check] || [$path_end is_gated_clock]} { continue }
        set launch ""
        foreach pin [[$path_end path] pins] {
            if {[dict exists $sinks [get_full_name $pin]]} { set launch [get_full_name $pin] }
        }
        set capture [get_full_name [[$path_end target_clk_path] pin]]
        if {$launch eq "" || ![dict exists $sinks $capture]} { continue }
        puts $file [format "pair %s %.3f %s %s" $check [sta::time_sta_ui [$path_end slack]] $launch $capture]
        incr count
    }
    puts "clock report: $count $check paths between registers"
}
puts $file "end"
close $file
file rename -force $out.partial $out
puts "clock report: wrote $out"
