# Slice clock tree

# The tree is built to the clock gates alone (flow/gate_tree.tcl). A slice has about 5,200 clock pins
# behind 200 gates two levels below the clock pin. The stock tree builder put a tree of two buffer
# levels under each leaf gate and three levels above, ten stages of 30 to 40 ps, 280 to 346 ps at SS
# against the plan's 250 ps. Each leaf gate now drives its registers straight, copied for each
# cluster of at most 32 registers within 40 um (half perimeter), and the tree above the gates has
# three levels. Larger clusters (40 within 50 um) saved 0.5 points of utilization at the tree stage,
# but 59 of their leaves broke the clock slew target at global route, and the copies made there
# left hold 7 to 10 ps short.
set gate_tree 1
set gate_tree_clock_port clk
set gate_tree_leaf_size 32
set gate_tree_leaf_span 40
# One master for every leaf gate: the largest ICG costs 0.06 um2 more than the smallest and keeps the
# edge at a leaf of six registers to 20 ps at SS, where the smallest gave 77 ps. ICGx2 and ICGx3 for
# leaves of up to 8 and 16 registers saved 0.08 points but left hold at FF 1.6 ps short at global route. SLVT took 7 to 8 ps
# a stage off the gates and buffers at SS, for the 460 or so cells of the tree.
set gate_tree_leaf_sizes {1000 ICGx5_ASAP7_75t_SL}
set gate_tree_bank_gate ICGx8DC_ASAP7_75t_SL
set gate_tree_root_gate ICGx5_ASAP7_75t_SL
set gate_tree_port_buffer BUFx16f_ASAP7_75t_SL
set gate_tree_delay_buffer BUFx4_ASAP7_75t_L
# The shadow copies the depth words over a bare wire, so its branch runs about 30 ps ahead of the
# root branch: balanced to the same mean, 893 of those paths missed hold at the tree stage.
set gate_tree_offsets {u_stream_gate.u_icg -30.0}

# Buffers above the leaf gates, lowest drive first, and the root and cluster buffers
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_sink_buffer BUFx12f_ASAP7_75t_SL

# Clusters of leaf gates under each tree leaf buffer
set cts_cluster_size 12
set cts_cluster_diameter 30

# Delay cells, allowed for hold repair alone
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
