# Top settings

set design mir_top
set build_dir build/mir_top
if {[info exists ::env(TOP_BUILD)] && $::env(TOP_BUILD) ne ""} { set build_dir $::env(TOP_BUILD) }
set threads 12

# Inputs
set netlist $build_dir/synth/mir_top.v
set sdc_files [dict create func constraints/mir_top_func.sdc shift constraints/mir_top_shift.sdc]
set views_dir $build_dir/views
if {[info exists ::env(TOP_NETLIST)] && $::env(TOP_NETLIST) ne ""} { set netlist $::env(TOP_NETLIST) }
if {[info exists ::env(TOP_SDC_FUNC)] && $::env(TOP_SDC_FUNC) ne ""} { dict set sdc_files func $::env(TOP_SDC_FUNC) }
if {[info exists ::env(TOP_VIEWS)] && $::env(TOP_VIEWS) ne ""} { set views_dir $::env(TOP_VIEWS) }

# Libraries
set corner SS
set vt_list {L SL}
set macro_masters {fakeregfile_128x64 fakeram_256x128}
set block_masters {mir_slice}
set macro_count 7

# Floorplan
set site asap7sc7p5t
set spine_width 55.08
set channel_min 11.5
set channel_max 12.0
set track_period 0.192
set ring_lane 2.7
set macro_halo 2.0
set macro_orientations {R0 MY}
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_step [dict create south 0.128 north 0.192 west 0.096 east 0.096]
set pin_length 0.2
set pin_group_gap 1.0
set pin_edge_margin 1.0

# Power grid
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set upper_width 1.6
set upper_pitch 8.0
set bump_pitch 50.0
set bump_size 20.0
set feed_step 1.0

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25
set route_iterations 64
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# Placement
set place_density 0.55
set clock_rc_layer M5
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4* *_ASAP7_75t_SL}
set port_buffer BUFx4_ASAP7_75t_L
set max_wire_length 160
set tie_ports {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H}
set test_inputs {test_mode scan_en}
set core_clock core_clk

# Clock tree: buffers, lowest drive first, and sink clusters
set cts_corners {SS FF}
set sram_gate_master ICGx4_ASAP7_75t_L
# Gated SRAMs are clocked ahead of the registers, since their typical-only views ask 50 ps of hold at
# every corner and their inputs have over 300 ps of setup slack. Each such gate is moved up the tree or
# delayed until its SRAM's clock lies this far before the registers' mean at SS. On the placed top of
# release 1.1 this took the tree stage's hold buffers from 1,730 to 1,570 (runs/mir_top_hold.rst).
set sram_clock_early 40.0
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# The tree builder also takes the root buffer for the delay chains that hold the registers back to
# the slices' insertion delay. As BUFx12f, 138 of them took 0.92 mW in every workload.
set cts_root_buffer BUFx4_ASAP7_75t_L
set cts_cluster_size 20

# Mean slice register arrival less the top's at the tree, at SS, both late, the slice's from its own
# register mean (flow/mir_top/stage_cts.tcl). From the tree to the routed top of release 1.1, the flow's
# balance moved by +12.3, -4.4, +14.5 and -6.9 ps at slices 0 to 3, 3.9 ps on average, so the tree aims
# at zero and leaves the 30 ps step of the delay buffers and those moves within the plan's 30 ps.
set slice_balance_target 0.0
set cts_cluster_diameter 40

# Clock edge targets at SS for the tree's and the global route's slew repair. Routing slowed the worst
# leaf by about 10% after the tree, and TT gives 90 to 95% of the SS edge, so these keep the 60 ps limit
# at TT with margin.
set cts_clock_slew 50.0
set route_clock_slew 55.0

# Repair after the tree
set setup_margin 20
# With 5 ps at global route, one shift-in path missed hold by 5.3 ps on the extracted wires, and flat
# timing reads hold from a slice into the top 9 to 11 ps worse at FF than the slice views do
set hold_margin 15
set hold_buffer BUFx2_ASAP7_75t_L

# Scan: the top's own chains, by clock
set scan_enable scan_en
set scan_chains [dict create core_clk {32 33 34} reg_clk {35}]
set scan_row_pitch 2.7

# Path of a slice view: the abstract (.lef) or a corner's timing model (_SS.lib)
proc slice_view {suffix} {
    set path $::views_dir/mir_slice$suffix
    if {![file exists $path]} {
        utl::error FLW 40 "missing slice view $path, run make top-views"
    }
    return $path
}
