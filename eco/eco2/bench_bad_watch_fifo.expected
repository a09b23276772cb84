u_bist_watch: top BIST march started with [1-9][0-9]* FIFO entries, 16 copies captured or held, granted word 0
