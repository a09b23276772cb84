# Clock tree to the clock gates

# Registers and bank clock pins that a net drives, and the clock gates on it
proc gate_tree_loads {net} {
    set registers {}
    set banks {}
    set gates {}
    set others {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            lappend banks $iterm
        } elseif {[string match ICG* [$master getName]]} {
            lappend gates $iterm
        } elseif {[$master isSequential]} {
            lappend registers $iterm
        } else {
            lappend others $iterm
        }
    }
    return [list $registers $banks $gates $others]
}

# Split pins into groups of at most size and at most span across (half perimeter, um), halving each
# group across its longer side
proc gate_tree_bisect {iterms size span} {
    set xs {}
    set ys {}
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        lappend points [list $iterm $x $y]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $size && [ord::dbu_to_microns [expr {$width + $height}]] <= $span} {
        return [list $iterms]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $points]
    # Cut at a multiple of size, so no group ends far under it
    set groups [expr {max(2, ([llength $iterms] + $size - 1) / $size)}]
    set half [expr {max(1, (($groups + 1) / 2) * ([llength $iterms] / $groups))}]
    set first [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
    set second [lmap point [lrange $sorted $half end] {lindex $point 0}]
    return [concat [gate_tree_bisect $first $size $span] [gate_tree_bisect $second $size $span]]
}

proc gate_tree_centre {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {int($sx / [llength $iterms])}] [expr {int($sy / [llength $iterms])}]]
}

# A master for a leaf gate with this many register loads, from the list of {most_loads master} pairs
proc gate_tree_master {loads sizes} {
    foreach {limit name} $sizes {
        if {$loads <= $limit} { return $name }
    }
    return [lindex $sizes end]
}

# Make a copy of a clock gate with the same clock, enable and test enable, driving a new net
proc gate_tree_copy {gate master_name name} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    return $copy
}

proc gate_tree_move {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc gate_tree_place {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
}

# Clone and size the leaf gates. A gate that drives both gates and registers gives its registers to a
# copy of itself first, so that every gate is either a leaf or drives gates alone. Returns the leaf
# gates made or kept.
proc split_leaf_gates {size span sizes bank_master} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
    }
    set leaves {}
    set made 0
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        lassign [gate_tree_loads $net] registers banks inner others
        if {[llength $others] > 0} {
            utl::error FLW 40 "[$gate getName] drives [llength $others] pins that are neither registers, banks nor gates"
        }
        if {[llength $registers] + [llength $banks] == 0} {
            if {[llength $inner] > 0} { lappend ::gate_tree_nets $net }
            continue
        }
        if {[llength $inner] > 0} {
            # A gate of gates: its registers go to one copy beside it, whose net gets a tree
            lappend ::gate_tree_nets $net
            if {[llength $registers] > 0} {
                set copy [gate_tree_copy $gate [[$gate getMaster] getName] [$gate getName]_registers]
                gate_tree_move $registers [[$copy findITerm GCLK] getNet]
                lassign [$gate getLocation] x y
                gate_tree_place $copy [expr {$x + [[$gate getMaster] getWidth]}] $y
                lappend ::gate_tree_roots $copy
                lappend ::gate_tree_nets [[$copy findITerm GCLK] getNet]
                incr made
            }
            set groups {}
        } else {
            set groups [gate_tree_bisect $registers $size $span]
        }
        set index 0
        foreach group $groups {
            if {$index == 0} {
                set leaf $gate
                $leaf swapMaster [[ord::get_db] findMaster [gate_tree_master [llength $group] $sizes]]
            } else {
                set leaf [gate_tree_copy $gate [gate_tree_master [llength $group] $sizes] [$gate getName]_leaf$index]
                gate_tree_move $group [[$leaf findITerm GCLK] getNet]
                incr made
            }
            gate_tree_place $leaf {*}[gate_tree_centre $group]
            lappend leaves $leaf
            incr index
        }
        # Each bank clock pin on a copy beside it
        foreach bank $banks {
            set leaf [gate_tree_copy $gate $bank_master [$gate getName]_bank$index]
            gate_tree_move [list $bank] [[$leaf findITerm GCLK] getNet]
            lassign [$bank getAvgXY] found x y
            set box [[$bank getInst] getBBox]
            set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - [ord::microns_to_dbu 3.0] \
                - [[$leaf getMaster] getWidth] : [$box xMax] + [ord::microns_to_dbu 3.0]}]
            gate_tree_place $leaf $x $y
            lappend leaves $leaf
            incr made
            incr index
        }
    }
    puts "Leaf gates: [llength $leaves], $made of them new copies"
    return $leaves
}

# Give the registers on the clock port's own net a buffer beside the pin, and move the gates that the
# port drives there too, so that the port net is short and every branch starts at the pin
proc split_port_net {clock_port buffer_master gate_master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $clock_port]
    set net [$bterm getNet]
    lassign [gate_tree_loads $net] registers banks gates others
    if {[llength $banks] + [llength $others] > 0} {
        utl::error FLW 41 "the clock port drives banks or other pins; the gate tree expects registers and gates"
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set die [$block getDieArea]
    set inward [expr {$pin_x > ([$die xMin] + [$die xMax]) / 2 ? -1 : 1}]
    set offset 2.0
    foreach gate_pin $gates {
        set gate [$gate_pin getInst]
        $gate swapMaster [[ord::get_db] findMaster $gate_master]
        lappend ::gate_tree_roots $gate
        set x [expr {$pin_x + $inward * [ord::microns_to_dbu $offset] - ($inward < 0 ? [[$gate getMaster] getWidth] : 0)}]
        gate_tree_place $gate $x $pin_y
        set offset [expr {$offset + 1.0}]
    }
    if {[llength $registers] > 0} {
        set name clkbuf_port_registers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
        gate_tree_move $registers $buffer_net
        set x [expr {$pin_x + $inward * [ord::microns_to_dbu $offset] - ($inward < 0 ? [[$buffer getMaster] getWidth] : 0)}]
        gate_tree_place $buffer $x $pin_y
        lappend ::gate_tree_roots $buffer
        lappend ::gate_tree_nets $buffer_net
    }
}

# Register and bank clock pins below a net, through buffers, inverters and clock gates
proc gate_tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            } elseif {[regexp {^(BUF|INV|HB|ICG)} [$master getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $sinks
}

proc gate_tree_mean {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

# Delay the branches whose registers' mean arrival runs early against the latest branch's, one buffer
# at a time ahead of the branch's root cell, until the next buffer would overshoot. Each branch root is
# the cell that drives a net of the tree from beside the clock pin. Offsets give a branch's target
# against the latest mean, in ps, by the name of its root cell.
proc balance_gate_tree {nets buffer_master offsets} {
    set block [ord::get_db_block]
    set branches {}
    foreach net $nets {
        set root [[$net getFirstOutput] getInst]
        set input [expr {[$root findITerm CLK] ne "NULL" ? [$root findITerm CLK] : [$root findITerm A]}]
        # A gate that drives gates is balanced with its own registers' copy
        dict set branches [$root getName] [list $root $input [gate_tree_sinks $net]]
    }
    estimate_parasitics -placement
    set means [dict create]
    dict for {name branch} $branches {
        lassign $branch root input sinks
        if {[llength $sinks] == 0} { continue }
        dict set means $name [gate_tree_mean $sinks]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set count 0
    dict for {name branch} $branches {
        if {![dict exists $means $name]} { continue }
        lassign $branch root input sinks
        set mean [dict get $means $name]
        set goal [expr {$target + ([dict exists $offsets $name] ? [dict get $offsets $name] : 0.0)}]
        puts [format "Gate tree branch %s: %d sinks, mean %.1f ps against %.1f ps" $name [llength $sinks] $mean $goal]
        while {1} {
            set feed [$input getNet]
            set buffer_name clkdelay_${count}
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $buffer_name]
            set delay_net [odb::dbNet_create $block ${buffer_name}_net]
            $delay_net setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $delay_net
            $input disconnect
            $input connect $delay_net
            lassign [$root getLocation] x y
            gate_tree_place $buffer $x $y
            estimate_parasitics -placement
            set delayed [gate_tree_mean $sinks]
            if {abs($delayed - $goal) < abs($mean - $goal)} {
                puts [format "  %s: mean %.1f ps" $buffer_name $delayed]
                set mean $delayed
                incr count
                continue
            }
            # Take the last buffer out again
            $input disconnect
            $input connect $feed
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $delay_net
            estimate_parasitics -placement
            break
        }
    }
    puts "Gate tree: $count delay buffers"
}

# Hold the cells at the roots of the tree beside the clock pin while the tree builder runs, since it
# moves a gate that drives a net it builds to the centre of that net's sinks
proc lock_gate_tree_roots {status} {
    foreach inst $::gate_tree_roots { $inst setPlacementStatus $status }
}
