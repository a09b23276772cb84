# Slice ECO

# Split the register clock nets with a slow edge at SS. TT gives about 93% of the SS slew on a net whose
# edge is set by its wire, so 62 ps at SS keeps the clock pins under the 60 ps that they may see at TT.
set eco_clock_slew 62.0
set clock_pins [get_pins -of_objects [all_registers] -filter "is_clock"]
set clock_nets [slow_loads $clock_pins $eco_clock_slew]
clone_clock_drivers $clock_nets 20000 16 eco_clock $clock_split_buffer

# Split the data nets over 92% of the 320 ps slew limit at SS or FF, since TT is not loaded here and the
# new wires are estimated. Placement-stage repair saw neither the routed detours nor their resistance.
set eco_data_slew 294.0
set data_pins [get_pins -of_objects [get_cells *] -filter "direction == input"]
set data_nets [slow_loads $data_pins $eco_data_slew]
dict for {net_name pins} $clock_nets { dict unset data_nets $net_name }
buffer_clusters $data_nets BUFx12f_ASAP7_75t_L 15000 16 eco_slew

# Repair the paths that the new buffers moved. The wires are extracted here, so the hold margin only
# covers flat timing across the hierarchy, which reads hold inside a block 4 to 6 ps worse.
set eco_hold_margin 6
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
puts "After the edits"
report_corner_slack $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout
