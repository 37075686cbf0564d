// Free block list

module free_list (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        init_start,
    output logic        init_busy,
    input  logic        upper_enabled,

    // Allocation to the ingress
    output logic        alloc_valid,
    output logic [8:0]  alloc_block,
    input  logic        alloc_take,
    output logic        free_empty,

    // Frees from the queue manager, published by commit
    input  logic        free_valid,
    input  logic [8:0]  free_block,
    output logic        free_ready,
    input  logic        free_mark,
    input  logic        free_cancel,
    input  logic        free_commit,

    // Blocks handed back by the ingress
    input  logic        return_valid,
    input  logic [8:0]  return_block,
    output logic        return_ready,

    // Upper bank power sequences
    input  logic        drain_start,
    output logic        drain_done,
    input  logic        reseed_start,
    output logic        reseed_busy,

    output logic [9:0]  free_count,

    // Memory BIST
    input  logic        bist_enable,
    input  logic        bist16_write_enable,
    input  logic [8:0]  bist16_write_address,
    input  logic [15:0] bist16_write_data,
    input  logic        bist16_read_enable,
    input  logic [8:0]  bist16_read_address,
    output logic [15:0] bist_read_data
);

    localparam int OUT_DEPTH = 3;

    // FIFO pointers; entries between committed and tail are frees not yet published
    logic [9:0]  head_q;
    logic [9:0]  tail_q;
    logic [9:0]  mark_q;
    logic [9:0]  committed_q;

    logic        init_busy_q;
    logic [9:0]  seed_q;
    logic        reseed_busy_q;
    logic [9:0]  reseed_q;
    logic        draining_q;
    logic        drain_done_q;
    logic [8:0]  drained_q;

    logic        read_done_q;
    logic        capture_valid_q;
    logic [15:0] capture_q;
    logic        recirculate_valid_q;
    logic [8:0]  recirculate_block_q;

    logic [8:0]  out_block_q [OUT_DEPTH];
    logic [1:0]  out_count_q;
    logic [9:0]  free_count_q;
    logic        free_empty_q;

    logic        bist_enable_q;
    logic        bist_write_enable_q;
    logic [8:0]  bist_write_address_q;
    logic [15:0] bist_write_data_q;
    logic        bist_read_enable_q;
    logic [8:0]  bist_read_address_q;

    // ------------------------------------------------------------------
    // Pop side

    logic [9:0] visible;
    logic [1:0] in_flight;
    logic       tentative;
    logic       head_blocked;
    logic       out_pop;
    logic       read_issue;
    logic       capture_upper_drop;
    logic       capture_to_out;
    logic       capture_to_recirculate;
    logic [8:0] capture_block;

    assign visible   = committed_q - head_q;
    assign in_flight = {1'b0, read_done_q} + {1'b0, capture_valid_q};
    assign tentative = (tail_q != committed_q);

    // Upper blocks are dropped from the head of the output queue while the bank is disabled
    assign head_blocked = (out_count_q != 2'd0) && out_block_q[0][8] && !upper_enabled;
    assign alloc_valid  = (out_count_q != 2'd0) && !head_blocked;
    assign alloc_block  = out_block_q[0];
    assign out_pop      = (alloc_valid && alloc_take) || head_blocked;

    // Keep the output queue full, and cycle through the list while draining
    assign read_issue = !init_busy_q && (visible != 10'd0)
                        && (({1'b0, out_count_q} + {1'b0, in_flight} < 3'(OUT_DEPTH))
                            || (draining_q && !drain_done_q && in_flight == 2'd0 && !recirculate_valid_q));

    assign capture_block          = capture_q[8:0];
    assign capture_upper_drop     = capture_valid_q && capture_block[8] && !upper_enabled;
    assign capture_to_out         = capture_valid_q && !capture_upper_drop
                                    && ((out_count_q - {1'b0, out_pop}) < 2'(OUT_DEPTH));
    assign capture_to_recirculate = capture_valid_q && !capture_upper_drop && !capture_to_out;

    // ------------------------------------------------------------------
    // Push side, one write per cycle

    logic       seed_write;
    logic       free_write;
    logic       return_drop;
    logic       return_write;
    logic       recirculate_write;
    logic       reseed_write;
    logic       ram_write;
    logic [8:0] ram_write_block;
    logic [9:0] seed_last;

    assign seed_last = upper_enabled ? 10'd511 : 10'd255;

    assign free_ready   = !init_busy_q;
    assign return_ready = !init_busy_q && !free_valid && !tentative;

    assign seed_write        = init_busy_q && !init_start;
    assign free_write        = !init_busy_q && free_valid;
    assign return_drop       = return_valid && return_ready && return_block[8] && !upper_enabled;
    assign return_write      = return_valid && return_ready && !return_drop;
    assign recirculate_write = !init_busy_q && !free_valid && !tentative && !return_valid && recirculate_valid_q;
    assign reseed_write      = !init_busy_q && !free_valid && !tentative && !return_valid && !recirculate_valid_q
                               && reseed_busy_q;
    assign ram_write = seed_write || free_write || return_write || recirculate_write || reseed_write;

    always_comb begin
        ram_write_block = reseed_q[8:0];
        if (seed_write) begin
            ram_write_block = seed_q[8:0];
        end else if (free_write) begin
            ram_write_block = free_block;
        end else if (return_write) begin
            ram_write_block = return_block;
        end else if (recirculate_write) begin
            ram_write_block = recirculate_block_q;
        end
    end

    // ------------------------------------------------------------------
    // Macro

    logic [15:0] macro_read_data;

    sram_512x16 u_ram (
        .clk                (clk),
        .bist_enable        (bist_enable_q),
        .write_enable       (ram_write),
        .write_address      (tail_q[8:0]),
        .write_data         ({7'd0, ram_write_block}),
        .write_mask         ({16{1'b1}}),
        .read_enable        (read_issue),
        .read_address       (head_q[8:0]),
        .read_data          (macro_read_data),
        .bist_write_enable  (bist_write_enable_q),
        .bist_write_address (bist_write_address_q),
        .bist_write_data    (bist_write_data_q),
        .bist_read_enable   (bist_read_enable_q),
        .bist_read_address  (bist_read_address_q)
    );

    // Register the BIST stimulus at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable_q        <= 1'b0;
            bist_write_enable_q  <= 1'b0;
            bist_write_address_q <= '0;
            bist_write_data_q    <= '0;
            bist_read_enable_q   <= 1'b0;
            bist_read_address_q  <= '0;
        end else begin
            bist_enable_q        <= bist_enable;
            bist_write_enable_q  <= bist16_write_enable;
            bist_write_address_q <= bist16_write_address;
            bist_write_data_q    <= bist16_write_data;
            bist_read_enable_q   <= bist16_read_enable;
            bist_read_address_q  <= bist16_read_address;
        end
    end

    // Capture the macro output at its pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done_q     <= 1'b0;
            capture_valid_q <= 1'b0;
            capture_q       <= '0;
        end else begin
            read_done_q     <= bist_enable_q ? bist_read_enable_q : read_issue;
            capture_valid_q <= read_done_q && !bist_enable_q && !init_busy_q && !init_start;
            if (read_done_q) begin
                capture_q <= macro_read_data;
            end
        end
    end

    assign bist_read_data = capture_q;

    // ------------------------------------------------------------------
    // Pointers

    logic [9:0] tail_after_write;

    assign tail_after_write = tail_q + {9'd0, ram_write};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_q      <= '0;
            tail_q      <= '0;
            mark_q      <= '0;
            committed_q <= '0;
        end else if (init_start) begin
            head_q      <= '0;
            tail_q      <= '0;
            mark_q      <= '0;
            committed_q <= '0;
        end else begin
            if (read_issue) begin
                head_q <= head_q + 10'd1;
            end

            // Frees stay hidden until the queue manager commits them
            if (free_write) begin
                tail_q <= tail_after_write;
                if (free_mark) begin
                    mark_q <= tail_after_write;
                end
                if (free_commit) begin
                    committed_q <= tail_after_write;
                end
            end else if (ram_write) begin
                tail_q      <= tail_after_write;
                mark_q      <= tail_after_write;
                committed_q <= tail_after_write;
            end else begin
                if (free_mark) begin
                    mark_q <= tail_q;
                end
                if (free_cancel) begin
                    tail_q <= mark_q;
                end
                if (free_commit) begin
                    committed_q <= free_mark ? tail_q : mark_q;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Sequences

    logic       discard;
    logic [1:0] discard_count;

    assign discard_count = {1'b0, head_blocked} + {1'b0, capture_upper_drop} + {1'b0, return_drop};
    assign discard = (discard_count != 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_busy_q   <= 1'b1;
            seed_q        <= '0;
            reseed_busy_q <= 1'b0;
            reseed_q      <= '0;
            draining_q    <= 1'b0;
            drain_done_q  <= 1'b0;
            drained_q     <= '0;
        end else begin
            if (init_start) begin
                init_busy_q   <= 1'b1;
                seed_q        <= '0;
                reseed_busy_q <= 1'b0;
                draining_q    <= 1'b0;
                drain_done_q  <= 1'b0;
            end else if (init_busy_q) begin
                seed_q <= seed_q + 10'd1;
                if (seed_q == seed_last) begin
                    init_busy_q <= 1'b0;
                end
            end

            if (reseed_start) begin
                reseed_busy_q <= 1'b1;
                reseed_q      <= 10'd256;
                drain_done_q  <= 1'b0;
            end else if (reseed_write) begin
                reseed_q <= reseed_q + 10'd1;
                if (reseed_q == 10'd511) begin
                    reseed_busy_q <= 1'b0;
                end
            end

            // Count upper blocks taken out since the drain started
            if (drain_start) begin
                draining_q   <= 1'b1;
                drain_done_q <= 1'b0;
                drained_q    <= {7'd0, discard_count};
            end else if (draining_q && discard) begin
                drained_q <= drained_q + {7'd0, discard_count};
                if ({1'b0, drained_q} + {8'd0, discard_count} == 10'd256) begin
                    draining_q   <= 1'b0;
                    drain_done_q <= 1'b1;
                end
            end
        end
    end

    assign init_busy   = init_busy_q;
    assign reseed_busy = reseed_busy_q;
    assign drain_done  = drain_done_q;

    // ------------------------------------------------------------------
    // Output queue and recirculation

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_count_q         <= '0;
            out_block_q[0]      <= '0;
            out_block_q[1]      <= '0;
            out_block_q[2]      <= '0;
            recirculate_valid_q <= 1'b0;
            recirculate_block_q <= '0;
        end else if (init_start || init_busy_q) begin
            out_count_q         <= '0;
            recirculate_valid_q <= 1'b0;
        end else begin
            if (out_pop) begin
                out_block_q[0] <= out_block_q[1];
                out_block_q[1] <= out_block_q[2];
            end
            if (capture_to_out) begin
                out_block_q[out_count_q - {1'b0, out_pop}] <= capture_block;
            end
            out_count_q <= out_count_q - {1'b0, out_pop} + {1'b0, capture_to_out};

            if (capture_to_recirculate) begin
                recirculate_valid_q <= 1'b1;
                recirculate_block_q <= capture_block;
            end else if (recirculate_write) begin
                recirculate_valid_q <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Status

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_count_q <= '0;
            free_empty_q <= 1'b1;
        end else begin
            free_count_q <= visible + {8'd0, in_flight} + {8'd0, out_count_q} + {9'd0, recirculate_valid_q};
            free_empty_q <= !init_busy_q && (visible == 10'd0 && in_flight == 2'd0 && out_count_q == 2'd0
                                            && !recirculate_valid_q);
        end
    end

    assign free_count = free_count_q;
    assign free_empty = free_empty_q;

endmodule
