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
        run_plan("A, B rotation of 4-beat grants", 31, 0, 1'b1, worst);
        beats = '{5};
        plan_rotation(order, beats, 24, 7);
        run_plan("A, B rotation of 5-beat grants", 23, 0, 1'b1, worst);
        beats = '{8};
        plan_rotation(order, beats, 20, 3);
        run_plan("A, B rotation of 8-beat grants", 19, 0, 1'b1, worst);
        beats = '{4, 4, 5, 8, 4, 5};
        plan_rotation(order, beats, 30, 9);
        run_plan("A, B rotation of 4-, 5- and 8-beat grants", 29, 0, 1'b1, worst);

        // three queues in rotation and in an irregular order
        order = '{ROTATION_A, ROTATION_B, ROTATION_C};
        beats = '{4, 5, 4, 8};
        plan_rotation(order, beats, 30, 11);
        run_plan("A, B, C rotation", 29, 0, 1'b1, worst);
        order = '{ROTATION_A, ROTATION_B, ROTATION_A, ROTATION_C, ROTATION_B, ROTATION_C, ROTATION_C, ROTATION_A,
                  ROTATION_C, ROTATION_B, ROTATION_B, ROTATION_A};
        beats = '{4, 5, 8, 4, 4};
        plan_rotation(order, beats, 36, 13);
        run_plan("A, B and C in an irregular order", 35, 0, 1'b1, worst);
    endtask

    // A request is promised a gapless switch only when it is accepted at least REQUEST_LEAD
    // edges before the last beat of the grant ahead. Sweep the request of a 4-beat grant
    // behind a 16-beat grant across that point.
    task automatic request_timing(inout int worst);
        note("request timing: a 4-beat grant requested later and later behind a 16-beat grant");
        plan_begin();
        for (int lead = 4; lead < 16; lead++) begin
            plan_grant(ROTATION_A, 16, 16);
            plan_grant(ROTATION_B, 4, 16);
        end
        fill_plan();
        for (int lead = 4; lead < 16; lead++) begin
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
        close_window("A, B rotation with acknowledges and size queries", 47, 0, 0, worst);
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
        close_window("A, B rotation beside an acknowledge of 100 blocks", 119, 0, 0, worst);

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

    // Send the planned requests in runs. The first request of a run is sent once the grants
    // ahead of it have lead + 1 beats left, or when the port takes it, if that is later. The
    // rest of the run follows at once, as a requester that keeps rd_req_valid high sends it.
    task automatic send_plan_at_lead(int lead, int run_length);
        int base;
        int ahead;
        base = beats_out;
        ahead = 0;
        foreach (plan_queues[i]) begin
            if (i % run_length == 0)
                while (beats_out - base < ahead - lead - 1)
                    @(negedge clk_core);
            request(plan_queues[i], plan_budgets[i]);
            ahead += plan_beats[i];
        end
    endtask

    // pairs and worst idle cycles by lead, over both rotations
    int lead_pairs [int];
    int lead_worst [int];

    // words (bit per word) and beat counts (bit 0 for 4 beats) of the later grant of each pair,
    // by lead, for one rotation
    int lead_words [int];
    int lead_beats [int];

    // Leads of held requests by the beats of the grant ahead, for the second request of a
    // burst and for the requests after it
    int burst_least [int];
    int burst_most [int];
    int steady_least [int];
    int steady_most [int];
    int lead_held_pairs;

    // Check the idle cycles of each pair against its lead. From REQUEST_LEAD on there must be
    // none, and below it at most REQUEST_LEAD less the lead. A request held from the request
    // before it must be accepted at least REQUEST_LEAD edges ahead and see no idle cycle.
    function automatic void check_leads(string what);
        for (int index = 1; index < window_grants.size(); index++) begin
            int lead;
            int idle;
            int ahead;
            int words;
            int beats;
            lead = int'(window_grants[index - 1].last - window_grants[index].accepted);
            idle = grant_idle(index);
            ahead = window_grants[index - 1].beats;
            if (!window_grants[index - 1].whole || !window_grants[index].whole || window_grants[index].beats < 4
                || ahead < 4) begin
                fail($sformatf("bench: %s has a pair outside the sweep, %s", what, pair_text(index)));
                continue;
            end

            // record the pair
            lead_pairs[lead] = lead_pairs.exists(lead) ? lead_pairs[lead] + 1 : 1;
            lead_worst[lead] = lead_worst.exists(lead) ? larger(lead_worst[lead], idle) : idle;
            words = lead_words.exists(lead) ? lead_words[lead] : 0;
            beats = lead_beats.exists(lead) ? lead_beats[lead] : 0;
            lead_words[lead] = words | (1 << (window_grants[index].offset / 16));
            if (window_grants[index].beats <= 8)
                lead_beats[lead] = beats | (1 << (window_grants[index].beats - 4));

            // held requests
            if (held_request.exists(window_grants[index].accepted)) begin
                lead_held_pairs++;
                if (held_request.exists(window_grants[index - 1].accepted)) begin
                    steady_least[ahead] = steady_least.exists(ahead) ? smaller(steady_least[ahead], lead) : lead;
                    steady_most[ahead] = steady_most.exists(ahead) ? larger(steady_most[ahead], lead) : lead;
                end else begin
                    burst_least[ahead] = burst_least.exists(ahead) ? smaller(burst_least[ahead], lead) : lead;
                    burst_most[ahead] = burst_most.exists(ahead) ? larger(burst_most[ahead], lead) : lead;
                end
                if (lead < REQUEST_LEAD)
                    fail($sformatf("%s: request held from the one before accepted only %0d edges before the last beat ahead at cycle %0d, %s, at least %0d promised",
                                   what, lead, window_grants[index].accepted, pair_text(index), REQUEST_LEAD));
                if (idle > 0)
                    fail($sformatf("%s: %0d idle cycles %s, request held from the one before and accepted %0d edges before the last beat ahead at cycle %0d",
                                   what, idle, pair_text(index), lead, window_grants[index].accepted));
            end

            // bounds by lead
            if (lead >= REQUEST_LEAD && idle > 0)
                fail($sformatf("%s: %0d idle cycles %s, request accepted %0d edges before the last beat ahead", what, idle,
                               pair_text(index), lead));
            if (lead < REQUEST_LEAD && idle > REQUEST_LEAD - lead)
                fail($sformatf("%s: %0d idle cycles %s, request accepted %0d edges before the last beat ahead, at most %0d",
                               what, idle, pair_text(index), lead, REQUEST_LEAD - lead));
        end
    endfunction

    // One window of a rotation with its requests sent in runs at a lead, while acknowledges of
    // sent data and size queries run, and whole-block SDUs of another queue arrive when
    // ingress is set. Every pair whose request meets REQUEST_LEAD must be judged.
    task automatic lead_window(int order [$], int lead, int run_length, bit ingress, inout int worst);
        string what;
        bit sending;
        int turn;
        int expected;
        if (run_length >= LEAD_GRANTS)
            what = $sformatf("%0d-queue rotation held throughout", order.size());
        else
            what = $sformatf("%0d-queue rotation at lead %0d", order.size(), lead);
        if (run_length == 2)
            what = {what, " in pairs"};
        if (ingress)
            what = {what, " with ingress"};
        if (run_length >= LEAD_GRANTS || lead >= REQUEST_LEAD)
            expected = LEAD_GRANTS - 1;
        else if (run_length == 2)
            expected = LEAD_GRANTS / 2;
        else
            expected = 0;
        plan_lead_rotation(order);
        fill_plan();
        open_window();
        sending = 1'b1;
        turn = 0;
        fork
            begin
                send_plan_at_lead(lead, run_length);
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
        close_window(what, expected, 0, 0, worst);
        check_leads(what);
        release_plan();
        if (held_bytes(LEAD_INGRESS) > 0)
            command_done(OP_ACK, LEAD_INGRESS, held_bytes(LEAD_INGRESS));
    endtask

    // Sweep the request lead of rotations of two and three queues, then hold rd_req_valid
    // high through whole rotations
    task automatic request_lead_sweep(inout int worst);
        int order [$];
        int idle_free;
        int free_pairs;
        string worsts;
        note($sformatf("request leads: rotations at leads %0d to %0d, no idle cycle from lead %0d", LEAD_LEAST, LEAD_MOST,
                       REQUEST_LEAD));
        held_request.delete();
        lead_pairs.delete();
        lead_worst.delete();
        burst_least.delete();
        burst_most.delete();
        steady_least.delete();
        steady_most.delete();
        lead_held_pairs = 0;
        for (int queues = 2; queues <= 3; queues++) begin
            order = (queues == 2) ? '{LEAD_A, LEAD_B} : '{LEAD_A, LEAD_B, LEAD_C};
            lead_words.delete();
            lead_beats.delete();
            for (int lead = LEAD_LEAST; lead <= LEAD_MOST; lead++)
                lead_window(order, lead, 1, lead % 2 == 0, worst);
            for (int lead = LEAD_LEAST; lead <= PAIR_LEAD_MOST; lead++)
                lead_window(order, lead, 2, lead % 2 == 1, worst);
            lead_window(order, 0, LEAD_GRANTS, 1'b0, worst);
            lead_window(order, 0, LEAD_GRANTS, 1'b1, worst);

            // every lead swept, with every word and beat count
            for (int lead = LEAD_LEAST; lead <= LEAD_MOST; lead++)
                if (!lead_words.exists(lead) || lead_words[lead] != 'hF || lead_beats[lead] != 'h1F)
                    fail($sformatf("bench: %0d-queue rotation at lead %0d started grants in words %4b with beats %5b (8 to 4)",
                                   queues, lead, lead_words.exists(lead) ? lead_words[lead] : 0,
                                   lead_beats.exists(lead) ? lead_beats[lead] : 0));
            note($sformatf("request leads: %0d-queue rotation done", queues));
        end

        // report the least lead from which no pair idled
        idle_free = LEAD_LEAST;
        foreach (lead_worst[lead])
            if (lead_worst[lead] > 0 && lead >= idle_free)
                idle_free = lead + 1;
        free_pairs = 0;
        foreach (lead_pairs[lead])
            if (lead >= idle_free)
                free_pairs += lead_pairs[lead];
        worsts = "";
        for (int lead = LEAD_LEAST; lead <= LEAD_MOST; lead++)
            worsts = {worsts, $sformatf(" %0d", lead_worst.exists(lead) ? lead_worst[lead] : -1)};
        note($sformatf("request leads: worst idle cycles at leads %0d to %0d:%s", LEAD_LEAST, LEAD_MOST, worsts));
        note($sformatf("request leads: no idle cycle from lead %0d on, over %0d pairs", idle_free, free_pairs));

        // report the held requests' leads, which every beat count ahead must have
        for (int beats = 4; beats <= 8; beats++)
            if (!burst_least.exists(beats) || !steady_least.exists(beats))
                fail($sformatf("bench: the lead sweep held no request behind a %0d-beat grant %s", beats,
                               burst_least.exists(beats) ? "after a burst's start" : "at a burst's start"));
            else
                note($sformatf("request leads: held behind %0d beats, %0d to %0d edges at a burst's start, %0d to %0d later",
                               beats, burst_least[beats], burst_most[beats], steady_least[beats], steady_most[beats]));
        note($sformatf("request leads: %0d pairs held from the request before", lead_held_pairs));
        if (lead_held_pairs == 0)
            fail("bench: the lead sweep measured no request held from the one before");

    endtask

    // ---------------------------------------------------------------
    // rotations whose grants take all of their queue's data
    // ---------------------------------------------------------------

    // Two sets of queues, each a lead-in queue and three rotation queues. Windows take the sets
    // in turn and acknowledge what the window before sent, because an acknowledge of a queue
    // with an open grant can depend on an SDU that the grant may or may not see.
    localparam int EMPTY_FIRST_QUEUE = 194;
    localparam int EMPTY_SET_QUEUES = 4;

    // A request accepted this many edges after an SDU's last beat sees that SDU
    localparam int COMMIT_SEEN_EDGES = 8;

    localparam int EMPTY_ROUNDS = 3;
    localparam int EMPTY_LEAD_IN_BEATS = 8;

    // lead setting of windows whose requests keep rd_req_valid high from one to the next
    localparam int EMPTY_HELD = 0;
    localparam int EMPTY_HELD_EARLIEST = -32;
    localparam int EMPTY_HELD_LATEST = -8;

    // beats of the grants of each rotation queue
    int empty_beats [3] = '{8, 4, 8};

    // judged pairs, worst idle cycles and the offsets judged, by queue count and lead setting
    int empty_pairs [int];
    int empty_worst [int];
    int empty_least [int];
    int empty_most [int];
    int empty_judged = 0;
    int empty_skipped = 0;
    int empty_idle = 0;
    longint empty_filled = 0;

    function automatic int empty_set_queue(int set, int index);
        return EMPTY_FIRST_QUEUE + EMPTY_SET_QUEUES * set + index;
    endfunction

    function automatic string lead_name(int lead);
        return (lead == EMPTY_HELD) ? "held" : $sformatf("lead %0d", lead);
    endfunction

    // Fill a set for a window: the lead-in grant and the first grant of each rotation queue
    task automatic fill_empty_set(int set, int queues);
        send_sdu(empty_set_queue(set, 0), 16 * EMPTY_LEAD_IN_BEATS);
        for (int k = 0; k < queues; k++)
            send_sdu(empty_set_queue(set, k + 1), 16 * empty_beats[k]);
        empty_filled = cycle;
    endtask

    // One window of a filled set: the lead-in grant, then rounds of the rotation queues, each
    // grant asking for exactly the SDU that its queue holds. The first round follows the lead-in
    // back to back. Later requests are accepted lead edges before the last beat of the grant
    // ahead, or follow the one before at once when lead is EMPTY_HELD. The SDU of each later
    // grant ends offset edges after the last beat of its queue's grant before it. Then the
    // ingress fills the other set for the next window, when next_queues is not zero.
    task automatic emptying_window(int set, int queues, int lead, int offset, int next_queues, inout int worst);
        int grants;
        int ahead [$];
        longint arrival [$];
        longint start;
        int early;
        int base;
        bit sending;
        int turn;
        int judged;
        int planned;
        int window_worst;
        int window_idle;
        bit behind [int];
        string what;
        string idles;

        grants = 1 + EMPTY_ROUNDS * queues;
        what = $sformatf("%0d-queue emptying rotation, %s, arrival offset %0d", queues, lead_name(lead), offset);
        for (int k = 0; k <= queues; k++)
            if (pending_bytes(empty_set_queue(set, k)) != 16 * ((k == 0) ? EMPTY_LEAD_IN_BEATS : empty_beats[k - 1]))
                fail($sformatf("bench: queue %0d holds %0d bytes to send before %s", empty_set_queue(set, k),
                               pending_bytes(empty_set_queue(set, k)), what));

        // beats ahead of each grant
        ahead.push_back(0);
        arrival.push_back(-1);
        for (int i = 1; i < grants; i++) begin
            ahead.push_back(ahead[i - 1] + ((i == 1) ? EMPTY_LEAD_IN_BEATS : empty_beats[(i - 2) % queues]));
            arrival.push_back(-1);
        end

        // let the fill commit
        while (cycle < empty_filled + COMMIT_SEEN_EDGES)
            @(negedge clk_core);

        // The lead-in request is accepted in cycle start and its first beat taken 8 cycles
        // later, from which the last beats of the grants are predicted. The request waits
        // while the first SDUs of an early offset start ahead of it.
        open_window();
        early = -(8 + ahead[1] + offset);
        start = cycle + ((early > 0) ? early : 0);
        base = beats_out;
        sending = 1'b1;
        turn = 0;
        fork
            begin
                while (cycle < start)
                    @(negedge clk_core);
                request(empty_set_queue(set, 0), 16 * EMPTY_LEAD_IN_BEATS);
                for (int i = 1; i < grants; i++) begin
                    int k;
                    k = (i - 1) % queues;
                    if (i > queues && lead != EMPTY_HELD)
                        while (beats_out - base < ahead[i] - lead - 1 && grants_outstanding())
                            @(negedge clk_core);
                    request(empty_set_queue(set, k + 1), 16 * empty_beats[k]);
                end
                sending = 1'b0;
            end
            begin
                for (int i = 1 + queues; i < grants; i++) begin
                    int k;
                    longint last;
                    k = (i - 1) % queues;
                    last = start + 8 + ahead[i - queues + 1] - 1 + offset;
                    while (cycle < last - empty_beats[k] + 1)
                        @(negedge clk_core);
                    send_sdu(empty_set_queue(set, k + 1), 16 * empty_beats[k]);
                    arrival[i] = last_sdu_end[empty_set_queue(set, k + 1)];
                end
                if (next_queues > 0)
                    fill_empty_set(1 - set, next_queues);
            end
            while (sending) begin
                int queue;
                queue = empty_set_queue(1 - set, turn % EMPTY_SET_QUEUES);
                if (sent_whole_bytes(queue) > 0 && !grant_outstanding(queue))
                    command(OP_ACK, queue, sent_whole_bytes(queue));
                else
                    command(OP_SIZE, empty_set_queue(set, turn % (queues + 1)), 0);
                turn++;
            end
        join
        wait_grants();
        wait_response();
        if (window_grants.size() != grants) begin
            fail($sformatf("bench: %s gave %0d grants, expected %0d", what, window_grants.size(), grants));
            close_window(what, 0, 0, 0, worst);
            return;
        end

        // Judge every later grant whose queue's grant before it took all of the queue's data and
        // whose request was accepted late enough to see the new SDU. The earlier grant took all
        // of it when the new SDU's last beat came on or after that grant's accepting edge.
        judged = 0;
        planned = 0;
        window_worst = 0;
        window_idle = 0;
        idles = "";
        for (int i = 1; i < grants; i++) begin
            int k;
            int earlier;
            int pair_lead;
            int arrived;
            int idle;
            int key;
            k = (i - 1) % queues;
            earlier = i - queues;
            window_idle = larger(window_idle, grant_idle(i));

            // The port can take a request one edge after the planned lead, so the offsets at
            // either end of the judged range are not counted on.
            if (i > queues && lead != EMPTY_HELD && offset > -empty_beats[k] - lead
                && offset < ahead[i] - ahead[earlier + 1] - lead - COMMIT_SEEN_EDGES)
                planned++;
            if (window_grants[i].beats != empty_beats[k]) begin
                behind[k] = 1'b1;
                continue;
            end
            if (i <= queues || behind.exists(k))
                continue;
            arrived = int'(arrival[i] - window_grants[earlier].last);
            if (arrival[i] < window_grants[earlier].accepted
                || arrival[i] + COMMIT_SEEN_EDGES > window_grants[i].accepted) begin
                empty_skipped++;
                continue;
            end
            pair_lead = int'(window_grants[i - 1].last - window_grants[i].accepted);
            idle = grant_idle(i);
            judged++;
            key = 100 * queues + lead;
            empty_pairs[key] = empty_pairs.exists(key) ? empty_pairs[key] + 1 : 1;
            empty_worst[key] = empty_worst.exists(key) ? larger(empty_worst[key], idle) : idle;
            empty_least[key] = empty_least.exists(key) ? smaller(empty_least[key], arrived) : arrived;
            empty_most[key] = empty_most.exists(key) ? larger(empty_most[key], arrived) : arrived;
            window_worst = larger(window_worst, idle);
            idles = {idles, $sformatf(" %0d/%0d", pair_lead, idle)};
            if (pair_lead < REQUEST_LEAD)
                fail($sformatf("bench: %s accepted the request of queue %0d at cycle %0d only %0d edges before the last beat ahead",
                               what, window_grants[i].queue, window_grants[i].accepted, pair_lead));
            if (idle > 0)
                fail($sformatf("%s: %0d idle cycles after the last beat of queue %0d (%0d beats) at cycle %0d, before queue %0d (%0d beats, first beat at %0d), lead %0d, new SDU's last beat %0d edges from the last beat of its queue's grant before at %0d",
                               what, idle, window_grants[i - 1].queue, window_grants[i - 1].beats,
                               window_grants[i - 1].last, window_grants[i].queue, window_grants[i].beats,
                               window_grants[i].first, pair_lead, arrived, window_grants[earlier].last));
        end
        empty_judged += judged;
        empty_idle = larger(empty_idle, window_worst);
        note($sformatf("emptying: %0d queues, %s, offset %0d: %0d pairs (lead/idle)%s", queues, lead_name(lead), offset,
                       judged, idles));
        // The planned timing assumes gapless output, so a window that idled may judge none
        if (planned > 0 && judged == 0 && window_idle == 0)
            fail($sformatf("bench: %s judged no pair of the %0d planned", what, planned));
        close_window(what, judged, 0, 0, worst);

        // send what a grant left behind, outside the window
        for (int k = 1; k <= queues; k++)
            if (pending_bytes(empty_set_queue(set, k)) > 0) begin
                request(empty_set_queue(set, k), pending_bytes(empty_set_queue(set, k)));
                wait_grants();
            end
    endtask

    // Sweep the request lead and the arrival of each grant's SDU in rotations of two and three
    // queues whose grants take all of their queue's data, then hold rd_req_valid high
    task automatic emptying_rotations(inout int worst);
        int least_queues;
        int most_queues;
        int queue_counts [$];
        int leads [$];
        int offsets [$];
        int set;
        int key;
        note($sformatf("emptying rotations: leads %0d to %0d and held, an SDU seen by a request %0d edges after it",
                       REQUEST_LEAD, LEAD_MOST, COMMIT_SEEN_EDGES));
        empty_pairs.delete();
        empty_worst.delete();
        empty_least.delete();
        empty_most.delete();
        empty_judged = 0;
        empty_skipped = 0;
        empty_idle = 0;

        // +emptying_queues=N runs the rotation of N queues alone
        least_queues = 2;
        most_queues = 3;
        if ($value$plusargs("emptying_queues=%d", most_queues))
            least_queues = most_queues;
        if (least_queues < 2 || most_queues > 3)
            fail($sformatf("bench: +emptying_queues=%0d, the rotations have 2 or 3 queues", most_queues));

        // Plan the windows. At each lead the offsets run from one before the SDU can reach the
        // earlier grant's lookup to one after the last that the request can see.
        for (int queues = least_queues; queues <= most_queues; queues++) begin
            for (int lead = REQUEST_LEAD; lead <= LEAD_MOST; lead++)
                for (int offset = -lead - 9; offset <= ((queues == 2) ? 8 : 16) - lead - COMMIT_SEEN_EDGES + 1; offset++) begin
                    queue_counts.push_back(queues);
                    leads.push_back(lead);
                    offsets.push_back(offset);
                end
            for (int offset = EMPTY_HELD_EARLIEST; offset <= EMPTY_HELD_LATEST; offset++) begin
                queue_counts.push_back(queues);
                leads.push_back(EMPTY_HELD);
                offsets.push_back(offset);
            end
        end

        // run them on the two sets in turn
        set = 0;
        fill_empty_set(set, queue_counts[0]);
        foreach (queue_counts[w]) begin
            emptying_window(set, queue_counts[w], leads[w], offsets[w],
                            (w + 1 < queue_counts.size()) ? queue_counts[w + 1] : 0, worst);
            set = 1 - set;
        end

        // every lead setting judged, unless switches idled and moved the planned timing
        for (int queues = least_queues; queues <= most_queues; queues++)
            for (int lead = REQUEST_LEAD - 1; lead <= LEAD_MOST; lead++) begin
                int setting;
                setting = (lead < REQUEST_LEAD) ? EMPTY_HELD : lead;
                key = 100 * queues + setting;
                if (!empty_pairs.exists(key) && empty_idle == 0)
                    fail($sformatf("bench: the %0d-queue emptying rotation judged no pair at %s", queues,
                                   lead_name(setting)));
                else if (!empty_pairs.exists(key))
                    note($sformatf("emptying rotations: %0d queues, %s: no pair judged after idle cycles", queues,
                                   lead_name(setting)));
                else if (setting != EMPTY_HELD && empty_idle == 0
                         && (empty_least[key] > -7 - lead || empty_most[key] < ((queues == 2) ? -1 : 7) - lead))
                    fail($sformatf("bench: the %0d-queue emptying rotation at %s judged offsets %0d to %0d, not %0d to %0d",
                                   queues, lead_name(setting), empty_least[key], empty_most[key], -7 - lead,
                                   ((queues == 2) ? -1 : 7) - lead));
                else
                    note($sformatf("emptying rotations: %0d queues, %s: %0d pairs at offsets %0d to %0d, worst %0d idle cycles",
                                   queues, lead_name(setting), empty_pairs[key], empty_least[key], empty_most[key],
                                   empty_worst[key]));
            end

        // release every block
        for (int index = 0; index < 2 * EMPTY_SET_QUEUES; index++)
            if (held_bytes(EMPTY_FIRST_QUEUE + index) > 0)
                command_done(OP_ACK, EMPTY_FIRST_QUEUE + index, held_bytes(EMPTY_FIRST_QUEUE + index));
        note($sformatf("emptying rotations: %0d pairs judged, %0d not judged, worst %0d idle cycles", empty_judged,
                       empty_skipped, empty_idle));
        if (empty_judged == 0)
            fail("bench: the emptying rotations judged no pair");
        $display("FIGURE emptying_switch_pairs %0d", empty_judged);
        $display("FIGURE emptying_switch_idle_cycles %0d", empty_idle);
    endtask

    // Two-queue emptying rotations at the least lead, each from a reset. In these windows a grant
    // links to a hand-over that took all of its queue's data, and the egress reads ahead the entry
    // of the block linked after that tail in the cycle before the grant starts. The start must drop
    // only a read of the old tail itself, and a dropped read-ahead costs an idle cycle at the next
    // switch. The reset makes the free list hand out blocks in order, and the padding blocks move
    // the tails through every place in a group of four block numbers.
    localparam int LINK_READ_PADDING_QUEUE = 190;

    task automatic handover_link_read(inout int worst);
        int judged_before;
        int idle_before;
        int set;
        judged_before = empty_judged;
        idle_before = empty_idle;
        empty_idle = 0;
        note("hand-over link read: two-queue emptying rotations from a reset, 0 to 3 padding blocks");

        for (int padding = 0; padding < 4; padding++) begin
            int judged_start;
            judged_start = empty_judged;
            start_up();
            if (padding > 0)
                send_sdu(LINK_READ_PADDING_QUEUE, 64 * padding);

            // Run the offsets in which the new SDU reaches its queue before the grant ahead ends
            set = 0;
            fill_empty_set(set, 2);
            for (int offset = -REQUEST_LEAD - 9; offset <= 8 - REQUEST_LEAD - COMMIT_SEEN_EDGES + 1; offset++) begin
                emptying_window(set, 2, REQUEST_LEAD, offset,
                                (offset < 8 - REQUEST_LEAD - COMMIT_SEEN_EDGES + 1) ? 2 : 0, worst);
                set = 1 - set;
            end
            note($sformatf("hand-over link read: %0d padding blocks, %0d pairs judged, worst %0d idle cycles so far",
                           padding, empty_judged - judged_start, empty_idle));
            if (empty_judged == judged_start)
                fail($sformatf("bench: hand-over link read judged no pair with %0d padding blocks", padding));

            // Release every block
            for (int index = 0; index < 2 * EMPTY_SET_QUEUES; index++)
                if (held_bytes(EMPTY_FIRST_QUEUE + index) > 0)
                    command_done(OP_ACK, EMPTY_FIRST_QUEUE + index, held_bytes(EMPTY_FIRST_QUEUE + index));
            empty_all_queues();
            check_free_count(256);
        end

        $display("FIGURE handover_link_read_pairs %0d", empty_judged - judged_before);
        $display("FIGURE handover_link_read_idle_cycles %0d", empty_idle);
        empty_idle = larger(empty_idle, idle_before);
    endtask
