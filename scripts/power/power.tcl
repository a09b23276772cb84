# Power of one bench run at TT

set root [file normalize [file join [file dirname [info script]] ../..]]
cd $root
foreach name {POWER_RUN POWER_SLICE_NETLIST POWER_SLICE_SPEF POWER_TOP_NETLIST POWER_TOP_SPEF POWER_SAIF POWER_SCOPE POWER_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "POWER FAIL: $name is not set"
        exit 1
    }
}
set run $::env(POWER_RUN)
foreach name {POWER_SLICE_NETLIST POWER_SLICE_SPEF POWER_TOP_NETLIST POWER_TOP_SPEF POWER_SAIF POWER_SDC} {
    if {![file exists $::env($name)]} {
        puts "POWER FAIL: $run: $::env($name) does not exist"
        exit 1
    }
}

# Stand in for the OpenROAD commands that the flow's library procedure calls
# sta reads no LEF, and names its message filter differently.
proc read_lef {args} {}
proc suppress_message {tool id} { suppress_msg $id }

# Read the TT cells and every macro of both levels
source flow/common.tcl
source flow/mir_top/setup.tcl
set top_macros $macro_masters
source flow/mir_slice/setup.tcl
set macro_masters [lsort -unique [concat $top_macros $macro_masters]]
puts "power $run: TT Liberty for flavours $vt_list and macros $macro_masters"
read_libraries TT

# Link the top with its four slices
puts "power $run: reading $::env(POWER_SLICE_NETLIST) and $::env(POWER_TOP_NETLIST)"
read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design mir_top
set slices [get_cells -filter "ref_name == mir_slice" *]
if {[llength $slices] != 4} {
    puts "POWER FAIL: $run: [llength $slices] slice instances, expected 4"
    exit 1
}

# Read the functional constraints and the extracted wires
read_sdc $::env(POWER_SDC)
puts "power $run: reading $::env(POWER_TOP_SPEF)"
if {![read_spef $::env(POWER_TOP_SPEF)]} {
    puts "POWER FAIL: $run: could not read $::env(POWER_TOP_SPEF)"
    exit 1
}
foreach slice $slices {
    set path [get_full_name $slice]
    puts "power $run: reading $::env(POWER_SLICE_SPEF) for $path"
    if {![read_spef -path $path $::env(POWER_SLICE_SPEF)]} {
        puts "POWER FAIL: $run: could not read $::env(POWER_SLICE_SPEF) for $path"
        exit 1
    }
}

# Count the unannotated drivers that drive no load, such as the clock tree's dummy loads and unread
# inputs. The extraction leaves their nets out, and the summary takes them off.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set floating 0
foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} { continue }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} { set driver [get_ports -quiet $name] }
    if {$driver eq ""} {
        puts "POWER FAIL: $run: unannotated driver $name is neither a pin nor a port"
        exit 1
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        incr floating
    }
}
regexp -line {^Found [0-9]+ unannotated drivers\.$} $listing summary
puts $summary
puts "POWER FLOATING $run $floating"

# Annotate the run's activity
puts "power $run: reading $::env(POWER_SAIF) with scope $::env(POWER_SCOPE)"
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 4

# Print the groups in watts for the summary
set groups {total sequential combinational clock macro pad}
set values [sta::design_power [sta::cmd_scene]]
foreach group $groups {
    set index [expr {4 * [lsearch -exact $groups $group]}]
    lassign [lrange $values $index [expr {$index + 3}]] internal switching leakage total
    puts [format "POWER GROUP %s %s internal %.6e switching %.6e leakage %.6e total %.6e" \
        $run $group $internal $switching $leakage $total]
}

# Split the cells' power between the top's own cells and each slice
set scene [sta::cmd_scene]
set parts [dict create top 0.0]
set cell_powers {}
set counts [dict create]
foreach slice $slices { dict set parts [get_full_name $slice] 0.0 }
set modelled [dict create]
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} { continue }
    set ref [get_property $cell ref_name]
    if {![dict exists $modelled $ref]} {
        dict set modelled $ref [expr {[llength [get_lib_cells -quiet */$ref]] > 0 && $ref ni $macro_masters}]
    }
    if {![dict get $modelled $ref]} { continue }
    set name [get_full_name $cell]
    set part [lindex [split $name /] 0]
    if {![dict exists $parts $part] || $part eq $name} { set part top }
    set watts [lindex [sta::instance_power $cell $scene] 3]
    dict set parts $part [expr {[dict get $parts $part] + $watts}]
    lappend cell_powers [list $name [get_property $cell ref_name] $watts]
}
dict for {part watts} $parts {
    puts [format "POWER PART %s %s %.6e" $run $part $watts]
}
puts "POWER CELLS $run [llength $cell_powers]"

# Sum the cells of each level by name with the numbers taken out, such as u_slice1:holdN for the
# hold buffers of one slice
set kinds [dict create]
foreach entry $cell_powers {
    set name [lindex $entry 0]
    set part [lindex [split $name /] 0]
    if {![dict exists $parts $part] || $part eq $name} { set part top }
    set kind $part:[regsub -all {[0-9]+} [lindex [split $name /] end] N]
    dict incr counts $kind
    dict set kinds $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] + [lindex $entry 2] : [lindex $entry 2]}]
}
set ranked [lsort -real -decreasing -stride 2 -index 1 $kinds]
foreach {kind watts} [lrange $ranked 0 159] {
    puts [format "power %s: %8.4f mW in %6d cells named %s" $run [expr {$watts * 1e3}] [dict get $counts $kind] $kind]
}
