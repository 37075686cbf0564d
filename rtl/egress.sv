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
    output logic         lookup_forward,
    output logic [8:0]   lookup_forward_block,
    output logic [5:0]   lookup_forward_offset,
    output logic         lookup_forward_at_end,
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
    output logic         update_next_valid,
    output logic [8:0]   update_next,
    input  logic         update_ready,
    input  logic         enqueue_link_valid,
    input  logic [8:0]   enqueue_link_block,
    input  logic [8:0]   enqueue_link_next,
    output logic         next_read_enable,
    output logic [8:0]   next_read_block,
    input  logic         next_read_grant,
    input  logic [15:0]  next_read_data,
    output logic         next_read_waiting,
    input  logic         command_start,
    input  logic         command_hold,
    input  logic         rewind_mark,
    input  logic         tail_mark,
    input  logic [8:0]   tail_mark_block,
    input  logic         tail_mark_empty,
    input  logic [7:0]   command_queue,
    output logic         command_grants_done,
    output logic         command_request_waiting,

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
    logic        lookup1_link_q;
    logic        lookup1_rewound_q;
    logic [7:0]  lookup1_queue_q;
    logic [15:0] lookup1_bytes_q;
    logic        lookup2_valid_q;
    logic        lookup2_continue_q;
    logic        lookup2_link_q;
    logic        lookup2_rewound_q;
    logic [7:0]  lookup2_queue_q;
    logic [15:0] lookup2_bytes_q;

    logic        pending_valid_q;
    logic        pending_continue_q;
    logic        pending_link_q;
    logic        pending_rewound_q;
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
    logic        pending_tail_linked_q;
    logic [8:0]  pending_tail_next_q;

    logic        queued_valid_q;
    logic        queued_continue_q;
    logic        queued_link_q;
    logic        queued_rewound_q;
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
    logic        queued_tail_linked_q;
    logic [8:0]  queued_tail_next_q;

    // Sequencer
    logic        active_q;
    logic        active_rewound_q;
    logic        active_continue_q;
    logic        zero_q;
    logic [7:0]  grant_queue_q;
    logic [8:0]  grant_tail_q;
    logic        grant_tail_linked_q;
    logic [8:0]  grant_tail_next_q;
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
    logic        read2_linked_q;
    logic [8:0]  read2_link_next_q;

    // End of the last finished grant, for a grant that continues it from further back
    logic        handover_info_valid_q;
    logic        handover_following_valid_q;
    logic [8:0]  handover_block_q;
    logic [6:0]  handover_start_q;
    logic [15:0] handover_info_q;
    logic [15:0] handover_following_q;
    logic [8:0]  handover_tail_q;
    logic        handover_tail_linked_q;
    logic [8:0]  handover_tail_next_q;

    // Grants of the command's queue taken before it
    logic [2:0]  older_count_q;

    // Transmit updates, the one offered to the queue manager and one behind it
    logic        update_valid_q;
    logic [7:0]  update_queue_q;
    logic [8:0]  update_block_q;
    logic [5:0]  update_offset_q;
    logic        update_block_end_q;
    logic        update_next_valid_q;
    logic [8:0]  update_next_q;
    logic        update_older_q;
    logic        spare_valid_q;
    logic [7:0]  spare_queue_q;
    logic [8:0]  spare_block_q;
    logic [5:0]  spare_offset_q;
    logic        spare_block_end_q;
    logic        spare_next_valid_q;
    logic [8:0]  spare_next_q;
    logic        spare_older_q;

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
    logic [STAGING_DEPTH-1:0] staging_valid_q;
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

    // Newest grant of the request's queue ahead of it in output order that sends data
    // Rewound grants still send their data, but no later request continues from them. A grant that
    // sends nothing (a zero budget, or a table result that is empty or at the end) is passed over.
    logic slots_free;
    logic lookup2_unknown;
    logic pending_data;
    logic queued_data;
    logic active_data;
    logic pending_silent;
    logic queued_silent;
    logic lookup_continue;
    logic lookup_link;
    logic lookup_wait;
    logic update_of_request;

    // Two grants can wait behind the active one, counting lookups in flight
    assign slots_free = ({1'b0, pending_valid_q} + {1'b0, queued_valid_q} + {1'b0, lookup2_valid_q}) <= 2'd1;

    assign pending_silent  = (pending_continue_q || pending_link_q) ? (pending_bytes_q == 16'd0) : pending_zero_q;
    assign queued_silent   = (queued_continue_q || queued_link_q) ? (queued_bytes_q == 16'd0) : queued_zero_q;
    assign lookup2_unknown = lookup2_valid_q && !lookup2_rewound_q && (lookup2_queue_q == request_queue_q)
                             && (lookup2_bytes_q != 16'd0);
    assign pending_data    = pending_valid_q && !pending_rewound_q && (pending_queue_q == request_queue_q)
                             && !pending_silent;
    assign queued_data     = queued_valid_q && !queued_rewound_q && (queued_queue_q == request_queue_q)
                             && !queued_silent;
    assign active_data     = active_q && !active_rewound_q && (grant_queue_q == request_queue_q) && !zero_q;

    // Continue from the grant just ahead as the sequencer leaves it, or link to a grant further
    // ahead and take its end from the hand-over. Wait while the newest grant is a lookup in flight.
    always_comb begin
        lookup_continue = 1'b0;
        lookup_link     = 1'b0;
        lookup_wait     = 1'b0;
        if (lookup2_unknown) begin
            lookup_wait = 1'b1;
        end else if (queued_data) begin
            lookup_continue = !lookup2_valid_q;
            lookup_link     = lookup2_valid_q;
        end else if (pending_data) begin
            lookup_continue = !queued_valid_q && !lookup2_valid_q;
            lookup_link     = queued_valid_q || lookup2_valid_q;
        end else if (active_data) begin
            lookup_continue = !pending_valid_q && !queued_valid_q && !lookup2_valid_q;
            lookup_link     = pending_valid_q || queued_valid_q || lookup2_valid_q;
        end
    end

    // Position left by the newest waiting transmit update of the request's queue
    // The cursor moves to the next block when the grant sent its block to the end. When that block
    // was the grant's tail and no enqueue link after it has been seen, the position is the end of
    // the tail, and the queue manager moves it on if an enqueue ahead of the lookup links the tail.
    logic       spare_of_request;
    logic       forward_block_end;
    logic       forward_next_valid;
    logic [8:0] forward_block;
    logic [5:0] forward_offset;
    logic [8:0] forward_next;

    assign spare_of_request   = spare_valid_q && spare_queue_q == request_queue_q;
    assign forward_block_end  = spare_of_request ? spare_block_end_q : update_block_end_q;
    assign forward_next_valid = spare_of_request ? spare_next_valid_q : update_next_valid_q;
    assign forward_block      = spare_of_request ? spare_block_q : update_block_q;
    assign forward_offset     = spare_of_request ? spare_offset_q : update_offset_q;
    assign forward_next       = spare_of_request ? spare_next_q : update_next_q;

    // Lookups two cycles apart at most, and only when the result has a place to go
    // A request taken while a command of its queue holds requests waits for that command's table write.
    // A lookup whose queue has a transmit update waiting takes the position from that update.
    assign update_of_request = (update_valid_q && update_queue_q == request_queue_q) || spare_of_request;
    assign lookup_forward    = update_of_request && !lookup_continue && !lookup_link;
    assign lookup_valid = request_valid_q && !(request_held_q && command_hold)
                          && !lookup1_valid_q && slots_free && !lookup_wait;
    assign lookup_queue = request_queue_q;
    assign lookup_forward_at_end = forward_block_end && !forward_next_valid;
    assign lookup_forward_block  = (forward_block_end && forward_next_valid) ? forward_next : forward_block;
    assign lookup_forward_offset = forward_block_end ? 6'd0 : forward_offset;
    assign lookup_issue = lookup_valid && lookup_ready;

    // An acknowledge can free the tail at which every grant of its queue still in flight ended or
    // continues. A continuing grant whose own table tail is that block sends nothing, and no lookup
    // continues from it, because the block's number can come back as a new tail or in another
    // queue's links. When the queue is left empty, a continuing lookup without its result yet is
    // treated the same way.
    logic issue_void;
    logic lookup1_void;
    logic result_void;
    logic pending_void;
    logic queued_void;

    assign issue_void   = tail_mark && tail_mark_empty && (request_queue_q == command_queue)
                          && (lookup_continue || lookup_link);
    assign lookup1_void = tail_mark && tail_mark_empty && (lookup1_queue_q == command_queue)
                          && (lookup1_continue_q || lookup1_link_q);
    assign result_void  = tail_mark && (lookup2_queue_q == command_queue) && (lookup2_continue_q || lookup2_link_q)
                          && (tail_mark_empty || lookup_tail_block == tail_mark_block);
    assign pending_void = tail_mark && (pending_queue_q == command_queue) && (pending_continue_q || pending_link_q)
                          && (tail_mark_empty || pending_tail_q == tail_mark_block);
    assign queued_void  = tail_mark && (queued_queue_q == command_queue) && (queued_continue_q || queued_link_q)
                          && (tail_mark_empty || queued_tail_q == tail_mark_block);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid_q    <= 1'b0;
            request_held_q     <= 1'b0;
            request_queue_q    <= '0;
            request_bytes_q    <= '0;
            request_ready_q    <= 1'b0;
            lookup1_valid_q    <= 1'b0;
            lookup1_continue_q <= 1'b0;
            lookup1_link_q     <= 1'b0;
            lookup1_rewound_q  <= 1'b0;
            lookup1_queue_q    <= '0;
            lookup1_bytes_q    <= '0;
            lookup2_valid_q    <= 1'b0;
            lookup2_continue_q <= 1'b0;
            lookup2_link_q     <= 1'b0;
            lookup2_rewound_q  <= 1'b0;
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
                request_held_q <= command_hold && (command_queue == rd_req_queue);
            end else if (!command_hold) begin
                request_held_q <= 1'b0;
            end
            request_ready_q <= port_enable && !(request_accept || (request_valid_q && !lookup_issue));

            lookup1_valid_q    <= lookup_issue;
            lookup1_continue_q <= lookup_continue;
            lookup1_link_q     <= lookup_link;
            lookup1_rewound_q  <= issue_void;
            lookup1_queue_q    <= request_queue_q;
            lookup1_bytes_q    <= issue_void ? 16'd0 : request_bytes_q;
            lookup2_valid_q    <= lookup1_valid_q;
            lookup2_continue_q <= lookup1_continue_q;
            lookup2_link_q     <= lookup1_link_q;
            lookup2_rewound_q  <= lookup1_rewound_q || (rewind_mark && lookup1_queue_q == command_queue) || lookup1_void;
            lookup2_queue_q    <= lookup1_queue_q;
            lookup2_bytes_q    <= lookup1_void ? 16'd0 : lookup1_bytes_q;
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

    // Write the link into an entry whose block an enqueue links while its read is in flight,
    // because the read returns the old next field. Successor addresses take the patched field
    // too, since an old tail can be linked while it is read for a hand-over or a continuation.
    logic        read1_relinked;
    logic        read2_relinked;
    logic        entry_relinked;
    logic [8:0]  entry_link_next;
    logic [15:0] read_entry;

    assign read1_relinked  = enqueue_link_valid && enqueue_link_block == read1_block_q;
    assign read2_relinked  = enqueue_link_valid && enqueue_link_block == read2_block_q;
    assign entry_relinked  = read2_linked_q || read2_relinked;
    assign entry_link_next = read2_relinked ? enqueue_link_next : read2_link_next_q;
    assign read_entry      = {next_read_data[15:9], entry_relinked ? entry_link_next : next_read_data[8:0]};

    assign arrive          = read2_valid_q && !read2_discard_q;
    assign arrive_current  = arrive && (read2_block_q == current_block_q);
    assign current_info_ok = current_info_valid_q || arrive_current;
    assign current_info    = current_info_valid_q ? current_info_q : read_entry;
    assign following_block = current_info_valid_q ? current_info_q[8:0] : read_entry[8:0];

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

    // Match the successor's entry only against a known block number. On the tail, the successor
    // is the block that an enqueue linked after it.
    logic following_arrive;
    logic tail_following_arrive;
    logic following_relinked;

    assign following_arrive      = arrive && current_info_valid_q && !block_is_tail
                                   && read2_block_q == current_info_q[8:0];
    assign tail_following_arrive = arrive && block_is_tail && grant_tail_linked_q
                                   && read2_block_q == grant_tail_next_q;
    assign following_relinked    = enqueue_link_valid && block_is_tail && enqueue_link_block == grant_tail_next_q;
    assign following_ok          = following_info_valid_q || following_arrive || tail_following_arrive;
    assign following_info        = !following_info_valid_q ? read_entry
                                   : following_relinked ? {following_info_q[15:9], enqueue_link_next} : following_info_q;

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
    logic        grant_link;
    logic        grant_rewound;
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
    logic        grant_tail_linked;
    logic [8:0]  grant_tail_next;

    logic        pending_rewind_hit;
    logic        queued_rewind_hit;
    logic        result_rewind_hit;
    logic        active_rewind_hit;

    assign pending_rewind_hit = rewind_mark && (pending_queue_q == command_queue);
    assign queued_rewind_hit  = rewind_mark && (queued_queue_q == command_queue);
    assign result_rewind_hit  = rewind_mark && (lookup2_queue_q == command_queue);
    assign active_rewind_hit  = rewind_mark && (grant_queue_q == command_queue);

    assign start_from_result = lookup_result_valid && !pending_valid_q;
    assign start_now = sequencer_free && (pending_valid_q || start_from_result);

    always_comb begin
        if (pending_valid_q) begin
            grant_continue   = pending_continue_q;
            grant_link       = pending_link_q;
            grant_rewound    = pending_rewound_q || pending_rewind_hit;
            grant_zero       = pending_zero_q;
            grant_queue      = pending_queue_q;
            grant_bytes      = pending_bytes_q;
            grant_cursor     = pending_cursor_q;
            grant_offset     = pending_offset_q;
            grant_tail       = pending_tail_q;
            grant_info_valid = pending_info_valid_q || (arrive && read2_block_q == pending_cursor_q);
            grant_info       = pending_info_valid_q ? pending_info_q : read_entry;
            grant_next_valid = pending_next_valid_q || (pending_info_valid_q && pending_cursor_q != pending_tail_q
                                                        && arrive && read2_block_q == pending_info_q[8:0]);
            grant_next       = pending_next_valid_q ? pending_next_q : read_entry;
            grant_tail_linked = pending_tail_linked_q || pending_tail_link;
            grant_tail_next   = pending_tail_linked_q ? pending_tail_next_q : enqueue_link_next;
        end else begin
            grant_continue   = lookup2_continue_q;
            grant_link       = lookup2_link_q;
            grant_rewound    = lookup2_rewound_q || result_rewind_hit;
            grant_zero       = lookup_empty || lookup_at_end || (lookup2_bytes_q == 16'd0);
            grant_queue      = lookup2_queue_q;
            grant_bytes      = lookup2_bytes_q;
            grant_cursor     = lookup_cursor_block;
            grant_offset     = lookup_cursor_offset;
            grant_tail       = lookup_tail_block;
            grant_info_valid = arrive && (read2_block_q == lookup_cursor_block);
            grant_info       = read_entry;
            grant_next_valid = 1'b0;
            grant_next       = read_entry;
            grant_tail_linked = 1'b0;
            grant_tail_next   = enqueue_link_next;
        end
    end

    // Position where the previous grant of the queue stops: live from the sequencer for the grant
    // just ahead, or handed over at its finish when a grant of another queue came between
    logic [6:0]  context_start;
    logic        handover_following_ok;
    logic        handover_following_relinked;
    logic [15:0] handover_following;
    logic [8:0]  from_block;
    logic [6:0]  from_start;
    logic        from_info_valid;
    logic [15:0] from_info;
    logic        from_following_valid;
    logic [15:0] from_following;
    logic [8:0]  from_tail;
    logic        active_tail_linked;
    logic [8:0]  active_tail_next;
    logic        from_tail_linked;
    logic [8:0]  from_tail_next;
    logic        handover_at_tail;
    logic [8:0]  handover_following_block;
    logic [15:0] handover_info;
    logic [15:0] handover_following_linked;

    assign context_start = finish ? (budget_cut ? {1'b0, stop_byte + 6'd1} : 7'd64) : current_start_q;

    // The block after a hand-over that ends at the end of its tail is the one an enqueue linked there
    assign handover_at_tail         = (handover_block_q == handover_tail_q);
    assign handover_following_block = handover_at_tail ? handover_tail_next_q : handover_info_q[8:0];
    assign handover_following_ok    = handover_following_valid_q
                                      || (arrive && (handover_at_tail ? handover_tail_linked_q : handover_info_valid_q)
                                          && read2_block_q == handover_following_block);

    // Patch the linked block's entry when that block is linked in turn
    assign handover_following_relinked = handover_following_valid_q && handover_at_tail
                                         && enqueue_link_valid && enqueue_link_block == handover_following_block;
    assign handover_following          = !handover_following_valid_q ? read_entry
                                         : handover_following_relinked
                                           ? {handover_following_q[15:9], enqueue_link_next} : handover_following_q;

    // Entries read before the tail was linked, with the linked block written into the next field
    assign handover_info             = (handover_at_tail && handover_tail_linked_q)
                                       ? {handover_info_q[15:9], handover_tail_next_q} : handover_info_q;
    assign handover_following_linked = (!handover_at_tail && handover_info_q[8:0] == handover_tail_q
                                        && handover_tail_linked_q)
                                       ? {handover_following[15:9], handover_tail_next_q} : handover_following;

    assign active_tail_linked = grant_tail_linked_q || grant_tail_link;
    assign active_tail_next   = grant_tail_linked_q ? grant_tail_next_q : enqueue_link_next;
    assign from_tail_linked   = grant_link ? (handover_tail_linked_q || handover_tail_link) : active_tail_linked;
    assign from_tail_next     = grant_link ? (handover_tail_linked_q ? handover_tail_next_q : enqueue_link_next)
                                           : active_tail_next;

    assign from_block           = grant_link ? handover_block_q : current_block_q;
    assign from_start           = grant_link ? handover_start_q : context_start;
    assign from_info_valid      = grant_link ? handover_info_valid_q : current_info_ok;
    assign from_info            = grant_link ? handover_info : current_info;
    assign from_following_valid = grant_link ? handover_following_ok : following_ok;
    assign from_following       = grant_link ? handover_following_linked : following_info;
    assign from_tail            = grant_link ? handover_tail_q : grant_tail_q;

    // ------------------------------------------------------------------
    // Next-pointer read requests

    logic       result_entry;
    logic       request_direct;
    logic       request_result;
    logic       request_current;
    logic       request_following;
    logic       request_pending;
    logic       request_pending_next;
    logic       request_queued;
    logic       request_queued_next;
    logic       request_handover_next;
    logic       request_tail_next;

    function automatic logic in_flight(input logic [8:0] block,
                                       input logic valid1, input logic discard1, input logic [8:0] block1,
                                       input logic valid2, input logic discard2, input logic [8:0] block2);
        in_flight = (valid1 && !discard1 && block1 == block) || (valid2 && !discard2 && block2 == block);
    endfunction

    // Read the cursor entry of a table result in the cycle it arrives, whether it starts or waits
    assign result_entry = lookup_result_valid && !lookup2_continue_q && !lookup2_link_q && !result_zero
                          && !result_info_valid
                          && !in_flight(lookup_cursor_block, read1_valid_q, read1_discard_q, read1_block_q,
                                        read2_valid_q, read2_discard_q, read2_block_q);
    assign request_direct  = result_entry && start_now && !pending_valid_q;
    assign request_result  = result_entry && !(start_now && !pending_valid_q);
    assign request_current = active_q && !zero_q && !current_info_ok
                             && !in_flight(current_block_q, read1_valid_q, read1_discard_q, read1_block_q,
                                           read2_valid_q, read2_discard_q, read2_block_q);
    assign request_following = active_q && !zero_q && current_info_ok && !block_is_tail
                               && !following_info_valid_q && !following_arrive
                               && !in_flight(following_block, read1_valid_q, read1_discard_q, read1_block_q,
                                             read2_valid_q, read2_discard_q, read2_block_q);
    assign request_pending = pending_valid_q && !pending_continue_q && !pending_link_q && !pending_zero_q
                             && !pending_info_valid_q
                             && !in_flight(pending_cursor_q, read1_valid_q, read1_discard_q, read1_block_q,
                                           read2_valid_q, read2_discard_q, read2_block_q);

    // Fetch ahead the successor of a waiting grant's cursor block, straight from the cursor entry as
    // it arrives, so that a grant starting in the last word of a block does not wait for it. A cursor
    // on the tail has no successor yet.
    logic [8:0] pending_successor;
    logic [8:0] queued_successor;

    assign pending_successor = pending_info_valid_q ? pending_info_q[8:0] : read_entry[8:0];
    assign queued_successor  = queued_info_valid_q ? queued_info_q[8:0] : read_entry[8:0];

    assign request_pending_next = pending_valid_q && !pending_continue_q && !pending_link_q && !pending_zero_q
                                  && (pending_info_valid_q || pending_info_arrive)
                                  && pending_cursor_q != pending_tail_q && !pending_next_valid_q
                                  && !in_flight(pending_successor, read1_valid_q, read1_discard_q, read1_block_q,
                                                read2_valid_q, read2_discard_q, read2_block_q);
    assign request_queued = queued_valid_q && !queued_continue_q && !queued_link_q && !queued_zero_q
                            && !queued_info_valid_q
                            && !in_flight(queued_cursor_q, read1_valid_q, read1_discard_q, read1_block_q,
                                          read2_valid_q, read2_discard_q, read2_block_q);
    assign request_queued_next = queued_valid_q && !queued_continue_q && !queued_link_q && !queued_zero_q
                                 && (queued_info_valid_q || queued_info_arrive)
                                 && queued_cursor_q != queued_tail_q && !queued_next_valid_q
                                 && !in_flight(queued_successor, read1_valid_q, read1_discard_q, read1_block_q,
                                               read2_valid_q, read2_discard_q, read2_block_q);

    // Read ahead the entry of the block linked after a hand-over's tail, for the grant that links to it.
    // Only a grant with a budget asks: a zero grant's read may come before a link out of that block,
    // and a later grant of the queue could take it up.
    assign request_handover_next = ((pending_valid_q && pending_link_q && pending_bytes_q != 16'd0)
                                    || (queued_valid_q && queued_link_q && queued_bytes_q != 16'd0))
                                   && handover_start_q[6] && handover_at_tail && handover_tail_linked_q
                                   && !handover_following_valid_q
                                   && !in_flight(handover_tail_next_q, read1_valid_q, read1_discard_q, read1_block_q,
                                                 read2_valid_q, read2_discard_q, read2_block_q);

    // Read ahead the entry of the block linked after the active grant's tail, for a waiting grant
    // that continues it live and whose own table result has seen that link
    assign request_tail_next = active_q && !zero_q && block_is_tail && grant_tail_linked_q && !following_info_valid_q
                               && pending_valid_q && pending_continue_q && pending_bytes_q != 16'd0
                               && pending_tail_q != grant_tail_q
                               && !in_flight(grant_tail_next_q, read1_valid_q, read1_discard_q, read1_block_q,
                                             read2_valid_q, read2_discard_q, read2_block_q);

    // The active grant's blocks come first, then the waiting grants' first two blocks
    always_comb begin
        next_read_enable = request_direct || request_current || request_following || request_result
                           || request_pending || request_pending_next || request_tail_next || request_handover_next
                           || request_queued || request_queued_next;
        next_read_block  = queued_successor;
        if (request_direct) begin
            next_read_block = lookup_cursor_block;
        end else if (request_current) begin
            next_read_block = current_block_q;
        end else if (request_following) begin
            next_read_block = following_block;
        end else if (request_result) begin
            next_read_block = lookup_cursor_block;
        end else if (request_pending) begin
            next_read_block = pending_cursor_q;
        end else if (request_pending_next) begin
            next_read_block = pending_successor;
        end else if (request_tail_next) begin
            next_read_block = grant_tail_next_q;
        end else if (request_handover_next) begin
            next_read_block = handover_tail_next_q;
        end else if (request_queued) begin
            next_read_block = queued_cursor_q;
        end
    end

    // Entry reads that the queue manager's last pass must not displace
    // The table result's own read is stood for by its valid flag, which comes from a register, so
    // that the lookup's table path does not reach the queue manager's slot choice.
    assign next_read_waiting = lookup_result_valid || request_current || request_following || request_pending
                               || request_pending_next || request_tail_next || request_handover_next
                               || request_queued || request_queued_next;

    // ------------------------------------------------------------------
    // Sequencer next state

    logic        active_d;
    logic        active_rewound_d;
    logic        active_continue_d;
    logic        zero_d;
    logic [7:0]  grant_queue_d;
    logic [8:0]  grant_tail_d;
    logic        grant_tail_linked_d;
    logic [8:0]  grant_tail_next_d;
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
    logic        block_from_arrival;

    always_comb begin
        active_d               = active_q;
        active_rewound_d       = active_rewound_q || active_rewind_hit;
        active_continue_d      = active_continue_q;
        zero_d                 = zero_q;
        grant_queue_d          = grant_queue_q;
        grant_tail_d           = grant_tail_q;
        grant_tail_linked_d    = active_tail_linked;
        grant_tail_next_d      = active_tail_next;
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
        block_from_arrival     = 1'b0;

        if (advance) begin
            block_from_arrival     = !current_info_valid_q;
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
            active_d          = 1'b1;
            active_rewound_d  = grant_rewound;
            active_continue_d = grant_continue;
            zero_d            = 1'b0;
            grant_queue_d     = grant_queue;
            grant_tail_d      = grant_tail;
            grant_tail_linked_d = grant_tail_linked;
            grant_tail_next_d   = grant_tail_next;
            grant_first_d     = 1'b1;
            current_rem_d     = grant_bytes;
            if (!grant_continue && !grant_link) begin
                if (grant_zero) begin
                    zero_d              = 1'b1;
                    grant_tail_d        = grant_tail_q;
                    grant_tail_linked_d = active_tail_linked;
                    grant_tail_next_d   = active_tail_next;
                end else begin
                    current_block_d        = grant_cursor;
                    current_start_d        = {1'b0, grant_offset};
                    current_word_d         = {1'b0, grant_offset[5:4]};
                    current_info_valid_d   = grant_info_valid;
                    current_info_d         = grant_info;
                    following_info_valid_d = grant_next_valid;
                    following_info_d       = grant_next;
                end
            end else begin
                // Take the position where the earlier grant of the queue stopped, also for a grant
                // that sends nothing, so that a grant continuing this one finds it in the sequencer
                current_block_d        = from_block;
                current_start_d        = from_start;
                current_word_d         = {1'b0, from_start[5:4]};
                current_info_valid_d   = from_info_valid;
                current_info_d         = from_info;
                following_info_valid_d = from_following_valid;
                following_info_d       = from_following;
                if (grant_bytes == 16'd0) begin
                    zero_d              = 1'b1;
                    grant_tail_d        = from_tail;
                    grant_tail_linked_d = from_tail_linked;
                    grant_tail_next_d   = from_tail_next;
                end else if (from_start[6]) begin
                    if (from_block != from_tail) begin
                        // Previous grant stopped at the end of a block inside the queue
                        block_from_arrival     = !grant_link && !current_info_valid_q;
                        current_block_d        = from_info[8:0];
                        current_start_d        = 7'd0;
                        current_word_d         = 3'd0;
                        current_info_valid_d   = from_following_valid;
                        current_info_d         = from_following;
                        following_info_valid_d = 1'b0;
                    end else if (grant_tail == from_block) begin
                        zero_d              = 1'b1;
                        grant_tail_d        = from_tail;
                        grant_tail_linked_d = from_tail_linked;
                        grant_tail_next_d   = from_tail_next;
                    end else if (from_tail_linked) begin
                        // Previous grant took all of the queue's data, and an enqueue has linked more
                        current_block_d        = from_tail_next;
                        current_start_d        = 7'd0;
                        current_word_d         = 3'd0;
                        current_info_valid_d   = grant_link ? handover_following_ok : following_ok;
                        current_info_d         = grant_link ? handover_following : following_info;
                        following_info_valid_d = 1'b0;
                    end else begin
                        following_info_valid_d = 1'b0;
                    end
                end
            end

            // The old tail's next field was read before the enqueue that moved the tail linked it.
            // A hand-over whose tail link has been seen already holds the patched field. A grant
            // that continues live patches its copy with the linked block, which the earlier grant
            // has seen by now, rather than reading the entry again.
            if ((grant_continue || grant_link) && grant_tail != from_tail) begin
                discard_stale = 1'b1;
                if (current_block_d == from_tail && grant_continue && from_tail_linked && current_info_valid_d) begin
                    current_info_d         = {current_info_d[15:9], from_tail_next};
                    following_info_valid_d = 1'b0;
                end else if (current_block_d == from_tail && !(grant_link && handover_tail_linked_q)) begin
                    current_info_valid_d = 1'b0;
                end
                if (current_info_d[8:0] == from_tail || !current_info_valid_d) begin
                    following_info_valid_d = 1'b0;
                end
            end
        end

        // Fill the current block's information when its read returns. An arriving entry that
        // supplied the new block's number belongs to the block before, so it is never taken up.
        if (arrive && !block_from_arrival && !(discard_stale && read2_block_q == from_tail) && !current_info_valid_d
            && read2_block_q == current_block_d) begin
            current_info_valid_d = 1'b1;
            current_info_d       = read_entry;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q               <= 1'b0;
            active_rewound_q       <= 1'b0;
            active_continue_q      <= 1'b0;
            zero_q                 <= 1'b0;
            grant_queue_q          <= '0;
            grant_tail_q           <= '0;
            grant_tail_linked_q    <= 1'b0;
            grant_tail_next_q      <= '0;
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
            active_rewound_q       <= active_rewound_d;
            active_continue_q      <= active_continue_d;
            zero_q                 <= zero_d;
            grant_queue_q          <= grant_queue_d;
            grant_tail_q           <= grant_tail_d;
            grant_tail_linked_q    <= grant_tail_linked_d;
            grant_tail_next_q      <= grant_tail_next_d;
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
    // Hand-over of a finished grant's end

    logic handover_write;

    // Written only when a grant of the same queue links to this one, so that another queue's
    // finish in between leaves the hand-over alone. A grant that continued live and sent nothing
    // hands over the end of the grant before it, which the sequencer still holds.
    assign handover_write = (finish || (zero_finish && active_continue_q))
                            && ((lookup_issue && lookup_link && request_queue_q == grant_queue_q)
                                || (lookup1_valid_q && lookup1_link_q && lookup1_queue_q == grant_queue_q)
                                || (lookup2_valid_q && lookup2_link_q && lookup2_queue_q == grant_queue_q)
                                || (pending_valid_q && pending_link_q && pending_queue_q == grant_queue_q)
                                || (queued_valid_q && queued_link_q && queued_queue_q == grant_queue_q));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            handover_info_valid_q      <= 1'b0;
            handover_following_valid_q <= 1'b0;
            handover_block_q           <= '0;
            handover_start_q           <= '0;
            handover_info_q            <= '0;
            handover_following_q       <= '0;
            handover_tail_q            <= '0;
        end else if (handover_write) begin
            handover_info_valid_q      <= current_info_ok;
            handover_following_valid_q <= following_ok && !block_is_tail;
            handover_block_q           <= current_block_q;
            handover_start_q           <= context_start;
            handover_info_q            <= current_info;
            handover_following_q       <= following_info;
            handover_tail_q            <= grant_tail_q;
        end else if (handover_following_relinked) begin
            handover_following_q[8:0] <= enqueue_link_next;
        end else if (!handover_following_valid_q && handover_following_ok) begin
            handover_following_valid_q <= 1'b1;
            handover_following_q       <= read_entry;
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
    logic        result_rewound;

    // A result waits behind the pending grant only while that one has not started
    assign pending_leave     = pending_valid_q && start_now;
    assign result_to_pending = lookup_result_valid && (pending_valid_q ? pending_leave : !start_now);
    assign result_to_queued  = lookup_result_valid && pending_valid_q && !pending_leave;
    assign queued_to_pending = queued_valid_q && pending_leave;

    assign result_zero       = lookup_empty || lookup_at_end || (lookup2_bytes_q == 16'd0);
    assign result_info_valid = arrive && (read2_block_q == lookup_cursor_block);
    assign result_rewound    = lookup2_rewound_q || result_rewind_hit || result_void;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid_q      <= 1'b0;
            pending_continue_q   <= 1'b0;
            pending_link_q       <= 1'b0;
            pending_rewound_q    <= 1'b0;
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
            queued_link_q        <= 1'b0;
            queued_rewound_q     <= 1'b0;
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
            read2_linked_q       <= 1'b0;
            read2_link_next_q    <= '0;
        end else begin
            if (result_to_pending) begin
                pending_valid_q      <= 1'b1;
                pending_continue_q   <= lookup2_continue_q;
                pending_link_q       <= lookup2_link_q;
                pending_rewound_q    <= result_rewound;
                pending_zero_q       <= result_zero;
                pending_queue_q      <= lookup2_queue_q;
                pending_bytes_q      <= result_void ? 16'd0 : lookup2_bytes_q;
                pending_cursor_q     <= lookup_cursor_block;
                pending_offset_q     <= lookup_cursor_offset;
                pending_tail_q       <= lookup_tail_block;
                pending_info_valid_q <= result_info_valid;
                pending_info_q       <= read_entry;
                pending_next_valid_q <= 1'b0;
            end else if (queued_to_pending) begin
                pending_continue_q   <= queued_continue_q;
                pending_link_q       <= queued_link_q;
                pending_rewound_q    <= queued_rewound_q || queued_rewind_hit || queued_void;
                pending_zero_q       <= queued_zero_q;
                pending_queue_q      <= queued_queue_q;
                pending_bytes_q      <= queued_void ? 16'd0 : queued_bytes_q;
                pending_cursor_q     <= queued_cursor_q;
                pending_offset_q     <= queued_offset_q;
                pending_tail_q       <= queued_tail_q;
                pending_info_valid_q <= queued_info_valid_q || queued_info_arrive;
                pending_info_q       <= queued_info_valid_q ? queued_info_q : read_entry;
                pending_next_valid_q <= queued_next_valid_q || queued_next_arrive;
                pending_next_q       <= queued_next_valid_q ? queued_next_q : read_entry;
            end else if (pending_leave) begin
                pending_valid_q <= 1'b0;
            end else begin
                pending_rewound_q <= pending_rewound_q || pending_rewind_hit || pending_void;
                if (pending_void) begin
                    pending_bytes_q <= 16'd0;
                end
                if (pending_info_arrive) begin
                    pending_info_valid_q <= 1'b1;
                    pending_info_q       <= read_entry;
                end
                if (pending_next_arrive) begin
                    pending_next_valid_q <= 1'b1;
                    pending_next_q       <= read_entry;
                end
            end

            if (result_to_queued) begin
                queued_valid_q      <= 1'b1;
                queued_continue_q   <= lookup2_continue_q;
                queued_link_q       <= lookup2_link_q;
                queued_rewound_q    <= result_rewound;
                queued_zero_q       <= result_zero;
                queued_queue_q      <= lookup2_queue_q;
                queued_bytes_q      <= result_void ? 16'd0 : lookup2_bytes_q;
                queued_cursor_q     <= lookup_cursor_block;
                queued_offset_q     <= lookup_cursor_offset;
                queued_tail_q       <= lookup_tail_block;
                queued_info_valid_q <= result_info_valid;
                queued_info_q       <= read_entry;
                queued_next_valid_q <= 1'b0;
            end else if (queued_to_pending) begin
                queued_valid_q <= 1'b0;
            end else begin
                queued_rewound_q <= queued_rewound_q || queued_rewind_hit || queued_void;
                if (queued_void) begin
                    queued_bytes_q <= 16'd0;
                end
                if (queued_info_arrive) begin
                    queued_info_valid_q <= 1'b1;
                    queued_info_q       <= read_entry;
                end
                if (queued_next_arrive) begin
                    queued_next_valid_q <= 1'b1;
                    queued_next_q       <= read_entry;
                end
            end

            read1_valid_q   <= next_read_enable && next_read_grant;
            read1_block_q   <= next_read_block;
            read1_discard_q <= 1'b0;
            read2_valid_q   <= read1_valid_q;
            read2_block_q   <= read1_block_q;
            read2_discard_q <= read1_discard_q || (discard_stale && read1_block_q == from_tail);
            read2_linked_q  <= read1_relinked;
            if (read1_relinked) begin
                read2_link_next_q <= enqueue_link_next;
            end
        end
    end

    // ------------------------------------------------------------------
    // Enqueue links after the tails of grants in flight
    // A grant that ends at the end of its tail block cannot read the block linked after it, so
    // every grant watches the queue manager's enqueue links for its tail from its table result on.
    // A result's tail already follows every enqueue ahead of its lookup.

    logic pending_tail_link;
    logic queued_tail_link;
    logic grant_tail_link;
    logic handover_tail_link;

    assign pending_tail_link  = enqueue_link_valid && enqueue_link_block == pending_tail_q;
    assign queued_tail_link   = enqueue_link_valid && enqueue_link_block == queued_tail_q;
    assign grant_tail_link    = enqueue_link_valid && enqueue_link_block == grant_tail_q;
    assign handover_tail_link = enqueue_link_valid && enqueue_link_block == handover_tail_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_tail_linked_q  <= 1'b0;
            pending_tail_next_q    <= '0;
            queued_tail_linked_q   <= 1'b0;
            queued_tail_next_q     <= '0;
            handover_tail_linked_q <= 1'b0;
            handover_tail_next_q   <= '0;
        end else begin
            if (result_to_pending) begin
                pending_tail_linked_q <= 1'b0;
            end else if (queued_to_pending) begin
                pending_tail_linked_q <= queued_tail_linked_q || queued_tail_link;
                pending_tail_next_q   <= queued_tail_linked_q ? queued_tail_next_q : enqueue_link_next;
            end else if (!pending_tail_linked_q && pending_tail_link) begin
                pending_tail_linked_q <= 1'b1;
                pending_tail_next_q   <= enqueue_link_next;
            end

            if (result_to_queued) begin
                queued_tail_linked_q <= 1'b0;
            end else if (queued_tail_link) begin
                queued_tail_linked_q <= 1'b1;
            end
            if (!queued_tail_linked_q && queued_tail_link) begin
                queued_tail_next_q <= enqueue_link_next;
            end

            if (handover_write) begin
                handover_tail_linked_q <= grant_tail_linked_q || grant_tail_link;
                handover_tail_next_q   <= grant_tail_linked_q ? grant_tail_next_q : enqueue_link_next;
            end else if (!handover_tail_linked_q && handover_tail_link) begin
                handover_tail_linked_q <= 1'b1;
                handover_tail_next_q   <= enqueue_link_next;
            end
        end
    end

    // ------------------------------------------------------------------
    // Transmit updates
    // Two updates can wait, so that a lookup may take the tables ahead of them without holding up
    // the next grant's finish. A rewound grant's update is dropped, since the rewind has already
    // moved the cursor past it.

    logic       update_load;
    logic       update_pop;
    logic       update_to_head;
    logic [7:0] load_queue;
    logic [8:0] load_block;
    logic [5:0] load_offset;
    logic       load_block_end;
    logic       load_next_valid;
    logic [8:0] load_next;
    logic       load_older;
    logic       update_tail_link;
    logic       spare_tail_link;
    logic       update_rewound;
    logic       spare_rewound;
    logic       spare_kept;

    assign update_load     = finish && !active_rewound_q && !active_rewind_hit;
    assign update_pop      = update_valid_q && update_ready;
    assign update_free     = !spare_valid_q || update_pop;
    assign update_to_head  = !update_valid_q || update_pop || update_rewound;
    assign load_queue      = grant_queue_q;
    assign load_block      = current_block_q;
    assign load_offset     = stop_byte + 6'd1;
    assign load_block_end  = !budget_cut;
    assign load_next_valid = !budget_cut && (!block_is_tail || grant_tail_linked_q || grant_tail_link);
    assign load_next       = !block_is_tail ? current_info[8:0]
                             : grant_tail_linked_q ? grant_tail_next_q : enqueue_link_next;
    assign load_older      = (grant_queue_q == command_queue) && (command_start || older_count_q != 3'd0);

    // Drop the waiting updates of a queue whose rewind pass goes ahead of them, because their
    // grants have finished and the rewind's cursor must stay. The pass and a pop never share a cycle.
    assign update_rewound = rewind_mark && update_valid_q && update_queue_q == command_queue;
    assign spare_rewound  = rewind_mark && spare_valid_q && spare_queue_q == command_queue;
    assign spare_kept     = spare_valid_q && !spare_rewound;

    // Take the block linked after the tail of a waiting update whose grant ended there
    assign update_tail_link = enqueue_link_valid && enqueue_link_block == update_block_q
                              && update_block_end_q && !update_next_valid_q;
    assign spare_tail_link  = enqueue_link_valid && enqueue_link_block == spare_block_q
                              && spare_block_end_q && !spare_next_valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid_q      <= 1'b0;
            update_queue_q      <= '0;
            update_block_q      <= '0;
            update_offset_q     <= '0;
            update_block_end_q  <= 1'b0;
            update_next_valid_q <= 1'b0;
            update_next_q       <= '0;
            update_older_q      <= 1'b0;
            spare_valid_q       <= 1'b0;
            spare_queue_q       <= '0;
            spare_block_q       <= '0;
            spare_offset_q      <= '0;
            spare_block_end_q   <= 1'b0;
            spare_next_valid_q  <= 1'b0;
            spare_next_q        <= '0;
            spare_older_q       <= 1'b0;
        end else begin
            // Move the spare update to the head, or load the new one there
            if (update_to_head) begin
                if (spare_kept) begin
                    update_valid_q      <= 1'b1;
                    update_queue_q      <= spare_queue_q;
                    update_block_q      <= spare_block_q;
                    update_offset_q     <= spare_offset_q;
                    update_block_end_q  <= spare_block_end_q;
                    update_next_valid_q <= spare_next_valid_q || spare_tail_link;
                    update_next_q       <= spare_tail_link ? enqueue_link_next : spare_next_q;
                    update_older_q      <= spare_older_q || (command_start && spare_queue_q == command_queue);
                end else begin
                    update_valid_q      <= update_load;
                    update_queue_q      <= load_queue;
                    update_block_q      <= load_block;
                    update_offset_q     <= load_offset;
                    update_block_end_q  <= load_block_end;
                    update_next_valid_q <= load_next_valid;
                    update_next_q       <= load_next;
                    update_older_q      <= load_older;
                end
            end else begin
                if (command_start && update_queue_q == command_queue) begin
                    update_older_q <= 1'b1;
                end
                if (update_tail_link) begin
                    update_next_valid_q <= 1'b1;
                    update_next_q       <= enqueue_link_next;
                end
            end

            // Keep the new update behind the head
            if (update_load && !(update_to_head && !spare_kept)) begin
                spare_valid_q      <= 1'b1;
                spare_queue_q      <= load_queue;
                spare_block_q      <= load_block;
                spare_offset_q     <= load_offset;
                spare_block_end_q  <= load_block_end;
                spare_next_valid_q <= load_next_valid;
                spare_next_q       <= load_next;
                spare_older_q      <= load_older;
            end else if (update_to_head || spare_rewound) begin
                spare_valid_q <= 1'b0;
            end else begin
                if (command_start && spare_queue_q == command_queue) begin
                    spare_older_q <= 1'b1;
                end
                if (spare_tail_link) begin
                    spare_next_valid_q <= 1'b1;
                    spare_next_q       <= enqueue_link_next;
                end
            end
        end
    end

    assign update_valid      = update_valid_q;
    assign update_queue      = update_queue_q;
    assign update_block      = update_block_q;
    assign update_offset     = update_offset_q;
    assign update_block_end  = update_block_end_q;
    assign update_next_valid = update_next_valid_q;
    assign update_next       = update_next_q;

    // ------------------------------------------------------------------
    // Grants of the command's queue

    logic       request_of_command;
    logic       lookup1_of_command;
    logic       lookup2_of_command;
    logic       pending_of_command;
    logic       queued_of_command;
    logic       active_of_command;
    logic [2:0] older_now;
    logic       command_grant_leaves;

    assign request_of_command = request_valid_q && (request_queue_q == command_queue);
    assign lookup1_of_command = lookup1_valid_q && (lookup1_queue_q == command_queue);
    assign lookup2_of_command = lookup2_valid_q && (lookup2_queue_q == command_queue);
    assign pending_of_command = pending_valid_q && (pending_queue_q == command_queue);
    assign queued_of_command  = queued_valid_q && (queued_queue_q == command_queue);
    assign active_of_command  = active_q && (grant_queue_q == command_queue);

    assign older_now = {2'd0, request_of_command} + {2'd0, lookup1_of_command} + {2'd0, lookup2_of_command}
                       + {2'd0, pending_of_command} + {2'd0, queued_of_command} + {2'd0, active_of_command};
    assign command_grant_leaves = (finish || zero_finish) && (grant_queue_q == command_queue);

    // Count down the grants that were ahead of the command as they leave the sequencer; later
    // grants of the queue leave only after them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older_count_q <= '0;
        end else if (command_start) begin
            older_count_q <= older_now - {2'd0, command_grant_leaves};
        end else if (command_grant_leaves && older_count_q != 3'd0) begin
            older_count_q <= older_count_q - 3'd1;
        end
    end

    // Grants taken after the command never hold it up
    assign command_grants_done     = (older_count_q == 3'd0) && !(update_valid_q && update_older_q)
                                     && !(spare_valid_q && spare_older_q);
    assign command_request_waiting = request_valid_q && !request_held_q && (request_queue_q == command_queue);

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
            staging_valid_q <= '0;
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
                staging_valid_q[staging_read_q] <= 1'b0;
            end
            if (staging_push) begin
                staging_valid_q[staging_write_q] <= 1'b1;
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
                  || update_valid_q || spare_valid_q || (inflight_q != '0) || flush_q || out_valid_q;

endmodule
