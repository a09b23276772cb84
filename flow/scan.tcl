# Scan insertion

# Replace each DFFHQN with the SDFH of the same drive and threshold voltage
proc scan_swap_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} { continue }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            utl::error FLW 20 "no scan flop for $master_name"
        }

        # The masters differ in pins, so the flop is rebuilt under its own name
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        [$inst findITerm SE] connect $enable_net
        incr swapped
    }
    puts "Scan: $swapped flops swapped to SDFH, SE on $enable_port"
    return $swapped
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Remove a net that drives nothing, with the cells that only drove it, such as a tie behind a buffer
proc remove_dead_logic {net} {
    if {[llength [$net getBTerms]] > 0} { return }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        puts "Scan: removed [$inst getName] ([[$inst getMaster] getName]), which drove only [$net getName]"
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_logic $input
    }
}

# Stitch chains by location: equal stripes from south to north, each walked as a serpentine
proc scan_stitch_chains {chain_count in_port out_port serpentine_pitch} {
    set block [ord::get_db_block]
    set flops [scan_flops]
    set core [$block getCoreArea]
    set pitch [ord::microns_to_dbu $serpentine_pitch]

    # Sort flops by height and cut into stripes of equal length
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 2 $placed]
    set total [llength $placed]

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set stripe [lrange $placed $first $last]

        # Order the stripe in rows of the serpentine pitch, alternating direction, from the east edge
        set keyed {}
        foreach entry $stripe {
            lassign $entry inst x y
            set row [expr {($y - [$core yMin]) / $pitch}]
            set along [expr {$row % 2 == 0 ? -$x : $x}]
            lappend keyed [list $inst $row $along [[[$inst findITerm CLK] getNet] getName]]
        }
        set ordered [lsort -integer -index 2 $keyed]
        set ordered [lsort -integer -index 1 $ordered]

        # Walk one gated clock at a time, in the order the serpentine first meets them. A chain that
        # changed branch at every other flop needed about 2,300 hold buffers on its scan inputs,
        # because each change of branch puts up to 40 ps of skew across a path with no logic.
        set branch_rank [dict create]
        foreach entry $ordered {
            set clock_net [lindex $entry 3]
            if {![dict exists $branch_rank $clock_net]} { dict set branch_rank $clock_net [dict size $branch_rank] }
        }
        set ordered [lsort -integer -index 4 [lmap entry $ordered {linsert $entry end [dict get $branch_rank [lindex $entry 3]]}]]

        # Connect scan-in, each QN to the next SI, and the last QN to scan-out
        set in_term [lindex [port_bits $in_port] $chain]
        set out_term [lindex [port_bits $out_port] $chain]
        set previous [$in_term getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$in_term getName]]
            $in_term connect $previous
        }
        foreach entry $ordered {
            set inst [lindex $entry 0]
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $previous
            set previous [output_net $inst QN]
        }
        set old [$out_term getNet]
        if {$old ne "NULL"} {
            $out_term disconnect
            remove_dead_logic $old
        }
        $out_term connect $previous
        puts "Scan chain $chain: [llength $ordered] flops on [dict size $branch_rank] gated clocks"
    }
}

# Net that a chain's next scan input hangs on, from a net, through buffers
proc scan_next_input {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

# Load of the chain's last flop that leads to the scan output port
proc scan_tail_input {net out_term} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[lsearch -exact [$net getBTerms] $out_term] >= 0} { return $out_term }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { continue }
            set output [[$inst findITerm Y] getNet]
            if {[lsearch -exact [$output getBTerms] $out_term] >= 0} { return $iterm }
            lappend nets $output
        }
    }
    return ""
}

# Reorder each stitched chain so that the flops behind one clock net follow each other, keeping its
# flops, its first scan input's net and its output port's buffer. The clock gates are copied by cluster
# after the chains are stitched, and a chain that passes between two copies of a gate needs hold
# buffers where it does.
proc scan_group_chains {in_port out_port} {
    set block [ord::get_db_block]
    set in_terms [port_bits $in_port]
    set out_terms [port_bits $out_port]
    set old_nets {}
    set moved 0
    for {set chain 0} {$chain < [llength $in_terms]} {incr chain} {
        # Walk the chain
        set head [[lindex $in_terms $chain] getNet]
        set out_term [lindex $out_terms $chain]
        set flops {}
        set seen [dict create]
        set net $head
        while {1} {
            set si [scan_next_input $net]
            if {$si eq ""} { break }
            set inst [$si getInst]
            if {[dict exists $seen [$inst getName]]} {
                utl::error FLW 42 "scan chain $chain loops at [$inst getName]"
            }
            dict set seen [$inst getName] 1
            if {[llength $flops] == 0} { set head [$si getNet] }
            lappend flops $inst
            set net [[$inst findITerm QN] getNet]
        }
        set tail [scan_tail_input $net $out_term]
        if {[llength $flops] == 0 || $tail eq ""} {
            utl::error FLW 43 "scan chain $chain: no flops, or no path from its last flop to [$out_term getName]"
        }

        # Group by clock net, in the order the chain first meets each
        set rank [dict create]
        set keyed {}
        set index 0
        foreach inst $flops {
            set clock [[[$inst findITerm CLK] getNet] getName]
            if {![dict exists $rank $clock]} { dict set rank $clock [dict size $rank] }
            lappend keyed [list $inst [dict get $rank $clock] $index]
            incr index
        }
        set ordered [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]

        # Reconnect the scan inputs and the output port's buffer
        set previous $head
        foreach inst $ordered {
            set si [$inst findITerm SI]
            if {[$si getNet] ne $previous} {
                lappend old_nets [[$si getNet] getName]
                $si disconnect
                $si connect $previous
                incr moved
            }
            set previous [[$inst findITerm QN] getNet]
        }
        set tail_net [$tail getNet]
        if {$tail_net ne $previous} {
            lappend old_nets [$tail_net getName]
            $tail disconnect
            $tail connect $previous
        }
        puts "Scan chain $chain: [llength $ordered] flops on [dict size $rank] clock nets"
    }

    # Drop buffers that fed only a scan input that moved
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { remove_dead_logic $net }
    }
    puts "Scan: $moved scan inputs moved"
}
