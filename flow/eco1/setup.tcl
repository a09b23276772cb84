# ECO 1 slice settings

# The slice's stage scripts take their settings from flow/$BLOCK/setup.tcl, so with BLOCK=eco1 the
# frozen report and view stages run unchanged on the ECO's own build folder.
source flow/mir_slice/setup.tcl
set start_dir $build_dir
set build_dir build/mir_slice_eco1
set threads 8

set views_dir $build_dir/views
if {[info exists ::env(SLICE_VIEWS)] && $::env(SLICE_VIEWS) ne ""} { set views_dir $::env(SLICE_VIEWS) }

# Registers and clock gates whose inputs the change rewrites
set eco_name eco1
set eco_prefix eco1_
set eco_gates {u_deq_gate u_trigger_gate}
set eco_kept_gates {u_root_gate}
