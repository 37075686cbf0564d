// Acknowledge walk cases

    // ---------------------------------------------------------------
    // an SDU linked while an acknowledge walk frees the cursor's block
    // ---------------------------------------------------------------

    localparam int LINKED_FIRST_QUEUE = 32;
    localparam int LINKED_OFFSETS = 31;
    localparam int LINKED_LAGS = 8;
    localparam int LINKED_GRANTS = 3;

    // what the ports show of the queue under test during one round
    int linked_queue = -1;
    logic [7:0] linked_data [64];
    int linked_in_bytes;
    int linked_out_bytes;
    bit linked_out_match;
    int linked_grant_bytes [$];
    bit linked_grant_match [$];
    longint linked_ack_edge;
    longint linked_end_edge;
    longint linked_request_edges [$];
    int linked_responses;
    response_t linked_response;

    function automatic void linked_watch(int queue);
        linked_queue = queue;
        linked_in_bytes = 0;
        linked_out_bytes = 0;
        linked_out_match = 1'b1;
        linked_grant_bytes.delete();
        linked_grant_match.delete();
        linked_ack_edge = -1;
        linked_end_edge = -1;
        linked_request_edges.delete();
        linked_responses = 0;
    endfunction

    always @(posedge clk_core) begin
        if (rst_core_n && linked_queue >= 0) begin
            // record Z as the ingress takes it
            if (s_axis_tvalid && s_axis_tready && s_axis_tdest == 8'(linked_queue)) begin
                int count;
                count = s_axis_tlast ? last_keep_bytes(s_axis_tkeep) : 16;
                for (int lane = 0; lane < count && linked_in_bytes < 64; lane++) begin
                    linked_data[linked_in_bytes] = s_axis_tdata[lane*8 +: 8];
                    linked_in_bytes++;
                end
                if (s_axis_tlast)
                    linked_end_edge = cycle;
            end

            if (cmd_valid && cmd_ready && cmd_queue == 8'(linked_queue))
                linked_ack_edge = cycle;
            if (rd_req_valid && rd_req_ready && rd_req_queue == 8'(linked_queue))
                linked_request_edges.push_back(cycle);
            if (rsp_valid && rsp_queue == 8'(linked_queue)) begin
                linked_responses++;
                linked_response.op = rsp_op;
                linked_response.queue = rsp_queue;
                linked_response.bytes = rsp_bytes;
                linked_response.blocks = rsp_blocks;
                linked_response.error = rsp_error;
            end

            // compare every grant of the queue with Z from its first byte
            if (m_axis_tvalid && m_axis_tready && m_axis_tdest == 8'(linked_queue)) begin
                int count;
                count = (m_axis_tkeep == 0) ? 0 : last_keep_bytes(m_axis_tkeep);
                if (count < 0)
                    count = 0;
                for (int lane = 0; lane < count; lane++) begin
                    if (linked_out_bytes >= 64 || m_axis_tdata[lane*8 +: 8] !== linked_data[linked_out_bytes])
                        linked_out_match = 1'b0;
                    linked_out_bytes++;
                end
                if (m_axis_tlast) begin
                    linked_grant_bytes.push_back(linked_out_bytes);
                    linked_grant_match.push_back(linked_out_match);
                    linked_out_bytes = 0;
                    linked_out_match = 1'b1;
                end
            end
        end
    end

    // One round on a queue that has not been rewound. SDU A (64 bytes) is sent in full by R1,
    // so the cursor rests at the end of A's block. An acknowledge of 128 bytes then deletes A,
    // SDU Z (64 bytes) ends its last beat offset edges after the acknowledge's accepting edge,
    // and R2 (64 bytes) is accepted lag edges after that. R2, R3 and R4 together must send Z
    // exactly once, because nothing rewinds the queue.
    task automatic linked_round(int queue, int offset, int lag, inout string sent);
        int total;

        // send A in full
        send_sdu(queue, 64);
        wait_core(12);
        request(queue, 64);
        wait_grants();

        // The acknowledge is offered three cycles in, so that Z's four beats can end on its
        // accepting edge when the offset is zero
        linked_watch(queue);
        fork
            begin
                wait_core(3);
                command(OP_ACK, queue, 128);
            end
            begin
                wait_core(offset);
                send_sdu(queue, 64);
            end
            begin
                wait_core(offset + 3 + lag);
                request(queue, 64);
            end
        join
        wait_response();
        wait_grants();

        // take whatever R2 left
        request(queue, 64);
        wait_grants();
        request(queue, 64);
        wait_grants();
        linked_queue = -1;

        // check the timing that the round was meant to have
        if (linked_ack_edge < 0 || linked_end_edge < 0 || linked_request_edges.size() != LINKED_GRANTS)
            fail($sformatf("bench: linked round on queue %0d missed the acknowledge, Z or a request", queue));
        else if (linked_end_edge - linked_ack_edge != offset || linked_request_edges[0] - linked_end_edge != lag)
            fail($sformatf("bench: linked round on queue %0d had Z at +%0d and R2 at +%0d, meant +%0d and +%0d",
                           queue, linked_end_edge - linked_ack_edge, linked_request_edges[0] - linked_ack_edge,
                           offset, offset + lag));

        // check the acknowledge response
        if (linked_responses != 1)
            fail($sformatf("linked round offset %0d lag %0d: %0d responses for queue %0d, expected 1", offset, lag,
                           linked_responses, queue));
        else if (linked_response.op != OP_ACK || linked_response.bytes != 64 || linked_response.blocks != 1
                 || !linked_response.error)
            fail($sformatf("linked round offset %0d lag %0d: acknowledge response %0d bytes %0d blocks error %0d, expected 64 1 1",
                           offset, lag, linked_response.bytes, linked_response.blocks, linked_response.error));

        // check that Z left exactly once
        total = 0;
        if (linked_grant_bytes.size() != LINKED_GRANTS) begin
            fail($sformatf("linked round offset %0d lag %0d: %0d grants of queue %0d, expected %0d", offset, lag,
                           linked_grant_bytes.size(), queue, LINKED_GRANTS));
        end else begin
            for (int g = 0; g < LINKED_GRANTS; g++) begin
                total += linked_grant_bytes[g];
                if ((linked_grant_bytes[g] != 0 && linked_grant_bytes[g] != 64) || !linked_grant_match[g])
                    fail($sformatf("linked round offset %0d lag %0d: R%0d sent %0d bytes that are not Z", offset, lag,
                                   g + 2, linked_grant_bytes[g]));
            end
            if (total != 64)
                fail($sformatf("linked round offset %0d lag %0d: Z sent %0d times with no rewind (R2 %0d, R3 %0d, R4 %0d bytes)",
                               offset, lag, total / 64, linked_grant_bytes[0], linked_grant_bytes[1],
                               linked_grant_bytes[2]));
            sent = {sent, $sformatf(" %0d/%0d/%0d", linked_grant_bytes[0], linked_grant_bytes[1],
                                    linked_grant_bytes[2])};
        end

        // empty the queue without a rewind and see every block back
        command_done(OP_ACK, queue, 64);
        check_free_count(256);
    endtask

    // Sweep Z's last beat over the acknowledge's first pass, walk and last pass, and R2's
    // acceptance over the edges after it, each offset on a queue of its own
    task automatic ack_linked_during_walk();
        note("ack linked during walk: an SDU linked and read while an acknowledge frees the cursor's block");
        for (int offset = 0; offset < LINKED_OFFSETS; offset++) begin
            string sent;
            string verdict;
            int errors_before;
            sent = "";
            verdict = "";
            errors_before = errors;
            // R2 on the acknowledge's own edge would count as earlier than it
            if (offset == 0)
                sent = " -";
            for (int lag = (offset == 0) ? 1 : 0; lag <= LINKED_LAGS; lag++)
                linked_round(LINKED_FIRST_QUEUE + offset, offset, lag, sent);
            if (errors != errors_before)
                verdict = "  FAILED";
            note($sformatf("ack linked during walk: offset %2d, queue %0d, bytes of R2/R3/R4 at lags 0 to %0d:%s%s",
                           offset, LINKED_FIRST_QUEUE + offset, LINKED_LAGS, sent, verdict));
        end
        empty_all_queues();
        check_free_count(256);
        check_counters();
    endtask

    // ---------------------------------------------------------------
    // acknowledge time beside later requests and dropped SDUs
    // ---------------------------------------------------------------

    // The acknowledge of timed_queue is timed from the latest of its accepting edge and the
    // edge that takes the last beat of the last grant of its queue accepted up to that edge.
    // Grants accepted after it do not move the start.
    int timed_queue = -1;
    int timed_open = 0;
    int timed_earlier = 0;
    bit timed_waiting = 1'b0;
    longint timed_accepted = -1;
    longint timed_from = -1;
    longint timed_response = -1;
    response_t timed_answer;

    function automatic void timed_watch(int queue);
        timed_queue = queue;
        timed_open = 0;
        timed_earlier = 0;
        timed_waiting = 1'b0;
        timed_accepted = -1;
        timed_from = -1;
        timed_response = -1;
    endfunction

    always @(posedge clk_core) begin
        if (rst_core_n && timed_queue >= 0) begin
            if (rd_req_valid && rd_req_ready && rd_req_queue == 8'(timed_queue))
                timed_open++;
            if (m_axis_tvalid && m_axis_tready && m_axis_tlast && m_axis_tdest == 8'(timed_queue)) begin
                timed_open--;
                if (timed_earlier > 0) begin
                    timed_earlier--;
                    if (timed_earlier == 0)
                        timed_from = larger(timed_from, cycle);
                end
            end
            if (cmd_valid && cmd_ready && cmd_op == 2'(OP_ACK) && cmd_queue == 8'(timed_queue) && !timed_waiting) begin
                timed_waiting = 1'b1;
                timed_accepted = cycle;
                timed_from = cycle;
                timed_earlier = timed_open;
            end
            if (rsp_valid && rsp_queue == 8'(timed_queue) && timed_waiting) begin
                timed_waiting = 1'b0;
                timed_response = cycle;
                timed_answer.op = rsp_op;
                timed_answer.queue = rsp_queue;
                timed_answer.bytes = rsp_bytes;
                timed_answer.blocks = rsp_blocks;
                timed_answer.error = rsp_error;
            end
        end
    end

    // Check the response against 16 + 4n edges, n being the blocks that the walk reads
    task automatic check_ack_time(string what, int blocks);
        int bound;
        bound = WALK_OVERHEAD + WALK_CYCLES_PER_BLOCK * blocks;
        if (timed_response < 0) begin
            fail($sformatf("%s: no response to the acknowledge of queue %0d", what, timed_queue));
        end else begin
            note($sformatf("%s: acknowledge accepted at %0d, earlier grants of queue %0d done at %0d, response at %0d",
                           what, timed_accepted, timed_queue, timed_from, timed_response));
            if (timed_response - timed_from > bound)
                fail($sformatf("%s: acknowledge of queue %0d answered %0d edges after its start, at most %0d (n = %0d)",
                               what, timed_queue, timed_response - timed_from, bound, blocks));
        end
        timed_queue = -1;
    endtask

    localparam int STREAM_QUEUE = 81;
    localparam int STREAM_SENT_BYTES = 1024;
    localparam int STREAM_AHEAD_SDUS = 32;
    localparam int STREAM_REQUESTS = 60;
    localparam int STREAM_ARRIVALS = 40;

    // Queue 81 has sent 1,024 bytes in 16 whole-block SDUs and holds 32 more. Requests of 64
    // bytes of queue 81 then follow back to back while SDUs of it arrive at full rate, and the
    // acknowledge of the sent bytes is accepted among them. It must answer within 16 + 4n of
    // the last beat of the grants accepted before it, n being 16 deleted blocks and the one
    // at which the walk stops.
    task automatic ack_beside_requests();
        note("ack beside requests: an acknowledge of sent data among back-to-back requests of its queue");
        for (int i = 0; i < STREAM_SENT_BYTES / 64 + STREAM_AHEAD_SDUS; i++)
            send_sdu(STREAM_QUEUE, 64);
        wait_core(12);
        request(STREAM_QUEUE, STREAM_SENT_BYTES);
        wait_grants();

        timed_watch(STREAM_QUEUE);
        fork
            begin
                rd_req_valid = 1'b1;
                rd_req_queue = 8'(STREAM_QUEUE);
                rd_req_bytes = 16'd64;
                for (int index = 0; index < STREAM_REQUESTS; index++) begin
                    while (!rd_req_ready)
                        @(negedge clk_core);
                    @(negedge clk_core);
                end
                rd_req_valid = 1'b0;
            end
            for (int i = 0; i < STREAM_ARRIVALS; i++)
                send_sdu(STREAM_QUEUE, 64);
            begin
                wait_core(24);
                command(OP_ACK, STREAM_QUEUE, STREAM_SENT_BYTES);
            end
        join
        wait_response();
        wait_grants();
        check_ack_time("ack beside requests", STREAM_SENT_BYTES / 64 + 1);

        empty_all_queues();
        check_free_count(256);
        check_counters();
    endtask

    localparam int CURSOR_QUEUE = 86;
    localparam int CURSOR_SDUS = 10;
    localparam int CURSOR_SDU_BYTES = 100;
    localparam int CURSOR_GRANT_BYTES = 150;

    // The queue holds ten SDUs of 100 bytes. A request of 150 bytes leaves the cursor inside SDU 1,
    // an acknowledge of 1,000 bytes follows on the next free edge, and then later_requests
    // requests of 64 bytes. The acknowledge compares with the cursor that the 150-byte grant
    // leaves, so it deletes SDU 0 alone and keeps SDU 1 for a rewind.
    task automatic ack_cursor_round(int queue, int later_requests);
        for (int i = 0; i < CURSOR_SDUS; i++)
            send_sdu(queue, CURSOR_SDU_BYTES);
        wait_core(12);

        timed_watch(queue);
        fork
            begin
                request(queue, CURSOR_GRANT_BYTES);
                wait_core(1);
                for (int index = 0; index < later_requests; index++)
                    request(queue, 64);
            end
            begin
                wait_core(1);
                command(OP_ACK, queue, CURSOR_SDUS * CURSOR_SDU_BYTES);
            end
        join
        wait_response();
        wait_grants();
        if (timed_response < 0)
            fail($sformatf("ack cursor: no response to the acknowledge of queue %0d", queue));
        else if (timed_answer.bytes != CURSOR_SDU_BYTES || timed_answer.blocks != 2 || !timed_answer.error)
            fail($sformatf("ack cursor with %0d later requests: acknowledge of queue %0d deleted %0d bytes and %0d blocks (error %0d), expected %0d and 2 (error 1)",
                           later_requests, queue, timed_answer.bytes, timed_answer.blocks, timed_answer.error,
                           CURSOR_SDU_BYTES));
        timed_queue = -1;
        empty_queue(queue);
    endtask

    task automatic ack_cursor_before_requests();
        note("ack cursor before requests: an acknowledge with requests of its queue accepted after it");
        for (int later = 2; later <= 12; later++)
            ack_cursor_round(CURSOR_QUEUE, later);
        check_free_count(256);
        check_counters();
    endtask

    localparam int DROP_WALK_QUEUE = 100;
    localparam int DROP_WALK_SDUS = 10;
    localparam int DROP_WALK_BAD = 101;
    localparam int DROP_WALK_AFTER = 102;

    // An acknowledge of 160 sent blocks walks while a one-beat SDU with TKEEP 00F0 is dropped
    // and whole-block SDUs follow at full rate. The ingress must not wait for the walk, so
    // s_axis_tready may be low at most for a block fetch.
    task automatic drop_beside_walk();
        note("drop beside walk: a malformed SDU dropped while an acknowledge of 160 blocks walks");
        for (int i = 0; i < DROP_WALK_SDUS; i++)
            send_sdu(DROP_WALK_QUEUE, 1024);
        wait_core(12);
        request(DROP_WALK_QUEUE, DROP_WALK_SDUS * 1024);
        wait_grants();

        watch_ready();
        fork
            command(OP_ACK, DROP_WALK_QUEUE, DROP_WALK_SDUS * 1024);
            begin
                wait_core(8);
                send_beat(DROP_WALK_BAD, 16'h00F0, 1'b1);
                for (int i = 0; i < 16; i++)
                    send_sdu(DROP_WALK_AFTER, 64);
            end
        join
        wait_response();
        ready_watch = 1'b0;
        note($sformatf("drop beside walk: s_axis_tready low for at most %0d cycles in a row, the longest ending at %0d",
                       ready_low_longest, ready_low_end));
        if (ready_low_longest > READY_LOW_LIMIT)
            fail($sformatf("drop beside walk: s_axis_tready low for %0d cycles in a row up to cycle %0d beside the dropped SDU of queue %0d, at most %0d",
                           ready_low_longest, ready_low_end, DROP_WALK_BAD, READY_LOW_LIMIT));

        empty_all_queues();
        check_free_count(256);
        check_counters();
    endtask

    localparam int RELEASE_ACK_QUEUE = 104;
    localparam int RELEASE_BAD_QUEUE = 105;
    localparam int RELEASE_BLOCKS = 150;

    // An SDU of 150 blocks with a last TKEEP of 00F0 is dropped, and an acknowledge of a sent
    // one-block SDU of another queue is accepted on the edge of that last beat. Its walk reads
    // two blocks, so it must answer within 24 edges beside the release of the dropped blocks.
    task automatic ack_beside_release();
        note("ack beside release: an acknowledge accepted on the last beat of a dropped SDU of 150 blocks");
        send_sdu(RELEASE_ACK_QUEUE, 64);
        wait_core(12);
        request(RELEASE_ACK_QUEUE, 64);
        wait_grants();

        timed_watch(RELEASE_ACK_QUEUE);
        in_queue_busy = RELEASE_BAD_QUEUE;
        for (int beat = 0; beat < 4 * RELEASE_BLOCKS - 1; beat++)
            send_beat(RELEASE_BAD_QUEUE, 16'hFFFF, 1'b0);
        fork
            send_beat(RELEASE_BAD_QUEUE, 16'h00F0, 1'b1);
            command(OP_ACK, RELEASE_ACK_QUEUE, 64);
        join
        in_queue_busy = -1;
        wait_response();
        if (timed_accepted != last_sdu_end[RELEASE_BAD_QUEUE])
            fail($sformatf("bench: acknowledge accepted at %0d, the dropped SDU's last beat at %0d", timed_accepted,
                           last_sdu_end[RELEASE_BAD_QUEUE]));
        check_ack_time("ack beside release", 2);

        // Wait for the release, which goes on after the acknowledge's response at one block
        // every four cycles or faster, before FREE_COUNT is read.
        wait_core(4 * RELEASE_BLOCKS);
        check_free_count(256);
        check_counters();
    endtask

    localparam int DROP_STREAM_QUEUE = 106;
    localparam int DROP_STREAM_SLOW_QUEUE = 107;
    localparam int DROP_STREAM_SDUS = 200;

    // Edges that a dropped block may take beyond its bound to show in FREE_COUNT
    localparam int DROP_STREAM_COUNT_EDGES = 2;

    int stream_reads = 0;
    int stream_checked = 0;

    // Read FREE_COUNT while a stream of dropped one-block SDUs runs. The count is sampled at an
    // edge between the start of the access and its return, so the lower bound takes the blocks
    // taken up to the return and frees only those whose bound had passed at the start. The upper
    // bound frees every block dropped by the return and takes only those taken by the start.
    task automatic stream_free_count(int queue, longint first_edge, int first_beats, int first_bounds);
        logic [31:0] value;
        longint start;
        int taken_first;
        int taken_last;
        int dropped;
        int returned;
        int lowest;
        int highest;

        @(negedge clk_reg);
        start = cycle;
        taken_first = beats_in - first_beats;
        reg_access(1'b0, REG_FREE_COUNT, 32'h0, value);
        taken_last = beats_in - first_beats;

        // sum the blocks dropped and those due back
        returned = 0;
        dropped = 0;
        for (int index = first_bounds; index < release_bounds.size(); index++) begin
            dropped += release_bounds[index].blocks;
            if (release_bounds[index].deadline + DROP_STREAM_COUNT_EDGES <= start)
                returned += release_bounds[index].blocks;
        end

        // FREE_COUNT leaves out the two blocks that the ingress holds, which it may not have refilled
        lowest = 256 - 2 - taken_last + returned;
        highest = 256 - taken_first + dropped;
        stream_reads++;
        if (returned > 0)
            stream_checked++;
        note($sformatf("drop stream: FREE_COUNT %0d between edges %0d and %0d, %0d blocks dropped, %0d due back",
                       value, start - first_edge, cycle - first_edge, dropped, returned));
        if (int'(value) < lowest || int'(value) > highest)
            fail($sformatf("FREE_COUNT %0d between edges %0d and %0d of a stream of dropped SDUs of queue %0d, expected %0d to %0d with %0d of their blocks due back",
                           value, start - first_edge, cycle - first_edge, queue, lowest, highest, returned));
    endtask

    // One-beat SDUs with TKEEP 0 are offered to one queue from an idle ingress with no
    // acknowledge, back to back (gap 2, since the ingress pauses a cycle after an SDU that ends
    // inside a block) or one every gap edges. The return of each SDU's block must end within
    // its bound while more are dropped.
    task automatic drop_stream_round(int queue, int gap);
        longint first_edge;
        longint previous_end;
        int first_beats;
        int first_bounds;
        int spacing;
        bit streaming;

        first_beats = beats_in;
        first_bounds = release_bounds.size();
        first_edge = cycle;
        stream_reads = 0;
        stream_checked = 0;
        streaming = 1'b1;
        fork
            begin
                in_queue_busy = queue;
                previous_end = -1;
                spacing = 0;
                for (int index = 0; index < DROP_STREAM_SDUS; index++) begin
                    send_beat(queue, 16'h0000, 1'b1);
                    if (index == 0)
                        first_edge = last_sdu_end[queue];
                    else
                        spacing = larger(spacing, int'(last_sdu_end[queue] - previous_end));
                    previous_end = last_sdu_end[queue];
                    if (gap > 2)
                        wait_core(gap - 1);
                end
                in_queue_busy = -1;
                streaming = 1'b0;
            end
            begin
                wait_core(24);
                while (streaming)
                    stream_free_count(queue, first_edge, first_beats, first_bounds);
            end
        join
        note($sformatf("drop stream: %0d SDUs of queue %0d at most %0d edges apart, FREE_COUNT read %0d times, %0d with blocks due back",
                       DROP_STREAM_SDUS, queue, spacing, stream_reads, stream_checked));
        if (spacing != gap)
            fail($sformatf("bench: dropped SDUs of queue %0d came at most %0d edges apart, expected %0d", queue, spacing, gap));
        if (stream_checked < 3)
            fail($sformatf("bench: FREE_COUNT read %0d times with blocks of queue %0d due back, expected 3 or more", stream_checked,
                           queue));
        check_free_count(256);
    endtask

    localparam int SWEEP_FIRST_QUEUE = 108;
    localparam int SWEEP_QUEUES = 8;

    int swept_blocks = 0;

    // Offer a whole-block SDU for every free block, taking the queues in turn so that each
    // queue's chain runs through the whole free list, then read every SDU back and free it. A
    // block that the free list holds twice is written by two SDUs, so the first of them reads back
    // wrong, and a block that it lost leaves the last SDU without one.
    task automatic free_list_sweep(int blocks);
        longint start;
        int errors_before;
        start = cycle;
        errors_before = errors;
        note($sformatf("free list sweep: %0d one-block SDUs over queues %0d to %0d", blocks, SWEEP_FIRST_QUEUE,
                       SWEEP_FIRST_QUEUE + SWEEP_QUEUES - 1));

        // take every free block
        for (int index = 0; index < blocks; index++)
            send_sdu(SWEEP_FIRST_QUEUE + index % SWEEP_QUEUES, 64);
        check_free_count(0);

        // read back and free each queue
        for (int queue = SWEEP_FIRST_QUEUE; queue < SWEEP_FIRST_QUEUE + SWEEP_QUEUES; queue++)
            request(queue, held_bytes(queue));
        wait_grants();
        for (int queue = SWEEP_FIRST_QUEUE; queue < SWEEP_FIRST_QUEUE + SWEEP_QUEUES; queue++)
            command_done(OP_ACK, queue, held_bytes(queue));
        check_free_count(blocks);
        swept_blocks += blocks;
        note($sformatf("free list sweep: %0d blocks written, read back and freed in %0d edges, %0d errors", blocks,
                       cycle - start, errors - errors_before));
    endtask

    // Each stream is followed by a sweep of the free list, because a return that frees a wrong
    // block keeps FREE_COUNT right and shows only when every block is written
    task automatic drop_stream_return();
        note("drop stream return: dropped one-block SDUs back to back and every 3 edges, with FREE_COUNT read as they come");
        drop_stream_round(DROP_STREAM_QUEUE, 2);
        free_list_sweep(256);
        drop_stream_round(DROP_STREAM_SLOW_QUEUE, 3);
        free_list_sweep(256);
        $display("FIGURE free_list_swept_blocks %0d", swept_blocks);
        check_counters();
    endtask

    // ---------------------------------------------------------------
    // continuing grants in flight at an acknowledge's last pass
    // ---------------------------------------------------------------

    localparam int MARK_QUEUE = 120;
    localparam int MARK_LONG = 121;
    localparam int MARK_OTHER = 122;
    localparam int MARK_SENT = 123;
    localparam int MARK_FILLER = 124;
    localparam int MARK_FILLER_BLOCKS = 173;
    localparam int MARK_TRAIN = 18;
    localparam int MARK_PACE = 8;
    localparam int MARK_CONTINUING = 3;
    localparam int MARK_BUDGET = 100;
    localparam int MARK_LATE_FIRST = 20;
    localparam int MARK_LATE_LAST = 44;

    int mark_watch = -1;
    int mark_open = 0;
    int mark_block = -1;
    bit mark_seen = 1'b0;
    int mark_in_flight = 0;
    int mark_voided = 0;
    int mark_voided_empty = 0;
    int mark_stage_voids [5];
    int mark_links = 0;
    int mark_rounds = 0;
    int mark_reached = 0;

    // Count at each last pass of the watched queue the grants of it still open, and the voids
    // that the egress applies. The voids are read for the figures alone, so a copy without the
    // tail mark still fails on its data rather than on the count. These probes reach inside the
    // design, so only the project's own simulations define TXB_TB_PROBES; the sign-off bench
    // judges the case on its data alone.
`ifdef TXB_TB_PROBES
    always @(posedge clk_core) begin
        if (rst_core_n && mark_watch >= 0) begin
            if (rd_req_valid && rd_req_ready && rd_req_queue == 8'(mark_watch))
                mark_open++;
            if (m_axis_tvalid && m_axis_tready && m_axis_tlast && m_axis_tdest == 8'(mark_watch))
                mark_open--;
            if (dut.tail_mark === 1'b1 && dut.command_queue == 8'(mark_watch)) begin
                int voids;
                bit stage_void [5];
                stage_void[0] = dut.u_egress.issue_void && dut.u_egress.request_valid_q;
                stage_void[1] = dut.u_egress.lookup1_void && dut.u_egress.lookup1_valid_q;
                stage_void[2] = dut.u_egress.result_void && dut.u_egress.lookup2_valid_q;
                stage_void[3] = dut.u_egress.pending_void && dut.u_egress.pending_valid_q;
                stage_void[4] = dut.u_egress.queued_void && dut.u_egress.queued_valid_q;
                voids = 0;
                foreach (stage_void[stage]) begin
                    voids += stage_void[stage];
                    mark_stage_voids[stage] += stage_void[stage];
                end
                mark_seen = 1'b1;
                mark_block = int'(dut.tail_mark_block);
                mark_in_flight += mark_open;
                mark_voided += voids;
                if (dut.tail_mark_empty === 1'b1)
                    mark_voided_empty += voids;
            end
            if (mark_seen && mark_open > 0 && dut.enqueue_link_valid === 1'b1
                && int'(dut.enqueue_link_block) == mark_block)
                mark_links++;
        end
    end
`endif

    // G1 sends all of the queue up to the end of its tail T, and the long grant goes behind it.
    // The acknowledge of G1's bytes is accepted ack_edge edges after G1, and three requests of
    // the queue follow lead edges after the acknowledge, so that they continue G1 and wait
    // behind the long grant while the walk frees T. A train of one-block SDUs of the queue and
    // of another queue starts arrival edges after the acknowledge. The filler leaves so few
    // blocks free that T and the sent queue's blocks come back to the train while the
    // continuing grants still wait, and the train links a new SDU after T.
    task automatic mark_round(int ack_edge, int lead, int arrival, int first_queue, int continuing = MARK_CONTINUING,
                              int late = -1);
        int links_before;
        int in_flight_before;
        links_before = mark_links;
        in_flight_before = mark_in_flight;

        send_sdu(MARK_SENT, 256);
        wait_core(12);
        request(MARK_SENT, 256);
        wait_grants();
        send_sdu(MARK_QUEUE, 64);
        send_sdu(MARK_QUEUE, 64);
        send_sdu(MARK_QUEUE, 40);
        for (int i = 0; i < 4; i++)
            send_sdu(MARK_LONG, 1024);
        wait_core(12);

        mark_watch = MARK_QUEUE;
        mark_open = 0;
        mark_seen = 1'b0;
        mark_block = -1;
        fork
            begin
                request(MARK_QUEUE, 168);
                request(MARK_LONG, 4096);
            end
            begin
                wait_core(ack_edge);
                command(OP_ACK, MARK_QUEUE, 168);
                command(OP_ACK, MARK_SENT, 256);
            end
            begin
                wait_core(ack_edge + lead);
                for (int i = 0; i < continuing; i++)
                    request(MARK_QUEUE, MARK_BUDGET);
                if (late >= 0) begin
                    wait_core(late - lead - continuing);
                    request(MARK_QUEUE, MARK_BUDGET);
                end
            end
            begin
                wait_core(ack_edge + arrival);
                for (int i = 0; i < MARK_TRAIN; i++) begin
                    send_sdu(((i + first_queue) % 2 == 0) ? MARK_QUEUE : MARK_OTHER, 16 + 8 * (i % 7));
                    wait_core(MARK_PACE);
                end
            end
        join
        wait_response();
        wait_grants();
        mark_watch = -1;
        mark_rounds++;
`ifdef TXB_TB_PROBES
        if (!mark_seen)
            fail($sformatf("bench: no last pass of queue %0d seen (ack at %0d, lead %0d, arrival %0d)", MARK_QUEUE,
                           ack_edge, lead, arrival));
        if (mark_in_flight > in_flight_before && mark_links > links_before)
            mark_reached++;
`endif

        empty_queue(MARK_QUEUE);
        empty_queue(MARK_OTHER);
        empty_queue(MARK_LONG);
    endtask

    // Sweep the acknowledge edge, the lead of the continuing requests and the train's arrival
    // over the acknowledge's wait, walk and last pass
    task automatic tail_mark_continuation();
        int ack_edges [3] = '{1, 4, 9};
        int leads [3] = '{1, 3, 6};
        int arrivals [5] = '{0, 16, 32, 48, 64};
        note("tail mark continuation: continuing grants in flight while an acknowledge frees their tail");
        mark_in_flight = 0;
        mark_voided = 0;
        mark_voided_empty = 0;
        mark_links = 0;
        mark_rounds = 0;
        mark_reached = 0;
        foreach (mark_stage_voids[stage])
            mark_stage_voids[stage] = 0;
        for (int i = 0; i < MARK_FILLER_BLOCKS / 16; i++)
            send_sdu(MARK_FILLER, 1024);
        for (int i = 0; i < MARK_FILLER_BLOCKS % 16; i++)
            send_sdu(MARK_FILLER, 64);
        foreach (ack_edges[a])
            foreach (leads[l])
                foreach (arrivals[s])
                    mark_round(ack_edges[a], leads[l], arrivals[s], (a + l + s) % 2);

        // One waiting grant and one request near the last pass, so that the pass finds a lookup
        // on its way to the free queued place
        for (int late = MARK_LATE_FIRST; late <= MARK_LATE_LAST; late++)
            mark_round(4, 1, 64, late % 2, 1, late);
        note($sformatf("tail mark continuation: %0d rounds, %0d grants open at the last passes, %0d voided (%0d with the queue left empty), %0d links after the freed tail while they waited, %0d rounds with both",
                       mark_rounds, mark_in_flight, mark_voided, mark_voided_empty, mark_links, mark_reached));
        $display("FIGURE tail_mark_rounds %0d", mark_rounds);
`ifdef TXB_TB_PROBES
        $display("FIGURE tail_mark_open_at_last_pass %0d", mark_in_flight);
        $display("FIGURE tail_mark_voided %0d", mark_voided);
        $display("FIGURE tail_mark_freed_tail_links %0d", mark_links);
        note($sformatf("tail mark continuation: voided at the request %0d, lookup %0d, result %0d, pending %0d, queued %0d",
                       mark_stage_voids[0], mark_stage_voids[1], mark_stage_voids[2], mark_stage_voids[3],
                       mark_stage_voids[4]));
        if (mark_reached == 0)
            fail("bench: no round had grants open at the last pass and a link after the freed tail");
`endif
        empty_all_queues();
        check_free_count(256);
        check_counters();
    endtask
