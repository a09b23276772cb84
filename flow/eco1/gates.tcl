# ECO 1 netlist queries

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Return a net and every net that buffers copy it to
proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} { continue }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend copies [$output getNet] }
            }
        }
    }
    return $copies
}

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
    if {$inst eq "NULL"} { utl::error FLW 301 "no instance $name" }
    return $inst
}

# Return the net ahead of the buffers that drive a clock gate's enable
proc enable_root {gate} {
    set net [[[find_instance $gate.u_icg] findITerm ENA] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Return the ENA pins of every copy of a clock gate: the gates that its enable reaches through buffers
proc gate_enable_pins {gate} {
    set pins {}
    foreach net [buffered_copies [enable_root $gate]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}
