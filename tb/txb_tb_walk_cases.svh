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
