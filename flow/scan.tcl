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
