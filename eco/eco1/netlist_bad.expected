BENCH FAIL: event time [0-9]+ \([0-9]+\): slice [0-3] DROP_COUNT reads [1-9][0-9]*, expected 0
NETLIST RUN FAIL: clear_idle: the bench did not end with BENCH PASS
