# Early and late boundary timing for a timing view

# Write the slack of each input with a zero input delay, with and without the derates, and the early and
# late arrival of each output without them. write_timing_model leaves out the derates, so its setup and
# hold arcs lack the on-chip variation that flat timing applies inside the block. It also writes one
# clock-to-output arc, the late one, which the parent then uses for hold too. view_arcs.py corrects the
# model from this table.
proc write_view_arcs {path} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
    }
    set stream [open $path.partial w]
    puts $stream "# quantity\tport\tclock\tclock port\tcheck\ttransition\tderate\tps"
    set rows 0

    # Time the inputs from each clock in turn, first with the derates and then without
    foreach derate {derated underated} {
        if {$derate eq "underated"} { unset_timing_derate }
        foreach clock [all_clocks] {
            unset_input_delay $inputs
            set_input_delay 0 -clock $clock $inputs
            foreach port $inputs {
                foreach check {max min} {
                    foreach transition {rise fall} {
                        set slack [get_property $port slack_${check}_$transition]
                        if {abs($slack) > 1e6} { continue }
                        puts $stream [format "slack\t%s\t%s\t%s\t%s\t%s\t%s\t%.4f" [get_full_name $port] [get_name $clock] \
                            [get_full_name [lindex [get_property $clock sources] 0]] \
                            [expr {$check eq "max" ? "setup" : "hold"}] $transition $derate $slack]
                        incr rows
                    }
                }
            }
        }
    }

    # Take the outputs' early and late arrival without the derates
    foreach port [all_outputs] {
        foreach transition {rise fall} {
            foreach delay {max min} {
                set end [find_timing_paths -${transition}_to $port -path_delay $delay]
                if {$end eq ""} { continue }
                set clock [get_property $end startpoint_clock]
                if {$clock eq ""} { continue }
                puts $stream [format "arrival\t%s\t%s\t%s\t%s\t%s\tunderated\t%.4f" [get_full_name $port] [get_name $clock] \
                    [get_full_name [lindex [get_property $clock sources] 0]] \
                    $delay $transition [expr {[$end data_arrival_time] * 1e12}]]
                incr rows
            }
        }
    }
    close $stream
    file rename -force $path.partial $path
    puts "Wrote $rows boundary rows to $path"
}
