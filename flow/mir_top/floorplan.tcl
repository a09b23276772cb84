# Top floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Find the one macro of MASTER whose name matches PATTERN
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 42 "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc width_of {inst} { return [ord::dbu_to_microns [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [ord::dbu_to_microns [[$inst getMaster] getHeight]] }

# Size the die from the slices, the spine and the channel
set slices {}
foreach index {0 1 2 3} {
    lappend slices [find_macro mir_slice *slice$index]
}
set slice_width [width_of [lindex $slices 0]]
set slice_height [height_of [lindex $slices 0]]

# Keep one row of margin at the south and north edges, so that the outer rails lie inside the die.
# Start every slice on a multiple of 0.192 um, the common period of the M4 and M6 tracks, so that its
# pins stay on the top's tracks. The channel is what is left, at most channel_max.
set row_height [ord::dbu_to_microns [[$db findMaster $tap_master] getHeight]]
set site_width [ord::dbu_to_microns [[[$db findMaster $tap_master] getSite] getWidth]]
set die_margin $row_height
set south_y [format %.3f [expr {ceil($die_margin / $track_period) * $track_period}]]
set north_y [format %.3f [expr {ceil(($south_y + $slice_height + $channel_min) / $track_period) * $track_period}]]
set channel [expr {$north_y - $south_y - $slice_height}]
if {$channel > $channel_max} {
    utl::error FLW 43 [format "channel of %.3f um is wider than %.1f um" $channel $channel_max]
}

# Round the core up to whole sites and rows
set die_width [format %.3f [expr {ceil((2.0 * $slice_width + $spine_width) / $site_width - 1e-6) * $site_width}]]
set core_height [expr {ceil(($north_y + $slice_height - $die_margin) / $row_height - 1e-6) * $row_height}]
set core_top [format %.3f [expr {$die_margin + $core_height}]]
set die_height [format %.3f [expr {$core_top + $die_margin}]]
set spine_west $slice_width
set spine_east [format %.3f [expr {$die_width - $slice_width}]]
set spine_width [expr {$spine_east - $spine_west}]
puts [format "Floorplan: die %.3f x %.3f um, slices %.3f x %.3f um, spine %.3f um, channels %.3f um" \
    $die_width $die_height $slice_width $slice_height $spine_width $channel]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $die_margin $die_width $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Place the slices with their pin edges on the spine, the west pair as drawn and the east pair mirrored
foreach inst $slices x [list 0 0 $spine_east $spine_east] y [list $south_y $north_y $south_y $north_y] orient {R0 R0 MY MY} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Keep the top's wires off M1 to M5 over the slices, which are the slices' own layers. A routed slice's
# abstract gives its shapes alone, so the router would otherwise thread top nets through the gaps. The
# obstruction stops 1 um inside the outline, which leaves the pins on its edge free.
set tech [ord::get_db_tech]
set margin [ord::microns_to_dbu 1.0]
foreach inst $slices {
    set box [$inst getBBox]
    foreach layer_name {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] [expr {[$box xMin] + $margin}] \
            [expr {[$box yMin] + $margin}] [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]
    }
}

# Stand the ring banks at the north end against the spine's edges, pins facing inward
set ring_west [find_macro fakeram_256x128 *ring0*]
set ring_east [find_macro fakeram_256x128 *ring1*]
set ring_width [width_of $ring_west]
# place_macro lifts a macro by up to one M4 pitch to put its pins on the tracks, so start 0.1 um lower.
set ring_y [expr {$core_top - [height_of $ring_west] - 0.1}]
place_macro -macro_name [$ring_west getName] -location [list [expr {$spine_west + $ring_lane}] $ring_y] -orientation MY
place_macro -macro_name [$ring_east getName] -location [list [expr {$spine_east - $ring_lane - $ring_width}] $ring_y] -orientation R0
$ring_west setPlacementStatus FIRM
$ring_east setPlacementStatus FIRM

# Centre the trigger FIFO in the spine, level with the mean height of the slices' trigger pins
set fifo [find_macro fakeregfile_128x64 *trig_fifo*]
set pin_heights {}
foreach inst $slices {
    foreach iterm [$inst getITerms] {
        if {[string match trig_* [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend pin_heights [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
    }
}
set trigger_y [ord::dbu_to_microns [expr {round([tcl::mathop::+ {*}$pin_heights] / [llength $pin_heights])}]]
set fifo_x [expr {round(($spine_west + $spine_east - [width_of $fifo]) / 2.0 / $site_width) * $site_width}]
set fifo_y [expr {$die_margin + round(($trigger_y - [height_of $fifo] / 2.0 - $die_margin) / $row_height) * $row_height}]
place_macro -macro_name [$fifo getName] -location [list $fifo_x $fifo_y] -orientation R0
$fifo setPlacementStatus FIRM
puts [format "Trigger pins at a mean height of %.3f um, FIFO at %.3f %.3f um" $trigger_y $fifo_x $fifo_y]

# Cut rows around the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid: M1 and M2 rails, M5 and M6 straps in the spine and channels, M7 over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.0

# Add M8 and M9 straps in pairs under the bumps
add_pdn_stripe -grid core -layer M8 -width $upper_width -pitch $upper_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $upper_width -pitch $upper_pitch -offset 1.0

# Connect the layers, with the cut pitches that the kit's via spacing needs above M6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Let the core straps run 0.6 um into the rows' halo above and below each macro. At the full halo they
# stopped one rail short, so the rail next to each ring bank had vias only in the gap between the banks,
# and the cells on it saw the top's worst drop (15 mV).
set halo [list $macro_halo [expr {$macro_halo - 0.6}] $macro_halo [expr {$macro_halo - 0.6}]]

# Strap the SRAMs on M5 from their own edges, so that no core strap ends on a pin strap, and join them to M6
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $macro_masters -halo $halo
add_pdn_stripe -grid srams -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Join the slices' M6 pins from the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $block_masters -halo $halo
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
pdngen

# Free positions for COUNT pins on LAYER along EDGE from START (um), at least STEP um apart on the
# layer's tracks and clear of the supply straps that reach the edge
proc pin_slots {edge layer start step count} {
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set die [$block getDieArea]
    set along_x [expr {$edge in {south north}}]
    set grid [$block findTrackGrid $tech_layer]
    set tracks [lsort -integer -unique [expr {$along_x ? [$grid getGridX] : [$grid getGridY]}]]

    set reach [ord::microns_to_dbu 2.0]
    set clearance [expr {2 * [$tech_layer getPitch]}]
    set blocked {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $tech_layer} { continue }
                switch $edge {
                    south { set near [expr {[$box yMin] < [$die yMin] + $reach}] }
                    north { set near [expr {[$box yMax] > [$die yMax] - $reach}] }
                    west { set near [expr {[$box xMin] < [$die xMin] + $reach}] }
                    east { set near [expr {[$box xMax] > [$die xMax] - $reach}] }
                }
                if {!$near} { continue }
                if {$along_x} {
                    lappend blocked [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]
                } else {
                    lappend blocked [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]
                }
            }
        }
    }

    set slots {}
    set next [ord::microns_to_dbu $start]
    set step_dbu [ord::microns_to_dbu $step]
    foreach track $tracks {
        if {[llength $slots] == $count} { break }
        if {$track < $next} { continue }
        set clear 1
        foreach {low high} $blocked {
            if {$track >= $low && $track <= $high} { set clear 0; break }
        }
        if {$clear} {
            lappend slots $track
            set next [expr {$track + $step_dbu}]
        }
    }
    if {[llength $slots] < $count} {
        utl::error FLW 44 "only [llength $slots] of $count $layer pin positions free on the $edge edge"
    }
    return $slots
}

# Lay GROUPS of pins along EDGE, alternating the two LAYERS, centred between LOW and HIGH (um).
# A first pass measures the row and a second places it.
proc place_pin_groups {edge layers low high groups} {
    set step [dict get $::pin_step $edge]
    set die [[ord::get_db_block] getDieArea]
    set start $low
    foreach pass {measure place} {
        set position $start
        foreach group $groups {
            set count [llength $group]
            set first_count [expr {($count + 1) / 2}]
            set slots [list [pin_slots $edge [lindex $layers 0] $position $step $first_count] \
                [pin_slots $edge [lindex $layers 1] $position $step [expr {$count - $first_count}]]]
            set end 0
            set index -1
            foreach bterm $group {
                incr index
                set side [expr {$index % 2}]
                set coordinate [lindex $slots $side [expr {$index / 2}]]
                set end [expr {max($end, $coordinate)}]
                if {$pass eq "measure"} { continue }
                set layer [lindex $layers $side]
                set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
                set along [ord::dbu_to_microns $coordinate]
                set inset [expr {$::pin_length / 2.0}]
                switch $edge {
                    south { set location [list $along [expr {[ord::dbu_to_microns [$die yMin]] + $inset}]]; set size [list $width $::pin_length] }
                    north { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $inset}]]; set size [list $width $::pin_length] }
                    west { set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $inset}] $along]; set size [list $::pin_length $width] }
                    east { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $inset}] $along]; set size [list $::pin_length $width] }
                }
                place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size $size -force_to_die_boundary
            }
            set position [expr {[ord::dbu_to_microns $end] + $::pin_group_gap}]
        }
        set used [expr {$position - $::pin_group_gap - $start}]
        if {$pass eq "measure"} {
            set start [expr {$low + ($high - $low - $used) / 2.0}]
        } elseif {$start + $used > $high} {
            utl::error FLW 45 [format "$edge pins need %.2f um, more than the %.2f um from %.2f to %.2f" $used [expr {$high - $low}] $low $high]
        }
    }
    set pins [llength [concat {*}$groups]]
    set edge_length [ord::dbu_to_microns [expr {$edge in {south north} ? [$die dx] : [$die dy]}]]
    puts [format "Pins: %d on the %s edge (%.2f um) on %s, over %.2f um from %.2f um, of %.2f um available" \
        $pins $edge $edge_length [join $layers " and "] $used $start [expr {$high - $low}]]
}

# Gather the bits of each port in a list
proc bits {args} {
    set found {}
    foreach bus $args {
        set bterms [port_bits $bus]
        if {[llength $bterms] == 0} {
            utl::error FLW 46 "no port matches $bus"
        }
        lappend found {*}$bterms
    }
    return $found
}

# Place the events under the spine on the south edge, by slice from west to east, so that each pair's
# wires stay on its side. The core clock and reset enter between the pairs, where all four slices and
# the spine's logic are nearest.
set event_groups {}
foreach index {0 1 3 2} {
    set group {}
    foreach side {enq deq} {
        lappend group [lindex [bits evt_${side}_valid] $index]
        lappend group {*}[lrange [bits evt_${side}_data] [expr {64 * $index}] [expr {64 * $index + 63}]]
    }
    lappend event_groups $group
}
set south_groups [linsert $event_groups 2 [bits clk rst_n]]
place_pin_groups south {M5 M7} [expr {$spine_west + $pin_edge_margin}] [expr {$spine_east - $pin_edge_margin}] $south_groups

# Place the mirror stream under the spine on the north edge, between the ring banks
set stream_data [bits mir_data]
set north_groups [list [concat [lrange $stream_data 0 127] [bits mir_valid mir_first mir_last mir_ready] [lrange $stream_data 128 255]]]
place_pin_groups north {M5 M7} [expr {$spine_west + $pin_edge_margin}] [expr {$spine_east - $pin_edge_margin}] $north_groups

# Place the register port at the mouth of the west channel, and the test ports at the mouth of the east one
set channel_low [expr {$south_y + $slice_height + $pin_edge_margin}]
set channel_high [expr {$north_y - $pin_edge_margin}]
place_pin_groups west {M4 M6} $channel_low $channel_high \
    [list [bits reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata]]
place_pin_groups east {M4 M6} $channel_low $channel_high [list [bits test_mode scan_en scan_in scan_out]]

# Stop on a signal port without a pin
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 47 "port [$bterm getName] has no pin"
    }
}
