// Egress read sequencer and byte packer

module egress #(
    parameter int STAGING_DEPTH = 9
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_enable,
    output logic         busy,

    // Read request
    input  logic         rd_req_valid,
    output logic         rd_req_ready,
    input  logic [7:0]   rd_req_queue,
    input  logic [15:0]  rd_req_bytes,

    // Data out
    output logic [127:0] m_axis_tdata,
    output logic [15:0]  m_axis_tkeep,
    output logic [7:0]   m_axis_tdest,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    // Queue manager
    output logic         lookup_valid,
    output logic [7:0]   lookup_queue,
    input  logic         lookup_ready,
    input  logic         lookup_result_valid,
    input  logic [8:0]   lookup_cursor_block,
    input  logic [5:0]   lookup_cursor_offset,
    input  logic         lookup_at_end,
    input  logic [8:0]   lookup_tail_block,
    input  logic         lookup_empty,
    output logic         update_valid,
    output logic [7:0]   update_queue,
    output logic [8:0]   update_block,
    output logic [5:0]   update_offset,
    output logic         update_block_end,
    input  logic         update_ready,
    output logic         next_read_enable,
    output logic [8:0]   next_read_block,
    input  logic         next_read_grant,
    input  logic [15:0]  next_read_data,
    input  logic         command_active,
    input  logic [7:0]   command_queue,
    output logic         command_queue_held,

    // Banks
    output logic         bank_read_enable,
    output logic         bank_read_upper,
    output logic [9:0]   bank_read_address,
    input  logic [127:0] lower_read_data,
    input  logic [127:0] upper_read_data
);

    localparam int POINTER_WIDTH = $clog2(STAGING_DEPTH);
    localparam int COUNT_WIDTH   = $clog2(STAGING_DEPTH + 1);
    localparam logic [COUNT_WIDTH-1:0]   DEPTH_COUNT = COUNT_WIDTH'(STAGING_DEPTH);
    localparam logic [POINTER_WIDTH-1:0] LAST_SLOT   = POINTER_WIDTH'(STAGING_DEPTH - 1);

    // Word description carried beside the data: queue, zero grant, first, last, start lane, end lane
    localparam int META_WIDTH = 19;

    // ------------------------------------------------------------------
    // Request register

    logic        request_valid_q;
    logic        request_held_q;
    logic [7:0]  request_queue_q;
    logic [15:0] request_bytes_q;
    logic        request_ready_q;
    logic        request_accept;
    logic        lookup_issue;

    logic        lookup1_valid_q;
    logic        lookup1_continue_q;
    logic [7:0]  lookup1_queue_q;
    logic [15:0] lookup1_bytes_q;
    logic        lookup2_valid_q;
    logic        lookup2_continue_q;
    logic [7:0]  lookup2_queue_q;
    logic [15:0] lookup2_bytes_q;

    logic        pending_valid_q;
    logic        pending_continue_q;
    logic        pending_zero_q;
    logic [7:0]  pending_queue_q;
    logic [15:0] pending_bytes_q;
    logic [8:0]  pending_cursor_q;
    logic [5:0]  pending_offset_q;
    logic [8:0]  pending_tail_q;
    logic        pending_info_valid_q;
    logic [15:0] pending_info_q;
    logic        pending_next_valid_q;
    logic [15:0] pending_next_q;

    logic        queued_valid_q;
    logic        queued_continue_q;
    logic        queued_zero_q;
    logic [7:0]  queued_queue_q;
    logic [15:0] queued_bytes_q;
    logic [8:0]  queued_cursor_q;
    logic [5:0]  queued_offset_q;
    logic [8:0]  queued_tail_q;
    logic        queued_info_valid_q;
    logic [15:0] queued_info_q;
    logic        queued_next_valid_q;
    logic [15:0] queued_next_q;

    // Sequencer
    logic        active_q;
    logic        zero_q;
    logic [7:0]  grant_queue_q;
    logic [8:0]  grant_tail_q;
    logic        grant_first_q;
    logic [8:0]  current_block_q;
    logic [2:0]  current_word_q;
    logic [6:0]  current_start_q;
    logic [15:0] current_rem_q;
    logic        current_info_valid_q;
    logic [15:0] current_info_q;
    logic        following_info_valid_q;
    logic [15:0] following_info_q;

    // Next-pointer reads in flight
    logic        read1_valid_q;
    logic        read1_discard_q;
    logic [8:0]  read1_block_q;
    logic        read2_valid_q;
    logic        read2_discard_q;
    logic [8:0]  read2_block_q;

    // Transmit update
    logic        update_valid_q;
    logic [7:0]  update_queue_q;
    logic [8:0]  update_block_q;
    logic [5:0]  update_offset_q;
    logic        update_block_end_q;

    // Word pipeline beside the bank read
    logic                  stage_a_valid_q;
    logic                  stage_a_resolved_q;
    logic                  stage_a_upper_q;
    logic [META_WIDTH-1:0] stage_a_meta_q;
    logic                  stage_b_valid_q;
    logic                  stage_b_upper_q;
    logic [META_WIDTH-1:0] stage_b_meta_q;
    logic                  stage_c_valid_q;
    logic                  stage_c_upper_q;
    logic [META_WIDTH-1:0] stage_c_meta_q;
    logic [COUNT_WIDTH-1:0] inflight_q;

    // Staging buffer
    logic [127:0]            staging_data_q [STAGING_DEPTH];
    logic [META_WIDTH-1:0]   staging_meta_q [STAGING_DEPTH];
    logic [POINTER_WIDTH-1:0] staging_read_q;
    logic [POINTER_WIDTH-1:0] staging_write_q;
    logic [COUNT_WIDTH-1:0]  staging_count_q;

    // Packer and output register
    logic [127:0] residue_q;
    logic [4:0]   residue_count_q;
    logic         flush_q;
    logic [7:0]   flush_queue_q;
    logic [127:0] out_data_q;
    logic [15:0]  out_keep_q;
    logic [7:0]   out_dest_q;
    logic         out_last_q;
    logic         out_valid_q;

    // ------------------------------------------------------------------
    // Request and lookup

    assign request_accept = rd_req_valid && request_ready_q;

    // Grant just ahead of a new lookup in output order
    logic prior_valid;
    logic prior_same;
    logic prior_live;
    logic earlier_same;
    logic lookup_continue;

    logic slots_free;

    // Two grants can wait behind the active one, counting lookups in flight
    assign slots_free = ({1'b0, pending_valid_q} + {1'b0, queued_valid_q} + {1'b0, lookup2_valid_q}) <= 2'd1;

    // A lookup in flight is never continued from, since its result is not known yet
    assign prior_valid  = lookup2_valid_q || pending_valid_q || active_q;
    assign prior_same   = prior_valid && ((lookup2_valid_q ? lookup2_queue_q
                                           : (pending_valid_q ? pending_queue_q : grant_queue_q)) == request_queue_q);
    assign prior_live   = lookup2_valid_q ? 1'b0
                          : (pending_valid_q ? (pending_continue_q ? (pending_bytes_q != 16'd0) : !pending_zero_q)
                                             : !zero_q);
    assign earlier_same = (active_q && grant_queue_q == request_queue_q)
                          || (pending_valid_q && pending_queue_q == request_queue_q)
                          || (lookup2_valid_q && lookup2_queue_q == request_queue_q);

    // A grant of the same queue still ahead has not written its transmit update, so the table
    // cursor is stale. The lookup then continues from the grant just ahead, or waits when that
    // grant belongs to another queue or sends nothing.
    assign lookup_continue = prior_same && prior_live;

    // Lookups two cycles apart at most, and only when the result has a place to go
    // A request taken while a command of its queue runs waits for the command's response, so it sees the result.
    assign lookup_valid = request_valid_q && !(request_held_q && command_active)
                          && !lookup1_valid_q && slots_free
                          && (!earlier_same || lookup_continue);
    assign lookup_queue = request_queue_q;
    assign lookup_issue = lookup_valid && lookup_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid_q    <= 1'b0;
            request_held_q     <= 1'b0;
            request_queue_q    <= '0;
            request_bytes_q    <= '0;
            request_ready_q    <= 1'b0;
            lookup1_valid_q    <= 1'b0;
            lookup1_continue_q <= 1'b0;
            lookup1_queue_q    <= '0;
            lookup1_bytes_q    <= '0;
            lookup2_valid_q    <= 1'b0;
            lookup2_continue_q <= 1'b0;
            lookup2_queue_q    <= '0;
            lookup2_bytes_q    <= '0;
        end else begin
            if (request_accept) begin
                request_valid_q <= 1'b1;
                request_queue_q <= rd_req_queue;
                request_bytes_q <= rd_req_bytes;
            end else if (lookup_issue) begin
                request_valid_q <= 1'b0;
            end

            if (request_accept) begin
                request_held_q <= command_active && (command_queue == rd_req_queue);
            end else if (!command_active) begin
                request_held_q <= 1'b0;
            end
            request_ready_q <= port_enable && !(request_accept || (request_valid_q && !lookup_issue));

            lookup1_valid_q    <= lookup_issue;
            lookup1_continue_q <= lookup_continue;
            lookup1_queue_q    <= request_queue_q;
            lookup1_bytes_q    <= request_bytes_q;
            lookup2_valid_q    <= lookup1_valid_q;
            lookup2_continue_q <= lookup1_continue_q;
            lookup2_queue_q    <= lookup1_queue_q;
            lookup2_bytes_q    <= lookup1_bytes_q;
        end
    end

    assign rd_req_ready = request_ready_q;

    // ------------------------------------------------------------------
    // Block information

    logic        arrive;
    logic        arrive_current;
    logic        current_info_ok;
    logic [15:0] current_info;
    logic [8:0]  following_block;
    logic        following_ok;
    logic [15:0] following_info;

    assign arrive          = read2_valid_q && !read2_discard_q;
    assign arrive_current  = arrive && (read2_block_q == current_block_q);
    assign current_info_ok = current_info_valid_q || arrive_current;
    assign current_info    = current_info_valid_q ? current_info_q : next_read_data;
    assign following_block = current_info[8:0];
    assign following_ok    = following_info_valid_q || (arrive && read2_block_q == following_block);
    assign following_info  = following_info_valid_q ? following_info_q : next_read_data;

    // Entries of the waiting grants' blocks as they arrive
    logic pending_info_arrive;
    logic pending_next_arrive;
    logic queued_info_arrive;
    logic queued_next_arrive;

    assign pending_info_arrive = arrive && !pending_info_valid_q && read2_block_q == pending_cursor_q;
    assign pending_next_arrive = arrive && pending_info_valid_q && !pending_next_valid_q
                                 && pending_cursor_q != pending_tail_q && read2_block_q == pending_info_q[8:0];
    assign queued_info_arrive  = arrive && !queued_info_valid_q && read2_block_q == queued_cursor_q;
    assign queued_next_arrive  = arrive && queued_info_valid_q && !queued_next_valid_q
                                 && queued_cursor_q != queued_tail_q && read2_block_q == queued_info_q[8:0];

    // Grant limits inside the current block
    logic [5:0]  block_start;
    logic [5:0]  block_last_byte;
    logic [6:0]  block_available;
    logic        budget_cut;
    logic [5:0]  stop_byte;
    logic [1:0]  stop_word;
    logic        block_is_tail;
    logic        ends_here;
    logic        skip_block;

    assign skip_block      = current_start_q[6];
    assign block_start     = current_start_q[5:0];
    assign block_last_byte = current_info[14:9];
    assign block_available = {1'b0, block_last_byte} - {1'b0, block_start} + 7'd1;
    assign budget_cut      = current_rem_q < {9'd0, block_available};
    assign stop_byte       = budget_cut ? (block_start + current_rem_q[5:0] - 6'd1) : block_last_byte;
    assign stop_word       = stop_byte[5:4];
    assign block_is_tail   = (current_block_q == grant_tail_q);
    assign ends_here       = budget_cut || block_is_tail || (current_rem_q == {9'd0, block_available});

    // Lanes of the word at current_word_q, and of the block's first word for a late resolution
    logic [1:0] word;
    logic [3:0] word_start_lane;
    logic [3:0] word_end_lane;
    logic       word_last;
    logic [3:0] first_end_lane;
    logic       first_last;

    assign word            = current_word_q[1:0];
    assign word_start_lane = (word == block_start[5:4]) ? block_start[3:0] : 4'd0;
    assign word_end_lane   = (word == stop_word) ? stop_byte[3:0] : 4'd15;
    assign word_last       = ends_here && (word == stop_word);
    assign first_end_lane  = (block_start[5:4] == stop_word) ? stop_byte[3:0] : 4'd15;
    assign first_last      = ends_here && (block_start[5:4] == stop_word);

    // ------------------------------------------------------------------
    // Sequencer actions

    logic credit_ok;
    logic update_free;
    logic read_wait_current;
    logic issue;
    logic issue_zero;
    logic issue_resolved;
    logic advance;
    logic finish;
    logic zero_finish;
    logic sequencer_free;

    assign credit_ok   = (inflight_q < DEPTH_COUNT);
    assign update_free = !update_valid_q || update_ready;
    assign read_wait_current = read1_valid_q && !read1_discard_q && (read1_block_q == current_block_q);

    always_comb begin
        issue          = 1'b0;
        issue_zero     = 1'b0;
        issue_resolved = 1'b1;
        advance        = 1'b0;
        finish         = 1'b0;
        zero_finish    = 1'b0;
        if (active_q && zero_q) begin
            if (credit_ok) begin
                issue       = 1'b1;
                issue_zero  = 1'b1;
                zero_finish = 1'b1;
            end
        end else if (active_q) begin
            if (skip_block) begin
                advance = current_info_ok;
            end else if (current_info_ok) begin
                if (current_word_q <= {1'b0, stop_word}) begin
                    if (credit_ok) begin
                        issue = 1'b1;
                        if (word == stop_word) begin
                            finish  = ends_here && update_free;
                            advance = !ends_here;
                        end
                    end
                end else begin
                    finish  = ends_here && update_free;
                    advance = !ends_here;
                end
            end else if (read_wait_current && current_word_q == {1'b0, block_start[5:4]} && credit_ok) begin
                // Send the block's first word before its length is known; it is resolved next cycle
                issue          = 1'b1;
                issue_resolved = 1'b0;
            end
        end
    end

    assign sequencer_free = !active_q || finish || zero_finish;

    // ------------------------------------------------------------------
    // Grant start

    logic        start_from_result;
    logic        start_now;
    logic        grant_continue;
    logic        grant_zero;
    logic [7:0]  grant_queue;
    logic [15:0] grant_bytes;
    logic [8:0]  grant_cursor;
    logic [5:0]  grant_offset;
    logic [8:0]  grant_tail;
    logic        grant_info_valid;
    logic [15:0] grant_info;
    logic        grant_next_valid;
    logic [15:0] grant_next;

    assign start_from_result = lookup_result_valid && !pending_valid_q;
    assign start_now = sequencer_free && (pending_valid_q || start_from_result);

    always_comb begin
        if (pending_valid_q) begin
            grant_continue   = pending_continue_q;
            grant_zero       = pending_zero_q;
            grant_queue      = pending_queue_q;
            grant_bytes      = pending_bytes_q;
            grant_cursor     = pending_cursor_q;
            grant_offset     = pending_offset_q;
            grant_tail       = pending_tail_q;
            grant_info_valid = pending_info_valid_q || (arrive && read2_block_q == pending_cursor_q);
            grant_info       = pending_info_valid_q ? pending_info_q : next_read_data;
            grant_next_valid = pending_next_valid_q || (pending_info_valid_q && pending_cursor_q != pending_tail_q
                                                        && arrive && read2_block_q == pending_info_q[8:0]);
            grant_next       = pending_next_valid_q ? pending_next_q : next_read_data;
        end else begin
            grant_continue   = lookup2_continue_q;
            grant_zero       = lookup_empty || lookup_at_end || (lookup2_bytes_q == 16'd0);
            grant_queue      = lookup2_queue_q;
            grant_bytes      = lookup2_bytes_q;
            grant_cursor     = lookup_cursor_block;
            grant_offset     = lookup_cursor_offset;
            grant_tail       = lookup_tail_block;
            grant_info_valid = arrive && (read2_block_q == lookup_cursor_block);
            grant_info       = next_read_data;
            grant_next_valid = 1'b0;
            grant_next       = next_read_data;
        end
    end

    // Position where the previous grant of the queue stops
    logic [6:0]  context_start;
    logic        context_info_valid;

    assign context_start      = finish ? (budget_cut ? {1'b0, stop_byte + 6'd1} : 7'd64) : current_start_q;
    assign context_info_valid = current_info_ok;

    // ------------------------------------------------------------------
    // Next-pointer read requests

    logic       request_direct;
    logic       request_current;
    logic       request_following;
    logic       request_pending;
    logic       request_pending_next;
    logic       request_queued;
    logic       request_queued_next;

    function automatic logic in_flight(input logic [8:0] block,
                                       input logic valid1, input logic discard1, input logic [8:0] block1,
                                       input logic valid2, input logic discard2, input logic [8:0] block2);
        in_flight = (valid1 && !discard1 && block1 == block) || (valid2 && !discard2 && block2 == block);
    endfunction

    assign request_direct = start_now && !pending_valid_q && !grant_continue && !grant_zero && !grant_info_valid
                            && !in_flight(lookup_cursor_block, read1_valid_q, read1_discard_q, read1_block_q,
                                          read2_valid_q, read2_discard_q, read2_block_q);
    assign request_current = active_q && !zero_q && !current_info_ok
                             && !in_flight(current_block_q, read1_valid_q, read1_discard_q, read1_block_q,
                                           read2_valid_q, read2_discard_q, read2_block_q);
    assign request_following = active_q && !zero_q && current_info_ok && !block_is_tail && !following_ok
                               && !in_flight(following_block, read1_valid_q, read1_discard_q, read1_block_q,
                                             read2_valid_q, read2_discard_q, read2_block_q);
    assign request_pending = pending_valid_q && !pending_continue_q && !pending_zero_q && !pending_info_valid_q
                             && !in_flight(pending_cursor_q, read1_valid_q, read1_discard_q, read1_block_q,
                                           read2_valid_q, read2_discard_q, read2_block_q);

    // Fetch ahead the successor of a waiting grant's cursor block, straight from the cursor entry as
    // it arrives, so that a grant starting in the last word of a block does not wait for it. A cursor
    // on the tail has no successor yet.
    logic [8:0] pending_successor;
    logic [8:0] queued_successor;

    assign pending_successor = pending_info_valid_q ? pending_info_q[8:0] : next_read_data[8:0];
    assign queued_successor  = queued_info_valid_q ? queued_info_q[8:0] : next_read_data[8:0];

    assign request_pending_next = pending_valid_q && !pending_continue_q && !pending_zero_q
                                  && (pending_info_valid_q || pending_info_arrive)
                                  && pending_cursor_q != pending_tail_q && !pending_next_valid_q
                                  && !in_flight(pending_successor, read1_valid_q, read1_discard_q, read1_block_q,
                                                read2_valid_q, read2_discard_q, read2_block_q);
    assign request_queued = queued_valid_q && !queued_continue_q && !queued_zero_q && !queued_info_valid_q
                            && !in_flight(queued_cursor_q, read1_valid_q, read1_discard_q, read1_block_q,
                                          read2_valid_q, read2_discard_q, read2_block_q);
    assign request_queued_next = queued_valid_q && !queued_continue_q && !queued_zero_q
                                 && (queued_info_valid_q || queued_info_arrive)
                                 && queued_cursor_q != queued_tail_q && !queued_next_valid_q
                                 && !in_flight(queued_successor, read1_valid_q, read1_discard_q, read1_block_q,
                                               read2_valid_q, read2_discard_q, read2_block_q);

    always_comb begin
        next_read_enable = request_direct || request_current || request_following || request_pending
                           || request_pending_next || request_queued || request_queued_next;
        next_read_block  = queued_successor;
        if (request_direct) begin
            next_read_block = lookup_cursor_block;
        end else if (request_current) begin
            next_read_block = current_block_q;
        end else if (request_following) begin
            next_read_block = following_block;
        end else if (request_pending) begin
            next_read_block = pending_cursor_q;
        end else if (request_pending_next) begin
            next_read_block = pending_successor;
        end else if (request_queued) begin
            next_read_block = queued_cursor_q;
        end
    end

    // ------------------------------------------------------------------
    // Sequencer next state

    logic        active_d;
    logic        zero_d;
    logic [7:0]  grant_queue_d;
    logic [8:0]  grant_tail_d;
    logic        grant_first_d;
    logic [8:0]  current_block_d;
    logic [2:0]  current_word_d;
    logic [6:0]  current_start_d;
    logic [15:0] current_rem_d;
    logic        current_info_valid_d;
    logic [15:0] current_info_d;
    logic        following_info_valid_d;
    logic [15:0] following_info_d;
    logic        discard_stale;

    always_comb begin
        active_d               = active_q;
        zero_d                 = zero_q;
        grant_queue_d          = grant_queue_q;
        grant_tail_d           = grant_tail_q;
        grant_first_d          = grant_first_q && !issue;
        current_block_d        = current_block_q;
        current_word_d         = current_word_q + {2'd0, issue && !issue_zero};
        current_start_d        = current_start_q;
        current_rem_d          = current_rem_q;
        current_info_valid_d   = current_info_ok;
        current_info_d         = current_info;
        following_info_valid_d = following_ok;
        following_info_d       = following_info;
        discard_stale          = 1'b0;

        if (advance) begin
            current_block_d        = following_block;
            current_word_d         = 3'd0;
            current_start_d        = 7'd0;
            current_rem_d          = skip_block ? current_rem_q : (current_rem_q - {9'd0, block_available});
            current_info_valid_d   = following_ok;
            current_info_d         = following_info;
            following_info_valid_d = 1'b0;
        end

        if (finish) begin
            current_start_d = context_start;
            current_word_d  = {1'b0, context_start[5:4]};
        end

        if (finish || zero_finish) begin
            active_d = 1'b0;
            zero_d   = 1'b0;
        end

        if (start_now) begin
            active_d      = 1'b1;
            zero_d        = 1'b0;
            grant_queue_d = grant_queue;
            grant_tail_d  = grant_tail;
            grant_first_d = 1'b1;
            current_rem_d = grant_bytes;
            if (!grant_continue) begin
                if (grant_zero) begin
                    zero_d = 1'b1;
                end else begin
                    current_block_d        = grant_cursor;
                    current_start_d        = {1'b0, grant_offset};
                    current_word_d         = {1'b0, grant_offset[5:4]};
                    current_info_valid_d   = grant_info_valid;
                    current_info_d         = grant_info;
                    following_info_valid_d = grant_next_valid;
                    following_info_d       = grant_next;
                end
            end else if (grant_bytes == 16'd0) begin
                zero_d = 1'b1;
            end else if (context_start[6]) begin
                if (current_block_q != grant_tail_q) begin
                    // Previous grant stopped at the end of a block inside the queue
                    current_block_d        = following_block;
                    current_start_d        = 7'd0;
                    current_word_d         = 3'd0;
                    current_info_valid_d   = following_ok;
                    current_info_d         = following_info;
                    following_info_valid_d = 1'b0;
                end else if (grant_tail == current_block_q) begin
                    zero_d = 1'b1;
                end else begin
                    current_block_d = current_block_q;
                    current_start_d = 7'd64;
                end
            end else begin
                current_block_d      = current_block_q;
                current_start_d      = context_start;
                current_word_d       = {1'b0, context_start[5:4]};
                current_info_valid_d = context_info_valid;
            end

            // The old tail's next field was read before the enqueue that moved the tail linked it
            if (grant_continue && grant_tail != grant_tail_q) begin
                discard_stale = 1'b1;
                if (current_block_d == grant_tail_q) begin
                    current_info_valid_d = 1'b0;
                end
                if (current_info_d[8:0] == grant_tail_q || !current_info_valid_d) begin
                    following_info_valid_d = 1'b0;
                end
            end
        end

        // Fill the current block's information when its read returns
        if (arrive && !(discard_stale && read2_block_q == grant_tail_q) && !current_info_valid_d
            && read2_block_q == current_block_d) begin
            current_info_valid_d = 1'b1;
            current_info_d       = next_read_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q               <= 1'b0;
            zero_q                 <= 1'b0;
            grant_queue_q          <= '0;
            grant_tail_q           <= '0;
            grant_first_q          <= 1'b0;
            current_block_q        <= '0;
            current_word_q         <= '0;
            current_start_q        <= '0;
            current_rem_q          <= '0;
            current_info_valid_q   <= 1'b0;
            current_info_q         <= '0;
            following_info_valid_q <= 1'b0;
            following_info_q       <= '0;
        end else begin
            active_q               <= active_d;
            zero_q                 <= zero_d;
            grant_queue_q          <= grant_queue_d;
            grant_tail_q           <= grant_tail_d;
            grant_first_q          <= grant_first_d;
            current_block_q        <= current_block_d;
            current_word_q         <= current_word_d;
            current_start_q        <= current_start_d;
            current_rem_q          <= current_rem_d;
            current_info_valid_q   <= current_info_valid_d;
            current_info_q         <= current_info_d;
            following_info_valid_q <= following_info_valid_d;
            following_info_q       <= following_info_d;
        end
    end

    // ------------------------------------------------------------------
    // Waiting grants and reads in flight

    logic        pending_leave;
    logic        result_to_pending;
    logic        result_to_queued;
    logic        queued_to_pending;
    logic        result_zero;
    logic        result_info_valid;

    // A result waits behind the pending grant only while that one has not started
    assign pending_leave     = pending_valid_q && start_now;
    assign result_to_pending = lookup_result_valid && (pending_valid_q ? pending_leave : !start_now);
    assign result_to_queued  = lookup_result_valid && pending_valid_q && !pending_leave;
    assign queued_to_pending = queued_valid_q && pending_leave;

    assign result_zero       = lookup_empty || lookup_at_end || (lookup2_bytes_q == 16'd0);
    assign result_info_valid = arrive && (read2_block_q == lookup_cursor_block);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid_q      <= 1'b0;
            pending_continue_q   <= 1'b0;
            pending_zero_q       <= 1'b0;
            pending_queue_q      <= '0;
            pending_bytes_q      <= '0;
            pending_cursor_q     <= '0;
            pending_offset_q     <= '0;
            pending_tail_q       <= '0;
            pending_info_valid_q <= 1'b0;
            pending_info_q       <= '0;
            pending_next_valid_q <= 1'b0;
            pending_next_q       <= '0;
            queued_valid_q       <= 1'b0;
            queued_continue_q    <= 1'b0;
            queued_zero_q        <= 1'b0;
            queued_queue_q       <= '0;
            queued_bytes_q       <= '0;
            queued_cursor_q      <= '0;
            queued_offset_q      <= '0;
            queued_tail_q        <= '0;
            queued_info_valid_q  <= 1'b0;
            queued_info_q        <= '0;
            queued_next_valid_q  <= 1'b0;
            queued_next_q        <= '0;
            read1_valid_q        <= 1'b0;
            read1_discard_q      <= 1'b0;
            read1_block_q        <= '0;
            read2_valid_q        <= 1'b0;
            read2_discard_q      <= 1'b0;
            read2_block_q        <= '0;
        end else begin
            if (result_to_pending) begin
                pending_valid_q      <= 1'b1;
                pending_continue_q   <= lookup2_continue_q;
                pending_zero_q       <= result_zero;
                pending_queue_q      <= lookup2_queue_q;
                pending_bytes_q      <= lookup2_bytes_q;
                pending_cursor_q     <= lookup_cursor_block;
                pending_offset_q     <= lookup_cursor_offset;
                pending_tail_q       <= lookup_tail_block;
                pending_info_valid_q <= result_info_valid;
                pending_info_q       <= next_read_data;
                pending_next_valid_q <= 1'b0;
            end else if (queued_to_pending) begin
                pending_continue_q   <= queued_continue_q;
                pending_zero_q       <= queued_zero_q;
                pending_queue_q      <= queued_queue_q;
                pending_bytes_q      <= queued_bytes_q;
                pending_cursor_q     <= queued_cursor_q;
                pending_offset_q     <= queued_offset_q;
                pending_tail_q       <= queued_tail_q;
                pending_info_valid_q <= queued_info_valid_q || queued_info_arrive;
                pending_info_q       <= queued_info_valid_q ? queued_info_q : next_read_data;
                pending_next_valid_q <= queued_next_valid_q || queued_next_arrive;
                pending_next_q       <= queued_next_valid_q ? queued_next_q : next_read_data;
            end else if (pending_leave) begin
                pending_valid_q <= 1'b0;
            end else begin
                if (pending_info_arrive) begin
                    pending_info_valid_q <= 1'b1;
                    pending_info_q       <= next_read_data;
                end
                if (pending_next_arrive) begin
                    pending_next_valid_q <= 1'b1;
                    pending_next_q       <= next_read_data;
                end
            end

            if (result_to_queued) begin
                queued_valid_q      <= 1'b1;
                queued_continue_q   <= lookup2_continue_q;
                queued_zero_q       <= result_zero;
                queued_queue_q      <= lookup2_queue_q;
                queued_bytes_q      <= lookup2_bytes_q;
                queued_cursor_q     <= lookup_cursor_block;
                queued_offset_q     <= lookup_cursor_offset;
                queued_tail_q       <= lookup_tail_block;
                queued_info_valid_q <= result_info_valid;
                queued_info_q       <= next_read_data;
                queued_next_valid_q <= 1'b0;
            end else if (queued_to_pending) begin
                queued_valid_q <= 1'b0;
            end else begin
                if (queued_info_arrive) begin
                    queued_info_valid_q <= 1'b1;
                    queued_info_q       <= next_read_data;
                end
                if (queued_next_arrive) begin
                    queued_next_valid_q <= 1'b1;
                    queued_next_q       <= next_read_data;
                end
            end

            read1_valid_q   <= next_read_enable && next_read_grant;
            read1_block_q   <= next_read_block;
            read1_discard_q <= 1'b0;
            read2_valid_q   <= read1_valid_q;
            read2_block_q   <= read1_block_q;
            read2_discard_q <= read1_discard_q || (discard_stale && read1_block_q == grant_tail_q);
        end
    end

    // ------------------------------------------------------------------
    // Transmit update

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid_q     <= 1'b0;
            update_queue_q     <= '0;
            update_block_q     <= '0;
            update_offset_q    <= '0;
            update_block_end_q <= 1'b0;
        end else if (finish) begin
            update_valid_q     <= 1'b1;
            update_queue_q     <= grant_queue_q;
            update_block_q     <= current_block_q;
            update_offset_q    <= stop_byte + 6'd1;
            update_block_end_q <= !budget_cut;
        end else if (update_ready) begin
            update_valid_q <= 1'b0;
        end
    end

    assign update_valid     = update_valid_q;
    assign update_queue     = update_queue_q;
    assign update_block     = update_block_q;
    assign update_offset    = update_offset_q;
    assign update_block_end = update_block_end_q;

    // A command waits for every grant and lookup of its queue, and for a request taken before it
    assign command_queue_held = (active_q && grant_queue_q == command_queue)
                                || (pending_valid_q && pending_queue_q == command_queue)
                                || (queued_valid_q && queued_queue_q == command_queue)
                                || (lookup1_valid_q && lookup1_queue_q == command_queue)
                                || (lookup2_valid_q && lookup2_queue_q == command_queue)
                                || (request_valid_q && !request_held_q && request_queue_q == command_queue);

    // ------------------------------------------------------------------
    // Bank read and word description

    logic [META_WIDTH-1:0] issue_meta;

    assign bank_read_enable  = issue && !issue_zero;
    assign bank_read_upper   = current_block_q[8];
    assign bank_read_address = {current_block_q[7:0], word};

    assign issue_meta = issue_zero ? {grant_queue_q, 1'b1, 1'b1, 1'b1, 4'd0, 4'd0}
                                   : {grant_queue_q, 1'b0, grant_first_q, word_last, word_start_lane, word_end_lane};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_a_valid_q    <= 1'b0;
            stage_a_resolved_q <= 1'b1;
            stage_a_upper_q    <= 1'b0;
            stage_a_meta_q     <= '0;
            stage_b_valid_q    <= 1'b0;
            stage_b_upper_q    <= 1'b0;
            stage_b_meta_q     <= '0;
            stage_c_valid_q    <= 1'b0;
            stage_c_upper_q    <= 1'b0;
            stage_c_meta_q     <= '0;
        end else begin
            stage_a_valid_q    <= issue;
            stage_a_resolved_q <= issue_resolved;
            stage_a_upper_q    <= current_block_q[8];
            stage_a_meta_q     <= issue_meta;
            stage_b_valid_q    <= stage_a_valid_q;
            stage_b_upper_q    <= stage_a_upper_q;
            stage_b_meta_q     <= stage_a_meta_q;

            // Resolve a first word sent ahead of its block length
            if (!stage_a_resolved_q) begin
                stage_b_meta_q[8]   <= first_last;
                stage_b_meta_q[3:0] <= first_end_lane;
            end
            stage_c_valid_q <= stage_b_valid_q;
            stage_c_upper_q <= stage_b_upper_q;
            stage_c_meta_q  <= stage_b_meta_q;
        end
    end

    // ------------------------------------------------------------------
    // Staging buffer

    logic                  out_free;
    logic                  packer_valid;
    logic [127:0]          packer_data;
    logic [META_WIDTH-1:0] packer_meta;
    logic                  packer_take;
    logic [127:0]          bank_data;
    logic                  staging_empty;
    logic                  staging_push;

    assign bank_data     = stage_c_upper_q ? upper_read_data : lower_read_data;
    assign staging_empty = (staging_count_q == '0);
    assign packer_valid  = !staging_empty || stage_c_valid_q;
    assign packer_data   = staging_empty ? bank_data : staging_data_q[staging_read_q];
    assign packer_meta   = staging_empty ? stage_c_meta_q : staging_meta_q[staging_read_q];
    assign out_free      = !out_valid_q || m_axis_tready;
    assign packer_take   = packer_valid && out_free && !flush_q;
    assign staging_push  = stage_c_valid_q && !(staging_empty && packer_take);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staging_read_q  <= '0;
            staging_write_q <= '0;
            staging_count_q <= '0;
            inflight_q      <= '0;
            for (int index = 0; index < STAGING_DEPTH; index++) begin
                staging_data_q[index] <= '0;
                staging_meta_q[index] <= '0;
            end
        end else begin
            if (staging_push) begin
                staging_data_q[staging_write_q] <= bank_data;
                staging_meta_q[staging_write_q] <= stage_c_meta_q;
                staging_write_q <= (staging_write_q == LAST_SLOT) ? '0 : staging_write_q + 1'b1;
            end
            if (packer_take && !staging_empty) begin
                staging_read_q <= (staging_read_q == LAST_SLOT) ? '0 : staging_read_q + 1'b1;
            end
            case ({staging_push, packer_take && !staging_empty})
                2'b10: staging_count_q <= staging_count_q + 1'b1;
                2'b01: staging_count_q <= staging_count_q - 1'b1;
                default: begin
                end
            endcase
            case ({issue, packer_take})
                2'b10: inflight_q <= inflight_q + 1'b1;
                2'b01: inflight_q <= inflight_q - 1'b1;
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Byte packer

    logic [7:0]   word_queue;
    logic         word_zero;
    logic         word_first;
    logic         word_final;
    logic [3:0]   word_start;
    logic [3:0]   word_end;
    logic [4:0]   word_count;
    logic [3:0]   rotate_amount;
    logic [255:0] doubled;
    logic [127:0] rotated;
    logic [15:0]  residue_lanes;
    logic [127:0] merged;
    logic [5:0]   total_count;

    assign {word_queue, word_zero, word_first, word_final, word_start, word_end} = packer_meta;
    assign word_count    = {1'b0, word_end} - {1'b0, word_start} + 5'd1;
    assign rotate_amount = word_start - residue_count_q[3:0];
    assign doubled       = {packer_data, packer_data};
    assign rotated       = doubled[{1'b0, rotate_amount, 3'b000} +: 128];
    assign residue_lanes = 16'((17'd1 << residue_count_q) - 17'd1);
    assign total_count   = {1'b0, residue_count_q} + {1'b0, word_count};

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            merged[lane*8 +: 8] = residue_lanes[lane] ? residue_q[lane*8 +: 8] : rotated[lane*8 +: 8];
        end
    end

    function automatic logic [15:0] lanes_below(input logic [5:0] count);
        lanes_below = (count >= 6'd16) ? 16'hffff : 16'((17'd1 << count) - 17'd1);
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residue_q       <= '0;
            residue_count_q <= '0;
            flush_q         <= 1'b0;
            flush_queue_q   <= '0;
            out_data_q      <= '0;
            out_keep_q      <= '0;
            out_dest_q      <= '0;
            out_last_q      <= 1'b0;
            out_valid_q     <= 1'b0;
        end else begin
            if (out_valid_q && m_axis_tready) begin
                out_valid_q <= 1'b0;
            end

            if (flush_q) begin
                if (out_free) begin
                    out_valid_q     <= 1'b1;
                    out_data_q      <= residue_q;
                    out_keep_q      <= lanes_below({1'b0, residue_count_q});
                    out_dest_q      <= flush_queue_q;
                    out_last_q      <= 1'b1;
                    residue_count_q <= '0;
                    flush_q         <= 1'b0;
                end
            end else if (packer_take) begin
                if (word_zero) begin
                    out_valid_q <= 1'b1;
                    out_data_q  <= '0;
                    out_keep_q  <= '0;
                    out_dest_q  <= word_queue;
                    out_last_q  <= 1'b1;
                end else if (word_first) begin
                    out_valid_q     <= 1'b1;
                    out_data_q      <= rotated;
                    out_keep_q      <= lanes_below({1'b0, word_count});
                    out_dest_q      <= word_queue;
                    out_last_q      <= word_final;
                    residue_count_q <= '0;
                end else if (word_final && total_count <= 6'd16) begin
                    out_valid_q     <= 1'b1;
                    out_data_q      <= merged;
                    out_keep_q      <= lanes_below(total_count);
                    out_dest_q      <= word_queue;
                    out_last_q      <= 1'b1;
                    residue_count_q <= '0;
                end else if (total_count >= 6'd16) begin
                    // A full beat leaves the wrapped lanes of the rotated word as the new residue
                    out_valid_q     <= 1'b1;
                    out_data_q      <= merged;
                    out_keep_q      <= 16'hffff;
                    out_dest_q      <= word_queue;
                    out_last_q      <= 1'b0;
                    residue_q       <= rotated;
                    residue_count_q <= 5'(total_count - 6'd16);
                    flush_q         <= word_final;
                    flush_queue_q   <= word_queue;
                end else begin
                    residue_q       <= merged;
                    residue_count_q <= total_count[4:0];
                end
            end
        end
    end

    assign m_axis_tdata  = out_data_q;
    assign m_axis_tkeep  = out_keep_q;
    assign m_axis_tdest  = out_dest_q;
    assign m_axis_tlast  = out_last_q;
    assign m_axis_tvalid = out_valid_q;

    assign busy = request_valid_q || lookup1_valid_q || lookup2_valid_q || pending_valid_q || queued_valid_q || active_q
                  || update_valid_q || (inflight_q != '0) || flush_q || out_valid_q;

endmodule
