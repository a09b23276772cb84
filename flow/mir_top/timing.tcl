# Top timing helpers

# Read the kit and the SRAMs, and the Liberty of the cells, SRAMs and slice at each corner under its name
proc read_corner_views {corners} {
    set lib_dir $::platform_dir/lib/NLDM
    source $::platform_dir/liberty_suppressions.tcl
    define_corners {*}$corners
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $::vt_list {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::macro_masters {
        read_lef $::platform_dir/lef/$macro.lef
    }
    foreach corner $corners {
        foreach vt $::vt_list {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                set files [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*]
                read_liberty -corner $corner [lindex [lsort $files] 0]
            }
        }
        foreach macro $::macro_masters {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
        read_liberty -corner $corner [slice_view _$corner.lib]
    }
}

# Print the worst and total setup and hold slack at each corner, in ps
proc report_corner_slack {label} {
    foreach corner $::cts_corners {
        puts [format "%s, corner %s: setup worst %.1f total %.1f, hold worst %.1f total %.1f" $label $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
}

# Time the freed test inputs from the clock at the registers once the tree is built. A plain input delay
# counts from the clock's source, which puts every scan enable pin hundreds of ps ahead of its clock.
proc time_test_inputs_from_tree {ports} {
    set_input_delay 0 {*}[at_mean_arrival $::core_clock] [get_ports $ports]
}

# Latest rising arrival of the clock at PIN for CORNER, in ps
proc clock_pin_arrival {pin corner} {
    # Bring the arrivals up to date after an edit of the tree, which the path iterator doesn't
    get_property [get_pins $pin] arrival_max_rise
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set arrival {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq $corner} { lappend arrival [sta::time_sta_ui [$path arrival]] }
    }
    $paths finish
    if {[llength $arrival] == 0} {
        utl::error FLW 72 "no clock arrival at $pin for corner $corner"
    }
    return [tcl::mathfunc::max {*}$arrival]
}

# Mean late rising clock arrival, in ps, at the top's own registers of CLOCK for CORNER, leaving out the
# SRAMs and the slices, as the clock report takes it
proc top_register_mean {clock corner} {
    sta::worst_slack -scene $corner -max
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { continue }
        set vertex [lindex [$pin vertices] 0]
        set latest {}
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] ne $corner} { continue }
            set time [sta::time_sta_ui [$path arrival]]
            if {$latest eq "" || $time > $latest} { set latest $time }
        }
        $paths finish
        if {$latest ne ""} { lappend arrivals $latest }
    }
    if {[llength $arrivals] == 0} {
        utl::error FLW 121 "no clock arrival at any top register of $clock at corner $corner"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The slice's register mean late clock arrival from its clock pin for CORNER, in ps, which the slice's views
# session wrote beside its timing model (flow/stages/views.tcl)
proc slice_register_mean {corner} {
    set file [open [slice_view _$corner.clock]]
    set text [read $file]
    close $file
    if {![regexp -line {^register_mean ([0-9.]+)$} $text -> mean]} {
        utl::error FLW 122 "no register_mean in the slice's $corner clock view"
    }
    return $mean
}

# Compare the mean late clock arrival at the top's registers with that at each slice's registers, the late
# arrival at the slice's clock pin plus the slice's own register mean, as the clock report and the plan's
# balance take them. The flow's earlier measure, the middle of the view's clock tree paths against the
# mean midway between early and late arrival, is printed beside it.
proc report_clock_balance {} {
    foreach corner $::cts_corners {
        set view [open [slice_view _$corner.lib]]
        set text [read $view]
        close $view
        foreach kind {min max} {
            set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\S\s*values\("([0-9.]+)"\)}]
            if {![regexp $pattern $text -> insertion($kind)]} {
                utl::error FLW 73 "no ${kind}_clock_tree_path in the slice's $corner view"
            }
        }
        set top [top_register_mean $::core_clock $corner]
        set midway [mean_clock_arrival $::core_clock $corner]
        set inside [slice_register_mean $corner]
        foreach inst [get_cells -filter "ref_name == mir_slice"] {
            set name [get_full_name $inst]
            set pin [clock_pin_arrival $name/clk $corner]
            set slice [expr {$pin + $inside}]
            set middle [expr {$pin + ($insertion(min) + $insertion(max)) / 2.0}]
            puts [format "Clock balance, corner %s: top registers %.1f ps, %s pin %.1f + register mean %.1f = %.1f ps, top less slice %.1f ps (midway measure %.1f less %.1f = %.1f ps)" \
                $corner $top $name $pin $inside $slice [expr {$top - $slice}] $midway $middle [expr {$midway - $middle}]]
        }
    }
}

# Estimate wires from the platform's layer values. The platform gives M8 and M9 no resistance, which
# stops the power grid analysis, so they get the extraction rules' values.
proc set_top_parasitics {} {
    set_layer_parasitics
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Clock pins of the registers, SRAMs and slices
proc clock_sink_pins {} {
    set pins [get_pins -of_objects [all_registers] -filter "is_clock"]
    foreach cell [get_cells -filter "is_macro"] {
        lappend pins {*}[get_pins -of_objects $cell -filter "is_clock"]
    }
    return [lsort -unique $pins]
}

# Size of the box around a net's sinks, and the driver's distance from its centre, in um
proc sink_spread {driver pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    lassign [$driver getAvgXY] found driver_x driver_y
    set offset [expr {abs($driver_x - ($left + $right) / 2.0) + abs($driver_y - ($bottom + $top) / 2.0)}]
    return [format "over %.0f x %.0f um, driver %.0f um from their centre" [ord::dbu_to_microns [expr {$right - $left}]] \
        [ord::dbu_to_microns [expr {$top - $bottom}]] [ord::dbu_to_microns [expr {round($offset)}]]]
}

# Upsize the gate or buffer that drives each clock net with a sink edge slower than limit ps, one size
# a round, until none is. The tree builder sizes neither the gates nor their leaves for slew, and one
# header leaf came out at 65 ps at TT against the 60 ps limit. A buffer at the largest size gets copies,
# and a gate at the largest size is only reported, because a buffer after it would delay its SRAM.
# estimate is the option of estimate_parasitics for this stage. With -global_routing the caller has an
# incremental route open: each round closes it, so that the changed nets are routed before their wires
# are estimated, and opens it again. A global-route estimate alone leaves the upsized drivers' nets on
# the estimator's list of changed nets, and the next repair_timing then stopped (EST-0104, seen on the
# top once a round had upsized a driver), so a placement estimate clears that list first and the
# global-route estimate then replaces its wires. A round that changes nothing ends the repair.
proc repair_clock_slew {limit estimate} {
    set ladders {
        {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    }
    set upsized 0
    set copied 0
    for {set round 1} {$round <= 6} {incr round} {
        set slow [slow_loads [clock_sink_pins] $limit]
        if {[dict size $slow] == 0} { break }
        set full {}
        set changes_before [expr {$upsized + $copied}]
        dict for {net_name pins} $slow {
            set driver [[[ord::get_db_block] findNet $net_name] getFirstOutput]
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set next ""
            foreach ladder $ladders {
                set index [lsearch -exact $ladder $master]
                if {$index >= 0 && $index + 1 < [llength $ladder]} { set next [lindex $ladder [expr {$index + 1}]] }
            }
            set worst [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
            set spread [sink_spread $driver $pins]
            if {$next eq "" && [string match ICG* $master]} {
                puts [format "Clock slew: %s (%s) %.1f ps at %d pins %s, left" $net_name $master $worst [llength $pins] $spread]
                continue
            }
            if {$next eq ""} {
                dict set full $net_name $pins
                puts [format "Clock slew: %s (%s) %.1f ps at %d pins %s, copied" $net_name $master $worst [llength $pins] $spread]
                continue
            }
            puts [format "Clock slew: %s (%s) %.1f ps at %d pins %s, %s to %s" $net_name $master $worst [llength $pins] \
                $spread [$inst getName] $next]
            $inst swapMaster [[ord::get_db] findMaster $next]
            incr upsized
        }
        if {[dict size $full] > 0} {
            incr copied [clone_clock_drivers $full 20000 16 slew_clock_$round BUFx12f_ASAP7_75t_L]
        }
        if {$upsized + $copied == $changes_before} { break }
        if {$estimate eq "-global_routing"} {
            global_route -end_incremental
            estimate_parasitics -placement
            estimate_parasitics -global_routing
            global_route -start_incremental
        } else {
            estimate_parasitics $estimate
        }
    }
    set left [slow_loads [clock_sink_pins] $limit]
    puts "Clock slew: $upsized drivers upsized and $copied copies added, [dict size $left] nets over $limit ps left"
}
