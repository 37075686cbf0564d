// Drain, reseed and BIST cases

    // ---------------------------------------------------------------
    // s_axis_tready during a reseed and a drain
    // ---------------------------------------------------------------

    // longest run of cycles with s_axis_tready low and a beat offered, while ready_watch is set
    bit ready_watch = 1'b0;
    int ready_low_run = 0;
    int ready_low_longest = 0;
    longint ready_low_end = 0;

    always @(posedge clk_core)
        if (ready_watch && rst_core_n) begin
            if (s_axis_tready) begin
                ready_low_run = 0;
            end else if (s_axis_tvalid) begin
                ready_low_run++;
                if (ready_low_run > ready_low_longest) begin
                    ready_low_longest = ready_low_run;
                    ready_low_end = cycle;
                end
            end
        end

    localparam int DRAIN_CYCLED = 200;
    localparam int DRAIN_STREAM = 230;

    function automatic void watch_ready();
        ready_low_run = 0;
        ready_low_longest = 0;
        ready_watch = 1'b1;
    endfunction

    // Power the bank up and down twice under full-rate ingress of whole blocks, with
    // every grant acknowledged, then once more with the upper blocks ahead of the lower
    // ones in the free list, and measure s_axis_tready in each sequence
    task automatic test_drain_ready();
        int waited;
        int reseed_low;
        int drain_low;

        note("drain ready: s_axis_tready through reseeds and drains under full-rate ingress");
        start_up();
        traffic_queues.delete();
        for (int i = 0; i < 8; i++)
            traffic_queues.push_back(16 * i + 5);
        traffic_workload = 1'b1;
        auto_acknowledge = 1'b1;
        traffic_requests = 1'b0;
        traffic_start();
        wait_core(300);
        traffic_requests = 1'b1;
        wait_core(200);

        // the steady stream alone
        watch_ready();
        wait_core(300);
        ready_watch = 1'b0;
        note($sformatf("steady stream: s_axis_tready low for at most %0d cycles", ready_low_longest));
        if (ready_low_longest > 0)
            fail($sformatf("s_axis_tready low for %0d cycles with whole-block SDUs and no power sequence",
                           ready_low_longest));

        reseed_low = 0;
        drain_low = 0;
        for (int round = 0; round < 2; round++) begin
            // reseed
            watch_ready();
            reg_write(REG_CONTROL, 32'h1);
            free_expected += 256;
            wait_status(UPPER_ON, 1'b1, 3000, waited);
            wait_core(20);
            ready_watch = 1'b0;
            note($sformatf("reseed %0d: s_axis_tready low for at most %0d cycles, ending at cycle %0d", round,
                           ready_low_longest, ready_low_end));
            reseed_low = larger(reseed_low, ready_low_longest);

            // Let upper blocks into the queues, then drain. The second round waits until the
            // lower blocks ahead of the upper ones in the free list are used, so that the
            // ingress holds upper spares at the request.
            wait_core((round == 0) ? 150 : 1100);
            watch_ready();
            reg_write(REG_CONTROL, 32'h2);
            wait_status(UPPER_EMPTY, 1'b1, 6000, waited);
            wait_core(20);
            ready_watch = 1'b0;
            free_expected -= 256;
            note($sformatf("drain %0d: over %0d cycles after the request, s_axis_tready low for at most %0d cycles, ending at cycle %0d",
                           round, waited, ready_low_longest, ready_low_end));
            drain_low = larger(drain_low, ready_low_longest);
        end

        // stop and return every block
        traffic_ingress = 1'b0;
        traffic_drain();
        auto_acknowledge = 1'b0;
        empty_all_queues();
        wait_status(POWER_BUSY, 1'b0, 3000, waited);

        // Drain with every upper block in the free list ahead of the lower ones, which are
        // cycled behind them first, while an SDU stream arrives at full rate
        reg_write(REG_CONTROL, 32'h1);
        free_expected += 256;
        wait_status(UPPER_ON, 1'b1, 3000, waited);
        for (int q = 0; q < 16; q++)
            send_sdu(DRAIN_CYCLED + q, 1024);
        wait_core(12);
        for (int q = 0; q < 16; q++)
            command_done(OP_ACK, DRAIN_CYCLED + q, 1024);
        wait_blocks_settled();
        watch_ready();
        fork
            for (int i = 0; i < 100; i++)
                send_sdu(DRAIN_STREAM, 64);
            begin
                wait_core(40);
                reg_write(REG_CONTROL, 32'h2);
            end
        join
        wait_core(12);
        command_done(OP_ACK, DRAIN_STREAM, held_bytes(DRAIN_STREAM));
        wait_status(UPPER_EMPTY, 1'b1, 3000, waited);
        ready_watch = 1'b0;
        free_expected -= 256;
        note($sformatf("drain with the upper blocks ahead: s_axis_tready low for at most %0d cycles, ending at cycle %0d",
                       ready_low_longest, ready_low_end));
        drain_low = larger(drain_low, ready_low_longest);

        $display("FIGURE ingress_ready_low_cycles %0d", larger(reseed_low, drain_low));
        if (reseed_low > READY_LOW_LIMIT)
            fail($sformatf("s_axis_tready low for %0d cycles during a reseed, at most %0d", reseed_low, READY_LOW_LIMIT));
        if (drain_low > READY_LOW_LIMIT)
            fail($sformatf("s_axis_tready low for %0d cycles during a drain, at most %0d", drain_low, READY_LOW_LIMIT));

        wait_status(POWER_BUSY, 1'b0, 3000, waited);
        reg_expect(REG_STATUS, 32'h2105, 32'h7FFF);
        check_free_count(256);
        check_counters();
    endtask

    // ---------------------------------------------------------------
    // acknowledges that cancel while the reseed writes
    // ---------------------------------------------------------------

    localparam int RESEED_FILLER = 190;
    localparam int RESEED_SHIFT = 191;
    localparam int RESEED_LATER = 192;
    localparam int RESEED_TRIALS = 6;

    // The reseed starts about 180 cycles after pwr_sw_en rises: the board's 100 cycles,
    // 64 of qualification and three steps of 4.
    localparam int RESEED_LEAD = 170;

    // Hold all but 8 lower blocks, so that the SDUs sent during the reseed take upper blocks.
    // In each trial queue C gets SDU P of 32 bytes and SDU Q of 100 in two blocks, and an
    // acknowledge of 100 bytes frees P's block, passes Q's first block and cancels at its
    // second, so that a reseed write can fall between the pass and the cancel. Odd
    // trials send one more block first, which moves the SDUs to the other ring. After the
    // reseed every SDU is read back, which fails on a block that two SDUs share, and the
    // drain that follows must count all 256 upper blocks.
    task automatic test_reseed_acknowledge();
        int waited;
        int queue;
        logic [31:0] status;

        note("reseed acknowledge: acknowledges that cancel while the reseed writes, then a drain");
        start_up();
        for (int i = 0; i < 15; i++)
            send_sdu(RESEED_FILLER, 1024);
        send_sdu(RESEED_FILLER, 512);
        wait_core(12);
        check_free_count(8);

        // Power up, and acknowledge with cancels while the reseed writes. Each acknowledge
        // runs while the next trial's SDUs arrive.
        reg_write(REG_CONTROL, 32'h1);
        free_expected += 256;
        while (!pwr_sw_en || cycle < switch_rise_cycle + RESEED_LEAD)
            @(negedge clk_core);
        for (int trial = 0; trial < RESEED_TRIALS; trial++) begin
            queue = 200 + trial;
            if (trial % 2 == 1)
                send_sdu(RESEED_SHIFT, 64);
            send_sdu(queue, 32);
            send_sdu(queue, 100);
            wait_core(9 + trial % 3);
            command(OP_ACK, queue, 100);
        end
        wait_response();
        status_read(status);
        if (!status[POWER_BUSY] || status[UPPER_ON])
            fail($sformatf("bench: the reseed had ended before the last trial (STATUS %08h)", status));
        wait_status(UPPER_ON, 1'b1, 3000, waited);

        // use the reseeded blocks, read every SDU back and free it
        for (int i = 0; i < 10; i++)
            send_sdu(RESEED_LATER, 256);
        wait_core(12);
        for (int q = 191; q < 200 + RESEED_TRIALS; q++)
            if (held_bytes(q) > 0) begin
                request(q, held_bytes(q));
                wait_grants();
                command_done(OP_ACK, q, held_bytes(q));
            end
        command_done(OP_ACK, RESEED_FILLER, held_bytes(RESEED_FILLER));
        check_free_count(512);

        // the drain must find every upper block
        reg_write(REG_CONTROL, 32'h2);
        wait_status(UPPER_EMPTY, 1'b1, DRAIN_WAIT, waited);
        note($sformatf("drain after the reseed trials: UPPER_EMPTY %0d cycles after the request", waited));
        wait_status(POWER_BUSY, 1'b0, 3000, waited);
        reg_expect(REG_STATUS, 32'h0105, 32'h431F);
        if (pwr_sw_en)
            fail("pwr_sw_en high after the drain that followed the reseed trials");
        free_expected -= 256;
        check_free_count(256);
        check_counters();
    endtask

    // ---------------------------------------------------------------
    // transfers offered beside BIST_START
    // ---------------------------------------------------------------

    localparam int BIST_SWEEP = 5;
    localparam int BIST_SDU_QUEUE = 9;
    localparam int BIST_REQUEST_QUEUE = 10;
    localparam int BIST_COMMAND_QUEUE = 11;
    localparam int BIST_SDU_BEATS = 16;

    // Transfers that start while bist_watch is set, and the time the ports stay closed
    bit bist_watch = 1'b0;
    longint bist_edge = -1;
    bit bist_wiped = 1'b0;
    bit bist_sdu_open = 1'b0;
    longint bist_latest_start = 0;
    int ports_closed_run = 0;

    // Once every data port has been closed for 100 cycles, BIST runs: no SDU may be half
    // received, every grant and response must be out, and the queues are empty once BIST ends.
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            bist_sdu_open <= 1'b0;
            ports_closed_run <= 0;
        end else if (bist_watch) begin
            if (s_axis_tvalid && s_axis_tready) begin
                if (!bist_sdu_open)
                    bist_latest_start = cycle;
                bist_sdu_open <= !s_axis_tlast;
            end
            if ((rd_req_valid && rd_req_ready) || (cmd_valid && cmd_ready))
                bist_latest_start = cycle;
            // the ready of a port closed from E is low in the cycle after E
            if (cycle == bist_edge + 1 && (rd_req_ready || cmd_ready || (s_axis_tready && !bist_sdu_open)))
                fail($sformatf("ready high in the cycle after BIST_START took effect (s_axis_tready %0d with %s SDU open, rd_req_ready %0d, cmd_ready %0d)",
                               s_axis_tready, bist_sdu_open ? "an" : "no", rd_req_ready, cmd_ready));
            if (s_axis_tready || rd_req_ready || cmd_ready)
                ports_closed_run <= 0;
            else
                ports_closed_run <= ports_closed_run + 1;
            if (ports_closed_run == 100 && !bist_wiped) begin
                if (bist_sdu_open)
                    fail("an SDU is split by BIST: the ports closed with its last beat outstanding");
                if (grants_outstanding())
                    fail("BIST runs with a grant outstanding");
                if (expected_responses.size() > 0)
                    fail("BIST runs with a command outstanding");
                forget_queues();
                bist_wiped = 1'b1;
            end
        end
    end

    // The cycle, counted from the edge of the chosen phase, at whose falling edge pwr_sw_en
    // is first seen high after a POWER_UP write. The power request passes one register after
    // the write takes effect, so a write from the same phase takes effect one edge before
    // pwr_sw_en rises. The board stays dead and a short time-out ends the power-up. A write
    // that takes the extra edge is counted one cycle less, as if it took effect at edge 4.
    task automatic control_write_edge(output int rise_after);
        logic [31:0] ignored;
        longint base;
        int extra;
        reg_write(REG_PWR_TIMEOUT, 32'd60);
        board_mode = BOARD_DEAD;
        align_access();
        base = cycle;
        extra = access_extra_edges();
        rise_after = -1;
        fork
            begin
                repeat (ACCESS_LEAD) @(negedge clk_reg);
                reg_access(1'b1, REG_CONTROL, 32'h1, ignored);
            end
            begin
                while (!pwr_sw_en && cycle < base + 400)
                    @(negedge clk_core);
                if (pwr_sw_en)
                    rise_after = int'(cycle - base) - extra;
            end
        join
        while (pwr_sw_en)
            @(negedge clk_core);
        board_mode = BOARD_NORMAL;
    endtask

    // offer one transfer of each port from a falling edge, and hold it until it is taken
    bit offer_sdu_done;
    bit offer_request_done;
    bit offer_command_done;

    task automatic offer_sdu(int limit);
        int waited;
        bit stalled;
        in_queue_busy = BIST_SDU_QUEUE;
        stalled = 1'b0;
        for (int beat = 0; beat < BIST_SDU_BEATS && !stalled; beat++) begin
            s_axis_tvalid = 1'b1;
            s_axis_tdata = random_word();
            s_axis_tdest = 8'(BIST_SDU_QUEUE);
            s_axis_tkeep = 16'hFFFF;
            s_axis_tlast = (beat == BIST_SDU_BEATS - 1);
            waited = 0;
            while (!s_axis_tready && !stalled) begin
                @(negedge clk_core);
                if (++waited > ((beat == 0) ? limit : 64)) begin
                    fail($sformatf("SDU beside BIST_START stalled at beat %0d of %0d", beat, BIST_SDU_BEATS));
                    stalled = 1'b1;
                end
            end
            if (!stalled)
                @(negedge clk_core);
        end
        s_axis_tvalid = 1'b0;
        in_queue_busy = -1;
        offer_sdu_done = 1'b1;
    endtask

    task automatic offer_request(int limit);
        request(BIST_REQUEST_QUEUE, 0, limit);
        offer_request_done = 1'b1;
    endtask

    task automatic offer_command(int limit);
        command(OP_SIZE, BIST_COMMAND_QUEUE, 0, limit);
        offer_command_done = 1'b1;
    endtask

    // Offer an SDU, a read request and a command with their first transfer on each edge from
    // 5 before the edge that takes BIST_START to 5 after it. BIST must start in every case,
    // an SDU begun must be finished first, and no transfer may start after that edge and the
    // next. BIST runs to its end at the edge itself; the other points are cut short by a
    // core reset once BIST has started.
    task automatic test_bist_window();
        int rise_after;
        int latest;
        int waited;
        logic [31:0] status;
        logic [31:0] result;
        logic [31:0] ignored;
        string starts;

        note("BIST window: transfers offered from 5 edges before BIST_START to 5 after");
        start_up();
        control_write_edge(rise_after);
        note($sformatf("a POWER_UP write taking effect at edge 4 raises pwr_sw_en %0d cycles after the edge of the chosen phase", rise_after));
        if (rise_after <= BIST_SWEEP + 1) begin
            fail("bench: a CONTROL write takes effect too early for the sweep to start before it");
            return;
        end

        latest = -BIST_SWEEP - 1;
        starts = "";
        for (int offset = -BIST_SWEEP; offset <= BIST_SWEEP; offset++) begin
            bit full_run;
            full_run = (offset == 0);
            start_up();
            bist_wiped = 1'b0;
            bist_latest_start = -1;
            offer_sdu_done = 1'b0;
            offer_request_done = 1'b0;
            offer_command_done = 1'b0;

            // write BIST_START and offer the transfers
            align_access();
            bist_edge = cycle + rise_after - 2 + access_extra_edges();
            bist_watch = 1'b1;
            fork
                begin
                    repeat (ACCESS_LEAD) @(negedge clk_reg);
                    reg_access(1'b1, REG_CONTROL, 32'h4, ignored);
                end
                begin
                    @(negedge clk_core);
                    while (cycle < bist_edge + offset)
                        @(negedge clk_core);
                    fork
                        offer_sdu(20000);
                        offer_request(20000);
                        offer_command(20000);
                    join_none
                end
            join

            // BIST must have started, with the ports closed after the edge
            wait_core(120);
            status_read(status);
            bist_watch = 1'b0;
            if (!status[BIST_BUSY] || status[REFUSED] || status[READY])
                fail($sformatf("STATUS %08h after BIST_START with transfers offered %0d edges from it", status, offset));
            if (bist_latest_start < 0) begin
                starts = {starts, " none"};
            end else begin
                latest = larger(latest, int'(bist_latest_start - bist_edge));
                starts = {starts, $sformatf(" %0d", int'(bist_latest_start - bist_edge))};
            end
            if (bist_latest_start > bist_edge + BIST_CLOSE_CYCLES)
                fail($sformatf("a transfer started %0d edges after the one that took BIST_START, offered %0d edges from it",
                               bist_latest_start - bist_edge, offset));

            // run BIST to its end at the edge itself, else cut it short
            if (full_run && status[BIST_BUSY]) begin
                bist_watch = 1'b1;
                wait_status(BIST_BUSY, 1'b0, 30000, waited);
                wait_status(READY, 1'b1, 2000, waited);
                bist_watch = 1'b0;
                if (!bist_wiped)
                    fail("bench: BIST ended without the ports closing for 100 cycles");
                reg_read(REG_BIST_RESULT, result);
                if (result != BIST_PASS_LOWER)
                    fail($sformatf("BIST_RESULT %08h after BIST beside transfers, expected %08h", result, BIST_PASS_LOWER));
                reg_expect(REG_STATUS, 32'h0141, 32'h4FFF);
            end else begin
                @(negedge clk_reg);
                core_reset();
                wait_ready();
            end

            // the transfers still offered go in once the ports open, and what they left is read back
            waited = 0;
            while (!(offer_sdu_done && offer_request_done && offer_command_done) && waited < 2000) begin
                @(negedge clk_core);
                waited++;
            end
            if (!(offer_sdu_done && offer_request_done && offer_command_done))
                fail($sformatf("transfers offered %0d edges from BIST_START never completed", offset));
            wait_grants();
            wait_response();
            for (int q = BIST_SDU_QUEUE; q <= BIST_COMMAND_QUEUE; q++)
                if (held_bytes(q) > 0) begin
                    request(q, held_bytes(q));
                    wait_grants();
                    command_done(OP_ACK, q, held_bytes(q));
                end
            check_free_count(256);
        end

        note($sformatf("last transfer start after the edge that took BIST_START, for offers from %0d to %0d:%s",
                       -BIST_SWEEP, BIST_SWEEP, starts));
        $display("FIGURE bist_close_cycles %0d", latest);
    endtask

    // ---------------------------------------------------------------
    // BIST just after a dropped SDU
    // ---------------------------------------------------------------

    localparam int DROP_QUEUE = 12;
    localparam int DROP_BEATS = 512;
    localparam int DROP_FILL_QUEUE = 20;

    // A malformed SDU of 128 blocks, its last TKEEP zero, ends a few edges before the one at
    // which BIST_START takes effect. The queues are empty, so BIST runs, and it must wait
    // until the dropped blocks are back. Afterwards every block must be in the free list
    // once: a fill of the whole capacity is read back and freed.
    task automatic bist_after_drop();
        int gaps [$] = '{1, 2, 4, 7, 10};
        int rise_after;
        int waited;
        logic [31:0] status;
        logic [31:0] ignored;
        logic [31:0] result;

        note("BIST after a dropped SDU of 128 blocks");
        start_up();
        control_write_edge(rise_after);
        foreach (gaps[index]) begin
            longint edge_cycle;
            int edges_before;

            // all beats but the last, then the last one placed against the write
            start_up();
            in_queue_busy = DROP_QUEUE;
            for (int beat = 0; beat < DROP_BEATS - 1; beat++)
                send_beat(DROP_QUEUE, 16'hFFFF, 1'b0);
            align_access();
            edge_cycle = cycle + rise_after - 2 + access_extra_edges();
            fork
                begin
                    repeat (ACCESS_LEAD) @(negedge clk_reg);
                    reg_access(1'b1, REG_CONTROL, 32'h4, ignored);
                end
                begin
                    while (cycle < edge_cycle - gaps[index] - 1)
                        @(negedge clk_core);
                    send_beat(DROP_QUEUE, 16'h0000, 1'b1, 20);
                end
            join
            in_queue_busy = -1;
            edges_before = int'(edge_cycle - last_sdu_end[DROP_QUEUE]);

            // BIST runs to its end
            status_read(status);
            if (!status[BIST_BUSY] || status[REFUSED])
                fail($sformatf("STATUS %08h after BIST_START %0d edges after a dropped SDU", status, edges_before));
            wait_status(BIST_BUSY, 1'b0, 30000, waited);
            wait_status(READY, 1'b1, 2000, waited);
            forget_queues();
            reg_read(REG_BIST_RESULT, result);
            if (result != BIST_PASS_LOWER)
                fail($sformatf("BIST_RESULT %08h after a dropped SDU, expected %08h", result, BIST_PASS_LOWER));
            check_free_count(256);
            check_counters();

            // fill the whole capacity, read it back and free it
            for (int q = 0; q < 16; q++)
                send_sdu(DROP_FILL_QUEUE + q, 1024);
            wait_core(12);
            check_free_count(0);
            for (int q = 0; q < 16; q++) begin
                request(DROP_FILL_QUEUE + q, 1024);
                wait_grants();
                command_done(OP_ACK, DROP_FILL_QUEUE + q, 1024);
            end
            check_free_count(256);
            note($sformatf("dropped SDU ending %0d edges before BIST_START: all 256 blocks free and read back once",
                           edges_before));
        end
    endtask

    // ---------------------------------------------------------------
    // lower-only acknowledges between reseed writes
    // ---------------------------------------------------------------

    localparam int LOWER_CANCEL_QUEUE = 210;
    localparam int LOWER_COMMIT_QUEUE = 211;

    // During the reseed one acknowledge frees a 64-byte SDU and cancels at the 192-byte one
    // behind it, and another frees a whole SDU and commits. Both SDUs were written with the
    // bank off, so they hold lower blocks only, and the reseed writes go on between their
    // frees. The drain that follows must count exactly 256 upper blocks.
    task automatic reseed_lower_acknowledges();
        int waited;
        logic [31:0] status;

        note("reseed lower acknowledges: a cancel and a commit of lower blocks between reseed writes");
        start_up();
        send_sdu(LOWER_CANCEL_QUEUE, 64);
        send_sdu(LOWER_CANCEL_QUEUE, 192);
        send_sdu(LOWER_COMMIT_QUEUE, 128);
        wait_core(12);

        reg_write(REG_CONTROL, 32'h1);
        free_expected += 256;
        while (!pwr_sw_en || cycle < switch_rise_cycle + RESEED_LEAD + 20)
            @(negedge clk_core);
        command_done(OP_ACK, LOWER_CANCEL_QUEUE, 150);
        command_done(OP_ACK, LOWER_COMMIT_QUEUE, 128);
        status_read(status);
        if (!status[POWER_BUSY] || status[UPPER_ON])
            fail($sformatf("bench: the reseed had ended before the lower acknowledges (STATUS %08h)", status));
        wait_status(UPPER_ON, 1'b1, 3000, waited);

        // use the upper blocks, read everything back and free it
        for (int i = 0; i < 12; i++)
            send_sdu(RESEED_LATER, 512);
        wait_core(12);
        request(LOWER_CANCEL_QUEUE, held_bytes(LOWER_CANCEL_QUEUE));
        request(RESEED_LATER, held_bytes(RESEED_LATER));
        wait_grants();
        command_done(OP_ACK, LOWER_CANCEL_QUEUE, held_bytes(LOWER_CANCEL_QUEUE));
        command_done(OP_ACK, RESEED_LATER, held_bytes(RESEED_LATER));
        check_free_count(512);

        // the drain counts exactly 256 upper blocks
        reg_write(REG_CONTROL, 32'h2);
        wait_status(UPPER_EMPTY, 1'b1, DRAIN_WAIT, waited);
        note($sformatf("drain after the lower acknowledges: UPPER_EMPTY %0d cycles after the request", waited));
        wait_status(POWER_BUSY, 1'b0, 3000, waited);
        reg_expect(REG_STATUS, 32'h0105, 32'h431F);
        if (pwr_sw_en)
            fail("pwr_sw_en high after the drain that followed the lower acknowledges");
        free_expected -= 256;
        check_free_count(256);
        check_counters();
    endtask
