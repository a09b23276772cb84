# Count a placed or routed database's standard cells and their area by the step that added them, from
# the names that each step gives its cells. A cell whose name no rule knows stops the count.
#
# Usage: CELL_CLASSES_DB=<odb> openroad -no_splash -exit scripts/cell_classes/cell_classes.tcl

# Rules in order, the first match wins: class, then a regular expression on the instance name
set rules {
    taps_endcaps     {^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_}
    fill             {^FILLER}
    port_buffers     {^(input|output)[0-9]+$}
    hold_buffers     {^(hold|eco_hold)[0-9_]*}
    tree             {^(clkbuf|clkload|clkdelay|delaybuf|split_clock)|\.u_icg_(leaf|bank)[0-9]+$|\.u_icg_registers$}
    slew_cap_repair  {^(place|load_slew|wire|max_cap|max_length|eco_slew)[0-9_]*}
    setup_repair     {^(rebuffer|split|gate_clone)[0-9]+}
    synthesized      {^_[0-9]+_$|^[A-Za-z_\\]}
}

if {![info exists ::env(CELL_CLASSES_DB)] || ![file exists $::env(CELL_CLASSES_DB)]} {
    puts stderr "cell_classes: no database (CELL_CLASSES_DB)"
    exit 1
}
read_db $::env(CELL_CLASSES_DB)
set block [ord::get_db_block]
set counts [dict create]
set areas [dict create]
foreach {class pattern} $rules {
    dict set counts $class 0
    dict set areas $class 0.0
}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set name [$inst getName]
    set found ""
    foreach {class pattern} $rules {
        if {[regexp $pattern $name]} { set found $class; break }
    }
    if {$found eq ""} { lappend unknown $name; continue }
    dict incr counts $found
    dict set areas $found [expr {[dict get $areas $found] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
if {[llength $unknown] > 0} {
    puts stderr "cell_classes: [llength $unknown] cells of no class, such as [lrange $unknown 0 4]"
    exit 1
}
puts "Cells by the step that added them: [$block getName], $::env(CELL_CLASSES_DB)"
puts [format "%-18s %8s %10s" class cells "area um2"]
set total 0
set total_area 0.0
foreach {class pattern} $rules {
    puts [format "%-18s %8d %10.1f" $class [dict get $counts $class] [dict get $areas $class]]
    if {$class ne "fill"} {
        incr total [dict get $counts $class]
        set total_area [expr {$total_area + [dict get $areas $class]}]
    }
}
puts [format "%-18s %8d %10.1f" "placed (no fill)" $total $total_area]
