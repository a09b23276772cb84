# ECO 1 final database, DEF and parasitics

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
stage_begin final

load_stage $build_dir/5_${eco_name}.odb

# Write the database and the DEF before extraction, which drops the router's patches
write_stage $build_dir/6_final.odb
write_def $build_dir/6_final.def.partial
file rename -force $build_dir/6_final.def.partial $build_dir/6_final.def
puts "Wrote $build_dir/6_final.def"

# Extract the routed wires with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef.partial
file rename -force $build_dir/6_final.spef.partial $build_dir/6_final.spef
puts "Wrote $build_dir/6_final.spef"
stage_end
