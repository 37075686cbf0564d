// Queue rotation cases

    // cursor offset in its block that the planned grants of each queue reach
    int planned_offset [256];

    // planned grants, in request order
    int plan_queues [$];
    int plan_budgets [$];
    int plan_rewinds [$];

    // Give the budget of a grant of a number of beats from an offset, with a last beat of
    // last_bytes from 1 to 16
    function automatic int beats_budget(int offset, int beats, int last_bytes);
        int first;
        first = 16 - offset % 16;
        if (beats == 1)
            return (last_bytes < first) ? last_bytes : first;
        return first + 16 * (beats - 2) + last_bytes;
    endfunction

    function automatic void plan_begin();
        plan_queues.delete();
        plan_budgets.delete();
        plan_rewinds.delete();
        for (int q = 0; q < 256; q++)
            planned_offset[q] = 0;
    endfunction

    function automatic void plan_grant(int queue, int beats, int last_bytes);
        int budget;
        budget = beats_budget(planned_offset[queue], beats, last_bytes);
        plan_queues.push_back(queue);
        plan_budgets.push_back(budget);
        plan_rewinds.push_back(0);
        planned_offset[queue] = (planned_offset[queue] + budget) % 64;
    endfunction

    // Fill a queue with whole blocks, four to an SDU
    task automatic fill_blocks(int queue, int blocks);
        for (int left = blocks; left > 0; left -= 4)
            send_sdu(queue, 64 * ((left < 4) ? left : 4));
    endtask

    // Fill each planned queue with the blocks that its budgets need and one more
    task automatic fill_plan();
        int need [int];
        foreach (plan_queues[i])
            need[plan_queues[i]] += plan_budgets[i];
        foreach (need[queue]) begin
            if (held_bytes(queue) != 0)
                fail($sformatf("bench: queue %0d of a plan is not empty", queue));
            fill_blocks(queue, (need[queue] + 63) / 64 + 1);
        end
        wait_core(12);
    endtask

    // Send the planned requests back to back, with the planned rewinds
    task automatic send_plan();
        foreach (plan_queues[i]) begin
            request(plan_queues[i], plan_budgets[i]);
            if (plan_rewinds[i] > 0)
                command(OP_REWIND, plan_rewinds[i] - 1, 0);
        end
    endtask

    // Acknowledge everything that the planned queues hold
    task automatic release_plan();
        int done [int];
        wait_grants();
        wait_response();
        foreach (plan_queues[i])
            if (!done.exists(plan_queues[i])) begin
                done[plan_queues[i]] = 1;
                if (held_bytes(plan_queues[i]) > 0)
                    command_done(OP_ACK, plan_queues[i], held_bytes(plan_queues[i]));
            end
    endtask

    // Check that promised grants of the window started in every word of a block and
    // inside a word
    function automatic void check_start_words(string what);
        bit [3:0] words;
        bit mid_word;
        words = '0;
        mid_word = 1'b0;
        foreach (window_grants[i])
            if (i > 0 && window_grants[i].beats >= 4) begin
                words[window_grants[i].offset / 16] = 1'b1;
                mid_word |= (window_grants[i].offset % 16 != 0);
            end
        if (words != 4'hF || !mid_word)
            fail($sformatf("bench: %s started grants in words %b of a block, inside a word %0d", what, words, mid_word));
    endfunction

    // Fill, send and measure a plan, then release its queues
    task automatic run_plan(string what, int expected_pairs, int expected_short_pairs, bit all_words, inout int worst);
        fill_plan();
        open_window();
        send_plan();
        wait_grants();
        wait_response();
        close_window(what, expected_pairs, expected_short_pairs, 0, worst);
        if (all_words)
            check_start_words(what);
        release_plan();
    endtask

    // ---------------------------------------------------------------
    // rotations at full rate
    // ---------------------------------------------------------------

    localparam int ROTATION_A = 160;
    localparam int ROTATION_B = 161;
    localparam int ROTATION_C = 162;

    // Plan grants of queues in a given order and of given beat counts. Every other grant of
    // a queue ends on a word boundary, which moves its cursor on by a word, and the others
    // end inside a word by a byte count that steps by last_step.
    function automatic void plan_rotation(int order [$], int beats [$], int grants, int last_step);
        int count [int];
        plan_begin();
        for (int i = 0; i < grants; i++) begin
            int queue;
            queue = order[i % order.size()];
            plan_grant(queue, beats[i % beats.size()],
                       (count[queue] % 2 == 0) ? 16 : 1 + (last_step * count[queue]) % 15);
            count[queue]++;
        end
    endfunction

    task automatic rotation_cases(inout int worst);
        int order [$];
        int beats [$];

        note("rotations: A, B, A, B and other orders of queues at full rate");

        // A, B, A, B with grants of 4, 5 and 8 beats
        order = '{ROTATION_A, ROTATION_B};
        beats = '{4};
        plan_rotation(order, beats, 32, 5);
        run_plan("A, B rotation of 4-beat grants", 0, 0, 1'b1, worst);
        beats = '{5};
        plan_rotation(order, beats, 24, 7);
        run_plan("A, B rotation of 5-beat grants", 0, 0, 1'b1, worst);
        beats = '{8};
        plan_rotation(order, beats, 20, 3);
        run_plan("A, B rotation of 8-beat grants", 16, 0, 1'b1, worst);
        beats = '{4, 4, 5, 8, 4, 5};
        plan_rotation(order, beats, 30, 9);
        run_plan("A, B rotation of 4-, 5- and 8-beat grants", 5, 0, 1'b1, worst);

        // three queues in rotation and in an irregular order
        order = '{ROTATION_A, ROTATION_B, ROTATION_C};
        beats = '{4, 5, 4, 8};
        plan_rotation(order, beats, 30, 11);
        run_plan("A, B, C rotation", 22, 0, 1'b1, worst);
        order = '{ROTATION_A, ROTATION_B, ROTATION_A, ROTATION_C, ROTATION_B, ROTATION_C, ROTATION_C, ROTATION_A,
                  ROTATION_C, ROTATION_B, ROTATION_B, ROTATION_A};
        beats = '{4, 5, 8, 4, 4};
        plan_rotation(order, beats, 36, 13);
        run_plan("A, B and C in an irregular order", 16, 0, 1'b1, worst);
    endtask

    // A request is promised a gapless switch only when it is accepted at least REQUEST_LEAD
    // edges before the last beat of the grant ahead. Sweep the request of a 4-beat grant
    // behind a 16-beat grant across that point.
    task automatic request_timing(inout int worst);
        note("request timing: a 4-beat grant requested later and later behind a 16-beat grant");
        plan_begin();
        for (int lead = 4; lead < 13; lead++) begin
            plan_grant(ROTATION_A, 16, 16);
            plan_grant(ROTATION_B, 4, 16);
        end
        fill_plan();
        for (int lead = 4; lead < 13; lead++) begin
            int in_time;
            int idle;
            string what;
            string verdict;
            what = $sformatf("second request %0d cycles after the first", lead + 1);
            open_window();
            request(ROTATION_A, 256);
            wait_core(lead);
            request(ROTATION_B, 64);
            wait_grants();
            in_time = 0;
            if (window_grants.size() == 2)
                in_time = window_chained(1);
            else
                fail($sformatf("bench: %s gave %0d grants, expected 2", what, window_grants.size()));
            close_window(what, in_time, 0, 0, worst);
            if (window_grants.size() == 2) begin
                idle = grant_idle(1);
                verdict = in_time ? "promised" : "too late for the promise";
                note($sformatf("%s: accepted %0d edges before the first grant's last beat, %0d idle cycles, %s", what,
                               window_grants[0].last - window_grants[1].accepted, idle, verdict));
            end
        end
        release_plan();
    endtask

    // ---------------------------------------------------------------
    // rotations with commands
    // ---------------------------------------------------------------

    localparam int COMMAND_A = 170;
    localparam int COMMAND_B = 171;
    localparam int COMMAND_C = 172;

    // A, B rotation while the sent data of both is acknowledged and every queue is sized
    task automatic rotation_with_commands(inout int worst);
        int order [$];
        int beats [$];
        bit sending;
        int acknowledges;

        note("rotation with acknowledges of sent data and size queries");
        order = '{COMMAND_A, COMMAND_B};
        beats = '{8, 4, 8, 5, 8, 8};
        plan_rotation(order, beats, 48, 7);
        fill_plan();
        fill_blocks(COMMAND_C, 2);
        wait_core(12);
        open_window();
        sending = 1'b1;
        acknowledges = 0;
        fork
            begin
                send_plan();
                sending = 1'b0;
            end
            while (sending) begin
                int queue;
                queue = (acknowledges % 2 == 0) ? COMMAND_A : COMMAND_B;
                if (sent_whole_bytes(queue) > 0) begin
                    command(OP_ACK, queue, sent_whole_bytes(queue));
                    acknowledges++;
                end else begin
                    command(OP_SIZE, queue, 0);
                    acknowledges++;
                end
                command(OP_SIZE, COMMAND_C, 0);
                command(OP_SIZE, queue, 0);
            end
        join
        wait_grants();
        wait_response();
        close_window("A, B rotation with acknowledges and size queries", 16, 0, 0, worst);
        check_start_words("A, B rotation with acknowledges and size queries");
        note($sformatf("rotation with commands: %0d acknowledges or size queries of the rotating queues", acknowledges));
        if (acknowledges < 6)
            fail($sformatf("bench: only %0d acknowledges ran beside the rotation", acknowledges));
        command_done(OP_ACK, COMMAND_C, held_bytes(COMMAND_C));
        release_plan();
    endtask

    // A, B rotation of one-block grants with the ingress at full rate while an acknowledge
    // of 100 blocks of a third queue walks
    localparam int WALK_BLOCKS = 100;

    task automatic rotation_with_long_acknowledge(inout int worst);
        int walk;
        int per_block;
        int limit;
        longint walk_end;
        longint rotation_end;

        note("rotation with an acknowledge of 100 blocks of a third queue");
        plan_begin();
        for (int i = 0; i < WALK_BLOCKS; i++)
            send_sdu(COMMAND_C, 64);
        wait_core(12);
        request(COMMAND_C, 64 * WALK_BLOCKS);
        wait_grants();
        for (int i = 0; i < 120; i++)
            plan_grant((i % 2 == 0) ? COMMAND_A : COMMAND_B, 4, 16);
        fill_blocks(COMMAND_A, 16);
        fill_blocks(COMMAND_B, 16);
        wait_core(12);

        open_window();
        walk = -1;
        walk_end = 0;
        fork
            send_plan();
            for (int i = 0; i < 104; i++)
                send_sdu((i % 2 == 0) ? COMMAND_A : COMMAND_B, 64);
            begin
                wait_core(24);
                command(OP_ACK, COMMAND_C, 64 * WALK_BLOCKS);
                wait_response(4000);
                walk = int'(response_cycle - command_cycle);
                walk_end = response_cycle;
            end
        join
        wait_grants();
        rotation_end = window_grants[$].last;
        close_window("A, B rotation beside an acknowledge of 100 blocks", 0, 0, 0, worst);

        // Check the walk's time. It reads the 100 blocks and at most one more.
        per_block = (walk - WALK_OVERHEAD + WALK_BLOCKS - 1) / WALK_BLOCKS;
        limit = WALK_CYCLES_PER_BLOCK * (WALK_BLOCKS + 1) + WALK_OVERHEAD;
        note($sformatf("acknowledge of %0d blocks beside the rotation: %0d cycles from command to response", WALK_BLOCKS,
                       walk));
        $display("FIGURE ack_walk_cycles %0d", walk);
        $display("FIGURE ack_walk_cycles_per_block %0d", per_block);
        if (walk_end >= rotation_end)
            fail("bench: the rotation ended before the acknowledge walk");
        if (walk > limit)
            fail($sformatf("acknowledge of %0d blocks took %0d cycles beside the rotation, at most %0d", WALK_BLOCKS,
                           walk, limit));
        release_plan();
    endtask

    // With A's cursor in its third block, A1 of 1,024 bytes, a rewind of A, B1 and A2 of 64
    // bytes. A2 must send A's first block again, although A1 is still in flight when A2 is
    // looked up. Then rewinds and an acknowledge that reaches the cursor between 4- and
    // 5-beat grants of a rotation.
    task automatic rotation_with_rewind(inout int worst);
        int order [$];
        int beats [$];

        note("rotation with rewinds of a rotating queue");
        fill_blocks(COMMAND_A, 24);
        fill_blocks(COMMAND_B, 8);
        wait_core(12);
        request(COMMAND_A, 128);
        wait_grants();
        open_window();
        request(COMMAND_A, 1024);
        command(OP_REWIND, COMMAND_A, 0);
        request(COMMAND_B, 64);
        request(COMMAND_A, 64);
        request(COMMAND_B, 64);
        request(COMMAND_A, 64);
        request(COMMAND_B, 80);
        request(COMMAND_A, 80);
        wait_grants();
        wait_response();
        close_window("rewind between A1 and A2", 1, 0, 1, worst);
        note($sformatf("rewind between A1 and A2: A2 sent the head block again, %0d grants", window_grants.size()));
        command_done(OP_ACK, COMMAND_A, held_bytes(COMMAND_A));
        command_done(OP_ACK, COMMAND_B, held_bytes(COMMAND_B));

        // rewinds inside a rotation of 8- and 9-beat grants
        order = '{COMMAND_A, COMMAND_B};
        beats = '{8, 9};
        plan_rotation(order, beats, 40, 5);
        plan_rewinds[10] = COMMAND_A + 1;
        plan_rewinds[21] = COMMAND_B + 1;
        plan_rewinds[30] = COMMAND_A + 1;
        for (int i = 11; i < 40; i++)
            plan_budgets[i] = 128 + 16 * (i % 2);
        fill_plan();
        open_window();
        send_plan();
        wait_grants();
        wait_response();

        // An acknowledge with no grant of its queue outstanding holds the requests behind
        // it. The grants since the last rewind left the cursor at the end of the second SDU.
        command(OP_ACK, COMMAND_A, 512);
        request(COMMAND_A, 64);
        request(COMMAND_B, 64);
        request(COMMAND_A, 64);
        wait_grants();
        wait_response();
        close_window("rewinds inside an A, B rotation", 12, 0, 2, worst);
        release_plan();
    endtask

    // ---------------------------------------------------------------
    // short grants between long ones
    // ---------------------------------------------------------------

    // Grants of 1, 2 and 3 beats among grants of 4 to 8, in random order of four queues
    task automatic short_grant_mix(inout int worst);
        int queues [4] = '{184, 185, 186, 187};

        note("short grants of 1 to 3 beats between long ones");
        for (int round = 0; round < 3; round++) begin
            plan_begin();
            for (int i = 0; i < 60; i++) begin
                int beats;
                beats = (rand_range(0, 99) < 35) ? rand_range(1, 3) : rand_range(4, 8);
                plan_grant(queues[rand_range(0, 3)], beats, rand_range(1, 16));
            end
            run_plan($sformatf("short grants between long ones, round %0d", round), 4, 12, 1'b0, worst);
        end
    endtask

    // Short grants in fixed places: after a grant that ends in each word of a block, before
    // a grant of its own queue, of the queue ahead and of a third queue
    task automatic short_grant_places(inout int worst);
        note("short grants after each word of a block");
        for (int beats = 1; beats <= 3; beats++) begin
            plan_begin();
            for (int word = 0; word < 4; word++)
                for (int next = 0; next < 3; next++) begin
                    plan_grant(184, 4 + word % 2, 16 * word + 1);
                    plan_grant(185, beats, 5 * word + 3);
                    plan_grant((next == 0) ? 185 : (next == 1) ? 184 : 186, 4, 16);
                    plan_grant(187, 5, 16);
                end
            run_plan($sformatf("%0d-beat grants after each word of a block", beats), 2, 8, 1'b0, worst);
        end
    endtask

    // ---------------------------------------------------------------
    // request lead sweep
    // ---------------------------------------------------------------

    localparam int LEAD_A = 164;
    localparam int LEAD_B = 165;
    localparam int LEAD_C = 166;
    localparam int LEAD_INGRESS = 167;
    localparam int LEAD_SIZED = 168;

    // least lead at which a switch has no idle cycle, from the pipeline's stages
    localparam int IDLE_FREE_LEAD = 10;

    // leads swept, and the leads of the first request of a pair sent back to back
    localparam int LEAD_LEAST = 1;
    localparam int LEAD_MOST = 18;
    localparam int PAIR_LEAD_MOST = 12;

    // grants of a sweep window, enough for every beat count to start in every word
    localparam int LEAD_GRANTS = 28;

    // Requests accepted on the first edge that the port allowed after the request before
    // them, rd_req_valid having stayed high in between
    bit request_waiting = 1'b0;
    bit held_request [longint];

    always @(posedge clk_core)
        if (!rst_core_n) begin
            request_waiting <= 1'b0;
        end else if (rd_req_valid && rd_req_ready) begin
            if (request_waiting)
                held_request[cycle] = 1'b1;
            request_waiting <= 1'b1;
        end else if (!rd_req_valid) begin
            request_waiting <= 1'b0;
        end

    int plan_beats [$];

    // Plan a rotation in which grants of 4 to 8 beats start in every word of a block. Each grant
    // takes a beat count that its start word still lacks, and its last bytes steer the next
    // grant of its queue to the word with more counts missing.
    function automatic void plan_lead_rotation(int order [$]);
        bit covered [int];
        plan_begin();
        plan_beats.delete();
        for (int i = 0; i < LEAD_GRANTS; i++) begin
            int queue;
            int word;
            int beats;
            int missing_whole;
            int missing_inside;
            queue = order[i % order.size()];
            word = planned_offset[queue] / 16;
            beats = 4 + i % 5;
            for (int count = 8; count >= 4; count--)
                if (!covered.exists(4 * count + word))
                    beats = count;
            covered[4 * beats + word] = 1'b1;
            missing_whole = 0;
            missing_inside = 0;
            for (int count = 4; count <= 8; count++) begin
                missing_whole += !covered.exists(4 * count + (word + beats) % 4);
                missing_inside += !covered.exists(4 * count + (word + beats - 1) % 4);
            end
            plan_grant(queue, beats, (missing_whole >= missing_inside) ? 16 : 1 + (3 * i) % 15);
            plan_beats.push_back(beats);
        end
    endfunction

    // Send each planned request once the grants ahead of it have lead + 1 beats left, or when
    // the port takes it, if that is later. With pairs set, every second request follows the
    // one before it at once, as a requester that keeps rd_req_valid high sends it.
    task automatic send_plan_at_lead(int lead, bit pairs);
        int base;
        int ahead;
        base = beats_out;
        ahead = 0;
        foreach (plan_queues[i]) begin
            if (!pairs || i % 2 == 0)
                while (beats_out - base < ahead - lead - 1)
                    @(negedge clk_core);
            request(plan_queues[i], plan_budgets[i]);
            ahead += plan_beats[i];
        end
    endtask

    // words (bit per word) and beat counts (bit 0 for 4 beats) of the later grant of each pair,
    // by the lead measured
    int lead_words [int];
    int lead_beats [int];
    int lead_held_pairs;
    int lead_worst_below;

    // Check the idle cycles of each pair against its lead. From IDLE_FREE_LEAD on there must
    // be none, and below it at most IDLE_FREE_LEAD less the lead. A request held from the
    // request before it must see none at any lead.
    function automatic void check_leads(string what);
        for (int index = 1; index < window_grants.size(); index++) begin
            int lead;
            int idle;
            int words;
            int beats;
            lead = int'(window_grants[index - 1].last - window_grants[index].accepted);
            idle = grant_idle(index);
            if (!window_grants[index - 1].whole || !window_grants[index].whole || window_grants[index].beats < 4
                || window_grants[index - 1].beats < 4) begin
                fail($sformatf("bench: %s has a pair outside the sweep, %s", what, pair_text(index)));
                continue;
            end
            words = lead_words.exists(lead) ? lead_words[lead] : 0;
            beats = lead_beats.exists(lead) ? lead_beats[lead] : 0;
            lead_words[lead] = words | (1 << (window_grants[index].offset / 16));
            if (window_grants[index].beats <= 8)
                lead_beats[lead] = beats | (1 << (window_grants[index].beats - 4));
            if (held_request.exists(window_grants[index].accepted)) begin
                lead_held_pairs++;
                if (idle > 0)
                    fail($sformatf("%s: %0d idle cycles %s, request held from the one before and accepted %0d edges before the last beat ahead at cycle %0d",
                                   what, idle, pair_text(index), lead, window_grants[index].accepted));
            end
            if (lead >= IDLE_FREE_LEAD && idle > 0)
                fail($sformatf("%s: %0d idle cycles %s, request accepted %0d edges before the last beat ahead", what, idle,
                               pair_text(index), lead));
            if (lead < IDLE_FREE_LEAD && idle > IDLE_FREE_LEAD - lead)
                fail($sformatf("%s: %0d idle cycles %s, request accepted %0d edges before the last beat ahead, at most %0d",
                               what, idle, pair_text(index), lead, IDLE_FREE_LEAD - lead));
            if (lead < IDLE_FREE_LEAD)
                lead_worst_below = larger(lead_worst_below, idle);
        end
    endfunction

    // One window of a rotation at a lead, with acknowledges of sent data and size queries
    // running, and whole-block SDUs of another queue arriving when ingress is set
    task automatic lead_window(int order [$], int lead, bit pairs, bit ingress, inout int worst);
        string what;
        bit sending;
        int turn;
        what = $sformatf("%0d-queue rotation at lead %0d", order.size(), lead);
        if (pairs)
            what = {what, " in pairs"};
        if (ingress)
            what = {what, " with ingress"};
        plan_lead_rotation(order);
        fill_plan();
        open_window();
        sending = 1'b1;
        turn = 0;
        fork
            begin
                send_plan_at_lead(lead, pairs);
                sending = 1'b0;
            end
            while (sending) begin
                int queue;
                queue = order[turn % order.size()];
                if (sent_whole_bytes(queue) > 0)
                    command(OP_ACK, queue, sent_whole_bytes(queue));
                else
                    command(OP_SIZE, queue, 0);
                command(OP_SIZE, LEAD_SIZED, 0);
                turn++;
            end
            if (ingress)
                for (int i = 0; i < 8 && sending; i++)
                    send_sdu(LEAD_INGRESS, 64);
        join
        wait_grants();
        wait_response();
        close_window(what, 0, 0, 0, worst);
        check_leads(what);
        release_plan();
        if (held_bytes(LEAD_INGRESS) > 0)
            command_done(OP_ACK, LEAD_INGRESS, held_bytes(LEAD_INGRESS));
    endtask

    // Sweep the request lead of rotations of two and three queues
    task automatic request_lead_sweep(inout int worst);
        int order [$];
        int late_before;
        note($sformatf("request leads: rotations at leads %0d to %0d, no idle cycle from lead %0d", LEAD_LEAST, LEAD_MOST,
                       IDLE_FREE_LEAD));
        late_before = switch_idle_late;
        held_request.delete();
        lead_held_pairs = 0;
        lead_worst_below = 0;
        for (int queues = 2; queues <= 3; queues++) begin
            order = (queues == 2) ? '{LEAD_A, LEAD_B} : '{LEAD_A, LEAD_B, LEAD_C};
            lead_words.delete();
            lead_beats.delete();
            for (int lead = LEAD_LEAST; lead <= LEAD_MOST; lead++)
                lead_window(order, lead, 1'b0, lead % 2 == 0, worst);
            for (int lead = LEAD_LEAST; lead <= PAIR_LEAD_MOST; lead++)
                lead_window(order, lead, 1'b1, lead % 2 == 1, worst);

            // every lead swept, with every word and beat count
            for (int lead = LEAD_LEAST; lead <= LEAD_MOST; lead++)
                if (!lead_words.exists(lead) || lead_words[lead] != 'hF || lead_beats[lead] != 'h1F)
                    fail($sformatf("bench: %0d-queue rotation at lead %0d started grants in words %4b with beats %5b (8 to 4)",
                                   queues, lead, lead_words.exists(lead) ? lead_words[lead] : 0,
                                   lead_beats.exists(lead) ? lead_beats[lead] : 0));
            note($sformatf("request leads: %0d-queue rotation done", queues));
        end
        note($sformatf("request leads: %0d pairs held from the request before, worst %0d idle cycles below lead %0d",
                       lead_held_pairs, lead_worst_below, IDLE_FREE_LEAD));
        if (lead_held_pairs == 0)
            fail("bench: the lead sweep measured no request held from the one before");

        // Leave the sweep's late requests out of switch_idle_late_cycles, since check_leads
        // bounds them by their lead
        switch_idle_late = late_before;
    endtask
