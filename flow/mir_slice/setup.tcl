# Slice settings

set design mir_slice
set build_dir build/mir_slice
set threads 12

# Inputs
set netlist $build_dir/synth/mir_slice.v
set sdc_files [dict create func constraints/mir_slice_func.sdc shift constraints/mir_slice_shift.sdc]
if {[info exists ::env(SLICE_NETLIST)] && $::env(SLICE_NETLIST) ne ""} { set netlist $::env(SLICE_NETLIST) }
if {[info exists ::env(SLICE_SDC_FUNC)] && $::env(SLICE_SDC_FUNC) ne ""} { dict set sdc_files func $::env(SLICE_SDC_FUNC) }
if {[info exists ::env(SLICE_SDC_SHIFT)] && $::env(SLICE_SDC_SHIFT) ne ""} { dict set sdc_files shift $::env(SLICE_SDC_SHIFT) }

# Libraries
set corner SS
set timing_corners {SS FF}
set view_corners {SS TT FF}
set vt_list {L SL}
set slvt_share_max 0.25
set macro_masters {fakeregfile_64x64}
set macro_count 2

# Floorplan
# An empty fixed_die sizes the die from the netlist. Once the top is built around the slice, its width
# and height go here, and the floorplan reports the utilization they give.
set fixed_die {}
set utilization 0.52
set aspect 1.5
set die_margin 1.08
set width_grid 0.432
set site asap7sc7p5t
set pin_layer M4
set pin_pitch_tracks 4
set pin_group_gap 2.0
set bank_edge_gap 6.0
set bank_gap 6.0
set macro_halo 2.0
set macro_orientations {R0 MX}
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing layers and the free M6 bands
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
set band_period 8.64
set band_height 2.88

# Power grid
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
# Cells reach the M5 straps over M2 rails of 18 nm. At a 5.4 um pitch, clusters of clock buffers
# beside the banks, where the halo cuts a strap, dropped 0.6 to 0.7% on the rails alone.
set m5_pitch 2.7
# M5 strap pairs over each bank, eight across its 8.36 um
set bank_m5_pitch 1.08
set bank_m5_offset 0.5
set m6_width 0.288
set m6_spacing 0.096

# Placement
set core_clock core_clk
set test_inputs {test_mode scan_en}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4*}
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_L
set clock_rc_layer M5
set routing_adjustment 0.25

# Repair after the tree. The hold margin covers the top's flat timing and the step from estimated to
# extracted wires.
set setup_margin 10
set hold_margin 10
set route_setup_margin 5
# At global route: with 5 ps the extracted slice kept +0.8 ps of hold, and flat timing across the
# hierarchy reads hold inside a block 4 to 6 ps worse than the block alone
set route_hold_margin 12
# Extraction raised the slew of long nets by 10 to 25% over the global-route estimate (352 ps against
# 290 ps on a scan-enable net), so repair at global route aims a fifth under the limits
set route_slew_margin 20
# The global-route estimate of a clock leaf read 107 ps where extraction gave 87 ps at SS and 76 ps at
# TT, against 60 ps. Leaf nets over 70 ps here get a copy of their driver for each cluster of slow flops.
set route_clock_slew 70.0
set clock_split_buffer BUFx12f_ASAP7_75t_L

# Hand-off views
set views_dir $build_dir/views
if {[info exists ::env(SLICE_VIEWS)] && $::env(SLICE_VIEWS) ne ""} { set views_dir $::env(SLICE_VIEWS) }

# Fill
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# Picture: flops coloured by the unit their names begin with
set image_groups {
    u_depth_file depth
    u_snapshot shadow
    u_profiles profiles
    u_enq_pipe pipeline
    u_deq_pipe pipeline
}

# Scan
set scan_chains 8
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_row_pitch 2.7

# Buffers that the placement stage's repair may not use: it sizes each new buffer to the library's
# target slew, and gave the scan enable 150 BUFx24 (release 1.2 development run)
set large_enable_buffers {BUFx8_* BUFx10_* BUFx12_* BUFx12f_* BUFx16f_* BUFx24_*}
