# Hold for one cycle a lookup of a queue whose transmit update ended at the end of its tail block
# and entered the tables less than 12 cycles before
/^    assign update_of_request = /i\
    logic [3:0] tail_update_age_q;\
    logic [7:0] tail_update_queue_q;\
    logic       tail_lookup_held_q;\
    always_ff @(posedge clk or negedge rst_n)\
        if (!rst_n) begin\
            tail_update_age_q   <= 4'd0;\
            tail_update_queue_q <= 8'd0;\
            tail_lookup_held_q  <= 1'b0;\
        end else begin\
            tail_lookup_held_q <= request_valid_q && tail_update_age_q != 4'd0\
                                  && tail_update_queue_q == request_queue_q && !tail_lookup_held_q;\
            if (update_pop && update_block_end_q && !update_next_valid_q) begin\
                tail_update_age_q   <= 4'd12;\
                tail_update_queue_q <= update_queue_q;\
            end else if (tail_update_age_q != 4'd0) begin\
                tail_update_age_q <= tail_update_age_q - 4'd1;\
            end\
        end
s/&& !(lookup_forward && !update_forward_ok);/\&\& !(lookup_forward \&\& !update_forward_ok)\
                          \&\& !(request_valid_q \&\& tail_update_age_q != 4'd0\
                               \&\& tail_update_queue_q == request_queue_q \&\& !tail_lookup_held_q);/
