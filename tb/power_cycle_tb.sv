// Upper bank power cycle test

`timescale 1ns/1ps

module power_cycle_tb;

    `include "check_harness.svh"

`ifdef NETLIST
    `include "power_state.svh"
`else
    localparam int ALWAYS_ON_CLAMPS = 129;
    logic isolation_register;

    assign isolation_register = dut.u_power_control.isolate_q;

    function automatic bit clamps_unknown();
        return $isunknown({dut.u_bank_isolation.upper_scan_out, dut.u_bank_isolation.upper_read_data});
    endfunction

    function automatic void unknown_clamps(ref string found [$]);
        for (int index = 0; index < 128; index++)
            if ($isunknown(dut.u_bank_isolation.upper_read_data[index]))
                found.push_back($sformatf("u_bank_isolation.g_read_data[%0d]", index));
        if ($isunknown(dut.u_bank_isolation.upper_scan_out))
            found.push_back("u_bank_isolation.u_clamp_scan");
    endfunction

    task automatic lose_upper_state();
        force dut.u_upper_bank.u_bank.bist_enable_q = 'x;
        force dut.u_upper_bank.u_bank.write_enable_q = 'x;
        force dut.u_upper_bank.u_bank.write_address_q = 'x;
        force dut.u_upper_bank.u_bank.write_data_q = 'x;
        force dut.u_upper_bank.u_bank.read_enable_q = 'x;
        force dut.u_upper_bank.u_bank.read_address_q = 'x;
        force dut.u_upper_bank.u_bank.read_done_q = 'x;
        force dut.u_upper_bank.u_bank.read_data_q = 'x;
        for (int address = 0; address < 1024; address++) begin
            dut.u_upper_bank.u_bank.u_slice0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = 'x;
            dut.u_upper_bank.u_bank.u_slice1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = 'x;
            dut.u_upper_bank.u_bank.u_slice2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = 'x;
            dut.u_upper_bank.u_bank.u_slice3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = 'x;
        end
    endtask

    function automatic int upper_registers_known();
        return !$isunknown(dut.u_upper_bank.u_bank.bist_enable_q) + !$isunknown(dut.u_upper_bank.u_bank.write_enable_q)
               + !$isunknown(dut.u_upper_bank.u_bank.write_address_q) + !$isunknown(dut.u_upper_bank.u_bank.write_data_q)
               + !$isunknown(dut.u_upper_bank.u_bank.read_enable_q) + !$isunknown(dut.u_upper_bank.u_bank.read_address_q)
               + !$isunknown(dut.u_upper_bank.u_bank.read_done_q) + !$isunknown(dut.u_upper_bank.u_bank.read_data_q);
    endfunction

    // Released registers keep the unknown value until the restarted clock resets them
    task automatic restore_upper_state();
        release dut.u_upper_bank.u_bank.bist_enable_q;
        release dut.u_upper_bank.u_bank.write_enable_q;
        release dut.u_upper_bank.u_bank.write_address_q;
        release dut.u_upper_bank.u_bank.write_data_q;
        release dut.u_upper_bank.u_bank.read_enable_q;
        release dut.u_upper_bank.u_bank.read_address_q;
        release dut.u_upper_bank.u_bank.read_done_q;
        release dut.u_upper_bank.u_bank.read_data_q;
        for (int address = 0; address < 1024; address++) begin
            dut.u_upper_bank.u_bank.u_slice0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $urandom;
            dut.u_upper_bank.u_bank.u_slice1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $urandom;
            dut.u_upper_bank.u_bank.u_slice2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $urandom;
            dut.u_upper_bank.u_bank.u_slice3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $urandom;
        end
    endtask

    task automatic fill_always_on_macros();
        for (int address = 0; address < 1024; address++) begin
            dut.u_lower_bank.u_slice0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $urandom;
            dut.u_lower_bank.u_slice1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $urandom;
            dut.u_lower_bank.u_slice2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $urandom;
            dut.u_lower_bank.u_slice3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $urandom;
        end
        for (int address = 0; address < 512; address++) begin
            dut.u_queue_manager.u_next.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $urandom;
            dut.u_free_list.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $urandom;
        end
        for (int address = 0; address < 256; address++) begin
            dut.u_queue_manager.u_pointers.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $urandom;
            dut.u_queue_manager.u_counts.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $urandom;
        end
    endtask
`endif

    localparam int TRAFFIC_QUEUES = 8;
    localparam int CAPACITY_BYTES = 1024;

    // A rail failure with the bank on leaves isolation off until the power-down that software
    // requests. From the failure the partition's registers and memory are unknown, as for any
    // loss, but its outputs are not forced, and they pass the open clamps into the always-on side.
    // Until isolation is on, the clamp outputs and scan_out[5] behind its clamp are not checked,
    // and until the power-down asserts the partition's reset, neither is the rule that the reset
    // is held, since the controller does not act on the loss. No grant reads an upper block in
    // that time, so no unknown is selected into always-on logic, and every other output, and in
    // a netlist every always-on register, is still checked in every cycle.
    bit loss_window = 1'b0;
    bit loss_reset_window = 1'b0;

    // Rail and isolation as the board and the power controller's register see them
    // The register's polarity in a netlist is learnt right after reset, when isolation is on.
    bit isolation_polarity = 1'b1;
    bit isolation_known = 1'b0;
    bit isolated;
    bit outputs_held = 1'b0;
    bit state_lost = 1'b0;
    longint held_cycles = 0;
    longint lost_cycles = 0;

    assign isolated = !isolation_known || (isolation_register === isolation_polarity);

    // Hold the partition's outputs unknown while it is isolated or its switch is open
    // Both loops run in initial blocks, because the simulator may miss a release in a level-sensitive block.
    initial begin
        forever begin
            if ((isolated || pwr_sw_en !== 1'b1) && !outputs_held) begin
                force dut.u_upper_bank.read_data = 'x;
                force dut.u_upper_bank.scan_out = 1'bx;
                outputs_held = 1'b1;
                note("partition outputs held unknown");
            end else if (!(isolated || pwr_sw_en !== 1'b1) && outputs_held) begin
                release dut.u_upper_bank.read_data;
                release dut.u_upper_bank.scan_out;
                outputs_held = 1'b0;
                note("partition outputs released");
            end
            @(isolated or pwr_sw_en);
        end
    end

    // Lose the partition's registers and memory while the rail is down
    initial begin
        forever begin
            if (pwr_good !== 1'b1 && !state_lost) begin
                lose_upper_state();
                state_lost = 1'b1;
                #0.001;
                if (upper_registers_known() != 0)
                    fail($sformatf("%0d partition registers still known after the rail went down",
                                   upper_registers_known()));
                note("VDD_SW down, partition state lost");
            end else if (pwr_good === 1'b1 && state_lost) begin
                restore_upper_state();
                state_lost = 1'b0;
                note("VDD_SW up, partition memory filled at random");
            end
            @(pwr_good);
        end
    end

    // Report each fault once, and count every cycle in which it is seen
    int reported [string];

    function automatic void report_once(string message);
        if (!reported.exists(message)) begin
            reported[message] = 0;
            fail($sformatf("%s, with outputs %s and state %s", message, outputs_held ? "held" : "free",
                           state_lost ? "lost" : "kept"));
        end else begin
            errors++;
        end
        reported[message]++;
    endfunction

    function automatic void report_unknown(string what);
        report_once($sformatf("unknown on %s", what));
    endfunction

    function automatic void check_outputs();
        if ($isunknown({s_axis_tready, rd_req_ready, cmd_ready}))
            report_unknown("s_axis_tready, rd_req_ready or cmd_ready");
        if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tkeep, m_axis_tdest}))
            report_unknown("m_axis_tvalid, m_axis_tlast, m_axis_tkeep or m_axis_tdest");
        if ($isunknown(m_axis_tdata))
            report_unknown("m_axis_tdata");
        if ($isunknown({rsp_valid, rsp_op, rsp_queue, rsp_bytes, rsp_blocks, rsp_error}))
            report_unknown("a response output");
        if ($isunknown({reg_ack, reg_rdata}))
            report_unknown("reg_ack or reg_rdata");
        if ($isunknown(fh_dl_out))
            report_unknown("fh_dl_out");
        if ($isunknown({pwr_sw_en, scan_out[4:0]}))
            report_unknown("pwr_sw_en or scan_out[4:0]");
        if (!loss_window && $isunknown(scan_out[5]))
            report_unknown("scan_out[5]");
    endfunction

    // Look for unknowns on the always-on side in every cycle
    bit watch = 1'b0;

    always @(sample_point) begin
        if (watch) begin
            held_cycles += outputs_held;
            lost_cycles += state_lost;
            if (state_lost && !loss_reset_window && dut.u_upper_bank.rst_n !== 1'b0)
                report_once("partition reset not held while VDD_SW is down");
            if (!loss_window && clamps_unknown()) begin
                string found [$];
                unknown_clamps(found);
                foreach (found[index])
                    report_unknown($sformatf("clamp %s", found[index]));
            end
`ifdef NETLIST
            if (registers_unknown()) begin
                string found [$];
                unknown_registers(found);
                foreach (found[index])
                    report_unknown($sformatf("register %s", found[index]));
            end
`endif
            check_outputs();
        end
    end

    // Lower-bank traffic from a sender, and a reader that reads and acknowledges each SDU in turn
    typedef struct {
        int queue;
        int bytes;
        longint end_cycle;
    } sdu_t;

    sdu_t sent [$];
    bit traffic_on = 1'b0;
    int sdus_read = 0;
    int sdus_during [string];

    task automatic sender();
        int next_queue = 0;
        while (traffic_on) begin
            sdu_t sdu;
            if (sent.size() >= 6) begin
                @(negedge clk_core);
                continue;
            end
            sdu.queue = next_queue;
            sdu.bytes = ($urandom % 4 == 0) ? 64 * (1 + $urandom % 3) : 1 + $urandom % 200;
            next_queue = (next_queue + 1) % TRAFFIC_QUEUES;
            send_sdu(sdu.queue, sdu.bytes, sdu.end_cycle);
            sent.push_back(sdu);
            wait_core($urandom % 6);
        end
    endtask

    // An SDU is visible to a request accepted eight or more cycles after its last beat
    task automatic reader();
        while (traffic_on || sent.size() > 0) begin
            sdu_t sdu;
            if (sent.size() == 0) begin
                @(negedge clk_core);
                continue;
            end
            sdu = sent[0];
            while (cycle < sdu.end_cycle + 10)
                @(negedge clk_core);
            read_back(sdu.queue, sdu.bytes);
            void'(sent.pop_front());
            sdus_read++;
        end
    endtask

    task automatic traffic_start();
        traffic_on = 1'b1;
        fork
            sender();
            reader();
        join_none
    endtask

    task automatic traffic_stop();
        int waited = 0;
        traffic_on = 1'b0;
        while ((sent.size() > 0 || s_axis_tvalid || grants.size() > 0 || cmd_valid) && waited < 20000) begin
            @(negedge clk_core);
            waited++;
        end
        if (sent.size() > 0)
            fail($sformatf("%0d SDUs still unread after the traffic stopped", sent.size()));
        wait_core(30);
    endtask

    // FREE_COUNT leaves out the two blocks that ingress holds for the next SDUs
    task automatic expect_free(int blocks, string when);
        logic [31:0] value;
        reg_read(REG_FREE_COUNT, value);
        note($sformatf("FREE_COUNT %0d %s", value, when));
        if (value !== 32'(blocks))
            fail($sformatf("FREE_COUNT %0d %s, expected %0d", value, when, blocks));
    endtask

    // Fill every block, read all of it back and free it again
    task automatic check_capacity(int blocks, string when);
        longint end_cycle;
        int queues;
        queues = blocks * 64 / CAPACITY_BYTES;
        note($sformatf("filling %0d blocks %s", blocks, when));
        for (int index = 0; index < queues; index++)
            send_sdu(100 + index, CAPACITY_BYTES, end_cycle);
        wait_core(20);
        expect_free(0, $sformatf("with all blocks in use %s", when));
        reg_expect(REG_OVERFLOW_COUNT, 32'h0);
        for (int index = 0; index < queues; index++)
            read_back(100 + index, CAPACITY_BYTES);
        wait_core(30);
        expect_free(blocks - 2, $sformatf("after the blocks were read back %s", when));
    endtask

    // Count the SDUs read back while a sequence runs
    task automatic power_up(string when);
        int waited;
        int read_before;
        note($sformatf("power-up %s", when));
        read_before = sdus_read;
        reg_write(REG_CONTROL, 32'h1);
        wait_status(UPPER_ON, 1'b1, 5000, waited);
        sdus_during[$sformatf("power-up %s", when)] = sdus_read - read_before;
        note($sformatf("UPPER_ON after %0d cycles, %0d SDUs read back meanwhile", waited, sdus_read - read_before));
        $display("FIGURE power_up_cycles %0d", waited);
        if (outputs_held || state_lost)
            fail("the partition is still held unknown with UPPER_ON set");
    endtask

    // Keep blocks in queues across the power-down request. Of 384 blocks taken at least 128 are
    // upper ones, and with the free list's order after a reseed the 128 held are all upper.
    localparam int HELD_FIRST = 116;
    localparam int HELD_QUEUES = 8;

    task automatic hold_blocks();
        longint end_cycle;
        for (int index = 0; index < 16 + HELD_QUEUES; index++)
            send_sdu(100 + index, CAPACITY_BYTES, end_cycle);
        wait_core(20);
        for (int index = 0; index < 16; index++)
            read_back(100 + index, CAPACITY_BYTES);
        wait_core(30);
        expect_free(510 - HELD_QUEUES * CAPACITY_BYTES / 64, "with blocks held across the power-down");
    endtask

    // Hand the held SDUs to the reader, which reads and acknowledges them among the traffic
    task automatic release_held_blocks();
        for (int index = 0; index < HELD_QUEUES; index++) begin
            sdu_t sdu;
            sdu.queue = HELD_FIRST + index;
            sdu.bytes = CAPACITY_BYTES;
            sdu.end_cycle = 0;
            sent.push_back(sdu);
        end
    endtask

    // The power-down can end only once the held blocks are acknowledged
    task automatic power_down(string when);
        int waited;
        int read_before;
        logic [31:0] status;
        note($sformatf("power-down %s", when));
        read_before = sdus_read;
        reg_write(REG_CONTROL, 32'h2);
        wait_core(1000);
        reg_read(REG_STATUS, status);
        if (status[UPPER_ON] !== 1'b0)
            fail($sformatf("STATUS %08h, UPPER_ON still set after the power-down request", status));
        note($sformatf("STATUS %08h 1000 cycles after the request, before the held blocks are freed (%s)", status,
                       status[UPPER_EMPTY] ? "the drain has ended" : "the drain waits"));
        release_held_blocks();
        wait_status(UPPER_EMPTY, 1'b1, 20000, waited);
        waited = 0;
        while (pwr_sw_en !== 1'b0 && waited < 200) begin
            @(negedge clk_core);
            waited++;
        end
        if (pwr_sw_en !== 1'b0)
            fail("pwr_sw_en still high after UPPER_EMPTY");
        sdus_during[$sformatf("power-down %s", when)] = sdus_read - read_before;
        note($sformatf("switch open, %0d SDUs read back during the power-down", sdus_read - read_before));
        reg_expect(REG_STATUS, 32'h0104, 32'h431E);
        if (!outputs_held || !state_lost)
            fail("the partition is not held unknown after the power-down");
    endtask

    // Rewind a queue and return the bytes that it holds. The rewind lets the next
    // acknowledge delete data that was never sent.
    task automatic rewind(int queue, output int bytes);
        int waited = 0;
        int responses_before;
        responses_before = responses;
        bytes = -1;
        @(negedge clk_core);
        cmd_valid = 1'b1;
        cmd_op = 2'(OP_REWIND);
        cmd_queue = 8'(queue);
        cmd_bytes = 16'd0;
        while (cmd_ready !== 1'b1) begin
            @(negedge clk_core);
            if (++waited > 5000) begin
                fail($sformatf("rewind of queue %0d never accepted", queue));
                break;
            end
        end
        @(negedge clk_core);
        cmd_valid = 1'b0;
        waited = 0;
        while (responses == responses_before && waited < 3000) begin
            @(negedge clk_core);
            waited++;
        end
        if (responses == responses_before)
            fail($sformatf("no response to the rewind of queue %0d", queue));
        else if (last_rsp_queue !== 8'(queue) || last_rsp_error !== 1'b0)
            fail($sformatf("rewind of queue %0d answered with queue %0d, error %b", queue,
                           last_rsp_queue, last_rsp_error));
        else
            bytes = last_rsp_bytes;
    endtask

    // Fill every block, fail the rail and recover as software must: power down, rewind and
    // acknowledge every queue without reading it, wait for the drain, then clear SUPPLY_LOST
    int bytes_discarded = 0;

    task automatic lose_supply();
        longint end_cycle;
        int waited;
        int bytes;
        int read_before;

        note("supply loss with every block in use");
        for (int index = 0; index < 32; index++)
            send_sdu(100 + index, CAPACITY_BYTES, end_cycle);
        wait_core(20);
        expect_free(0, "with all blocks in use before the supply loss");

        // the normal sequences so far left SUPPLY_LOST clear
        reg_expect(REG_STATUS, 32'h0002, 32'h4002);

        // the bank stays on and only SUPPLY_LOST reports the loss
        rail_failed = 1'b1;
        loss_window = 1'b1;
        loss_reset_window = 1'b1;
        fork
            begin
                @(posedge isolated);
                loss_window = 1'b0;
                note("isolation on after the supply loss");
            end
            begin
                @(negedge dut.u_upper_bank.rst_n);
                loss_reset_window = 1'b0;
                note("partition reset asserted after the supply loss");
            end
        join_none
        wait_core(20);
        reg_expect(REG_STATUS, 32'h4202, 32'h470A);

        // power down, and free every block without reading it
        read_before = sdus_read;
        reg_write(REG_CONTROL, 32'h2);
        reg_expect(REG_STATUS, 32'h4008, 32'h400E);
        for (int index = 0; index < 32; index++) begin
            rewind(100 + index, bytes);
            if (bytes != CAPACITY_BYTES)
                fail($sformatf("queue %0d holds %0d bytes after the supply loss, %0d sent", 100 + index, bytes,
                               CAPACITY_BYTES));
            acknowledge(100 + index, CAPACITY_BYTES);
            expected_bytes[100 + index].delete();
            bytes_discarded += CAPACITY_BYTES;
        end

        // lower-bank traffic runs while the drain ends
        traffic_start();
        wait_status(UPPER_EMPTY, 1'b1, 20000, waited);
        waited = 0;
        while (pwr_sw_en !== 1'b0 && waited < 200) begin
            @(negedge clk_core);
            waited++;
        end
        if (pwr_sw_en !== 1'b0)
            fail("pwr_sw_en still high after UPPER_EMPTY that followed the supply loss");
        if (loss_window || loss_reset_window)
            fail("isolation or the partition reset not on after the power-down that followed the supply loss");
        reg_expect(REG_STATUS, 32'h4104, 32'h431E);
        reg_write(REG_STATUS, 32'h4000);
        reg_expect(REG_STATUS, 32'h0104, 32'h431E);
        if (!outputs_held || !state_lost)
            fail("the partition is not held unknown after the power-down that followed the supply loss");
        wait_core(300);
        traffic_stop();
        sdus_during["power-down after the supply loss"] = sdus_read - read_before;
        note($sformatf("switch open, %0d SDUs read back during the power-down", sdus_read - read_before));
        expect_free(254, "after the power-down that followed the supply loss");

        // the board restores the rail, and the bank powers up as usual
        rail_failed = 1'b0;
    endtask

    // Register writes from one phase of clk_reg against clk_core
    // A write is raised at the falling edge of clk_reg after the aligned one, and the port takes
    // it at one of the next three rising edges. Where those edges and the aligned one lie 1 ns or
    // more from a rising edge of clk_core, every write crosses in the same number of cycles.
    localparam real EDGE_MARGIN_NS = 1.0;
    localparam real PHASE_WINDOW_NS = 1.3;
    real write_phase = -1.0;
    realtime core_edge_time = 0.0;

    always @(posedge clk_core)
        core_edge_time = $realtime;

    function automatic real core_phase(real offset);
        while (offset >= core_period)
            offset -= core_period;
        while (offset < 0.0)
            offset += core_period;
        return offset;
    endfunction

    function automatic bit phase_clear(real phase);
        real offsets [4];
        offsets = '{0.0, 1.5 * reg_period, 2.5 * reg_period, 3.5 * reg_period};
        foreach (offsets[index]) begin
            real offset;
            offset = core_phase(phase + offsets[index]);
            if (offset < EDGE_MARGIN_NS || offset > core_period - EDGE_MARGIN_NS)
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // Take the first window of clear phases, in steps of 50 ps
    function automatic real pick_write_phase();
        for (int start = 0; start * 0.05 < core_period; start++) begin
            bit clear;
            clear = 1'b1;
            for (int step = 0; step * 0.05 <= PHASE_WINDOW_NS; step++)
                clear &= phase_clear((start + step) * 0.05);
            if (clear)
                return start * 0.05;
        end
        return -1.0;
    endfunction

    task automatic align_write();
        int waited = 0;
        if (write_phase < 0.0)
            write_phase = pick_write_phase();
        if (write_phase < 0.0) begin
            fail("bench: no phase of clk_reg keeps a register write clear of clk_core edges");
            return;
        end
        do begin
            @(negedge clk_reg);
            if (++waited > 200) begin
                fail("bench: clk_reg never came to the phase chosen for register writes");
                break;
            end
        end while (core_phase($realtime - core_edge_time - write_phase) > PHASE_WINDOW_NS);
    endtask

    // SDUs beside a power-down request
    // The cycle in which the request takes effect cannot be seen at the ports. A POWER_UP write from
    // the same phase passes the same handshake, so the first beat of an SDU is swept around the
    // cycle in which that write raises pwr_sw_en. Before each point the lower blocks are cycled
    // behind the upper ones, so that the ingress holds upper blocks at the request. An SDU that took
    // an upper block holds the drain until it is acknowledged, which tells on which side of the
    // request each point fell: U for an upper block, L for lower ones, in lower case where the
    // point had errors.
    localparam int POWER_DOWN_SWEEP = 3;
    localparam int SWEEP_QUEUE = 180;
    localparam int SWEEP_BYTES = 256;
    localparam int SHIFT_QUEUE = 181;
    localparam int DRAIN_WAIT = 800;

    function automatic string from_rise(int offset);
        if (offset == 0)
            return "at the switch's rise";
        if (offset == -1)
            return "1 cycle before the switch's rise";
        if (offset == 1)
            return "1 cycle after the switch's rise";
        if (offset < 0)
            return $sformatf("%0d cycles before the switch's rise", -offset);
        return $sformatf("%0d cycles after the switch's rise", offset);
    endfunction

    // Power up from the chosen phase, and give the cycle, counted from the aligned edge, at whose
    // falling edge pwr_sw_en is first seen high
    task automatic power_up_timed(output int rise_after);
        int waited;
        longint base;
        align_write();
        base = cycle;
        rise_after = -1;
        fork
            reg_write(REG_CONTROL, 32'h1);
            begin
                while (pwr_sw_en !== 1'b1 && cycle < base + 400)
                    @(negedge clk_core);
                if (pwr_sw_en === 1'b1)
                    rise_after = int'(cycle - base);
            end
        join
        wait_status(UPPER_ON, 1'b1, 5000, waited);
        if (outputs_held || state_lost)
            fail("the partition is still held unknown with UPPER_ON set");
    endtask

    // Write POWER_DOWN from the chosen phase while an SDU arrives whose first beat is offered at
    // the falling edge beat_after cycles after the aligned edge
    task automatic power_down_beside_sdu(int beat_after);
        longint base;
        longint end_cycle;
        align_write();
        base = cycle;
        fork
            reg_write(REG_CONTROL, 32'h2);
            begin
                // the sender offers its first beat at the falling edge after the one it starts at
                while (cycle < base + beat_after - 1)
                    @(negedge clk_core);
                send_sdu(SWEEP_QUEUE, SWEEP_BYTES, end_cycle);
            end
        join
    endtask

    task automatic sdu_beside_power_down();
        int waited;
        int rise_after;
        int bytes_held;
        string sides;
        bit seen_upper;
        bit seen_lower;

        // Power down with no block queued, which drains by itself
        note("SDUs beside power-down requests, with upper blocks held ready");
        reg_write(REG_CONTROL, 32'h2);
        wait_status(UPPER_EMPTY, 1'b1, 3000, waited);
        wait_core(30);
        if (pwr_sw_en !== 1'b0)
            fail("pwr_sw_en still high after UPPER_EMPTY before the sweep");
        expect_free(254, "with the bank off before the sweep");

        rise_after = -1;
        seen_upper = 1'b0;
        for (int shift = 0; shift < 2; shift++) begin
            sides = "";
            for (int offset = -POWER_DOWN_SWEEP; offset <= POWER_DOWN_SWEEP; offset++) begin
                int measured;
                int errors_before;
                bit drained;
                longint start;
                longint end_cycle;
                logic [31:0] status;
                logic [31:0] overflows;
                logic [31:0] drops;
                string side;
                string outcome;

                // Power up and take the switch's rise from the first point
                errors_before = errors;
                power_up_timed(measured);
                if (rise_after < 0) begin
                    rise_after = measured;
                    note($sformatf("a POWER_UP write raises pwr_sw_en %0d cycles after the aligned edge", rise_after));
                    if (rise_after <= POWER_DOWN_SWEEP + 1) begin
                        fail("bench: pwr_sw_en rose too early for the sweep to start before it");
                        return;
                    end
                end else if (measured != rise_after) begin
                    fail($sformatf("bench: a POWER_UP write raised pwr_sw_en after %0d cycles, the first after %0d",
                                   measured, rise_after));
                end

                // Cycle the lower blocks behind the upper ones, acknowledged unread
                for (int index = 0; index < 16; index++)
                    send_sdu(100 + index, CAPACITY_BYTES, end_cycle);
                wait_core(20);
                for (int index = 0; index < 16; index++) begin
                    rewind(100 + index, bytes_held);
                    acknowledge(100 + index, CAPACITY_BYTES);
                    expected_bytes[100 + index].delete();
                    bytes_discarded += CAPACITY_BYTES;
                end
                wait_core(30);
                expect_free(510, "with the lower blocks cycled behind the upper ones");

                // Allocation alternates between the rings, so one pass of the sweep finds a lower
                // first spare at the request. The second pass takes one block first, which leaves an
                // upper spare first.
                if (shift == 1) begin
                    send_sdu(SHIFT_QUEUE, 64, end_cycle);
                    wait_core(12);
                    read_back(SHIFT_QUEUE, 64);
                    wait_core(30);
                end

                // Request the power-down beside the SDU
                start = cycle;
                power_down_beside_sdu(rise_after + offset);
                wait_core(12);
                reg_expect(REG_STATUS, 32'h0000, 32'h0002);

                // Wait for the drain, which ends by itself unless the SDU holds an upper block
                drained = 1'b0;
                while (!drained && cycle - start < DRAIN_WAIT) begin
                    reg_read(REG_STATUS, status);
                    drained = status[UPPER_EMPTY] === 1'b1;
                end
                side = drained ? "L" : "U";

                // Read the SDU back and free it, which ends the drain
                read_back(SWEEP_QUEUE, SWEEP_BYTES);
                wait_status(UPPER_EMPTY, 1'b1, 3000, waited);
                waited = 0;
                while (pwr_sw_en !== 1'b0 && waited < 200) begin
                    @(negedge clk_core);
                    waited++;
                end
                if (pwr_sw_en !== 1'b0)
                    fail("pwr_sw_en still high after UPPER_EMPTY beside an SDU");
                reg_expect(REG_STATUS, 32'h0104, 32'h431E);
                if (!outputs_held || !state_lost)
                    fail("the partition is not held unknown after a power-down beside an SDU");

                // Check that no SDU was dropped, and clear what a drop left for the next point
                reg_read(REG_OVERFLOW_COUNT, overflows);
                reg_read(REG_DROP_COUNT, drops);
                if (overflows !== 32'h0 || drops !== 32'h0) begin
                    fail($sformatf("SDU with its first beat offered %s dropped: OVERFLOW_COUNT %0d, DROP_COUNT %0d",
                                   from_rise(offset), overflows, drops));
                    reg_write(REG_OVERFLOW_COUNT, 32'h0);
                    reg_write(REG_DROP_COUNT, 32'h0);
                end
                expected_bytes[SWEEP_QUEUE].delete();
                if (drained)
                    outcome = "lower blocks only";
                else
                    outcome = "an upper block held the drain";
                if (errors != errors_before) begin
                    side = side.tolower();
                    outcome = {outcome, ", with errors"};
                end
                sides = {sides, side};
                note($sformatf("SDU offered %s: %s", from_rise(offset), outcome));
            end

            // Check that upper blocks went to the first SDUs of the pass alone
            seen_lower = 1'b0;
            for (int index = 0; index < sides.len(); index++) begin
                if (sides.getc(index) == "L") begin
                    seen_lower = 1'b1;
                end else if (sides.getc(index) == "U") begin
                    seen_upper = 1'b1;
                    if (seen_lower)
                        fail($sformatf("SDU offered %s got an upper block, after an earlier one got none",
                                       from_rise(index - POWER_DOWN_SWEEP)));
                end
            end
            note($sformatf("sides of the request for SDUs offered from %0d cycles before the switch's rise to %0d after, %s: %s",
                           POWER_DOWN_SWEEP, POWER_DOWN_SWEEP, shift ? "one block taken first" : "as cycled", sides));
            if (!seen_lower)
                fail("bench: every SDU of the sweep got an upper block, so the sweep never passed the request");
        end
        if (!seen_upper)
            fail("bench: no SDU of the sweep got an upper block, so the ingress never held one at the request");
        expect_free(254, "with the bank off after the sweep");
    endtask

    initial begin
        int waited;
        fill_always_on_macros();
        note($sformatf("power cycle, seed %0d, clk_core %0.3f ns", seed, core_period));

        // Reset and learn the isolation register's polarity
        reset_both();
        wait_ready();
        isolation_polarity = isolation_register;
        isolation_known = 1'b1;
        if ($isunknown(isolation_register))
            fail("isolation register unknown after reset");
        reg_expect(REG_ID, ID_VALUE);
        reg_expect(REG_STATUS, 32'h2101, 32'h7FFF);
`ifdef NETLIST
        note($sformatf("watching %0d always-on registers, %0d clamps and every top-level output", ALWAYS_ON_REGISTERS,
                       ALWAYS_ON_CLAMPS));
`else
        note($sformatf("watching %0d clamp outputs and every top-level output", ALWAYS_ON_CLAMPS));
`endif
        watch = 1'b1;

        // Lower-bank traffic with the bank off
        traffic_start();
        wait_core(400);

        // Power-up under traffic, then every block in use
        power_up("under lower-bank traffic");
        wait_core(200);
        traffic_stop();
        expect_free(510, "with the bank on and the traffic read back");
        check_capacity(512, "after the first power-up");

        // Power-down under traffic, with blocks still held in queues, then traffic with the rail off
        hold_blocks();
        traffic_start();
        wait_core(300);
        power_down("under lower-bank traffic");
        wait_core(600);
        traffic_stop();
        expect_free(254, "with the bank off");

        // Power-up again, into a bank whose state was lost
        traffic_start();
        wait_core(200);
        power_up("after the rail was off");
        wait_core(300);
        traffic_stop();
        expect_free(510, "after the second power-up");
        check_capacity(512, "after the second power-up");

        // Lose the rail with the bank on, recover and power up again
        lose_supply();
        traffic_start();
        wait_core(200);
        power_up("after the supply loss");
        wait_core(300);
        traffic_stop();
        expect_free(510, "after the power-up that followed the supply loss");
        check_capacity(512, "after the supply loss");
        reg_expect(REG_STATUS, 32'h0002, 32'h4002);

        // SDUs beside power-down requests, with upper blocks held ready
        sdu_beside_power_down();

        // Counters and totals
        reg_expect(REG_DROP_COUNT, 32'h0);
        reg_expect(REG_OVERFLOW_COUNT, 32'h0);
        reg_expect(REG_ACK_ERROR_COUNT, 32'h0);
        for (int queue = 0; queue < 256; queue++)
            if (expected_bytes[queue].size() > 0)
                fail($sformatf("queue %0d never sent %0d of its bytes", queue, expected_bytes[queue].size()));
        if (bytes_received + bytes_discarded != bytes_sent)
            fail($sformatf("%0d bytes sent, %0d received and %0d discarded unread", bytes_sent, bytes_received,
                           bytes_discarded));
        note($sformatf("%0d SDUs and %0d bytes sent, %0d bytes received intact, %0d discarded, %0d grants", sdus_sent,
                       bytes_sent, bytes_received, bytes_discarded, grants_done));
        note($sformatf("partition outputs held unknown for %0d cycles, state lost for %0d", held_cycles,
                       lost_cycles));
        $display("FIGURE sdus %0d", sdus_sent);
        $display("FIGURE held_cycles %0d", held_cycles);
        $display("FIGURE lost_cycles %0d", lost_cycles);
        if (held_cycles == 0 || lost_cycles == 0)
            fail("the partition was never held unknown while watched");
        foreach (sdus_during[phase])
            if (sdus_during[phase] == 0)
                fail($sformatf("no SDU passed during the %s", phase));
        finish_check();
    end

    initial begin
        #(3.0e6);
        fail("watchdog: the power cycle is still running");
        finish_check();
    end

endmodule
