# Slice clock tree

# Buffers, lowest drive first, and the root buffer behind the root gate
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L

# Sink clusters of the flops behind each gate
set cts_cluster_size 20
set cts_cluster_diameter 40

# Stronger root and branch gates
set cts_gate_master ICGx4_ASAP7_75t_L
set cts_gate_levels 2

# Leave the gates of single depth words, shadow words and profile levels at ICGx1
set cts_gate_min_sinks 40

# Delay cells, allowed for hold repair alone
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
