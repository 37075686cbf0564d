// Ingress stream writer

module ingress (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_enable,
    input  logic         port_close,
    input  logic         drain_active,
    output logic         busy,

    // Stream in
    input  logic [127:0] s_axis_tdata,
    input  logic [15:0]  s_axis_tkeep,
    input  logic [7:0]   s_axis_tdest,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,

    // Free list
    input  logic         alloc_valid,
    input  logic [8:0]   alloc_block,
    output logic         alloc_take,
    input  logic         free_empty,
    output logic [1:0]   spare_drop_count,

    // Bank write
    output logic         bank_write_enable,
    output logic         bank_write_upper,
    output logic [9:0]   bank_write_address,
    output logic [127:0] bank_write_data,

    // Queue manager
    output logic         link_valid,
    output logic [8:0]   link_block,
    output logic [15:0]  link_data,
    output logic         enqueue_valid,
    output logic [7:0]   enqueue_queue,
    output logic [8:0]   enqueue_first,
    output logic [8:0]   enqueue_last,
    output logic [15:0]  enqueue_bytes,
    output logic [9:0]   enqueue_blocks,
    output logic         release_valid,
    output logic [8:0]   release_first,
    output logic [9:0]   release_blocks,
    input  logic         release_ready,

    // Events
    output logic         drop_event,
    output logic         overflow_event
);

    // SDU state
    logic        ready_q;
    logic        in_sdu_q;
    logic        dropping_q;
    logic        dropping_overflow_q;
    logic [7:0]  sdu_queue_q;
    logic [8:0]  sdu_first_q;
    logic [15:0] sdu_bytes_q;
    logic [9:0]  sdu_blocks_q;
    logic [8:0]  block_q;
    logic [1:0]  word_q;
    logic        block_full_q;

    // Prefetched blocks
    logic [8:0]  spare_q [2];
    logic [1:0]  spare_count_q;

    // Outputs
    logic         bank_write_enable_q;
    logic         bank_write_upper_q;
    logic [9:0]   bank_write_address_q;
    logic [127:0] bank_write_data_q;
    logic         link_valid_q;
    logic [8:0]   link_block_q;
    logic [15:0]  link_data_q;
    logic         link_later_valid_q;
    logic [8:0]   link_later_block_q;
    logic [15:0]  link_later_data_q;
    logic         enqueue1_valid_q;
    logic         enqueue2_valid_q;
    logic [7:0]   enqueue1_queue_q;
    logic [8:0]   enqueue1_first_q;
    logic [8:0]   enqueue1_last_q;
    logic [15:0]  enqueue1_bytes_q;
    logic [9:0]   enqueue1_blocks_q;
    logic [7:0]   enqueue2_queue_q;
    logic [8:0]   enqueue2_first_q;
    logic [8:0]   enqueue2_last_q;
    logic [15:0]  enqueue2_bytes_q;
    logic [9:0]   enqueue2_blocks_q;
    logic         release_valid_q;
    logic [8:0]   release_first_q;
    logic [9:0]   release_blocks_q;
    logic [1:0]   release_wait_q;
    logic         collect_valid_q;
    logic [8:0]   collect_first_q;
    logic [9:0]   collect_blocks_q;
    logic [8:0]   collect_last_q;
    logic [1:0]   collect_wait_q;
    logic [1:0]   spare_drop_count_q;
    logic         drop_event_q;
    logic         overflow_event_q;

    // ------------------------------------------------------------------
    // Beat checks

    logic       beat;
    logic       starting;
    logic       keep_full;
    logic       keep_last_form;
    logic       malformed;
    logic [4:0] keep_bytes;
    logic       spare_usable;
    logic       needs_block;
    logic       takes_block;
    logic       overflow;
    logic       writes;
    logic       dropped_now;
    logic       sdu_ends;

    assign beat      = s_axis_tvalid && ready_q;
    assign starting  = !in_sdu_q;
    assign keep_full = &s_axis_tkeep;

    // A last beat must fill lanes 0 to k-1
    assign keep_last_form = (s_axis_tkeep != 16'd0) && ((s_axis_tkeep & (s_axis_tkeep + 16'd1)) == 16'd0);
    assign malformed = (!s_axis_tlast && !keep_full) || (s_axis_tlast && !keep_last_form)
                       || (!starting && s_axis_tdest != sdu_queue_q);

    always_comb begin
        keep_bytes = 5'd0;
        for (int lane = 0; lane < 16; lane++) begin
            if (s_axis_tkeep[lane]) begin
                keep_bytes = 5'(lane + 1);
            end
        end
    end

    // Ready was decided a cycle ahead, so a beat in a drain's first cycle may still take an upper
    // spare. No upper spare is left after that cycle.
    assign spare_usable = (spare_count_q != 2'd0);
    assign needs_block  = beat && (starting || (!dropping_q && block_full_q));
    assign takes_block  = needs_block && spare_usable;
    assign overflow     = needs_block && !spare_usable;
    assign writes       = beat && (starting ? spare_usable : (!dropping_q && !overflow));
    assign sdu_ends     = beat && s_axis_tlast;
    assign dropped_now  = (starting ? (malformed || overflow) : (dropping_q || malformed || overflow));

    // Block and word written by this beat
    logic [8:0]  beat_block;
    logic [1:0]  beat_word;
    logic [15:0] beat_bytes;
    logic [15:0] sdu_bytes_new;
    logic [9:0]  sdu_blocks_new;
    logic [8:0]  sdu_first_new;
    logic [5:0]  last_byte;
    logic        sdu_whole_blocks;
    logic        double_link;

    assign beat_block     = takes_block ? spare_q[0] : block_q;
    assign beat_word      = takes_block ? 2'd0 : word_q;
    assign beat_bytes     = s_axis_tlast ? {11'd0, keep_bytes} : 16'd16;
    assign sdu_bytes_new  = (starting ? 16'd0 : sdu_bytes_q) + beat_bytes;
    assign sdu_blocks_new = (starting ? 10'd0 : sdu_blocks_q) + {9'd0, takes_block};
    assign sdu_first_new  = starting ? spare_q[0] : sdu_first_q;
    assign last_byte      = {beat_word, 4'd0} + {1'b0, keep_bytes} - 6'd1;
    assign sdu_whole_blocks = (beat_word == 2'd3) && keep_full;
    assign double_link    = takes_block && !starting && s_axis_tlast;

    // ------------------------------------------------------------------
    // Prefetched blocks

    logic [1:0] after_take_count;
    logic [8:0] after_take_block [2];
    logic       drop_first;
    logic       drop_second;
    logic [1:0] spare_left;
    logic [8:0] spare_left_block;

    // Drop every upper spare that no beat takes once the drain has started
    assign after_take_count    = spare_count_q - {1'b0, takes_block};
    assign after_take_block[0] = takes_block ? spare_q[1] : spare_q[0];
    assign after_take_block[1] = spare_q[1];
    assign drop_first          = drain_active && (after_take_count != 2'd0) && after_take_block[0][8];
    assign drop_second         = drain_active && (after_take_count == 2'd2) && after_take_block[1][8];
    assign spare_left          = after_take_count - {1'b0, drop_first} - {1'b0, drop_second};
    assign spare_left_block    = drop_first ? after_take_block[1] : after_take_block[0];
    assign alloc_take          = alloc_valid && port_enable && (spare_left < 2'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_q[0]         <= '0;
            spare_q[1]         <= '0;
            spare_count_q      <= '0;
            spare_drop_count_q <= '0;
        end else if (!port_enable) begin
            // Initialization seeds the free list again, so blocks held in advance are dropped
            spare_count_q      <= '0;
            spare_drop_count_q <= '0;
        end else begin
            spare_q[0] <= (spare_left == 2'd0) ? alloc_block : spare_left_block;
            if (spare_left == 2'd1) begin
                spare_q[1] <= alloc_block;
            end
            spare_count_q      <= spare_left + {1'b0, alloc_take};
            spare_drop_count_q <= {1'b0, drop_first} + {1'b0, drop_second};
        end
    end

    // ------------------------------------------------------------------
    // SDU state and ready

    logic       in_sdu_d;
    logic       dropping_d;
    logic       block_full_d;
    logic [1:0] spare_count_d;
    logic       spare_usable_d;
    logic       closed_d;
    logic       stall_d;
    logic       next_needs_block;

    assign in_sdu_d      = beat ? !s_axis_tlast : in_sdu_q;
    assign dropping_d    = beat ? (!s_axis_tlast && dropped_now) : dropping_q;
    assign block_full_d  = beat ? (beat_word == 2'd3) : block_full_q;
    assign spare_count_d  = spare_left + {1'b0, alloc_take};
    assign spare_usable_d = (spare_count_d != 2'd0);

    // Pause one cycle after an SDU that ends inside a block, which keeps link writes and
    // enqueues at least two cycles apart
    assign stall_d = sdu_ends && !(sdu_whole_blocks && !dropped_now);
    assign next_needs_block = !in_sdu_d || (!dropping_d && block_full_d);

    // Close for BIST between SDUs, and finish an SDU already begun
    assign closed_d = port_close && !in_sdu_d;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q             <= 1'b0;
            in_sdu_q            <= 1'b0;
            dropping_q          <= 1'b0;
            dropping_overflow_q <= 1'b0;
            sdu_queue_q         <= '0;
            sdu_first_q         <= '0;
            sdu_bytes_q         <= '0;
            sdu_blocks_q        <= '0;
            block_q             <= '0;
            word_q              <= '0;
            block_full_q        <= 1'b0;
        end else begin
            ready_q <= port_enable && !closed_d && !stall_d
                       && (!next_needs_block || spare_usable_d || free_empty);
            in_sdu_q     <= in_sdu_d;
            dropping_q   <= dropping_d;
            block_full_q <= block_full_d;
            if (beat) begin
                if (starting) begin
                    sdu_queue_q <= s_axis_tdest;
                    dropping_overflow_q <= overflow;
                end else if (!dropping_q) begin
                    dropping_overflow_q <= overflow;
                end
                sdu_first_q  <= sdu_first_new;
                sdu_bytes_q  <= sdu_bytes_new;
                sdu_blocks_q <= sdu_blocks_new;
                if (takes_block) begin
                    block_q <= spare_q[0];
                    word_q  <= 2'd1;
                end else begin
                    word_q <= word_q + 2'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Bank write, registered as the beat is taken

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write_enable_q  <= 1'b0;
            bank_write_upper_q   <= 1'b0;
            bank_write_address_q <= '0;
            bank_write_data_q    <= '0;
        end else begin
            bank_write_enable_q <= writes;
            if (beat) begin
                bank_write_upper_q   <= beat_block[8];
                bank_write_address_q <= {beat_block[7:0], beat_word};
                bank_write_data_q    <= s_axis_tdata;
            end
        end
    end

    // ------------------------------------------------------------------
    // Links, enqueue and release
    // The enqueue leaves two cycles after the last beat, behind the block's own link write.

    logic sdu_commits;
    logic sdu_drops;
    logic drop_chain;
    logic release_offer;
    logic release_taken;
    logic collect_move;
    logic release_start;
    logic collect_start;
    logic release_merge;

    assign sdu_commits = sdu_ends && !dropped_now;
    assign sdu_drops   = sdu_ends && dropped_now;
    assign drop_chain  = sdu_drops && (sdu_blocks_new != 10'd0);

    // Offer a release once the links of its own chain have left for the queue manager, one cycle
    // after the last beat or two after a join. Chains dropped while it waits collect in a second
    // slot, linked one behind the other, and never extend the release on offer, so a stream of
    // drops cannot hold it back.
    assign release_offer = release_valid_q && (release_wait_q == 2'd0);
    assign release_taken = release_offer && release_ready;
    assign collect_move  = release_taken && collect_valid_q;
    assign release_start = drop_chain && (!release_valid_q || release_taken) && !collect_valid_q;
    assign collect_start = drop_chain && !release_start && (!collect_valid_q || collect_move);
    assign release_merge = drop_chain && collect_valid_q && !collect_move;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_valid_q       <= 1'b0;
            link_block_q       <= '0;
            link_data_q        <= '0;
            link_later_valid_q <= 1'b0;
            link_later_block_q <= '0;
            link_later_data_q  <= '0;
            enqueue1_valid_q   <= 1'b0;
            enqueue1_queue_q   <= '0;
            enqueue1_first_q   <= '0;
            enqueue1_last_q    <= '0;
            enqueue1_bytes_q   <= '0;
            enqueue1_blocks_q  <= '0;
            enqueue2_valid_q   <= 1'b0;
            enqueue2_queue_q   <= '0;
            enqueue2_first_q   <= '0;
            enqueue2_last_q    <= '0;
            enqueue2_bytes_q   <= '0;
            enqueue2_blocks_q  <= '0;
            release_valid_q    <= 1'b0;
            release_first_q    <= '0;
            release_blocks_q   <= '0;
            release_wait_q     <= '0;
            collect_valid_q    <= 1'b0;
            collect_first_q    <= '0;
            collect_blocks_q   <= '0;
            collect_last_q     <= '0;
            collect_wait_q     <= '0;
            drop_event_q       <= 1'b0;
            overflow_event_q   <= 1'b0;
        end else begin
            // Link the full block to the new one, then close the SDU's last block
            link_valid_q       <= 1'b0;
            link_later_valid_q <= 1'b0;
            if (link_later_valid_q) begin
                link_valid_q <= 1'b1;
                link_block_q <= link_later_block_q;
                link_data_q  <= link_later_data_q;
            end
            // Dropped SDUs are linked too, because their release walks the chain
            if (takes_block && !starting) begin
                link_valid_q <= 1'b1;
                link_block_q <= block_q;
                link_data_q  <= {1'b0, 6'd63, spare_q[0]};
            end
            if (release_merge) begin
                link_later_valid_q <= 1'b1;
                link_later_block_q <= collect_last_q;
                link_later_data_q  <= {1'b0, 6'd63, sdu_first_new};
            end
            if (sdu_commits) begin
                if (double_link) begin
                    link_later_valid_q <= 1'b1;
                    link_later_block_q <= beat_block;
                    link_later_data_q  <= {1'b1, last_byte, 9'd0};
                end else begin
                    link_valid_q <= 1'b1;
                    link_block_q <= beat_block;
                    link_data_q  <= {1'b1, last_byte, 9'd0};
                end
            end

            enqueue1_valid_q  <= sdu_commits;
            enqueue1_queue_q  <= sdu_queue_q;
            if (starting) begin
                enqueue1_queue_q <= s_axis_tdest;
            end
            enqueue1_first_q  <= sdu_first_new;
            enqueue1_last_q   <= beat_block;
            enqueue1_bytes_q  <= sdu_bytes_new;
            enqueue1_blocks_q <= sdu_blocks_new;
            enqueue2_valid_q  <= enqueue1_valid_q;
            enqueue2_queue_q  <= enqueue1_queue_q;
            enqueue2_first_q  <= enqueue1_first_q;
            enqueue2_last_q   <= enqueue1_last_q;
            enqueue2_bytes_q  <= enqueue1_bytes_q;
            enqueue2_blocks_q <= enqueue1_blocks_q;

            // Return a dropped SDU's chain through the queue manager
            release_wait_q <= (release_wait_q == 2'd0) ? 2'd0 : release_wait_q - 2'd1;
            collect_wait_q <= (collect_wait_q == 2'd0) ? 2'd0 : collect_wait_q - 2'd1;
            if (release_taken) begin
                release_valid_q <= 1'b0;
            end
            if (collect_move) begin
                collect_valid_q  <= 1'b0;
                release_valid_q  <= 1'b1;
                release_first_q  <= collect_first_q;
                release_blocks_q <= collect_blocks_q;
                release_wait_q   <= (collect_wait_q == 2'd0) ? 2'd0 : collect_wait_q - 2'd1;
            end
            if (release_start) begin
                release_valid_q  <= 1'b1;
                release_first_q  <= sdu_first_new;
                release_blocks_q <= sdu_blocks_new;
                release_wait_q   <= 2'd1;
            end

            // Join a chain dropped meanwhile behind the collected ones
            if (collect_start) begin
                collect_valid_q  <= 1'b1;
                collect_first_q  <= sdu_first_new;
                collect_blocks_q <= sdu_blocks_new;
                collect_last_q   <= beat_block;
                collect_wait_q   <= 2'd1;
            end
            if (release_merge) begin
                collect_blocks_q <= collect_blocks_q + sdu_blocks_new;
                collect_last_q   <= beat_block;
                collect_wait_q   <= 2'd2;
            end

            drop_event_q     <= sdu_drops && !(starting ? overflow : (dropping_q ? dropping_overflow_q : overflow));
            overflow_event_q <= sdu_drops && (starting ? overflow : (dropping_q ? dropping_overflow_q : overflow));
        end
    end

    assign s_axis_tready      = ready_q;
    assign bank_write_enable  = bank_write_enable_q;
    assign bank_write_upper   = bank_write_upper_q;
    assign bank_write_address = bank_write_address_q;
    assign bank_write_data    = bank_write_data_q;
    assign link_valid         = link_valid_q;
    assign link_block         = link_block_q;
    assign link_data          = link_data_q;
    assign enqueue_valid      = enqueue2_valid_q;
    assign enqueue_queue      = enqueue2_queue_q;
    assign enqueue_first      = enqueue2_first_q;
    assign enqueue_last       = enqueue2_last_q;
    assign enqueue_bytes      = enqueue2_bytes_q;
    assign enqueue_blocks     = enqueue2_blocks_q;
    assign release_valid      = release_offer;
    assign release_first      = release_first_q;
    assign release_blocks     = release_blocks_q;
    assign spare_drop_count   = spare_drop_count_q;
    assign drop_event         = drop_event_q;
    assign overflow_event     = overflow_event_q;
    assign busy               = in_sdu_q || bank_write_enable_q || link_valid_q || link_later_valid_q
                                || enqueue1_valid_q || enqueue2_valid_q || release_valid_q || collect_valid_q;

endmodule
