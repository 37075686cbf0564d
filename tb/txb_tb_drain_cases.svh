// Last free block beside a drain's start

    localparam int LAST_LOWER = 240;
    localparam int LAST_UPPER = 241;
    localparam int LAST_BLOCK = 242;
    localparam int LAST_SDU = 243;

    // falling edges of clk_reg from the chosen phase to the one that raises reg_req, enough to
    // put the acknowledge before the write in every point
    localparam int LAST_REG_LEAD = 8;

    // clk_core edges from the clk_reg edge that starts a CONTROL write to the one at which the
    // power controller acts on it, when the write takes effect at edge 4
    localparam int DRAIN_START_EDGES = 5;

    // offsets of the drain's start from the acknowledge's response
    localparam int LAST_OFFSET_LOW = -1;
    localparam int LAST_OFFSET_HIGH = 6;

    // command edge from the chosen phase for the first point, which calibrates the others
    localparam int LAST_FIRST_COMMAND = 24;

    bit last_logging = 1'b0;
    bit last_ready [longint];

    always @(posedge clk_core)
        if (last_logging)
            last_ready[cycle] = s_axis_tready;

    // Whether the free list holds the freed upper block in the cycle that ends at an edge: from
    // the edge after its commit until it becomes a spare, and never after the drain's start
    function automatic bit last_available(longint edge_number, longint response, longint drain);
        return edge_number >= response + 1 && edge_number <= response + 4 && edge_number <= drain;
    endfunction

    // whether the ingress holds it as a spare after an edge, with no beat taking it
    function automatic bit last_spare(longint edge_number, longint response, longint drain);
        return edge_number >= response + 4 && edge_number <= drain;
    endfunction

    // s_axis_tready in the cycle that ends at an edge, with the ingress between SDUs
    function automatic bit last_ready_expected(longint edge_number, longint response, longint drain);
        return last_spare(edge_number - 1, response, drain) || !last_available(edge_number - 2, response, drain);
    endfunction

    // A POWER_UP write from the chosen phase, whose switch rise times the drain's start
    task automatic last_power_up(output int start_after);
        logic [31:0] ignored;
        longint base;
        longint start_edge;
        longint rise_edge;
        int extra;
        align_access();
        base = cycle;
        start_edge = -1;
        extra = access_extra_edges();
        fork
            begin
                repeat (LAST_REG_LEAD) @(negedge clk_reg);
                fork
                    reg_access(1'b1, REG_CONTROL, 32'h1, ignored);
                    begin
                        @(posedge clk_reg);
                        start_edge = cycle;
                    end
                join
            end
            begin
                while (!pwr_sw_en && cycle < base + 400)
                    @(posedge clk_core);
                rise_edge = cycle;
            end
        join
        start_after = int'(start_edge - base);

        // pwr_sw_en is first sampled high one edge after the controller raises it
        if (rise_edge - 1 != start_edge + DRAIN_START_EDGES + extra - 1)
            fail($sformatf("pwr_sw_en rose %0d edges after the clk_reg edge that started the POWER_UP write, expected %0d",
                           rise_edge - start_edge, DRAIN_START_EDGES + extra));
        wait_bank_on();
    endtask

    // One point: hold every block, free the one upper block left by an acknowledge issued
    // command_after edges from the chosen phase, write POWER_DOWN from that phase, and offer a
    // one-block SDU from the third edge after the response. Gives the drain's offset from the
    // response. A write that takes the extra edge delays the acknowledge by one edge too, so
    // that every point keeps its offset.
    task automatic last_block_point(int command_after, output int offset);
        logic [31:0] ignored;
        longint base;
        longint start_edge;
        longint drain;
        longint response;
        longint first_edge;
        longint expected_first;
        int waited;
        int overflows_before;
        int sdus_before;
        int start_after;
        int extra;
        string pattern;
        string outcome;
        bit stored;

        last_power_up(start_after);
        send_sdu(LAST_BLOCK, 64);
        for (int i = 0; i < 15; i++)
            send_sdu(LAST_UPPER, 1024);
        send_sdu(LAST_UPPER, 960);
        wait_core(12);
        if (free_expected != 0)
            fail($sformatf("bench: %0d blocks free after the fill, expected none", free_expected));
        command(OP_REWIND, LAST_BLOCK, 0);
        wait_response();
        wait_core(8);

        overflows_before = overflow_expected;
        sdus_before = queue_sdus[LAST_SDU].size();
        last_ready.delete();
        align_access();
        base = cycle;
        start_edge = -1;
        response = -1;
        extra = access_extra_edges();
        last_logging = 1'b1;
        fork
            begin
                repeat (LAST_REG_LEAD) @(negedge clk_reg);
                fork
                    reg_access(1'b1, REG_CONTROL, 32'h2, ignored);
                    begin
                        @(posedge clk_reg);
                        start_edge = cycle;
                        drain_take_last = start_edge + DRAIN_START_EDGES + extra;
                    end
                join
            end
            begin
                while (cycle < base + command_after + extra)
                    @(negedge clk_core);
                free_upper_next = 1'b1;
                command(OP_ACK, LAST_BLOCK, 64);
                wait_response();
            end
            begin
                while (response_cycle < base)
                    @(negedge clk_core);
                response = response_cycle;
                while (cycle < response + 3)
                    @(negedge clk_core);
                send_sdu(LAST_SDU, 64);
                first_edge = in_first_cycle;
            end
        join
        wait_core(4);
        last_logging = 1'b0;

        // Check s_axis_tready up to the SDU's first beat, and when that beat came
        drain = start_edge + DRAIN_START_EDGES + extra - 1;
        offset = int'(drain - response);
        pattern = "";
        expected_first = response + 3;
        while (!last_ready_expected(expected_first, response, drain))
            expected_first++;
        for (longint edge_number = response - 1; edge_number <= first_edge; edge_number++) begin
            bit expected;
            expected = last_ready_expected(edge_number, response, drain);
            if (!last_ready.exists(edge_number)) begin
                fail($sformatf("bench: s_axis_tready was not logged at edge %0d", edge_number));
                continue;
            end
            pattern = {pattern, last_ready[edge_number] ? "H" : "L"};
            if (last_ready[edge_number] != expected)
                fail($sformatf("s_axis_tready %0d in the cycle ending %0d edges after the response that frees the last block, an upper one, with the drain starting %0d edges after it: expected %0d",
                               last_ready[edge_number], edge_number - response, offset, expected));
        end
        if (first_edge != expected_first)
            fail($sformatf("the SDU's first beat was taken %0d edges after the response, expected %0d",
                           first_edge - response, expected_first - response));
        stored = (queue_sdus[LAST_SDU].size() > sdus_before);
        if (stored != (first_edge >= response + FREE_FETCH_EDGES && first_edge <= drain + 1))
            fail($sformatf("bench: the SDU whose first beat came %0d edges after the response was %s", first_edge - response,
                           stored ? "stored" : "dropped"));
        if (stored)
            outcome = "stored";
        else if (overflow_expected > overflows_before)
            outcome = "dropped and counted";
        else
            outcome = "lost";
        note($sformatf("drain %0d edges after the response: s_axis_tready %s from edge -1, first beat at edge %0d, SDU %s",
                       offset, pattern, first_edge - response, outcome));

        // Free every upper block, which ends the drain
        if (stored)
            command_done(OP_ACK, LAST_SDU, 64);
        command_done(OP_ACK, LAST_UPPER, held_bytes(LAST_UPPER));
        wait_status(UPPER_EMPTY, 1'b1, 3000, waited);
        wait_status(POWER_BUSY, 1'b0, 3000, waited);
        if (pwr_sw_en)
            fail("pwr_sw_en high after the drain of a point");
        wait_blocks_settled();
        settling_blocks.delete();
        upper_free = 0;
        drain_take_last = -1;
        free_expected = 0;
        check_free_count(0);
    endtask

    // Sweep a drain's start across the fetch of the last free block, an upper block that an
    // acknowledge frees, edge by edge
    task automatic drain_last_block();
        int offset;
        int command_edge;
        int first_offset;
        bit covered [int];

        note("drain last block: a drain's start swept across the fetch of the last free block, an upper one");
        start_up();
        predict_overflow = 1'b1;
        for (int i = 0; i < 16; i++)
            send_sdu(LAST_LOWER, 1024);
        wait_core(12);
        check_free_count(0);

        // Calibrate on the first point, whose offset is kept
        last_block_point(LAST_FIRST_COMMAND, first_offset);
        covered[first_offset] = 1'b1;
        for (int target = LAST_OFFSET_LOW; target <= LAST_OFFSET_HIGH; target++) begin
            if (covered.exists(target))
                continue;
            command_edge = LAST_FIRST_COMMAND + first_offset - target;
            if (command_edge < 1) begin
                fail($sformatf("bench: an acknowledge for offset %0d would have to come before the chosen phase", target));
                continue;
            end
            last_block_point(command_edge, offset);
            if (offset != target)
                fail($sformatf("bench: the point meant for offset %0d came at %0d", target, offset));
            covered[offset] = 1'b1;
        end

        command_done(OP_ACK, LAST_LOWER, held_bytes(LAST_LOWER));
        predict_overflow = 1'b0;
        wait_core(20);
        check_free_count(256);
        check_counters();
        reg_write(REG_OVERFLOW_COUNT, 32'h0);
        overflow_expected = 0;
    endtask
