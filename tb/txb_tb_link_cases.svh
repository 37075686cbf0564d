// Link and rewind ordering cases

    // Wait for the next beat of a queue that the egress hands over, and give its edge
    task automatic wait_egress_beat(int queue, output longint taken, input int limit = 3000);
        int waited = 0;
        while (!(m_axis_tvalid && m_axis_tready && m_axis_tdest == 8'(queue))) begin
            @(negedge clk_core);
            if (++waited > limit) begin
                fail($sformatf("no beat of queue %0d came", queue));
                break;
            end
        end
        taken = cycle + 1;
    endtask

    task automatic wait_until_cycle(longint target);
        while (cycle < target)
            @(negedge clk_core);
    endtask

    // ---------------------------------------------------------------
    // a zero grant that links to a hand-over
    // ---------------------------------------------------------------

    localparam int LINK_QUEUE = 70;
    localparam int LINK_OTHER = 71;
    localparam int LINK_FIRST_BYTES = 256;
    localparam int LINK_SDU_BYTES = 64;

    int link_hits = 0;

    // G1 (queue 70) takes all four blocks of its queue while a grant of queue 71 and a zero
    // grant G2 of queue 70 wait behind it. SDU X of queue 70 ends x_lead edges before G1's
    // last beat, so the enqueue links the old tail to X while G1 streams. SDU Y ends y_lag
    // edges after that beat and links X to Y, and G3 (queue 70, budget of X and Y) is
    // accepted g3_lag edges after it while G2 still waits behind queue 71. G3 must send X
    // and then Y, never the block that X's entry named before Y was linked.
    task automatic zero_grant_link_round(int x_lead, int y_lag, int g3_lag);
        longint first_beat;
        longint last_beat;
        bit behind_zero;

        send_sdu(LINK_QUEUE, LINK_FIRST_BYTES);
        send_sdu(LINK_OTHER, 1024);
        wait_core(12);

        // G1, the other queue's grant and the zero grant G2
        request(LINK_QUEUE, LINK_FIRST_BYTES);
        request(LINK_OTHER, 1024);
        request(LINK_QUEUE, 0);
        wait_egress_beat(LINK_QUEUE, first_beat);
        last_beat = first_beat + LINK_FIRST_BYTES / 16 - 1;

        // X before G1's last beat, then Y and G3 after it
        fork
            begin
                wait_until_cycle(last_beat - x_lead - LINK_SDU_BYTES / 16);
                send_sdu(LINK_QUEUE, LINK_SDU_BYTES);
                wait_until_cycle(last_beat + y_lag - LINK_SDU_BYTES / 16);
                send_sdu(LINK_QUEUE, LINK_SDU_BYTES);
            end
            begin
                wait_until_cycle(last_beat + g3_lag - 1);
                behind_zero = grant_active && grant_queue == LINK_OTHER;
                request(LINK_QUEUE, 2 * LINK_SDU_BYTES);
            end
        join
        wait_grants();

        // Count the rounds in which G3 came while the zero grant still waited
        if (behind_zero)
            link_hits++;

        empty_queue(LINK_QUEUE);
        empty_queue(LINK_OTHER);
    endtask

    task automatic zero_grant_link();
        int rounds = 0;

        note("zero grant link: a zero grant linked to a hand-over while the linked block is linked again");
        link_hits = 0;
        for (int x_lead = 1; x_lead <= 5; x_lead++)
            for (int y_lag = 1; y_lag <= 3; y_lag++)
                for (int g3_lag = -1; g3_lag <= 6; g3_lag++) begin
                    zero_grant_link_round(x_lead, y_lag, g3_lag);
                    rounds++;
                end
        note($sformatf("zero grant link: %0d rounds, %0d with G3 accepted behind the waiting zero grant",
                       rounds, link_hits));
        if (link_hits == 0)
            fail("bench: zero grant link never accepted G3 behind the waiting zero grant");
        check_free_count(256);
        check_counters();
    endtask

    // ---------------------------------------------------------------
    // a rewind pass that goes ahead of a waiting transmit update
    // ---------------------------------------------------------------

    localparam int OVERDUE_FIRST = 180;
    localparam int OVERDUE_QUEUES = 8;
    localparam int OVERDUE_INGRESS = 190;
    localparam int OVERDUE_QUEUE = 192;
    localparam int OVERDUE_AT = 24;

    bit overdue_run = 1'b0;
    bit overdue_accepted = 1'b0;

    // One-beat grants of eight other queues and full-rate 64-byte SDUs keep a lookup or a
    // transmit update in every table cycle, so the rewind's pass is passed over four times.
    // A grant of queue 192 is placed in the stream of requests and the rewind of queue 192
    // is accepted rewind_lag edges after it, so that for some lag the grant has finished and
    // its transmit update still waits when the overdue pass enters. A later request of
    // queue 192 must start at the head.
    task automatic overdue_rewind_round(int budget, int rewind_lag);
        for (int q = 0; q < OVERDUE_QUEUES; q++)
            send_sdu(OVERDUE_FIRST + q, 512);
        send_sdu(OVERDUE_QUEUE, 256);
        wait_core(12);

        overdue_run = 1'b1;
        overdue_accepted = 1'b0;
        fork
            begin
                rd_req_valid = 1'b1;
                for (int index = 0; overdue_run; index++) begin
                    if (index == OVERDUE_AT) begin
                        rd_req_queue = 8'(OVERDUE_QUEUE);
                        rd_req_bytes = 16'(budget);
                    end else begin
                        rd_req_queue = 8'(OVERDUE_FIRST + index % OVERDUE_QUEUES);
                        rd_req_bytes = 16'd16;
                    end
                    while (!rd_req_ready)
                        @(negedge clk_core);
                    @(negedge clk_core);
                    if (index == OVERDUE_AT)
                        overdue_accepted = 1'b1;
                end
                rd_req_valid = 1'b0;
            end
            begin
                for (int index = 0; overdue_run && index < 40; index++)
                    send_sdu(OVERDUE_INGRESS + index % 2, 64);
            end
            begin
                while (!overdue_accepted)
                    @(negedge clk_core);
                wait_core(rewind_lag);
                command(OP_REWIND, OVERDUE_QUEUE, 0);
                wait_response(400);
                wait_core(8);
                overdue_run = 1'b0;
            end
        join
        wait_grants();

        // Resend from the head
        request(OVERDUE_QUEUE, 256);
        wait_grants();
        empty_all_queues();
    endtask

    task automatic overdue_rewind();
        int budgets [2] = '{16, 48};
        int rounds = 0;

        note("overdue rewind: a rewind pass passed over four times beside a waiting transmit update of its queue");
        foreach (budgets[index])
            for (int rewind_lag = 0; rewind_lag < 10; rewind_lag++) begin
                overdue_rewind_round(budgets[index], rewind_lag);
                rounds++;
            end
        note($sformatf("overdue rewind: %0d rounds", rounds));
        check_free_count(256);
        check_counters();
    endtask

    // ---------------------------------------------------------------
    // a grant that continues live inside a tail that has moved
    // ---------------------------------------------------------------

    localparam int MOVED_QUEUE = 240;
    localparam int MOVED_OLD_BYTES = 256;
    localparam int MOVED_NEW_BYTES = 64;
    localparam int MOVED_FIRST_BEAT_EDGES = 8;

    int moved_pairs = 0;
    int moved_idle = 0;

    // Queue 240 holds one SDU of four blocks. G1 takes it up to end_offset bytes into the tail
    // block, or to the end of the block before it for an end_offset of 0. SDU X (one block)
    // ends x_lag edges after G1's accepting edge, so G1's lookup misses X and the enqueue that
    // links the old tail to X comes while G1 streams. G2 asks for the rest of the old tail and
    // all of X and is accepted lead edges before G1's last beat, so it continues G1 live, with
    // G1's copy of the old tail's entry read before the link. Under the idle-free conditions
    // G2 must follow G1 with no idle cycle.
    task automatic moved_tail_round(int end_offset, int x_lag, int lead, inout int worst);
        int first_budget;
        int second_budget;
        int first_beats;
        longint first_accept;
        longint second_accept;
        longint arrival;
        bit judged;
        string what;

        first_budget = MOVED_OLD_BYTES - 64 + end_offset;
        second_budget = MOVED_OLD_BYTES + MOVED_NEW_BYTES - first_budget;
        first_beats = first_budget / 16;
        what = $sformatf("moved tail switch, G1 ending at offset %0d, X %0d edges after G1, lead %0d", end_offset,
                         x_lag, lead);
        if (held_bytes(MOVED_QUEUE) != 0)
            fail($sformatf("bench: queue %0d holds %0d bytes before %s", MOVED_QUEUE, held_bytes(MOVED_QUEUE), what));
        send_sdu(MOVED_QUEUE, MOVED_OLD_BYTES);
        wait_core(COMMIT_SEEN_EDGES + 4);

        // G1 and G2 on planned edges, X beside them
        first_accept = cycle + 8;
        second_accept = first_accept + MOVED_FIRST_BEAT_EDGES + first_beats - 1 - lead;
        open_window();
        fork
            begin
                wait_until_cycle(first_accept);
                request(MOVED_QUEUE, first_budget);
                wait_until_cycle(second_accept);
                request(MOVED_QUEUE, second_budget);
            end
            begin
                wait_until_cycle(first_accept + x_lag - MOVED_NEW_BYTES / 16 + 1);
                send_sdu(MOVED_QUEUE, MOVED_NEW_BYTES);
                arrival = last_sdu_end[MOVED_QUEUE];
            end
        join
        wait_grants();

        // Judge the pair when G1's lookup missed X and G2's saw it
        judged = window_grants.size() == 2 && arrival >= window_grants[0].accepted
                 && arrival + COMMIT_SEEN_EDGES <= window_grants[1].accepted;
        if (judged) begin
            int idle;
            idle = grant_idle(1);
            moved_pairs++;
            moved_idle = larger(moved_idle, idle);
            if (window_grants[1].beats != second_budget / 16)
                fail($sformatf("%s: G2 sent %0d beats, expected %0d", what, window_grants[1].beats, second_budget / 16));
            if (idle > 0)
                note($sformatf("%s: %0d idle cycles, G2 accepted %0d edges before G1's last beat, X %0d edges after G1",
                               what, idle, int'(window_grants[0].last - window_grants[1].accepted),
                               int'(arrival - window_grants[0].accepted)));
        end
        close_window(what, judged, 0, 0, worst);

        // Send what G2 missed and free the queue
        if (pending_bytes(MOVED_QUEUE) > 0) begin
            request(MOVED_QUEUE, pending_bytes(MOVED_QUEUE));
            wait_grants();
        end
        command_done(OP_ACK, MOVED_QUEUE, held_bytes(MOVED_QUEUE));
    endtask

    // Sweep where G1 ends in the old tail, when X arrives and how far G2 leads G1's last beat,
    // over every lead from 9 edges at which G2's lookup can see X
    task automatic moved_tail_switch(inout int worst);
        int rounds = 0;

        note("moved tail switch: a grant continuing live inside a tail linked after its earlier grant's lookup");
        moved_pairs = 0;
        moved_idle = 0;
        for (int end_offset = 0; end_offset < 64; end_offset += 16) begin
            int first_beats;
            first_beats = (MOVED_OLD_BYTES - 64 + end_offset) / 16;
            for (int x_lag = -2; x_lag <= first_beats - REQUEST_LEAD - 1; x_lag++)
                for (int lead = REQUEST_LEAD; lead <= first_beats - 1 - x_lag; lead++) begin
                    moved_tail_round(end_offset, x_lag, lead, worst);
                    rounds++;
                end
        end
        note($sformatf("moved tail switch: %0d rounds, %0d pairs judged, worst %0d idle cycles", rounds, moved_pairs,
                       moved_idle));
        if (moved_pairs == 0)
            fail("bench: the moved tail switch judged no pair");
        $display("FIGURE moved_tail_switch_pairs %0d", moved_pairs);
        $display("FIGURE moved_tail_switch_idle_cycles %0d", moved_idle);
        check_free_count(256);
    endtask

    // ---------------------------------------------------------------
    // a switch whose lookup meets an enqueue of its queue
    // ---------------------------------------------------------------

    localparam int SLOT_FIRST = 244;
    localparam int SLOT_SECOND = 245;

    int slot_pairs = 0;
    int slot_idle = 0;

    // G1 of queue 244 lasts beats beats and starts from the idle egress. G2 of queue 245 asks
    // for 128 bytes from a cursor in the last word of a block and is accepted lead edges before
    // G1's last beat. A whole-block SDU of queue 245 ends sdu_gap edges before G2's accepting
    // edge, so its enqueue wants the table slot of G2's lookup. G2 must follow G1 with no idle
    // cycle.
    task automatic enqueue_slot_round(int beats, int lead, int sdu_gap, inout int worst);
        longint first_accept;
        longint second_accept;
        string what;

        what = $sformatf("enqueue slot switch, G1 of %0d beats, lead %0d, SDU %0d edges before G2", beats, lead,
                         sdu_gap);
        send_sdu(SLOT_FIRST, 128);
        send_sdu(SLOT_SECOND, 192);
        wait_core(12);
        request(SLOT_SECOND, 48);
        wait_grants();
        wait_core(COMMIT_SEEN_EDGES);

        // G1, G2 and the SDU on planned edges
        first_accept = cycle + 8;
        second_accept = first_accept + MOVED_FIRST_BEAT_EDGES + beats - 1 - lead;
        open_window();
        fork
            begin
                wait_until_cycle(first_accept);
                request(SLOT_FIRST, 16 * beats);
                wait_until_cycle(second_accept);
                request(SLOT_SECOND, 128);
            end
            begin
                wait_until_cycle(second_accept - sdu_gap - 3);
                send_sdu(SLOT_SECOND, 64);
            end
        join
        wait_grants();
        if (window_grants.size() != 2 || window_grants[0].accepted != first_accept
            || window_grants[1].accepted != second_accept || last_sdu_end[SLOT_SECOND] != second_accept - sdu_gap)
            fail($sformatf("bench: %s missed its planned edges", what));
        else begin
            slot_pairs++;
            slot_idle = larger(slot_idle, grant_idle(1));
        end
        close_window(what, 1, 0, 0, worst);

        empty_queue(SLOT_FIRST);
        empty_queue(SLOT_SECOND);
    endtask

    task automatic enqueue_slot_switch(inout int worst);
        note("enqueue slot switch: a lookup that meets an enqueue of its queue in the table slot");
        slot_pairs = 0;
        slot_idle = 0;
        for (int beats = 5; beats <= 8; beats++)
            for (int lead = REQUEST_LEAD; lead <= smaller(REQUEST_LEAD + 2, beats + 5); lead++)
                for (int sdu_gap = 0; sdu_gap <= 2; sdu_gap++)
                    enqueue_slot_round(beats, lead, sdu_gap, worst);
        note($sformatf("enqueue slot switch: %0d pairs judged, worst %0d idle cycles", slot_pairs, slot_idle));
        $display("FIGURE enqueue_slot_switch_idle_cycles %0d", slot_idle);
        check_free_count(256);
    endtask

    // ---------------------------------------------------------------
    // a grant that continues live after a grant that ended at its tail
    // ---------------------------------------------------------------

    localparam int LIVE_QUEUE = 246;
    localparam int LIVE_OLD_BYTES = 256;
    localparam int LIVE_NEW_BYTES = 128;
    localparam int LIVE_FIRST_BUDGET = 448;

    int live_pairs = 0;
    int live_idle = 0;

    // Queue 246 holds one SDU of four blocks. G1 asks for 448 bytes and takes all of it, so it
    // ends at the end of the tail. SDU X of two blocks ends x_lag edges after G1's accepting
    // edge, and G2 (128 bytes) is accepted lead edges before G1's last beat and at least 8
    // edges after X. G2 continues G1 live and starts at the block linked after the old tail,
    // with no idle cycle.
    task automatic live_tail_round(int x_lag, int lead, inout int worst);
        int first_beats;
        longint first_accept;
        longint second_accept;
        longint arrival;
        bit judged;
        string what;

        first_beats = LIVE_OLD_BYTES / 16;
        what = $sformatf("live tail switch, X %0d edges after G1, lead %0d", x_lag, lead);
        send_sdu(LIVE_QUEUE, LIVE_OLD_BYTES);
        wait_core(COMMIT_SEEN_EDGES + 4);

        first_accept = cycle + 8;
        second_accept = first_accept + MOVED_FIRST_BEAT_EDGES + first_beats - 1 - lead;
        open_window();
        fork
            begin
                wait_until_cycle(first_accept);
                request(LIVE_QUEUE, LIVE_FIRST_BUDGET);
                wait_until_cycle(second_accept);
                request(LIVE_QUEUE, LIVE_NEW_BYTES);
            end
            begin
                wait_until_cycle(first_accept + x_lag - LIVE_NEW_BYTES / 16 + 1);
                send_sdu(LIVE_QUEUE, LIVE_NEW_BYTES);
                arrival = last_sdu_end[LIVE_QUEUE];
            end
        join
        wait_grants();

        // Judge the pair when G1 missed X and G2 took it
        judged = window_grants.size() == 2 && window_grants[0].beats == first_beats
                 && window_grants[1].beats == LIVE_NEW_BYTES / 16 && arrival + COMMIT_SEEN_EDGES <= second_accept;
        if (judged) begin
            live_pairs++;
            live_idle = larger(live_idle, grant_idle(1));
        end
        close_window(what, judged, 0, 0, worst);

        if (pending_bytes(LIVE_QUEUE) > 0) begin
            request(LIVE_QUEUE, pending_bytes(LIVE_QUEUE));
            wait_grants();
        end
        command_done(OP_ACK, LIVE_QUEUE, held_bytes(LIVE_QUEUE));
    endtask

    task automatic live_tail_switch(inout int worst);
        note("live tail switch: a grant continuing live after one that ended at the end of the tail");
        live_pairs = 0;
        live_idle = 0;
        for (int x_lag = 0; x_lag <= 4; x_lag++)
            for (int lead = REQUEST_LEAD; lead <= REQUEST_LEAD + 4; lead++)
                if (lead <= 15 - x_lag)
                    live_tail_round(x_lag, lead, worst);
        note($sformatf("live tail switch: %0d pairs judged, worst %0d idle cycles", live_pairs, live_idle));
        if (live_pairs == 0)
            fail("bench: the live tail switch judged no pair");
        $display("FIGURE live_tail_switch_idle_cycles %0d", live_idle);
        check_free_count(256);
    endtask

    // ---------------------------------------------------------------
    // a hand-over read that an enqueue link overtakes
    // ---------------------------------------------------------------

    localparam int OVERTAKEN_QUEUE = 74;
    localparam int OVERTAKEN_OTHER = 75;
    localparam int OVERTAKEN_FIRST_BYTES = 80;
    localparam int OVERTAKEN_X_BYTES = 58;
    localparam int OVERTAKEN_Y_BYTES = 28;

    // Queue 74 holds an SDU of 80 bytes, so A, which asks for all of it, ends at the end of its
    // tail block T. A grant of queue 75 follows A, then Z (75 bytes) 4 edges after A and C (64
    // bytes) c_edge edges after A. SDU X (58 bytes) ends x_edge edges after A, so Z can look up T
    // as its tail, send nothing and read the entry of X's block for the grant after it. SDU Y
    // (28 bytes) ends y_edge edges after A, and its link from X's block can be written while that
    // read is in flight. C must send X and may go on into Y, and every byte must be Y's.
    task automatic overtaken_link_round(int other_bytes, int x_edge, int c_edge, int y_edge);
        longint first_accept;

        send_sdu(OVERTAKEN_QUEUE, OVERTAKEN_FIRST_BYTES);
        send_sdu(OVERTAKEN_OTHER, 1024);
        wait_core(12);

        // A, the other grant, Z and C on planned edges, X and Y beside them
        first_accept = cycle + 8;
        fork
            begin
                wait_until_cycle(first_accept);
                request(OVERTAKEN_QUEUE, OVERTAKEN_FIRST_BYTES);
                request(OVERTAKEN_OTHER, other_bytes);
                wait_until_cycle(first_accept + 4);
                request(OVERTAKEN_QUEUE, 75);
                wait_until_cycle(first_accept + c_edge);
                request(OVERTAKEN_QUEUE, 64);
            end
            begin
                wait_until_cycle(first_accept + x_edge - (OVERTAKEN_X_BYTES + 15) / 16 + 1);
                send_sdu(OVERTAKEN_QUEUE, OVERTAKEN_X_BYTES);
                wait_until_cycle(first_accept + y_edge - (OVERTAKEN_Y_BYTES + 15) / 16 + 1);
                send_sdu(OVERTAKEN_QUEUE, OVERTAKEN_Y_BYTES);
            end
        join
        wait_grants();

        empty_queue(OVERTAKEN_QUEUE);
        empty_queue(OVERTAKEN_OTHER);
    endtask

    task automatic overtaken_link_read();
        int other_budgets [3] = '{16, 32, 48};
        int rounds = 0;
        int errors_before;

        note("overtaken link read: a linked block's entry read while an enqueue links that block again");
        foreach (other_budgets[index])
            for (int x_edge = 3; x_edge <= 5; x_edge++)
                for (int c_edge = 6; c_edge <= 7; c_edge++)
                    for (int y_edge = 5; y_edge <= 8; y_edge++) begin
                        errors_before = errors;
                        overtaken_link_round(other_budgets[index], x_edge, c_edge, y_edge);
                        rounds++;
                        if (errors != errors_before)
                            note($sformatf("overtaken link read: round with %0d bytes of queue %0d, X at %0d, C at %0d, Y at %0d failed",
                                           other_budgets[index], OVERTAKEN_OTHER, x_edge, c_edge, y_edge));
                    end
        note($sformatf("overtaken link read: %0d rounds", rounds));
        check_free_count(256);
        check_counters();
    endtask

    // ---------------------------------------------------------------
    // a successor matched against another block's entry
    // ---------------------------------------------------------------

    localparam int SUCCESSOR_WAITING = 2;
    localparam int SUCCESSOR_ACTIVE = 3;

    // After a reset block 0 goes to a one-word SDU of queue 2, whose entry then names block 0
    // as its own successor. Queue 3 holds one-beat SDUs of 1 to 16 bytes in the blocks after
    // it. A grant of queue 3 of all its data streams a block per beat while a grant of queue 2
    // waits behind it and reads block 0's entry. That entry must never be taken as the
    // successor of a block of queue 3 whose own entry has not arrived.
    task automatic successor_round(int count, int lag);
        start_up();
        send_sdu(SUCCESSOR_WAITING, 16);
        for (int i = 0; i < count; i++)
            send_sdu(SUCCESSOR_ACTIVE, rand_range(1, 16));
        wait_core(12);
        request(SUCCESSOR_ACTIVE, 65535);
        wait_core(lag - 1);
        request(SUCCESSOR_WAITING, 65535);
        wait_grants();
    endtask

    task automatic successor_match();
        int counts [2] = '{12, 20};
        int rounds = 0;
        int errors_before;

        note("successor match: the entry of block 0 read for a waiting grant beside one-beat blocks of the active one");
        foreach (counts[index])
            for (int lag = 1; lag <= 3; lag++) begin
                errors_before = errors;
                successor_round(counts[index], lag);
                rounds++;
                if (errors != errors_before)
                    note($sformatf("successor match: round with %0d SDUs of queue %0d and queue %0d requested %0d edges later failed",
                                   counts[index], SUCCESSOR_ACTIVE, SUCCESSOR_WAITING, lag));
            end
        note($sformatf("successor match: %0d rounds", rounds));
        empty_all_queues();
        check_free_count(256);
        check_counters();
    endtask

    // ---------------------------------------------------------------
    // an old tail left for its successor while an enqueue links it
    // ---------------------------------------------------------------

    localparam int LINKED_QUEUE = 78;
    localparam int LINKED_OTHER = 79;
    localparam int LINKED_X_BYTES = 13;
    localparam int LINKED_Y_BYTES = 2;
    localparam int LINKED_C_BYTES = 121;

    int linked_lengths [] = '{6, 32, 3, 5, 24};

    // Queue 78 holds 70 bytes in five SDUs, the last of 24 bytes in its tail T. A takes them all
    // and ends at the end of T, a grant of queue 79 follows 3 edges after A, and B (71 bytes)
    // follows at b_edge, after A's hand-over, so that it links to it and sends nothing. SDU X
    // (13 bytes, one word) ends at x_edge and is linked after T, C (121 bytes) follows at c_edge,
    // and SDU Y (2 bytes) ends at y_edge, so that its link from X's block can be written while
    // that block's entry is read for C's start. C leaves X's block in the cycle that the entry
    // arrives and must go on into Y or stop, never into another block.
    task automatic linked_successor_round(int other_bytes, int b_edge, int x_edge, int c_edge, int y_edge);
        longint first_accept;

        foreach (linked_lengths[index])
            send_sdu(LINKED_QUEUE, linked_lengths[index]);
        send_sdu(LINKED_OTHER, other_bytes);
        wait_core(12);

        first_accept = cycle + 8;
        fork
            begin
                wait_until_cycle(first_accept);
                request(LINKED_QUEUE, 947);
                wait_until_cycle(first_accept + 3);
                request(LINKED_OTHER, other_bytes);
                wait_until_cycle(first_accept + b_edge);
                request(LINKED_QUEUE, 71);
                wait_until_cycle(first_accept + c_edge);
                request(LINKED_QUEUE, LINKED_C_BYTES);
            end
            begin
                wait_until_cycle(first_accept + x_edge);
                send_sdu(LINKED_QUEUE, LINKED_X_BYTES);
                wait_until_cycle(first_accept + y_edge);
                send_sdu(LINKED_QUEUE, LINKED_Y_BYTES);
            end
        join
        wait_grants();

        empty_queue(LINKED_QUEUE);
        empty_queue(LINKED_OTHER);
    endtask

    task automatic linked_successor();
        int other_budgets [2] = '{32, 48};
        int rounds = 0;
        int errors_before;

        note("linked successor: an old tail's entry read for a grant's start while an enqueue links it");
        foreach (other_budgets[index])
            for (int b_edge = 7; b_edge <= 9; b_edge++)
                for (int x_edge = 8; x_edge <= 10; x_edge++)
                    for (int c_edge = x_edge; c_edge <= x_edge + 2; c_edge++)
                        for (int y_edge = x_edge + 2; y_edge <= x_edge + 3; y_edge++) begin
                            errors_before = errors;
                            linked_successor_round(other_budgets[index], b_edge, x_edge, c_edge, y_edge);
                            rounds++;
                            if (errors != errors_before)
                                note($sformatf("linked successor: round with %0d bytes of queue %0d, B at %0d, X at %0d, C at %0d, Y at %0d failed",
                                               other_budgets[index], LINKED_OTHER, b_edge, x_edge, c_edge, y_edge));
                        end
        note($sformatf("linked successor: %0d rounds", rounds));
        check_free_count(256);
        check_counters();
    endtask
