u_bist_watch: top BIST march started with 0 FIFO entries, 1 copies captured or held, granted word 0
