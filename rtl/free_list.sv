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

    // Upper spares that the ingress dropped at a drain's start
    input  logic [1:0]  spare_drop_count,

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
    localparam int LOWER = 0;
    localparam int UPPER = 1;

    // Ring pointers, index 0 the lower ring and 1 the upper ring. Entries between committed
    // and tail are frees that the queue manager has not yet published.
    logic [8:0]  head_q [2];
    logic [8:0]  tail_q [2];
    logic [8:0]  mark_q [2];
    logic [8:0]  committed_q [2];

    logic        init_busy_q;
    logic [9:0]  seed_q;
    logic        reseed_busy_q;
    logic [9:0]  reseed_q;
    logic        draining_q;
    logic        drain_done_q;
    logic [8:0]  drained_q;
    logic        prefer_upper_q;

    logic        read_done_q;
    logic        read_upper_q;
    logic        capture_valid_q;
    logic [15:0] capture_q;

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
    // Output queue, with upper pointers dropped while the bank is not enabled

    logic [8:0] kept_block [OUT_DEPTH];
    logic [1:0] kept_count;
    logic [1:0] out_drop_count;

    always_comb begin
        kept_count = 2'd0;
        for (int index = 0; index < OUT_DEPTH; index++) begin
            kept_block[index] = out_block_q[index];
        end
        for (int index = 0; index < OUT_DEPTH; index++) begin
            if ((2'(index) < out_count_q) && !(out_block_q[index][8] && !upper_enabled)) begin
                kept_block[kept_count] = out_block_q[index];
                kept_count = kept_count + 2'd1;
            end
        end
    end

    assign out_drop_count = out_count_q - kept_count;
    assign alloc_valid    = (kept_count != 2'd0);
    assign alloc_block    = kept_block[0];

    // ------------------------------------------------------------------
    // Reads, alternating between the rings

    logic [8:0] visible_lower;
    logic [8:0] visible_upper;
    logic       lower_ready;
    logic       upper_ready;
    logic [1:0] in_flight;
    logic [1:0] out_pop;
    logic       read_issue;
    logic       read_upper;
    logic [8:0] read_head;
    logic       capture_upper_drop;
    logic       capture_to_out;
    logic [8:0] capture_block;

    assign visible_lower = committed_q[LOWER] - head_q[LOWER];
    assign visible_upper = committed_q[UPPER] - head_q[UPPER];
    assign lower_ready   = (visible_lower != 9'd0);
    assign upper_ready   = (visible_upper != 9'd0) && upper_enabled;
    assign in_flight     = {1'b0, read_done_q} + {1'b0, capture_valid_q};
    assign out_pop       = {1'b0, alloc_valid && alloc_take};

    assign read_issue = !init_busy_q && (lower_ready || upper_ready)
                        && (({1'b0, kept_count} + {1'b0, in_flight}) < 3'(OUT_DEPTH));
    assign read_upper = upper_ready && (prefer_upper_q || !lower_ready);
    assign read_head  = read_upper ? head_q[UPPER] : head_q[LOWER];

    assign capture_block      = capture_q[8:0];
    assign capture_upper_drop = capture_valid_q && capture_block[8] && !upper_enabled;
    assign capture_to_out     = capture_valid_q && !capture_upper_drop;

    // ------------------------------------------------------------------
    // Writes, one per cycle

    logic       seed_write;
    logic       free_write;
    logic       free_counted;
    logic       reseed_write;
    logic       ram_write;
    logic [8:0] ram_write_block;
    logic       ram_write_upper;
    logic [9:0] seed_last;
    logic [1:0] ring_write;
    logic [1:0] ring_publish;

    assign seed_last = upper_enabled ? 10'd511 : 10'd255;

    assign free_ready = !init_busy_q;

    // A reseed write between uncommitted upper frees would be lost to a cancel or published
    // with them, so it waits until the upper ring holds none.
    assign seed_write   = init_busy_q && !init_start;
    assign free_write   = !init_busy_q && free_valid;
    assign free_counted = free_write && free_block[8] && !upper_enabled;
    assign reseed_write = !init_busy_q && !free_valid && reseed_busy_q
                          && (tail_q[UPPER] == committed_q[UPPER]);

    always_comb begin
        ram_write_block = reseed_q[8:0];
        if (seed_write) begin
            ram_write_block = seed_q[8:0];
        end else if (free_write) begin
            ram_write_block = free_block;
        end
    end

    // A drained upper free moves its ring's tail without writing the macro
    assign ram_write       = seed_write || (free_write && !free_counted) || reseed_write;
    assign ram_write_upper = ram_write_block[8];

    always_comb begin
        ring_write   = 2'b00;
        ring_publish = 2'b00;
        if (seed_write || free_write || reseed_write) begin
            ring_write[ram_write_upper] = 1'b1;
        end
        if (seed_write || reseed_write) begin
            ring_publish[ram_write_upper] = 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Macro

    logic [15:0] macro_read_data;
    logic [8:0]  write_tail;

    assign write_tail = ram_write_upper ? tail_q[UPPER] : tail_q[LOWER];

    sram_512x16 u_ram (
        .clk                (clk),
        .bist_enable        (bist_enable_q),
        .write_enable       (ram_write),
        .write_address      ({ram_write_upper, write_tail[7:0]}),
        .write_data         ({7'd0, ram_write_block}),
        .write_mask         ({16{1'b1}}),
        .read_enable        (read_issue),
        .read_address       ({read_upper, read_head[7:0]}),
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
            read_upper_q    <= 1'b0;
            capture_valid_q <= 1'b0;
            capture_q       <= '0;
        end else begin
            read_done_q     <= bist_enable_q ? bist_read_enable_q : read_issue;
            read_upper_q    <= read_upper;
            capture_valid_q <= read_done_q && !bist_enable_q && !init_busy_q && !init_start;
            if (read_done_q) begin
                capture_q <= macro_read_data;
            end
        end
    end

    assign bist_read_data = capture_q;

    // ------------------------------------------------------------------
    // Ring pointers

    logic [8:0] tail_after [2];
    logic [1:0] ring_pending;

    // Mark, cancel and commit act only on a ring with uncommitted frees. A lower-only walk
    // would otherwise move the upper ring's pointers back over entries that the reseed
    // published in between.
    always_comb begin
        for (int ring = 0; ring < 2; ring++) begin
            tail_after[ring]   = tail_q[ring] + {8'd0, ring_write[ring]};
            ring_pending[ring] = (tail_q[ring] != committed_q[ring]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int ring = 0; ring < 2; ring++) begin
                head_q[ring]      <= '0;
                tail_q[ring]      <= '0;
                mark_q[ring]      <= '0;
                committed_q[ring] <= '0;
            end
            prefer_upper_q <= 1'b0;
        end else if (init_start) begin
            for (int ring = 0; ring < 2; ring++) begin
                head_q[ring]      <= '0;
                tail_q[ring]      <= '0;
                mark_q[ring]      <= '0;
                committed_q[ring] <= '0;
            end
            prefer_upper_q <= 1'b0;
        end else begin
            if (read_issue) begin
                prefer_upper_q <= !read_upper;
            end
            if (read_issue && !read_upper) begin
                head_q[LOWER] <= head_q[LOWER] + 9'd1;
            end

            // Take the upper ring's committed entries out without reading them
            if (!upper_enabled) begin
                head_q[UPPER] <= committed_q[UPPER];
            end else if (read_issue && read_upper) begin
                head_q[UPPER] <= head_q[UPPER] + 9'd1;
            end

            // Frees stay hidden until the queue manager commits them
            for (int ring = 0; ring < 2; ring++) begin
                if (ring_publish[ring]) begin
                    tail_q[ring]      <= tail_after[ring];
                    mark_q[ring]      <= tail_after[ring];
                    committed_q[ring] <= tail_after[ring];
                end else if (ring_write[ring]) begin
                    // A cancel never comes with a free
                    tail_q[ring] <= tail_after[ring];
                    if (free_mark) begin
                        mark_q[ring] <= tail_after[ring];
                    end
                    if (free_commit) begin
                        committed_q[ring] <= free_mark ? tail_after[ring] : mark_q[ring];
                    end
                end else if (ring_pending[ring]) begin
                    if (free_mark) begin
                        mark_q[ring] <= tail_q[ring];
                    end
                    if (free_cancel) begin
                        tail_q[ring] <= mark_q[ring];
                    end
                    if (free_commit) begin
                        committed_q[ring] <= free_mark ? tail_q[ring] : mark_q[ring];
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Sequences

    logic [9:0] discard_count;
    logic [9:0] drained_total;

    assign discard_count = (upper_enabled ? 10'd0 : {1'b0, visible_upper}) + {8'd0, out_drop_count}
                           + {9'd0, capture_upper_drop} + {8'd0, spare_drop_count};
    assign drained_total = {1'b0, drained_q} + discard_count;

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
                drained_q    <= discard_count[8:0];
            end else if (draining_q) begin
                drained_q <= drained_total[8:0];
                if (drained_total == 10'd256) begin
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
    // Output queue

    logic [1:0] out_left;

    assign out_left = kept_count - out_pop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_count_q <= '0;
            for (int index = 0; index < OUT_DEPTH; index++) begin
                out_block_q[index] <= '0;
            end
        end else if (init_start || init_busy_q) begin
            out_count_q <= '0;
        end else begin
            for (int index = 0; index < OUT_DEPTH - 1; index++) begin
                out_block_q[index] <= out_pop[0] ? kept_block[index + 1] : kept_block[index];
            end
            out_block_q[OUT_DEPTH - 1] <= kept_block[OUT_DEPTH - 1];
            if (capture_to_out) begin
                out_block_q[out_left] <= capture_block;
            end
            out_count_q <= out_left + {1'b0, capture_to_out};
        end
    end

    // ------------------------------------------------------------------
    // Status

    logic available;

    assign available = lower_ready || upper_ready || (read_done_q && (!read_upper_q || upper_enabled))
                       || (capture_valid_q && !capture_upper_drop) || (kept_count != 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_count_q <= '0;
            free_empty_q <= 1'b1;
        end else begin
            free_count_q <= {1'b0, visible_lower} + (upper_enabled ? {1'b0, visible_upper} : 10'd0)
                            + {8'd0, in_flight} + {8'd0, kept_count};
            free_empty_q <= !init_busy_q && !available;
        end
    end

    assign free_count = free_count_q;
    assign free_empty = free_empty_q;

endmodule
