// Known control outputs after reset

`timescale 1ns/1ps

module reset_x_tb;

    `include "check_harness.svh"

    // Check the control outputs, and the fields that a valid qualifies
    int unknown_cycles = 0;
    int checks = 0;
    bit watch = 1'b0;
    int reported [string];

    function automatic void expect_known(logic condition_unknown, string what, string when);
        checks++;
        if (!condition_unknown)
            return;
        unknown_cycles++;
        if (!reported.exists(what)) begin
            reported[what] = 1;
            fail($sformatf("%s unknown %s", what, when));
        end else begin
            errors++;
        end
    endfunction

    function automatic void check_outputs(string when);
        expect_known($isunknown(s_axis_tready), "s_axis_tready", when);
        expect_known($isunknown(rd_req_ready), "rd_req_ready", when);
        expect_known($isunknown(cmd_ready), "cmd_ready", when);
        expect_known($isunknown(m_axis_tvalid), "m_axis_tvalid", when);
        expect_known($isunknown(rsp_valid), "rsp_valid", when);
        expect_known($isunknown(reg_ack), "reg_ack", when);
        expect_known($isunknown(pwr_sw_en), "pwr_sw_en", when);
        expect_known($isunknown(fh_dl_out), "fh_dl_out", when);
        if (m_axis_tvalid === 1'b1)
            expect_known($isunknown({m_axis_tdata, m_axis_tkeep, m_axis_tdest, m_axis_tlast}), "egress beat", when);
        if (rsp_valid === 1'b1)
            expect_known($isunknown({rsp_op, rsp_queue, rsp_bytes, rsp_blocks, rsp_error}), "response", when);
        if (reg_ack === 1'b1)
            expect_known($isunknown(reg_rdata), "reg_rdata", when);
    endfunction

    always @(sample_point)
        if (watch)
            check_outputs(rst_core_n && rst_reg_n ? "after reset" : "during reset");

    always @(negedge clk_reg)
        if (watch)
            check_outputs(rst_core_n && rst_reg_n ? "after reset, at clk_reg" : "during reset, at clk_reg");

    // A reset takes effect as soon as it is asserted, before any clock edge
    task automatic assert_reset(bit core, bit register, string what);
        note($sformatf("%s reset of %0.0f ns", what, RESET_NS));
        if (core)
            rst_core_n = 1'b0;
        if (register)
            rst_reg_n = 1'b0;
        #1;
        check_outputs($sformatf("1 ns into the %s reset", what));
        watch = 1'b1;
        #(RESET_NS - 1.0);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
    endtask

    task automatic short_transfer(int queue, int bytes);
        longint end_cycle;
        send_sdu(queue, bytes, end_cycle);
        wait_core(10);
        read_back(queue, bytes);
    endtask

    initial begin
        longint end_cycle;
        note($sformatf("reset from an unknown state, clk_core %0.3f ns", core_period));

        // Both resets together from power-up
        assert_reset(1'b1, 1'b1, "first");
        wait_ready();
        reg_expect(REG_ID, ID_VALUE);
        reg_expect(REG_STATUS, 32'h2101, 32'h3FFF);
        short_transfer(3, 100);

        // Core reset alone, in the middle of an SDU, which is then abandoned
        fork
            send_sdu(5, 400, end_cycle);
        join_none
        wait_core(8);
        disable fork;
        s_axis_tvalid = 1'b0;
        expected_bytes[5].delete();
        assert_reset(1'b1, 1'b0, "core");
        wait_ready();
        reg_expect(REG_STATUS, 32'h2101, 32'h3FFF);
        short_transfer(6, 70);

        // Register-port reset alone
        assert_reset(1'b0, 1'b1, "register-port");
        wait_core(20);
        reg_expect(REG_ID, ID_VALUE);
        short_transfer(7, 33);

        $display("FIGURE output_checks %0d", checks);
        $display("FIGURE unknown_samples %0d", unknown_cycles);
        if (checks == 0)
            fail("no output was checked");
        finish_check();
    end

    initial begin
        #(1.0e6);
        fail("watchdog: the reset check is still running");
        finish_check();
    end

endmodule
