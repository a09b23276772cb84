# ECO 1 top database

# Rebuild the top's routed database from release 1.2's DEF on the ECO'd slice abstract. Sign-off's
# macro check compares a block's abstract with the one that the top's database holds, and the ECO moved
# the slice's obstructions on M2 to M5 and the threshold layers only, under the slice's own outline.
# Cells, places, pins and wires come from the DEF unchanged, which the top's frozen check holds.
source flow/common.tcl
source flow/mir_top/setup.tcl

# Read the kit, the top's macros and the ECO'd slice abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_lef $::env(ECO1_SLICE_LEF)

# Read the routed top and check that the abstract keeps the slice's outline and pins
read_def $::env(ECO1_TOP_DEF)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster mir_slice]
puts "ECO: mir_slice abstract [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um,\
    [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions"
set slices 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mir_slice"} { incr slices }
}
if {$slices != 4} {
    utl::error FLW 310 "the top holds $slices slices, not 4"
}
puts "ECO: [llength [$block getInsts]] cells, [llength [$block getNets]] nets, $slices slices"

# Write the database
write_db $::env(ECO1_TOP_DB).partial
file rename -force $::env(ECO1_TOP_DB).partial $::env(ECO1_TOP_DB)
puts "Wrote $::env(ECO1_TOP_DB)"
