# Leave a captured block out of the free list's available flag
s/|| (capture_valid_q && !capture_upper_drop) || (kept_count/|| (capture_valid_q \&\& 1'b0) || (kept_count/
