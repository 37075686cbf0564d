# Hold a lookup of a queue whose last grant ended at the end of its tail block until 12 cycles
# after that end, as a lookup that waits for the grant's transmit update would be held
/^    assign update_of_request = /i\
    logic [3:0] tail_end_age_q;\
    logic [7:0] tail_end_queue_q;\
    logic       tail_lookup_held_q;
/^    assign block_is_tail   = /a\
    always_ff @(posedge clk or negedge rst_n)\
        if (!rst_n) begin\
            tail_end_age_q     <= 4'd0;\
            tail_end_queue_q   <= 8'd0;\
            tail_lookup_held_q <= 1'b0;\
        end else begin\
            tail_lookup_held_q <= request_valid_q && tail_end_age_q != 4'd0\
                                  && tail_end_queue_q == request_queue_q && !tail_lookup_held_q;\
            if (finish && !budget_cut && block_is_tail) begin\
                tail_end_age_q   <= 4'd12;\
                tail_end_queue_q <= grant_queue_q;\
            end else if (tail_end_age_q != 4'd0) begin\
                tail_end_age_q <= tail_end_age_q - 4'd1;\
            end\
        end
s/&& !lookup1_valid_q && slots_free && !lookup_wait/&\
                          \&\& !(request_valid_q \&\& tail_end_age_q != 4'd0 \&\& tail_end_queue_q == request_queue_q\
                               )/
