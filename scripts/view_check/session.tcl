# View check timing session

source flow/common.tcl
source $::env(VIEW_CHECK_SETUP)

set block $::env(VIEW_CHECK_BLOCK)
set mode $::env(VIEW_CHECK_MODE)
set corner $::env(VIEW_CHECK_CORNER)
set view $::env(VIEW_CHECK_VIEW)
set out $::env(VIEW_CHECK_OUT)
set session ${mode}_${corner}_$view

proc require_file {path} {
    if {![file readable $path]} { error "$path does not exist" }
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

proc ps {value} {
    if {$value eq "" || abs($value) > 1e6} { return none }
    return [format "%.2f" $value]
}

# The far end of the worst flat path through a harness pin: the endpoint of a launch flop's path, or the
# startpoint of a capture flop's path
proc far_end {pin direction delay} {
    if {$direction eq "input"} {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
        set ends [find_timing_paths -from $clock_pin -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {$ends eq ""} { return - }
        return [get_full_name [get_property [lindex $ends 0] endpoint]]
    }
    set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {$ends eq ""} { return - }
    return [get_full_name [get_property [lindex $ends 0] startpoint]]
}

if {[catch {
    set started [clock seconds]

    # Read the cells of the corner and, for the model view, the timing model
    proc read_lef {file} {}
    proc suppress_message {tool id} { suppress_msg $id }
    read_libraries $corner
    set libraries $::env(VIEW_CHECK_LIBERTY)
    if {$view eq "model"} { lappend libraries $::env(VIEW_CHECK_MODEL) }
    foreach library $libraries {
        require_file $library
        puts "view check: reading $library"
        set output [captured { read_liberty $library }]
        if {[llength [warnings_in $output]] > 0} {
            puts $output
            error "$library: [llength [warnings_in $output]] warnings while reading it"
        }
    }

    # Link the harness with the block's netlist or its model
    set netlists [list $out/${mode}_harness.v]
    if {$view eq "flat"} { lappend netlists $::env(VIEW_CHECK_NETLIST) }
    foreach netlist $netlists { require_file $netlist }
    set output [captured {
        foreach netlist $netlists { read_verilog $netlist }
        link_design harness
    }]
    set black_boxes 0
    foreach warning [warnings_in $output] {
        if {[regexp {module (\S+) not found} $warning -> master] && [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
            incr black_boxes
            continue
        }
        puts $output
        error "linking the harness: $warning"
    }
    set dut [get_cells u_dut]
    if {$view eq "model" && [get_property $dut is_hierarchical]} { error "u_dut is not the model's cell" }
    if {$view eq "flat" && ![get_property $dut is_hierarchical]} { error "u_dut is a library cell, not the netlist" }
    puts "view check: linked the harness on [get_property $dut ref_name] ($view), $black_boxes fill, decap and tap cells left empty"

    # Read the block's wires under the harness instance, then its port nets as the harness names them. The
    # timer looks up a net's wires by the highest net it belongs to, which for a port net is the harness's.
    if {$view eq "flat"} {
        foreach {spef path} [list $::env(VIEW_CHECK_SPEF) u_dut $out/${mode}_harness.spef {}] {
            require_file $spef
            set output [captured {
                if {$path eq ""} { read_spef $spef } else { read_spef -path $path $spef }
            }]
            if {[llength [warnings_in $output]] > 0} {
                puts $output
                error "reading $spef: [llength [warnings_in $output]] warnings"
            }
        }
        set output [captured { report_parasitic_annotation -report_unannotated }]
        if {![regexp {Found [0-9]+ unannotated drivers} $output]} { error "no annotation report" }
        set missing {}
        foreach line [split $output \n] {
            if {![regexp {^ (\S+)$} $line -> pin] || [get_ports -quiet $pin] ne ""} { continue }
            # Leave out the harness's own nets, which reach no cell of the block, and nets without a load
            set net [get_nets -quiet -of_objects [get_pins $pin]]
            if {$net in {"" NULL}} { continue }
            set leaves [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
            set loads [lsearch -all -inline -exact [lmap leaf $leaves { get_property $leaf direction }] input]
            if {[lsearch -glob [lmap leaf $leaves { get_full_name $leaf }] u_dut/*] >= 0 && [llength $loads] > 0} {
                lappend missing $pin
            }
        }
        if {[llength $missing] > 0} {
            error "[llength $missing] drivers without parasitics: [lrange $missing 0 9]"
        }
        puts "view check: read $::env(VIEW_CHECK_SPEF) under u_dut, every driver that reaches a cell of the block annotated"
    }

    # Apply the block's constraints as taken to the harness
    set sdc $out/${mode}_harness_$view.sdc
    require_file $sdc
    set output [captured { read_sdc $sdc }]
    if {[llength [warnings_in $output]] > 0} {
        puts $output
        error "$sdc: [llength [warnings_in $output]] warnings while reading it"
    }

    # Free the test inputs in shift and hold the scan flops' SE pins at 1 instead, because OpenSTA passes no
    # clock edge through an ICG whose test enable is held at 1. The model has no such pins.
    if {$mode eq "shift"} {
        set held [get_ports -quiet $test_inputs]
        if {$held ne ""} { unset_case_analysis $held }
        if {$view eq "flat"} {
            set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
            if {$scan_flops ne ""} {
                set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
            }
            puts "view check: shift: [llength $scan_flops] scan flops with SE held at 1, [llength $held] test inputs freed"
        }
    }

    # Give each clock port of the block, and the harness flops' port of its clock, the slew at which the
    # views are written
    set slews $::env(VIEW_CHECK_CLOCK_SLEW)
    if {![dict exists $slews $corner]} { error "no clock slew for corner $corner" }
    set table [open $out/${mode}_ports.tsv]
    set rows [lrange [split [string trim [read $table]] \n] 1 end]
    close $table
    foreach row $rows {
        lassign [split $row \t] port direction kind clock instance
        if {$kind ne "clock"} { continue }
        set_input_transition [dict get $slews $corner] [get_ports [list $port ${port}_flops]]
    }

    # Report the clocks at the block's pins, driven straight from the harness ports
    foreach row $rows {
        lassign [split $row \t] port direction kind clock instance
        if {$kind ne "clock"} { continue }
        set source [get_ports $port]
        puts [format "view check: %s %s %s at the block's pin %s: slew %.1f ps" \
            $block $session $clock $port [get_property $source slew_max]]
    }

    # Write the slack at each harness flop by check and transition at the block's port
    set result [open $out/$session.tsv.partial w]
    puts $result "# port\tdirection\tcheck\ttransition\tslack\tfar end"
    set timed 0
    foreach row $rows {
        lassign [split $row \t] port direction kind clock instance
        if {$kind in {clock held}} { continue }
        set pin [get_pins $instance/[expr {$direction eq "input" ? "QN" : "D"}]]
        foreach {check delay} {setup max hold min} {
            set end [expr {$view eq "flat" ? [far_end $pin $direction $delay] : "-"}]
            foreach transition {rise fall} {
                set slack [ps [get_property $pin slack_${delay}_$transition]]
                if {$slack ne "none"} { incr timed }
                puts $result [join [list $port $direction $check $transition $slack $end] \t]
            }
        }
    }
    close $result
    file rename -force $out/$session.tsv.partial $out/$session.tsv
    puts [format "view check: %s %s worst slack setup %.2f ps, hold %.2f ps, %d port slacks in %s" $block $session \
        [sta::worst_slack -max] [sta::worst_slack -min] $timed $out/$session.tsv]
    puts "view check: session $session done in [expr {[clock seconds] - $started}] s"
} message]} {
    puts "VIEW CHECK FAIL: $block $session: $message"
    exit 1
}
