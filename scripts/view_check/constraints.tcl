# Harness and constraints of a view check

source flow/common.tcl
source $::env(VIEW_CHECK_SETUP)

set block $::env(VIEW_CHECK_BLOCK)
set mode $::env(VIEW_CHECK_MODE)
set corner $::env(VIEW_CHECK_CORNER)
set out $::env(VIEW_CHECK_OUT)
set sdc $::env(VIEW_CHECK_SDC)
set flop $::env(VIEW_CHECK_FLOP)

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

# A harness instance name for a port bit, e.g. launch_cfg_addr_3 for cfg_addr[3]
proc flop_name {prefix port} {
    return ${prefix}_[string trim [regsub -all {[^A-Za-z0-9_]+} $port _] _]
}

if {[catch {
    set started [clock seconds]

    # Read the cells of the corner and the block. sta reads no LEF and needs none.
    proc read_lef {file} {}
    proc suppress_message {tool id} { suppress_msg $id }
    read_libraries $corner
    foreach library $::env(VIEW_CHECK_LIBERTY) {
        require_file $library
        read_liberty $library
    }
    require_file $::env(VIEW_CHECK_NETLIST)
    puts "view check: linking $block from $::env(VIEW_CHECK_NETLIST)"
    set output [captured {
        read_verilog $::env(VIEW_CHECK_NETLIST)
        link_design $block
    }]
    foreach warning [warnings_in $output] {
        if {[regexp {module (\S+) not found} $warning -> master] && [regexp {^(FILLER|DECAP|TAPCELL)} $master]} { continue }
        puts $output
        error "linking $block: $warning"
    }

    # Read the block's constraints of the mode and write them back with every object resolved
    require_file $sdc
    puts "view check: reading $sdc"
    set output [captured { read_sdc $sdc }]
    if {[llength [warnings_in $output]] > 0} {
        puts $output
        error "$sdc: [llength [warnings_in $output]] warnings while reading it"
    }
    set resolved $out/${mode}_block.sdc
    write_sdc -no_timestamp -digits 4 $resolved

    # Free the test inputs in shift and hold the scan flops' SE pins at 1 instead, as the timing sessions do,
    # so that the paths that tell a timed port from an untimed one pass the clock gates
    if {$mode eq "shift"} {
        set test_ports [get_ports -quiet $test_inputs]
        if {$test_ports ne ""} { unset_case_analysis $test_ports }
        set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
        if {$scan_flops ne ""} { set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"] }
    }

    # List the port bits in declaration order, buses from the left index
    set ports {}
    set buses {}
    set iterator [[[sta::top_instance] cell] port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set bits {}
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} { lappend bits [get_full_name [$members next]] }
            $members finish
        } else {
            set bits [list [get_full_name $port]]
        }
        lappend buses [list [get_full_name $port] $bits]
        lappend ports {*}$bits
    }
    $iterator finish

    # Sort the ports into clock sources, ports held by case analysis and data ports with their clock
    set clock_of_source {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_property $source is_port]} {
                dict set clock_of_source [get_full_name $source] [get_name $clock]
            } else {
                error "clock [get_name $clock] is defined on [get_full_name $source], inside the block"
            }
        }
    }
    set held {}
    set drivers {}
    set budget_clocks {}
    set file [open $resolved]
    foreach line [split [read $file] \n] {
        if {[regexp {^set_case_analysis (\S+) \[get_ports \{(.+)\}\]$} $line -> value name]} {
            dict set held $name $value
        }
        if {[regexp {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(.+)\}\]$} $line -> clock name]} {
            if {![dict exists $budget_clocks $name] || $clock ni [dict get $budget_clocks $name]} {
                dict lappend budget_clocks $name $clock
            }
        }
        if {[regexp {^set_driving_cell -lib_cell (\S+) -pin \{(\w+)\} .*\[get_ports \{(.+)\}\]$} $line -> cell pin name]} {
            dict set drivers $name [list $cell $pin]
        }
    }
    close $file
    set table [open $out/${mode}_ports.tsv.partial w]
    puts $table "# port\tdirection\tkind\tclock or value\tharness instance\tharness net\tdriving cell"
    set port_kind {}
    set port_clock {}
    set port_flop {}
    set port_driver {}
    foreach name $ports {
        set port [get_ports $name]
        set direction [get_property $port direction]
        if {$direction ni {input output}} { error "$name is an $direction port, which the harness cannot drive" }
        if {[dict exists $clock_of_source $name]} {
            dict set port_kind $name clock
            dict set port_clock $name [dict get $clock_of_source $name]
            puts $table [join [list $name $direction clock [dict get $clock_of_source $name] - $name -] \t]
            continue
        }
        if {[dict exists $held $name]} {
            if {$direction ne "input"} { error "output $name is held by case analysis" }
            dict set port_kind $name held
            puts $table [join [list $name $direction held [dict get $held $name] - $name -] \t]
            continue
        }

        # Take the data port's clock from its budget, and tell whether any path starts or ends at it
        set clocks {}
        if {[dict exists $budget_clocks $name]} { set clocks [dict get $budget_clocks $name] }
        if {[llength $clocks] > 1} { error "$name has budgets against several clocks ($clocks)" }
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay min_max -group_path_count 1]
        }
        set kind data
        set net [[[[sta::top_instance] find_pin $name] term] net]
        if {$net eq "NULL" || [get_pins -quiet -of_objects $net] eq ""} {
            # A port that reaches no pin in the block gets its flop too, and has no wires
            set kind open
        } elseif {$ends eq ""} {
            set kind untimed
        }
        if {[llength $clocks] == 0} {
            # A port without a budget still gets its flop, on the first clock, so that either view shows any
            # path it has
            if {$kind eq "data"} { error "$name has paths but no budget that names a clock" }
            set clocks [list [get_name [lindex [all_clocks] 0]]]
        }
        set instance [flop_name [expr {$direction eq "input" ? "launch" : "capture"}] $name]
        if {$instance in [dict values $port_flop]} { error "two ports give the harness instance $instance" }
        dict set port_kind $name $kind
        dict set port_clock $name [lindex $clocks 0]
        dict set port_flop $name $instance
        # Drive an input through the constraints' driving cell, since the model's checks hold the input slew it gives
        set driver -
        if {$direction eq "input" && [dict exists $drivers $name]} {
            lassign [dict get $drivers $name] cell pin
            set inputs [get_lib_pins -of_objects [lindex [get_lib_cells */$cell] 0] -filter "direction == input"]
            if {[llength $inputs] != 1} { error "driving cell $cell of $name has [llength $inputs] inputs" }
            set driver [flop_name drive $name]/$pin
            dict set port_driver $name [list $cell [flop_name drive $name] [get_name [lindex $inputs 0]] $pin]
        }
        puts $table [join [list $name $direction $kind [lindex $clocks 0] $instance net_$instance $driver] \t]
    }
    close $table
    file rename -force $out/${mode}_ports.tsv.partial $out/${mode}_ports.tsv

    # Write the harness: each clock port of the block driven straight from a harness port, a flop on each data
    # port, the held ports passed through. The flops hang on a second port of the same clock, NAME_flops, so
    # that the block's clock pin has the slew that the sessions set on its port, the slew at which the views
    # are written, with no harness cell or load between.
    set source_of_clock {}
    dict for {name clock} $clock_of_source { dict set source_of_clock $clock ${name}_flops }
    set inputs {}
    foreach name [dict keys $clock_of_source] { lappend inputs $name ${name}_flops }
    lappend inputs {*}[dict keys $held]
    set netlist [open $out/${mode}_harness.v.partial w]
    puts $netlist "// View check harness of $block, $mode mode, written by scripts/view_check/constraints.tcl"
    puts $netlist "module harness ([join $inputs {, }]);"
    foreach name $inputs { puts $netlist "  input $name;" }
    set connections {}
    foreach bus $buses {
        lassign $bus bus_name bits
        set nets {}
        foreach name $bits {
            switch [dict get $port_kind $name] {
                clock - held { lappend nets $name }
                default {
                    set instance [dict get $port_flop $name]
                    set net net_$instance
                    set clock_net [dict get $source_of_clock [dict get $port_clock $name]]
                    puts $netlist "  wire $net;"
                    if {[dict exists $port_driver $name]} {
                        lassign [dict get $port_driver $name] cell driver input output
                        puts $netlist "  wire ${net}_flop;"
                        puts $netlist "  $flop $instance (.CLK($clock_net), .D(), .QN(${net}_flop));"
                        puts $netlist "  $cell $driver (.$input\(${net}_flop\), .$output\($net\));"
                    } elseif {[get_property [get_ports $name] direction] eq "input"} {
                        puts $netlist "  $flop $instance (.CLK($clock_net), .D(), .QN($net));"
                    } else {
                        puts $netlist "  $flop $instance (.CLK($clock_net), .D($net), .QN());"
                    }
                    lappend nets $net
                }
            }
        }
        set port_name [regsub {\[.*$} $bus_name ""]
        if {[llength $bits] > 1 || $bits ne $bus_name} {
            lappend connections ".$port_name\({[join $nets {, }]}\)"
        } else {
            lappend connections ".$port_name\([lindex $nets 0]\)"
        }
    }
    puts $netlist "  $block u_dut ([join $connections {, }]);"
    puts $netlist "endmodule"
    close $netlist
    file rename -force $out/${mode}_harness.v.partial $out/${mode}_harness.v

    # Translate the resolved constraints to the harness. Each command of write_sdc runs in an interpreter
    # of its own, whose commands name objects instead of finding them.
    namespace eval translate {
        variable flat {}
        variable model {}
        variable notes {}
    }
    proc translate::objects {args} {
        set found {}
        foreach item $args {
            if {$item eq ""} {
                continue
            } elseif {[llength $item] > 1 || [lindex $item 0] ne $item} {
                lappend found {*}[objects {*}$item]
            } elseif {[regexp {^(port|pin|cell|clock|libcell|net)=} $item]} {
                lappend found $item
            } else {
                error "'$item' is not an object"
            }
        }
        return $found
    }

    # The clocks of a clock command, which write_sdc names without get_clocks
    proc translate::clocks {words line} {
        set names {}
        foreach word $words {
            if {[regexp {^clock=(.*)$} $word -> name]} {
                lappend names $name
            } elseif {[regexp {^[a-z]+=} $word]} {
                error "'$line' names [lindex [split $word =] 0] objects, which the harness cannot take"
            } else {
                lappend names $word
            }
        }
        return "\[get_clocks {$names}\]"
    }
    proc translate::finder {kind args} {
        set patterns [lindex $args end]
        return [lmap pattern $patterns { string cat $kind= $pattern }]
    }

    # An object in the harness for a view, as a command that finds it, or "" where the model holds it
    proc translate::target {object role view} {
        regexp {^([a-z]+)=(.*)$} $object -> kind name
        switch $kind {
            clock { return "\[get_clocks {$name}\]" }
            libcell { return "\[get_lib_cells {$name}\]" }
            pin - cell - net {
                if {$view eq "model"} { return "" }
                set command [dict get {pin get_pins cell get_cells net get_nets} $kind]
                return "\[$command {u_dut/$name}\]"
            }
            port {
                set kind [dict get $::port_kind $name]
                # A clock's source is the block's port and the harness flops' port
                if {$kind eq "clock" && $role eq "source"} { return "\[get_ports {$name ${name}_flops}\]" }
                if {$kind in {clock held}} { return "\[get_ports {$name}\]" }
                set direction [get_property [get_ports $name] direction]
                switch $role {
                    from {
                        if {$direction ne "input"} { error "-from names output $name" }
                        return "\[get_cells {[dict get $::port_flop $name]}\]"
                    }
                    to {
                        if {$direction ne "output"} { error "-to names input $name" }
                        return "\[get_pins {[dict get $::port_flop $name]/D}\]"
                    }
                    default { return "\[get_pins {u_dut/$name}\]" }
                }
            }
        }
    }

    # Write a command with its objects taken to the harness, for both views
    proc translate::emit {line command options objects_role objects} {
        variable flat
        variable model
        variable notes
        foreach view {flat model} {
            set words [list $command]
            set absorbed 0
            foreach {option value} $options {
                if {[regexp {^-(rise_|fall_)?(from|to|through)$} $option -> edge role]} {
                    set targets {}
                    foreach object [objects $value] {
                        set target [target $object $role $view]
                        if {$target eq ""} { set absorbed 1 } else { lappend targets $target }
                    }
                    lappend words $option "\[list [join $targets { }]\]"
                } elseif {$value eq ""} {
                    lappend words $option
                } else {
                    lappend words $option [list $value]
                }
            }
            set targets {}
            foreach object [objects $objects] {
                set target [target $object $objects_role $view]
                if {$target eq ""} { set absorbed 1 } else { lappend targets $target }
            }
            if {$targets ne ""} { lappend words "\[list [join $targets { }]\]" }
            if {$absorbed} {
                lappend notes "model holds: $line"
                continue
            }
            lappend $view [join $words " "]
        }
    }

    # Split a command's words into options, with or without a value, and trailing objects
    proc translate::parse {words flags} {
        set options {}
        set rest {}
        for {set index 0} {$index < [llength $words]} {incr index} {
            set word [lindex $words $index]
            if {[string index $word 0] eq "-" && ![string is double $word]} {
                if {$word in $flags} {
                    lappend options $word ""
                } else {
                    incr index
                    lappend options $word [lindex $words $index]
                }
            } else {
                lappend rest $word
            }
        }
        return [list $options $rest]
    }

    proc translate::command {name words} {
        variable notes
        set line [string trim "$name $words"]
        switch $name {
            current_design - group_path { return }
            set_input_delay - set_output_delay - set_load - set_driving_cell - set_input_transition
                - set_max_transition - set_max_capacitance - set_max_fanout - set_fanout_load {
                lappend notes "replaced by the harness: $line"
                return
            }
            create_clock {
                lassign [parse $words {-add}] options rest
                emit $line create_clock $options source [objects {*}$rest]
            }
            set_clock_uncertainty - set_clock_latency - set_clock_transition - set_propagated_clock {
                lassign [parse $words {-setup -hold -rise -fall -min -max -source -early -late}] options rest
                set command [list $name]
                foreach {option value} $options {
                    lappend command $option
                    if {$value ne ""} { lappend command [clocks $value $line] }
                }
                foreach word $rest {
                    lappend command [expr {[string is double -strict $word] ? $word : [clocks $word $line]}]
                }
                foreach view {flat model} { lappend translate::$view [join $command " "] }
            }
            set_clock_groups {
                lassign [parse $words {-asynchronous -logically_exclusive -physically_exclusive -allow_paths}] options rest
                set command [list $name]
                foreach {option value} $options {
                    lappend command $option
                    if {$option eq "-group"} {
                        lappend command [clocks $value $line]
                    } elseif {$value ne ""} {
                        lappend command [list $value]
                    }
                }
                foreach view {flat model} { lappend translate::$view [join $command " "] }
            }
            set_timing_derate {
                lassign [parse $words {-early -late -rise -fall -clock -data -net_delay -cell_delay -cell_check}] options rest
                set value [lindex $rest 0]
                emit $line "set_timing_derate [dict keys $options] $value" {} through [objects {*}[lrange $rest 1 end]]
            }
            set_case_analysis {
                emit $line "set_case_analysis [lindex $words 0]" {} through [objects {*}[lrange $words 1 end]]
            }
            set_disable_timing {
                lassign [parse $words {}] options rest
                emit $line set_disable_timing $options through [objects {*}$rest]
            }
            set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
                lassign [parse $words {-setup -hold -rise -fall -ignore_clock_latency -start -end -reset_path}] options rest
                set value [expr {$name eq "set_false_path" ? "" : [lindex $rest 0]}]
                emit $line [string trim "$name $value"] $options through {}
            }
            default {
                error "cannot take '$line' to the harness"
            }
        }
        lappend notes "taken to the harness: $line"
    }

    set interpreter [interp create]
    foreach {finder kind} {get_ports port get_pins pin get_cells cell get_clocks clock get_lib_cells libcell get_nets net} {
        interp alias $interpreter $finder {} translate::finder $kind
    }
    foreach name {current_design group_path set_input_delay set_output_delay set_load set_driving_cell set_input_transition
            set_max_transition set_max_capacitance set_max_fanout set_fanout_load create_clock set_clock_uncertainty set_clock_groups
            set_clock_latency set_clock_transition set_propagated_clock set_timing_derate set_case_analysis set_disable_timing
            set_false_path set_max_delay set_min_delay set_multicycle_path} {
        interp alias $interpreter $name {} apply {{name args} { translate::command $name $args }} $name
    }
    # Any other command of the resolved constraints stops the check
    interp alias $interpreter unknown {} apply {{args} { error "cannot take '$args' to the harness" }}
    set file [open $resolved]
    set text [read $file]
    close $file
    $interpreter eval $text
    interp delete $interpreter

    foreach view {flat model} {
        set file [open $out/${mode}_harness_$view.sdc.partial w]
        puts $file "# $block $mode constraints taken to the harness for the $view view, from $sdc"
        foreach line [set translate::$view] { puts $file $line }
        puts $file "set_propagated_clock \[all_clocks\]"
        close $file
        file rename -force $out/${mode}_harness_$view.sdc.partial $out/${mode}_harness_$view.sdc
    }
    set file [open $out/${mode}_translation.txt w]
    foreach line $translate::notes { puts $file $line }
    close $file

    set counts {}
    dict for {name kind} $port_kind { dict incr counts $kind }
    puts "view check: $block $mode ports: [join [lmap {kind count} $counts { string cat "$count $kind" }] {, }]"
    set tally {}
    foreach line $translate::notes {
        regexp {^([^:]+): (\S+)} $line -> what command
        dict incr tally "$what: $command"
    }
    dict for {what count} $tally { puts "view check: $block $mode $what ($count)" }
    foreach line $translate::notes {
        if {[string match "model holds:*" $line]} { puts "view check: $block $mode $line" }
    }
    puts "view check: wrote $out/${mode}_harness.v and its constraints in [expr {[clock seconds] - $started}] s"
} message]} {
    puts "VIEW CHECK FAIL: $block $mode harness: $message"
    exit 1
}
