# Layout shapes and connectivity for the picture

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_SHAPES) w]
puts "Picture: reading [$block getName] from $::env(PICTURE_DB)"

proc corners {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write the outline and the rows
puts $out "design [$block getName] [$block getDefUnits]"
puts $out "die [corners [$block getDieArea]]"
foreach row [$block getRows] {
    puts $out "row [corners [$row getBBox]]"
}

# Write the macros and the standard cells, leaving out taps, end caps, fill and decaps
set physical {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
set cell_count 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $out "macro [$inst getName] [$master getName] [corners [$inst getBBox]]"
        continue
    }
    if {[$master getType] in $physical || [string match -nocase {*FILLER*} [$master getName]]
            || [string match DECAP* [$master getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set kind [expr {[$master isSequential] ? "flop" : "logic"}]
    puts $out "cell [$inst getName] [$master getName] $kind [corners [$inst getBBox]]"
    incr cell_count
}

# Write each signal net as its driver and its data loads, without clock pins, so that logic can be
# traced to the flops it feeds
set net_count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "OUTPUT"} {
            set driver [[$iterm getInst] getName]
        } elseif {[$mterm getSigType] ne "CLOCK"} {
            lappend loads [[$iterm getInst] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver "port:[$bterm getName]"
        } else {
            lappend loads "port:[$bterm getName]"
        }
    }
    if {$driver ne "" && [llength $loads] > 0} {
        puts $out "net $driver [join $loads]"
        incr net_count
    }
}

# Write the signal pins
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "pin [$bterm getName] [[$box getTechLayer] getName] [corners $box]"
            incr pin_count
        }
    }
}
close $out
puts "Picture: $cell_count cells, $net_count nets, $pin_count pin shapes in $::env(PICTURE_SHAPES)"

# Stop on a database whose cells are not all placed, since the picture would leave them out
if {$unplaced > 0} {
    file delete $::env(PICTURE_SHAPES)
    error "Picture: $unplaced standard cells of $::env(PICTURE_DB) are not placed"
}
