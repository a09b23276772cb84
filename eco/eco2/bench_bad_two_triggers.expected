copy of a trigger that was never raised: slice 0 queue 0 +depth, depth 0, latency 0, count\[3:0\] 0, drops\[5:0\] 0
two triggers: slice 1 trigger raised at event time [0-9]+ has no copy after the BIST, DROP_COUNT reads 0
