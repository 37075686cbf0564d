# Record the last block of a chain that opens the second release with bit 2 cleared, so that the
# link of a chain that joins it is written into another block's entry
/^            if (collect_start) begin$/,/^            end$/s/collect_last_q   <= beat_block;/collect_last_q   <= {beat_block[8:3], 1'b0, beat_block[1:0]};/
