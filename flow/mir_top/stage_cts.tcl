# Top clock tree stage

source flow/common.tcl
source flow/mir_top/setup.tcl
source flow/mir_top/timing.tcl
stage_begin cts

# Read the placement at the slow and the fast corner
read_corner_views $cts_corners
read_db $build_dir/3_place.odb
read_constraints [dict get $sdc_files func]
free_test_inputs $test_inputs $core_clock
set_layer_parasitics
set_dont_use $dont_use_cells

# Upsize each clock gate that drives an SRAM clock pin alone, since an ICGx1 gave the ring bank's 25 fF
# clock pin a 324 ps edge at SS against the Liberty limit of 320 ps
set gate_master [[ord::get_db] findMaster $sram_gate_master]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "mir_slice"} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] eq "POWER" || [$iterm getSigType] eq "GROUND"} { continue }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} { continue }
        if {[llength [$net getITerms]] != 2} { continue }
        set gate [$driver getInst]
        puts "[$gate getName]: [[$gate getMaster] getName] swapped to $sram_gate_master for [$inst getName]/[[$iterm getMTerm] getName]"
        $gate swapMaster $gate_master
    }
}
estimate_parasitics -placement

# Take the SRAM clock pins that share a net with registers off the tree. The tree builder would put them
# on the slices' tree, which it balances against the slices' insertion delay, and clock them far ahead
# of the registers that they talk to. They are hung on the register tree once it is built. An SRAM
# behind a clock gate of its own stays, and its gate is delayed after the tree.
set block [ord::get_db_block]
set sram_clocks {}
set gated_srams {}
foreach master $macro_masters {
    set clock_pins [lsort -unique [lmap pin [get_lib_pins -of_objects [get_lib_cells */$master] -filter "is_clock==1"] {
        get_property $pin name
    }]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} { continue }
        foreach pin $clock_pins {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                utl::error FLW 70 "[$inst getName]/$pin has no clock net"
            }
            set registers 0
            foreach sink [$net getITerms] {
                if {[$sink getIoType] eq "INPUT" && ![[[$sink getInst] getMaster] isBlock]} { incr registers }
            }
            if {$registers == 0} {
                lappend gated_srams $iterm
                continue
            }
            lappend sram_clocks $iterm [$net getName]
            $iterm disconnect
        }
    }
}
puts "SRAM clock pins: [expr {[llength $sram_clocks] / 2}] taken off the tree, [llength $gated_srams] behind their own gates"

# Build the tree. The slices are sinks whose Liberty gives their own insertion delay, and the builder
# delays the register tree to meet them.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
set_propagated_clock [all_clocks]

# Hang each SRAM clock pin on the leaf net of its old net's tree that drives registers and whose driver
# is nearest
proc leaf_nets {net} {
    set leaves {}
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend leaves {*}[leaf_nets [$output getNet]]
            }
        } elseif {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            set drives_register 1
        }
    }
    if {$drives_register} { lappend leaves $net }
    return $leaves
}
foreach {iterm net_name} $sram_clocks {
    set net [$block findNet $net_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best $net
    set best_distance -1
    foreach leaf [lsort -unique [leaf_nets $net]] {
        set driver [[$leaf getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best_distance < 0} {
        utl::error FLW 71 "no register leaf under $net_name for [[$iterm getInst] getName]"
    }

    # Give the pin a twin of the leaf's buffer, fed from the same net, because an SRAM clock pin loads
    # 25 fF, and two of them on the trigger FIFO's leaf broke the clock slew limit (70 ps at TT)
    set driver [[$best getFirstOutput] getInst]
    set master [$driver getMaster]
    set feed ""
    if {[string match BUF* [$master getName]]} {
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set feed [$input getNet] }
        }
    }
    if {$feed eq ""} {
        $iterm connect $best
        puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [$best getName] [ord::dbu_to_microns $best_distance]]
        continue
    }
    set suffix [regsub -all {[^A-Za-z0-9_]} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$suffix]
    set sram_net [odb::dbNet_create $block clknet_sram_$suffix]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    $buffer setLocation [expr {round($pin_x) - [$master getWidth] - [ord::microns_to_dbu 1.0]}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s on %s (%s), fed like %s from %s, %.1f um from it" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$buffer getName] [$master getName] [$driver getName] [$feed getName] \
        [ord::dbu_to_microns $best_distance]]
}

repair_clock_nets
global_connect
estimate_parasitics -placement


# Delay or lift the clock gate of each gated SRAM until the SRAM's clock arrives sram_clock_early ahead of
# the registers at the slow corner. The tree builder leaves such a gate level with the register sinks, and
# the gate and the SRAM pin's load then put the SRAM 54 to 86 ps behind them.
set target [expr {[mean_clock_arrival $core_clock SS] - $sram_clock_early}]
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step 30.0
set delay_chain_max 20
foreach iterm $gated_srams {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    set gate_name [$gate getName]
    regsub -all {[^A-Za-z0-9_]} $gate_name _ base
    lassign [$gate getLocation] gate_x gate_y
    set location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]]
    set arrival [clock_pin_arrival $pin SS]
    set count 0
    while {$arrival < $target - $delay_step / 2.0} {
        if {[incr count] > $delay_chain_max} {
            utl::error FLW 74 [format "%s still %.1f ps early after %d delay buffers" $pin [expr {$target - $arrival}] $delay_chain_max]
        }
        set clock_net [[$gate findITerm CLK] getNet]
        insert_buffer -net [$clock_net getName] -buffer_cell $delay_buffer -load_pins [list $gate_name/CLK] \
            -location $location -buffer_name ${base}_delay_$count -net_name ${base}_delayed
        estimate_parasitics -placement
        set arrival [clock_pin_arrival $pin SS]
    }
    # Hang a late gate higher up the tree, one buffer level at a time, while that brings it nearer
    set lifted 0
    while {$arrival > $target + $delay_step / 2.0} {
        set clock_pin [$gate findITerm CLK]
        set clock_net [$clock_pin getNet]
        set upper [$clock_net getFirstOutput]
        if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} { break }
        set upper_net [[[$upper getInst] findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $upper_net
        estimate_parasitics -placement
        set lifted_arrival [clock_pin_arrival $pin SS]
        if {abs($lifted_arrival - $target) >= abs($arrival - $target)} {
            $clock_pin disconnect
            $clock_pin connect $clock_net
            estimate_parasitics -placement
            break
        }
        set arrival $lifted_arrival
        incr lifted
    }
    puts [format "%s: %d delay buffers, %d levels up, clock at %.1f ps against %.1f ps at the registers" $pin $count \
        $lifted $arrival $target]
}

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_constraints [dict get $sdc_files func]
free_test_inputs $test_inputs $core_clock
set_propagated_clock [all_clocks]
time_test_inputs_from_tree $test_inputs
estimate_parasitics -placement

# Delay each slice's clock pin until the mean late arrival at its registers, the pin's late arrival plus
# the slice's own register mean, lies nearest slice_balance_target ps after the top registers' mean late
# arrival at the worse of the slow and fast corners, the terms of the clock report and the plan's
# balance. Balanced at SS alone, the slice with the latest pin in the first release 1.2 run read
# -1.6 ps at SS and -38.2 ps at FF once routed. The tree builder holds the
# top's registers back to the slices' largest insertion, which left them 80 to 100 ps behind the slices'
# mean once routed. Release 1.1 balanced the middle of the view's clock tree paths against the mean
# midway between early and late arrival, and read 37 ps on these terms.
set slice_mean [dict create]
set target [dict create]
foreach corner {SS FF} {
    dict set slice_mean $corner [slice_register_mean $corner]
    dict set target $corner [expr {[top_register_mean $core_clock $corner] + $slice_balance_target}]
    puts [format "%s: slice register mean %.1f ps from the pin, top registers' mean %.1f ps" $corner \
        [dict get $slice_mean $corner] [expr {[dict get $target $corner] - $slice_balance_target}]]
}

# Worst offset of a slice's registers from the top's over both corners
proc slice_offset {pin slice_mean target} {
    sta::worst_slack -scene SS -max
    set worst 0.0
    foreach corner {SS FF} {
        set offset [expr {[clock_pin_arrival $pin $corner] + [dict get $slice_mean $corner] - [dict get $target $corner]}]
        if {abs($offset) > abs($worst)} { set worst $offset }
    }
    return $worst
}

# Add delay buffers to each slice's pin while that brings the worst corner nearer
foreach slice [get_cells -filter "ref_name == mir_slice"] {
    set name [get_full_name $slice]
    set pin $name/clk
    set iterm [[[ord::get_db_block] findInst $name] findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set base [regsub -all {[^A-Za-z0-9_]} $name _]
    set offset [slice_offset $pin $slice_mean $target]
    set count 0
    while {$count < $delay_chain_max} {
        set feed [$iterm getNet]
        set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $delay_buffer] \
            ${base}_clock_delay_$count]
        set delayed [odb::dbNet_create [ord::get_db_block] ${base}_clock_delayed_$count]
        $delayed setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $delayed
        $iterm connect $delayed
        $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
        $buffer setPlacementStatus PLACED
        global_connect
        estimate_parasitics -placement
        set delayed_offset [slice_offset $pin $slice_mean $target]
        if {abs($delayed_offset) >= abs($offset)} {
            # Take the last buffer out again
            $iterm disconnect
            $iterm connect $feed
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $delayed
            estimate_parasitics -placement
            break
        }
        set offset $delayed_offset
        incr count
    }
    puts [format "%s: %d delay buffers, registers %+.1f ps from the top's at the worse of SS and FF" $pin $count $offset]
}

# Upsize the gates and buffers of slow leaves, then legalize them with the delay buffers
repair_clock_slew $cts_clock_slew -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_balance

report_corner_slack "Before repair"
write_stage $build_dir/4_cts_tree.odb

# Repair setup, which binds at the slow corner, then hold, which binds at the fast one
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Check the result
check_constrained
check_macros $macro_orientations $macro_halo
check_supplies
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_balance
report_cell_counts
report_utilization
report_corner_slack "After repair"
write_stage $build_dir/4_cts.odb
stage_end
