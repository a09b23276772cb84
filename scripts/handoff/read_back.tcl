# Hand-off read-back session

source flow/common.tcl
set step $::env(HANDOFF_STEP)
set dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_LINK_CORNER)
set failures 0

proc note {result kind path detail} {
    puts [format "READ BACK %s %-8s %s: %s" $result $kind $path $detail]
    if {$result ne "OK"} { incr ::failures }
}

# Run a read command and tell whether it passed without an error or a warning, noting a failure
proc checked {kind path script} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $script} message]
    set output [utl::teeStringEnd]
    set errors {}
    foreach line [regexp -all -inline -line {^\[(?:ERROR|WARNING) [A-Z]+-[0-9]+\].*$} $output] {
        # The kit has no Liberty of its fill, decap and tap cells, which are physical only
        if {[regexp {^\[WARNING ORD-2011\] LEF master (FILLER|DECAP|TAPCELL)\S* has no liberty cell} $line]} { continue }
        lappend errors $line
    }
    if {$failed} {
        set first [lsearch -inline -glob $errors {\[ERROR*}]
        if {$first eq ""} { set first [lindex [concat $errors [list [string trim [lindex [split $message \n] 0]]]] 0] }
        note FAIL $kind $path $first
        return 0
    }
    if {[llength $errors] > 0} {
        note FAIL $kind $path "[llength $errors] errors or warnings, first: [lindex $errors 0]"
        return 0
    }
    return 1
}

switch $step {
    views {
        # Read the kit's technology and cells, and the banks and SRAMs that the levels hold
        source flow/mir_slice/setup.tcl
        set masters $macro_masters
        source flow/mir_top/setup.tcl
        lappend masters {*}$macro_masters
        read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
        foreach vt $vt_list {
            read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        foreach master $masters {
            read_lef $platform_dir/lef/$master.lef
        }

        # Read each abstract into its own library
        foreach path $::env(HANDOFF_LEF) {
            set name [file rootname [file tail $path]]
            if {![checked lef $path { read_lef $path }]} { continue }
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL"} {
                note FAIL lef $path "no macro $name"
                continue
            }
            set pins [llength [$master getMTerms]]
            note OK lef $path [format "macro %s, %s, %.3f x %.3f um, %d pins" $name [$master getType] \
                [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $pins]
        }

        # Read each timing model on its own, since no cell of the kit is needed
        foreach path $::env(HANDOFF_LIBERTY) {
            set name [file rootname [file tail $path]]
            if {![checked liberty $path { read_liberty $path }]} { continue }
            set cell [get_lib_cells -quiet $name/[regsub {_[A-Z]+$} $name {}]]
            if {[llength $cell] == 0} {
                note FAIL liberty $path "no cell [regsub {_[A-Z]+$} $name {}] in library $name"
                continue
            }
            set bits 0
            foreach port [get_lib_pins -quiet [get_full_name $cell]/*] {
                if {![$port is_bus]} { incr bits }
            }
            note OK liberty $path "library $name, $bits pins"
        }
    }
    mir_slice - mir_top {
        # Read the kit at one corner, with the slice's views for the top, and link the netlist
        source flow/$step/setup.tcl
        set path $::env(HANDOFF_NETLIST)
        read_libraries $corner
        if {$step eq "mir_top"} {
            read_lef $dir/mir_slice/mir_slice.lef
            read_liberty $dir/mir_slice/mir_slice_$corner.lib
        }
        if {![checked netlist $path { read_verilog $path; link_design $step }]} {
            exit 1
        }
        set block [ord::get_db_block]
        set slices 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "mir_slice" && [[$inst getMaster] isBlock]} { incr slices }
        }
        set detail "module $step, [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
        if {$step eq "mir_top"} {
            if {$slices == 0} {
                note FAIL netlist $path "no instance of the block mir_slice"
                exit 1
            }
            append detail ", $slices instances of the block mir_slice"
        }
        note OK netlist $path $detail
    }
    default {
        puts "READ BACK FAIL: unknown step $step"
        exit 1
    }
}
exit [expr {$failures > 0}]
