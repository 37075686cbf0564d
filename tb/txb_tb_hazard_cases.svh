// Command and continuation hazards

    // ---------------------------------------------------------------
    // commands under one-beat grants
    // ---------------------------------------------------------------

    localparam int STARVE_FIRST = 150;
    localparam int STARVE_QUEUES = 8;
    localparam int STARVE_INGRESS = 160;
    localparam int STARVE_TARGET = 162;

    bit starve_run = 1'b0;

    // Each table pass of a command can be passed over four times by lookups and transmit
    // updates of one-beat grants before it goes ahead of them
    localparam int PASS_OVER_EDGES = 4;

    // Give a command of the target queue, which no request names, and check its response
    // against 16 + 4n edges from its accepting edge, plus the pass-over wait of each of its
    // table passes (two for an acknowledge, one for a rewind or size query)
    task automatic timed_command(int op, int bytes, int blocks, string what);
        int bound;
        int passes;
        command(op, STARVE_TARGET, bytes);
        wait_response(400);
        passes = (op == OP_ACK) ? 2 : 1;
        bound = WALK_OVERHEAD + WALK_CYCLES_PER_BLOCK * blocks + PASS_OVER_EDGES * passes;
        note($sformatf("%s under one-beat grants: response %0d edges after its acceptance, at most %0d", what,
                       response_cycle - command_cycle, bound));
        if (response_cycle < command_cycle || response_cycle - command_cycle > bound)
            fail($sformatf("%s under one-beat grants answered after %0d edges, at most %0d", what,
                           response_cycle - command_cycle, bound));
    endtask

    // Full-rate ingress of 64-byte SDUs while rd_req_valid stays high with 16-byte budgets
    // over eight queues; a rewind, a size query and an acknowledge of another queue must
    // each get their response in time
    task automatic short_grant_commands();
        note("short grant commands: commands beside one-beat grants and full-rate ingress");
        for (int q = 0; q < STARVE_QUEUES; q++)
            send_sdu(STARVE_FIRST + q, 1024);
        send_sdu(STARVE_TARGET, 128);
        wait_core(12);
        request(STARVE_TARGET, 128);
        wait_grants();

        starve_run = 1'b1;
        fork
            begin
                rd_req_valid = 1'b1;
                for (int index = 0; starve_run; index++) begin
                    rd_req_queue = 8'(STARVE_FIRST + index % STARVE_QUEUES);
                    rd_req_bytes = 16'd16;
                    while (!rd_req_ready)
                        @(negedge clk_core);
                    @(negedge clk_core);
                end
                rd_req_valid = 1'b0;
            end
            begin
                for (int index = 0; starve_run && index < 80; index++)
                    send_sdu(STARVE_INGRESS + index % 2, 64);
            end
            begin
                wait_core(40);
                timed_command(OP_REWIND, 0, 0, "rewind");
                timed_command(OP_SIZE, 0, 0, "size query");
                timed_command(OP_ACK, 128, 2, "acknowledge");
                starve_run = 1'b0;
            end
        join
        wait_grants();
        empty_all_queues();
        check_free_count(256);
        check_counters();
    endtask

    // ---------------------------------------------------------------
    // a zero grant followed by a grant of its queue
    // ---------------------------------------------------------------

    localparam int ZERO_QUEUE = 7;
    localparam int ZERO_OTHER = 9;

    // Queue 7 is sent to the end of its tail. X (queue 9, 256 bytes), A1 and A2 (queue 7, 64
    // each) are accepted back to back, and a 64-byte SDU reaches queue 7 between the lookups of
    // A1 and A2. A1 is a zero grant, A2 must send the new SDU, and the idle cycles after A1
    // stay within the short-grant bound.
    // A1 and A2 are accepted before the SDU is committed, so the interface lets A2 send it or
    // nothing. The case checks the zero grant, the data and the idle cycles after A1.
    task automatic zero_grant_then_grant(inout int worst);
        note("zero grant then grant: a zero grant of queue 7 followed by one that sends a new SDU");
        send_sdu(ZERO_QUEUE, 64);
        send_sdu(ZERO_OTHER, 256);
        wait_core(12);
        request(ZERO_QUEUE, 64);
        wait_grants();

        open_window();
        request(ZERO_OTHER, 256);
        request(ZERO_QUEUE, 64);
        request(ZERO_QUEUE, 64);
        send_sdu(ZERO_QUEUE, 64);
        wait_grants();
        if (window_grants.size() != 3)
            fail($sformatf("bench: zero grant then grant gave %0d grants, expected 3", window_grants.size()));
        else if (window_grants[1].beats != 1 || (window_grants[2].beats != 1 && window_grants[2].beats != 4))
            fail($sformatf("zero grant then grant: A1 took %0d beats and A2 %0d, expected a zero grant and 1 or 4 beats",
                           window_grants[1].beats, window_grants[2].beats));
        close_window("zero grant then grant", 0, 2, 0, worst);

        // Take the SDU with a later request when A2 was accepted before it could see it
        if (window_grants.size() == 3 && window_grants[2].beats == 1) begin
            note("zero grant then grant: A2 was accepted before the SDU was committed and sent nothing");
            request(ZERO_QUEUE, 64);
            wait_grants();
        end
        empty_all_queues();
        check_free_count(256);
    endtask

    // ---------------------------------------------------------------
    // a continuation across an acknowledge that empties its queue
    // ---------------------------------------------------------------

    localparam int EMPTIED_QUEUE = 5;
    localparam int EMPTIED_LONG = 9;

    // G1 (queue 5, 128) at edge 0, the acknowledge of its 128 bytes and C1 (queue 9, 4,096)
    // at edge 2, G2 and G3 (queue 5, 64 each) at edges 3 and 4. While C1 streams the
    // acknowledge ends and SDU S arrives for queue 5. G2 and G3 may send S or nothing and no
    // other data, and the next request must take S unless they did.
    task automatic emptied_continuation();
        note("emptied continuation: grants of a queue that an acknowledge empties and an SDU refills");
        send_sdu(EMPTIED_QUEUE, 128);
        for (int i = 0; i < 4; i++)
            send_sdu(EMPTIED_LONG, 1024);
        wait_core(12);
        fork
            begin
                request(EMPTIED_QUEUE, 128);
                wait_core(1);
                request(EMPTIED_LONG, 4096);
                request(EMPTIED_QUEUE, 64);
                request(EMPTIED_QUEUE, 64);
            end
            begin
                wait_core(2);
                command(OP_ACK, EMPTIED_QUEUE, 128);
            end
        join
        wait_response();
        wait_core(60);
        send_sdu(EMPTIED_QUEUE, 64);
        wait_grants();

        // S once in all
        request(EMPTIED_QUEUE, 64);
        wait_grants();
        command_done(OP_ACK, EMPTIED_QUEUE, 64);
        if (held_bytes(EMPTIED_QUEUE) != 0)
            fail($sformatf("bench: queue %0d holds %0d bytes after S", EMPTIED_QUEUE, held_bytes(EMPTIED_QUEUE)));
        empty_all_queues();
        check_free_count(256);
        check_counters();
    endtask

    // ---------------------------------------------------------------
    // acknowledges beside an A, B rotation
    // ---------------------------------------------------------------

    localparam int ACK_ROTATION_A = 176;
    localparam int ACK_ROTATION_B = 177;

    task automatic wait_queue_idle(int queue);
        int waited = 0;
        while (grant_outstanding(queue) && waited < 2000) begin
            @(negedge clk_core);
            waited++;
        end
    endtask

    // An acknowledge of A's sent data while no grant of A is outstanding holds no request, so
    // the next grant of A is promised no idle cycle. After a rewind of A an acknowledge that
    // passes the cursor holds the later requests of A until its last pass.
    task automatic rotation_acknowledges(inout int worst);
        note("rotation acknowledges: acknowledges of A with no grant of A outstanding");
        acknowledge_holds_after_rewind = 1'b1;
        for (int i = 0; i < 24; i++)
            send_sdu(ACK_ROTATION_A, 64);
        for (int i = 0; i < 4; i++)
            send_sdu(ACK_ROTATION_B, 1024);
        wait_core(12);

        // sent data acknowledged between grants of A
        open_window();
        request(ACK_ROTATION_A, 64);
        request(ACK_ROTATION_B, 256);
        for (int round = 0; round < 4; round++) begin
            wait_queue_idle(ACK_ROTATION_A);
            command(OP_ACK, ACK_ROTATION_A, 64);
            request(ACK_ROTATION_A, 64);
            request(ACK_ROTATION_B, 256);
        end
        wait_grants();
        wait_response();
        close_window("acknowledges of sent data between grants of A", 4, 0, 0, worst);

        // a rewind, one grant of A, then an acknowledge past the rewound cursor
        command_done(OP_REWIND, ACK_ROTATION_A, 0);
        open_window();
        request(ACK_ROTATION_A, 64);
        request(ACK_ROTATION_B, 256);
        wait_queue_idle(ACK_ROTATION_A);
        command(OP_ACK, ACK_ROTATION_A, 192);
        request(ACK_ROTATION_A, 64);
        request(ACK_ROTATION_B, 256);
        request(ACK_ROTATION_A, 64);
        request(ACK_ROTATION_B, 256);
        wait_grants();
        wait_response();
        close_window("acknowledge past a rewound cursor", 2, 0, 0, worst);
        acknowledge_holds_after_rewind = 1'b0;
        empty_all_queues();
        check_free_count(256);
    endtask

    // ---------------------------------------------------------------
    // a continuation past a tail that an enqueue links meanwhile
    // ---------------------------------------------------------------

    localparam int TAIL_QUEUE = 60;
    localparam int TAIL_OTHER = 61;

    // Queue 60 holds one SDU of two blocks. G1 (queue 60) and G2 (queue 60, 256 bytes) are
    // accepted back to back while a 64-byte SDU is being enqueued to queue 60, so that G2 can
    // continue from G1 past the old tail into the new SDU. The old tail's entry may be read
    // before the enqueue links it, and G2 must not take that read. The SDU starts from 5 cycles
    // before the requests to 1 cycle after them, with the egress idle and behind a grant of
    // another queue, and the scoreboard checks every byte that G2 sends.
    task automatic tail_continuation();
        int first_budgets [5] = '{16, 32, 48, 64, 96};
        int runs = 0;

        note("tail continuation: a grant continuing past a tail that an SDU extends meanwhile");
        for (int busy = 0; busy < 2; busy++) begin
            foreach (first_budgets[index]) begin
                for (int lead = -5; lead < 2; lead++) begin
                    send_sdu(TAIL_QUEUE, 128);
                    if (busy)
                        send_sdu(TAIL_OTHER, 256);
                    wait_core(12);

                    // Race the new SDU against both lookups
                    fork
                        begin
                            wait_core(lead < 0 ? -lead : 0);
                            if (busy)
                                request(TAIL_OTHER, 256);
                            request(TAIL_QUEUE, first_budgets[index]);
                            request(TAIL_QUEUE, 256);
                        end
                        begin
                            wait_core(lead > 0 ? lead : 0);
                            send_sdu(TAIL_QUEUE, 64);
                        end
                    join
                    wait_grants();
                    runs++;

                    // Return the blocks
                    empty_all_queues();
                end
            end
        end
        note($sformatf("tail continuation: %0d races run", runs));
        check_free_count(256);
        check_counters();
    endtask
