# Top clock balance stage

source flow/common.tcl
source flow/mir_top/setup.tcl
source flow/mir_top/timing.tcl
source flow/mir_top/eco_route.tcl
set balance_step $::env(BALANCE_STEP)
if {$balance_step ni {find apply}} { utl::error FLW 140 "BALANCE_STEP is '$balance_step', not find or apply" }
stage_begin balance_$balance_step

# The tree stage chooses each slice pin's delay chain on placement estimates. On the first release 1.4
# top the routed balance lay up to 14 ps from the tree stage's figure at one slice, and the global
# route's estimate was up to 19 ps off, so the chains are chosen again here on the extracted wires. A
# slice more than balance_guard ps from the top's registers at SS or FF gets a new chain, which leaves
# 10 ps of the plan's 30 ps for the route of the changed nets. The stage stops if no chain brings a
# slice within balance_limit ps.
set balance_guard 20.0
set balance_limit 25.0
# The buffer next to the slice's clock pin drives the pin's 6.3 fF, and the slice's views were written
# with a 24 ps edge at the pin at SS. On the release 1.4 top a BUFx4 of LVT gave 28 to 29 ps there, and a
# BUFx5, a BUFx4f or a BUFx4 of SLVT 24 to 26 ps, so the last buffer is one of these four. A buffer
# inside the chain may be any of the sizes below in either threshold voltage. On that top they gave
# from 14 ps less to 2 ps more delay at SS than a BUFx4 of LVT, and the SLVT ones less delay at SS
# against FF.
set last_masters {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_SL}
set inner_masters {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f} {
    foreach vt {L SL} { lappend inner_masters ${size}_ASAP7_75t_$vt }
}
set chain_buffer BUFx4_ASAP7_75t_L
# A chain grows or shrinks by at most this many buffers at the pin. Its first buffer stays, and changes
# only to its twin of the other threshold voltage, which has the same footprint, because its input net
# is a leaf of the tree. With a BUFx6f there, that leaf was routed again on the release 1.4 top and kept
# 7 shorts after every repair pass.
set chain_change_max 2

read_corner_views $cts_corners
read_db $build_dir/5_route.odb
set_top_parasitics
set block [ord::get_db_block]

# Extract the routed wires in the find session, which writes no database, because extraction drops the
# router's patches from the database that it reads
set spef $build_dir/reports/5_2_balance_start.spef
set edits $build_dir/reports/5_2_balance_edits.tcl
if {$balance_step eq "find"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}
foreach corner $cts_corners {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints [dict get $sdc_files func]
free_test_inputs $test_inputs $core_clock
set_propagated_clock [all_clocks]
time_test_inputs_from_tree $test_inputs
report_corner_slack "Before the balance"

# The delay buffers between the tree and a slice's clock pin, from the tree's side. The tree stage
# names them after the slice (flow/mir_top/stage_cts.tcl).
proc delay_chain {slice} {
    set block [ord::get_db_block]
    set base [regsub -all {[^A-Za-z0-9_]} $slice _]
    set net [[[$block findInst $slice] findITerm clk] getNet]
    set chain {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { break }
        set inst [$driver getInst]
        if {![string match ${base}_clock_delay_* [$inst getName]]} { break }
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} { incr sinks }
        }
        if {$sinks != 1} {
            utl::error FLW 141 "[$net getName] in the clock delay chain of $slice has $sinks sinks, not one"
        }
        set chain [linsert $chain 0 $inst]
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# Take the buffer next to the pin out, and give the pin the buffer's input net
proc chain_remove_last {slice} {
    set block [ord::get_db_block]
    set pin [[$block findInst $slice] findITerm clk]
    set last [lindex [delay_chain $slice] end]
    set feed [[$last findITerm A] getNet]
    set delayed [[$last findITerm Y] getNet]
    $pin disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $delayed
    $pin connect $feed
}

# Put a buffer in front of the pin, at the pin, for the legalizer to move
proc chain_add {slice master} {
    set block [ord::get_db_block]
    set base [regsub -all {[^A-Za-z0-9_]} $slice _]
    set pin [[$block findInst $slice] findITerm clk]
    set index 0
    while {[$block findInst ${base}_clock_delay_$index] ne "NULL" || [$block findNet ${base}_clock_delayed_$index] ne "NULL"} {
        incr index
    }
    set feed [$pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${base}_clock_delay_$index]
    set delayed [odb::dbNet_create $block ${base}_clock_delayed_$index]
    $delayed setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $delayed
    $pin connect $delayed
    lassign [$pin getAvgXY] found pin_x pin_y
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
}

# Give a slice's chain these masters, from the tree's side: shorten or lengthen it at the pin, then swap
# each buffer whose master differs
proc set_chain {slice masters} {
    while {[llength [delay_chain $slice]] > [llength $masters]} { chain_remove_last $slice }
    while {[llength [delay_chain $slice]] < [llength $masters]} { chain_add $slice $::chain_buffer }
    foreach inst [delay_chain $slice] master $masters {
        if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [[ord::get_db] findMaster $master] }
    }
}

# Masters with one footprint, which differ only in threshold voltage
proc twin_masters {master} {
    set stem [regsub {_ASAP7_75t_(L|SL)$} $master {}]
    return [list ${stem}_ASAP7_75t_L ${stem}_ASAP7_75t_SL]
}

proc same_footprint {first second} {
    return [expr {[lindex [twin_masters $first] 0] eq [lindex [twin_masters $second] 0]}]
}

proc chain_masters {slice} {
    return [lmap inst [delay_chain $slice] { [$inst getMaster] getName }]
}

set slices [lsort [lmap inst [get_cells -filter "ref_name == mir_slice"] { get_full_name $inst }]]
set top_mean [dict create]
set slice_mean [dict create]
foreach corner $cts_corners {
    dict set top_mean $corner [top_register_mean $core_clock $corner]
    dict set slice_mean $corner [slice_register_mean $corner]
}

# The top registers' mean less the slice registers' mean at each corner, the clock report's terms
proc slice_balance {slice} {
    set offsets {}
    foreach corner $::cts_corners {
        lappend offsets [expr {[dict get $::top_mean $corner] - [clock_pin_arrival $slice/clk $corner] \
            - [dict get $::slice_mean $corner]}]
    }
    return $offsets
}

proc balance_cost {offsets} {
    return [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
}

# Buffers that a chain of these masters changes against the original chain
proc chain_edits {original masters} {
    set edits [expr {abs([llength $masters] - [llength $original])}]
    foreach old $original new $masters {
        if {$old ne "" && $new ne "" && $old ne $new} { incr edits }
    }
    return $edits
}

if {$balance_step eq "find"} {
    set chosen [dict create]
    foreach slice $slices {
        set original [chain_masters $slice]
        set offsets [slice_balance $slice]
        set cost [balance_cost $offsets]
        puts [format "Balance: %s, chain %s, top less slice %s ps" $slice [join $original] \
            [join [lmap corner $cts_corners offset $offsets { format "%s %+.1f" $corner $offset }] ", "]]
        if {$cost <= $balance_guard} { continue }

        # Try every length within reach, with the buffer before the last from the inner list and the last
        # from its own list, the others as they stand or as the chain buffer where new
        set length [llength $original]
        set shortest [expr {max(min($length, 1), $length - $chain_change_max)}]
        set tried {}
        for {set count $shortest} {$count <= $length + $chain_change_max} {incr count} {
            set fixed {}
            for {set index 0} {$index < $count - 2} {incr index} {
                lappend fixed [expr {$index < $length ? [lindex $original $index] : $chain_buffer}]
            }
            set tunings [expr {$count >= 2 ? $inner_masters : [list {}]}]
            set lasts [expr {$count >= 1 ? $last_masters : [list {}]}]
            if {$length >= 1 && $count == 2} { set tunings [twin_masters [lindex $original 0]] }
            if {$length >= 1 && $count == 1} { set lasts [twin_masters [lindex $original 0]] }
            foreach tuning $tunings {
                foreach last $lasts {
                    set masters [concat $fixed [expr {$tuning eq "" ? {} : [list $tuning]}] \
                        [expr {$last eq "" ? {} : [list $last]}]]
                    set_chain $slice $masters
                    set trial [slice_balance $slice]
                    lappend tried [list [balance_cost $trial] [chain_edits $original $masters] $masters $trial]
                }
            }
        }

        # Take the fewest edits among the chains within 1 ps of the best
        set best [lindex [lsort -real -index 0 $tried] 0 0]
        set near {}
        foreach trial $tried {
            if {[lindex $trial 0] <= $best + 1.0} { lappend near $trial }
        }
        set pick [lindex [lsort -integer -index 1 [lsort -real -index 0 $near]] 0]
        lassign $pick pick_cost pick_edits pick_masters pick_offsets
        puts [format "Balance: %s, %d chains tried, best %.1f ps, chosen %s (%d edits), top less slice %s ps" \
            $slice [llength $tried] $best [join $pick_masters] $pick_edits \
            [join [lmap corner $cts_corners offset $pick_offsets { format "%s %+.1f" $corner $offset }] ", "]]
        if {$pick_cost > $balance_limit} {
            utl::error FLW 142 [format "no delay chain brings %s within %.0f ps of the top's registers (best %.1f ps)" \
                $slice $balance_limit $pick_cost]
        }
        set_chain $slice $pick_masters
        dict set chosen $slice $pick_masters
    }

    # Show the balance and the slack with the chosen chains, whose changed nets have no extracted wires
    report_clock_balance
    report_corner_slack "With the chosen chains"
    set file [open $edits w]
    puts $file [list set balance_chains $chosen]
    close $file
    puts "Balance: [dict size $chosen] chains to change, wrote $edits"
    stage_end
    exit
}

# Apply the chains. Every placed cell is locked but the chain buffers that change, and the wires come
# off each net whose pins change.
source $edits
if {[dict size $balance_chains] > 0} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    set touched {}
    dict for {slice masters} $balance_chains {
        set before [lmap inst [delay_chain $slice] { list [$inst getName] [[$inst getMaster] getName] }]
        set_chain $slice $masters
        set chain [delay_chain $slice]
        foreach inst $chain {
            set was [lsearch -inline -index 0 $before [$inst getName]]
            if {$was ne "" && [same_footprint [lindex $was 1] [[$inst getMaster] getName]]} { continue }
            # A new or resized buffer moves, and the nets on both its pins are routed again
            $inst setPlacementStatus PLACED
            foreach terminal {A Y} { lappend touched [[[$inst findITerm $terminal] getNet] getName] }
        }
        # The pin's net changes where the chain is shorter
        lappend touched [[[[$block findInst $slice] findITerm clk] getNet] getName]
        puts "Balance: $slice chain [join [lmap entry $before { lindex $entry 1 }]] to [join $masters]"
    }
    global_connect
    detailed_placement
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    foreach net_name [lsort -unique $touched] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_connect
    global_route -end_incremental
    set fillers [lsort -unique [concat {*}[lmap vt $vt_list {lmap cell $fill_cells {regsub {_[A-Z]+$} $cell _$vt}}]]]
    filler_placement $fillers
    check_placement -verbose
    global_connect

    set drc_report $build_dir/reports/5_2_balance_drc.rpt
    set violations [eco_route $drc_report Balance]
    if {$violations != 0} {
        write_stage $build_dir/5_2_balance_failed.odb
        utl::error FLW 143 "$violations routing violations left after the balance, see $drc_report"
    }
    puts "Balance: [dict size $balance_chains] chains changed, routed with $violations violations"
} else {
    puts "Balance: every slice within $balance_guard ps, no chain changed"
}

check_supplies
write_stage $build_dir/5_2_balance.odb
stage_end
