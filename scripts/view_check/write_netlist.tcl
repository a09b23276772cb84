# Block netlist of a routed database
read_db $::env(VIEW_CHECK_DB)
write_verilog $::env(VIEW_CHECK_NETLIST)
puts "Wrote $::env(VIEW_CHECK_NETLIST)"
