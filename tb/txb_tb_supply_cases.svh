// Supply-loss cases

    // queues that hold the lower bank, take upper blocks and receive the slow SDU
    localparam int LOSS_LOWER_QUEUE = 200;
    localparam int LOSS_LOWER_QUEUES = 16;
    localparam int LOSS_UPPER_QUEUE = 220;
    localparam int LOSS_SLOW_QUEUE = 77;

    // pwr_good falls this many cycles from the request's effect, in the drain case
    localparam int LOSS_OFFSETS [6] = '{-3, -2, 0, 2, 12, 50};

    // a slow SDU of 256 beats, one offered every 8 cycles, with the loss after 64 of them
    localparam int SLOW_BYTES = 4096;
    localparam int SLOW_PERIOD = 8;
    localparam int SLOW_BEATS_BEFORE_LOSS = 64;

    // cycles that a pass of the procedure waits for UPPER_EMPTY before it repeats
    localparam int PASS_SETTLE = 2000;
    localparam int PASS_LIMIT = 6;

    localparam int RESEED_DIP_CYCLES = 20;

    // Terms of the bound on the power-down with the slow SDU in flight. No time is promised for a
    // size query, for the ingress wait while a drain starts, or for a drain to end after the last
    // acknowledge, so these are generous figures that the design should meet with room to spare.
    localparam int QUERY_CYCLES = 16;
    localparam int ACK_OVERHEAD = 16;
    localparam int DRAIN_START_STALL = 300;
    localparam int DRAIN_TAIL = 3000;
    localparam int STATUS_READ_CYCLES = 60;

    // The bench holds the slow SDU's last beat while the procedure sizes its queue, so that the
    // size query never meets the SDU's commit, whose outcome is left open.
    int slow_queue = -1;
    int sizing_queue = -1;
    longint slow_last_beat = -1;
    int slow_sized_empty = 0;

    // set by the procedure for the case that called it
    int procedure_passes = 0;
    longint procedure_request = 0;
    longint procedure_done = 0;

    // ---------------------------------------------------------------
    // helpers
    // ---------------------------------------------------------------

    // Hold the lower bank in queues with the upper bank off, so that the next blocks are upper ones
    task automatic fill_lower_bank();
        for (int q = 0; q < LOSS_LOWER_QUEUES; q++)
            send_sdu(LOSS_LOWER_QUEUE + q, 1024);
        wait_core(12);
        check_free_count(0);
    endtask

    // Give the DUT's size of a queue from a size query
    task automatic size_query(int queue, output int bytes);
        command(OP_SIZE, queue, 0);
        while (!rsp_valid)
            @(negedge clk_core);
        bytes = rsp_bytes;
        wait_response();
    endtask

    // Send an SDU at one beat every period cycles
    task automatic send_slow_sdu(int queue, int length, int period);
        int beats;
        beats = (length + 15) / 16;
        slow_queue = queue;
        slow_last_beat = -1;
        for (int beat = 0; beat < beats; beat++) begin
            if (beat == beats - 1)
                while (sizing_queue == queue)
                    @(negedge clk_core);
            send_beat(queue, (beat == beats - 1) ? keep_of(length - 16 * beat) : 16'hFFFF, beat == beats - 1);
            if (beat < beats - 1)
                wait_core(period - 1);
        end
        slow_last_beat = cycle;
        slow_queue = -1;
    endtask

    // Size and acknowledge every queue once
    task automatic acknowledge_pass(output int acknowledged);
        int bytes;
        acknowledged = 0;
        for (int q = 0; q < 256; q++) begin
            if (q == slow_queue) begin
                sizing_queue = q;
                @(negedge clk_core);
            end
            while ((s_axis_tvalid && s_axis_tlast && s_axis_tdest == 8'(q)) || cycle - last_sdu_end[q] < 10)
                @(negedge clk_core);
            size_query(q, bytes);
            if (q == slow_queue && bytes == 0)
                slow_sized_empty++;
            if (bytes > 0) begin
                command_done(OP_ACK, q, bytes);
                acknowledged++;
            end
            sizing_queue = -1;
        end
    endtask

    // Wait until a power-down request would be accepted: READY set, BIST_BUSY and POWER_BUSY clear
    task automatic wait_power_down_allowed(int limit);
        logic [31:0] status;
        longint start;
        start = cycle;
        forever begin
            status_read(status);
            if (status[READY] && !status[BIST_BUSY] && !status[POWER_BUSY])
                break;
            if (cycle - start > limit) begin
                fail($sformatf("STATUS %08h: READY, BIST_BUSY and POWER_BUSY never allowed the power-down", status));
                break;
            end
        end
    endtask

    // Take the bank down after a loss as software must, from the power-down request on. Bit 14 is
    // left to the calling case until the clearing write, so that a missing report fails there alone.
    task automatic supply_loss_procedure(bit power_down_running);
        logic [31:0] status;
        int acknowledged;
        int waited;
        bit empty;
        longint settle_start;

        // Stop read requests and other commands
        if (traffic_stepping || rd_req_valid || cmd_valid || grants_outstanding())
            fail("bench: traffic still runs at the start of the supply-loss procedure");

        // Request the power-down unless one runs
        if (!power_down_running) begin
            wait_power_down_allowed(30000);
            reg_write(REG_CONTROL, 32'h2);
            procedure_request = cycle;
            reg_expect(REG_STATUS, 32'h0000, 32'h0802);
        end else begin
            procedure_request = cycle;
        end

        // Size and acknowledge every queue until UPPER_EMPTY
        procedure_passes = 0;
        empty = 1'b0;
        while (!empty && procedure_passes < PASS_LIMIT) begin
            acknowledge_pass(acknowledged);
            procedure_passes++;
            note($sformatf("procedure pass %0d acknowledged %0d queues", procedure_passes, acknowledged));
            settle_start = cycle;
            do begin
                status_read(status);
                empty = status[UPPER_EMPTY];
            end while (!empty && cycle - settle_start < PASS_SETTLE);
        end
        if (!empty)
            fail($sformatf("UPPER_EMPTY still clear after %0d passes of the supply-loss procedure", procedure_passes));

        // Wait for the power-down to finish
        wait_status(POWER_BUSY, 1'b0, 3000, waited);
        procedure_done = cycle;
        reg_expect(REG_STATUS, 32'h0105, 32'h0B1F);
        if (pwr_sw_en)
            fail("pwr_sw_en high after the power-down of the supply-loss procedure");

        // Clear SUPPLY_LOST and see it stay clear
        reg_write(REG_STATUS, 32'h4000);
        reg_expect(REG_STATUS, 32'h0105, 32'h4B1F);

        // Restore the board and the free count
        board_mode = BOARD_NORMAL;
        wait_blocks_settled();
        settling_blocks.delete();
        free_expected = 256 - total_held_blocks();
        check_free_count(free_expected);
    endtask

    // Write POWER_DOWN from the chosen phase, and make pwr_good fall for good at the falling edge
    // loss_after cycles after the edge of the phase. The one-cycle dip and the board's dead mode
    // meet at that edge, so the fall does not depend on which of the two processes runs first.
    // The fall is moved by the extra edges of the write and of the synchronized fall, so that
    // it keeps its place against the write's effect.
    task automatic power_down_with_loss(int loss_after);
        logic [31:0] ignored;
        longint base;
        int fall_extra;
        int rise_extra;
        align_access();
        pwr_good_extra_edges(fall_extra, rise_extra);
        loss_after += access_extra_edges() - fall_extra;
        base = cycle;
        dip_cycle = base + loss_after;
        fork
            begin
                repeat (ACCESS_LEAD) @(negedge clk_reg);
                reg_access(1'b1, REG_CONTROL, 32'h2, ignored);
            end
            begin
                while (cycle < base + loss_after)
                    @(negedge clk_core);
                board_mode = BOARD_DEAD;
                dip_cycle = -1;
            end
        join
        @(negedge clk_core);
    endtask

    // ---------------------------------------------------------------
    // cases
    // ---------------------------------------------------------------

    // Lose the supply around a power-down while queues hold upper blocks. Offset 0 is the falling
    // edge at which a POWER_UP write from the same phase first shows pwr_sw_en high, the first
    // after the edge at which this POWER_DOWN write clears UPPER_ON.
    task automatic loss_during_drain();
        int rise_after;
        string outcomes;

        note("power: supply lost beside a power-down while queues hold upper blocks");
        rise_after = -1;
        outcomes = "";
        foreach (LOSS_OFFSETS[index]) begin
            int offset;
            int measured;
            logic [31:0] status;

            // Fill the lower bank and power up from the chosen phase
            offset = LOSS_OFFSETS[index];
            fill_lower_bank();
            power_up_timed(measured);
            if (rise_after < 0) begin
                rise_after = measured;
                note($sformatf("a POWER_UP write taking effect at edge 4 raises pwr_sw_en %0d cycles after the edge of the chosen phase",
                               rise_after));
                if (rise_after + LOSS_OFFSETS[0] < 1) begin
                    fail("bench: pwr_sw_en rose too early for the loss to come before the request");
                    return;
                end
            end else if (measured != rise_after) begin
                fail($sformatf("bench: a POWER_UP write raised pwr_sw_en after %0d cycles, the first after %0d",
                               measured, rise_after));
            end

            // Queue upper blocks
            send_sdu(LOSS_UPPER_QUEUE, 256);
            send_sdu(LOSS_UPPER_QUEUE + 1, 512);
            wait_core(12);

            // Request the power-down and lose the supply beside it
            power_down_with_loss(rise_after + offset);

            // Wait out the synchronizer, then check the report with the isolation off
            wait_core(4);
            status_read(status);
            outcomes = {outcomes, status[SUPPLY_LOST] ? "1" : "0"};
            if ((status & 32'h490E) != 32'h4008) begin
                fail($sformatf("STATUS %08h with pwr_good falling %0d cycles from the power-down's effect, expected %08h under mask %08h",
                               status, offset, 32'h4008, 32'h490E));
            end else begin
                // Clear during the lasting loss, which leaves the bit set
                reg_write(REG_STATUS, 32'h4000);
                reg_expect(REG_STATUS, 32'h4008, 32'h490E);
            end

            supply_loss_procedure(1'b1);
            note($sformatf("loss %0d cycles from the power-down's effect: SUPPLY_LOST %0d, drain over after %0d passes",
                           offset, status[SUPPLY_LOST], procedure_passes));
        end
        note($sformatf("SUPPLY_LOST for losses from %0d to %0d cycles around the power-down's effect: %s",
                       LOSS_OFFSETS[0], LOSS_OFFSETS[$size(LOSS_OFFSETS) - 1], outcomes));
    endtask

    // Dip pwr_good inside the reseed, after the isolation is removed and before UPPER_ON rises, while
    // the ingress takes upper blocks because the lower bank is full
    task automatic dip_during_reseed();
        logic [31:0] status;
        logic [31:0] free;
        longint request_cycle;
        longint isolation_seen;
        longint dip_start;
        longint dip_end;
        int blocks;

        note("power: dip of pwr_good during the reseed, with the lower bank full");
        fill_lower_bank();

        // Power up and wait for the isolation to go
        reg_write(REG_CONTROL, 32'h1);
        request_cycle = cycle;
        do
            status_read(status);
        while (status[ISOLATED] && !status[UPPER_ON] && cycle - request_cycle < 3000);
        isolation_seen = cycle;
        if (status[UPPER_ON] || status[ISOLATED]) begin
            fail($sformatf("bench: STATUS %08h, the reseed was not caught between two reads", status));
        end else begin
            // Find reseeded blocks for one SDU
            do begin
                reg_read(REG_FREE_COUNT, free);
                @(negedge clk_core);
            end while (free == 0 && cycle - isolation_seen < 200);
            blocks = (free > 4) ? 4 : int'(free);
            free_expected = blocks;

            // Write the SDU into upper blocks while pwr_good dips
            fork
                if (blocks > 0)
                    send_sdu(LOSS_UPPER_QUEUE, 64 * blocks);
                begin
                    board_mode = BOARD_DEAD;
                    dip_start = cycle;
                    wait_core(RESEED_DIP_CYCLES);
                    board_mode = BOARD_NORMAL;
                    dip_end = cycle;
                end
            join

            // Check the report before UPPER_ON rises
            status_read(status);
            note($sformatf("ISOLATED seen clear %0d cycles after the request, pwr_good low from %0d to %0d, an SDU of %0d blocks, then STATUS %08h",
                           isolation_seen - request_cycle, dip_start - request_cycle, dip_end - request_cycle, blocks,
                           status));
            if (status[UPPER_ON])
                fail("bench: UPPER_ON was set by the STATUS read after the dip, so the dip may not lie in the reseed");
            if (!status[SUPPLY_LOST])
                fail($sformatf("SUPPLY_LOST clear after pwr_good was low for %0d cycles during the reseed (STATUS %08h)",
                               RESEED_DIP_CYCLES, status));
        end

        // Let the power-up finish, then recover
        supply_loss_procedure(1'b0);
    endtask

    function automatic int held_queue_count();
        int total = 0;
        for (int q = 0; q < 256; q++)
            if (held_blocks(q) > 0)
                total++;
        return total;
    endfunction

    // Lose the supply while a long SDU arrives slowly, so that its queue sizes 0 in the first pass
    // of the procedure. From the POWER_DOWN write the power-down must end within the SDU's last
    // beats, one stall of the ingress while the drain starts, the pass under way when the SDU is
    // queued, the wait for UPPER_EMPTY after it, one more pass, the drain's end and the reads.
    task automatic loss_with_sdu_in_flight();
        logic [31:0] status;
        int beats_left;
        int blocks;
        int queues;
        int bound;
        longint loss_cycle;

        note($sformatf("power: supply lost while an SDU of %0d bytes arrives at one beat every %0d cycles", SLOW_BYTES,
                       SLOW_PERIOD));
        fill_lower_bank();
        power_up();

        // Free most of the lower bank behind the upper blocks and queue an upper SDU
        for (int q = 4; q < LOSS_LOWER_QUEUES; q++)
            command_done(OP_ACK, LOSS_LOWER_QUEUE + q, 1024);
        send_sdu(LOSS_UPPER_QUEUE, 256);
        wait_core(12);

        slow_sized_empty = 0;
        fork
            send_slow_sdu(LOSS_SLOW_QUEUE, SLOW_BYTES, SLOW_PERIOD);
            begin
                // Lose the supply a quarter of the way in
                while (in_beats < SLOW_BEATS_BEFORE_LOSS)
                    @(negedge clk_core);
                board_mode = BOARD_DEAD;
                loss_cycle = cycle;
                wait_core(4);
                status_read(status);
                if (!status[SUPPLY_LOST])
                    fail($sformatf("STATUS %08h after a loss with the bank on", status));

                // Run the procedure and time the power-down
                beats_left = SLOW_BYTES / 16 - in_beats;
                blocks = total_held_blocks() + SLOW_BYTES / 64;
                queues = held_queue_count() + 1;
                supply_loss_procedure(1'b0);
            end
        join

        // Check the power-down against its bound
        bound = beats_left * SLOW_PERIOD + DRAIN_START_STALL
                + 2 * (256 * QUERY_CYCLES + 2 * blocks + ACK_OVERHEAD * queues) + PASS_SETTLE + DRAIN_TAIL
                + 4 * STATUS_READ_CYCLES;
        note($sformatf("POWER_DOWN written %0d cycles after the loss with %0d beats to come; SDU queued %0d cycles after the write; power-down over after %0d cycles in %0d passes, bound %0d",
                       procedure_request - loss_cycle, beats_left, slow_last_beat - procedure_request,
                       procedure_done - procedure_request, procedure_passes, bound));
        if (procedure_done - procedure_request > bound)
            fail($sformatf("power-down after a loss with an SDU in flight took %0d cycles, bound %0d",
                           procedure_done - procedure_request, bound));
        if (slow_sized_empty == 0)
            fail("bench: no pass sized the slow SDU's queue while the SDU was still arriving");
    endtask

    // Lose the supply while BIST runs with the bank on; the procedure waits for BIST to end
    task automatic loss_during_bist();
        note("power: supply lost while BIST runs with the bank on");
        power_up();
        reg_write(REG_CONTROL, 32'h4);
        reg_expect(REG_STATUS, 32'h0022, 32'h0823);

        // Lose the supply inside the run
        wait_core(500);
        board_mode = BOARD_DEAD;
        wait_core(20);
        reg_expect(REG_STATUS, 32'h4022, 32'h4023);

        // Show the refusal that the procedure's wait avoids
        reg_write(REG_CONTROL, 32'h2);
        reg_expect(REG_STATUS, 32'h0822, 32'h0822);
        clear_refused();

        // Recover once BIST has ended
        supply_loss_procedure(1'b0);
        reg_expect(REG_BIST_RESULT, BIST_PASS_LOWER, 32'h00FF_00FF);
    endtask

    // Force pwr_good low for exactly two clk_core cycles from a phase after a rising edge, given
    // as a fraction of the period. The board model drives pwr_good at every falling edge, so only
    // a force can start and end a low elsewhere in the period.
    task automatic two_cycle_low(real phase);
        @(posedge clk_core);
        #(phase * core_period);
        force pwr_good = 1'b0;
        #(2.0 * core_period);
        force pwr_good = 1'b1;
        @(negedge clk_core);
        release pwr_good;
        @(negedge clk_core);
    endtask

    // Drop pwr_good for two cycles at several phases with the bank on, then once in a drain
    task automatic short_lows_with_bank_on();
        real phases [5] = '{0.1, 0.3, 0.45, 0.7, 0.9};
        logic [31:0] status;
        string outcomes;

        note("power: lows of pwr_good lasting two clk_core cycles, with the bank on and in a drain");
        power_up();
        outcomes = "";
        foreach (phases[index]) begin
            // Drop pwr_good, then check and clear the report
            two_cycle_low(phases[index]);
            status_read(status);
            outcomes = {outcomes, status[SUPPLY_LOST] ? "1" : "0"};
            if (!status[SUPPLY_LOST])
                fail($sformatf("SUPPLY_LOST clear after pwr_good was low for two cycles from %0.2f of a period after a rising edge",
                               phases[index]));
            reg_write(REG_STATUS, 32'h4000);
            reg_expect(REG_STATUS, 32'h0603, 32'h4F1F);
        end
        note($sformatf("SUPPLY_LOST after two-cycle lows at five phases of clk_core: %s", outcomes));

        // Request a power-down with upper blocks queued, so that the drain lasts, and drop
        // pwr_good in it. A drain with nothing queued may take the upper blocks out of the
        // free list at once and end before the low. The lower bank and one more SDU hold
        // upper blocks in any order of allocation.
        for (int q = 0; q < LOSS_LOWER_QUEUES; q++)
            send_sdu(LOSS_LOWER_QUEUE + q, 1024);
        send_sdu(LOSS_UPPER_QUEUE, 1024);
        wait_core(12);
        reg_write(REG_CONTROL, 32'h2);
        two_cycle_low(0.3);
        status_read(status);
        note($sformatf("STATUS %08h after a two-cycle low in a drain", status));
        if (status[ISOLATED] || !status[POWER_BUSY])
            fail($sformatf("bench: STATUS %08h, the drain ended before the low was checked", status));
        else if ((status & 32'h490E) != 32'h4008)
            fail($sformatf("STATUS %08h after pwr_good was low for two cycles in a drain, expected %08h under mask %08h",
                           status, 32'h4008, 32'h490E));
        supply_loss_procedure(1'b1);
    endtask

    // Run every case from the bank off, with no queue holding data
    task automatic supply_loss_cases();
        if (total_held_blocks() != 0 || board_mode != BOARD_NORMAL)
            fail("bench: the supply-loss cases start with data queued or the board not normal");
        reg_expect(REG_STATUS, 32'h0101, 32'h4B1B);
        short_lows_with_bank_on();
        loss_during_drain();
        dip_during_reseed();
        loss_with_sdu_in_flight();
        loss_during_bist();
    endtask
