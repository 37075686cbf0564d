// Memory BIST through the register port

`timescale 1ns/1ps

module bist_netlist_tb;

    `include "check_harness.svh"

    localparam logic [31:0] PASS_LOWER = 32'h0055_0055;
    localparam logic [31:0] PASS_ALL = 32'h0055_5555;
    localparam int SPECIFIED_CYCLES = 11000;
    localparam int REQUIRED_CYCLES = 20000;

    localparam string MACRO_NAMES [12] = '{
        "lower slice 0", "lower slice 1", "lower slice 2", "lower slice 3",
        "upper slice 0", "upper slice 1", "upper slice 2", "upper slice 3",
        "queue pointer table", "queue count table", "next-pointer table", "free list"};

    // Start BIST, wait for its end and read its result back
    task automatic run_bist(logic [31:0] expected, string when);
        logic [31:0] status;
        logic [31:0] result;
        logic [31:0] length;
        longint start;
        int waited;
        longint measured;

        note($sformatf("BIST %s", when));
        start = cycle;
        reg_write(REG_CONTROL, 32'h4);
        reg_read(REG_STATUS, status);
        if (status[BIST_BUSY] !== 1'b1 || status[READY] !== 1'b0)
            fail($sformatf("STATUS %08h just after BIST_START", status));
        wait_status(BIST_BUSY, 1'b0, 2 * REQUIRED_CYCLES, waited);
        measured = cycle - start;
        wait_status(READY, 1'b1, 2000, waited);

        reg_read(REG_BIST_RESULT, result);
        reg_read(REG_BIST_CYCLES, length);
        reg_read(REG_STATUS, status);
        note($sformatf("BIST_RESULT %08h, BIST_CYCLES %0d, STATUS %08h, %0d cycles from the start write to BIST_BUSY low",
                       result, length, status, measured));
        for (int macro = 0; macro < 12; macro++)
            note($sformatf("  macro %0d, %s: %s", macro, MACRO_NAMES[macro],
                           result[2*macro +: 2] === 2'd1 ? "pass" : result[2*macro +: 2] === 2'd0 ? "not run" :
                           result[2*macro +: 2] === 2'd2 ? "FAIL" : "unreadable"));
        $display("FIGURE bist_cycles %0d", length);
        $display("FIGURE bist_measured_cycles %0d", measured);

        if (result !== expected)
            fail($sformatf("BIST_RESULT %08h %s, expected %08h", result, when, expected));
        if (status[BIST_DONE] !== 1'b1 || status[BIST_FAIL] !== 1'b0 || status[BIST_BUSY] !== 1'b0)
            fail($sformatf("STATUS %08h after BIST %s", status, when));
        if ($isunknown(length) || length == 0 || length > SPECIFIED_CYCLES)
            fail($sformatf("BIST_CYCLES %0d, at most %0d specified", length, SPECIFIED_CYCLES));
        if (measured >= REQUIRED_CYCLES)
            fail($sformatf("BIST took %0d cycles from its start write, %0d allowed", measured, REQUIRED_CYCLES));
    endtask

    initial begin
        int waited;
        longint end_cycle;
        note($sformatf("memory BIST, clk_core %0.3f ns", core_period));
        reset_both();
        wait_ready();
        reg_expect(REG_STATUS, 32'h2101, 32'h3FFF);

        // With the bank off only the eight always-on macros run
        run_bist(PASS_LOWER, "with the upper bank off");

        // With the bank on all twelve run, and the free list then holds every block
        reg_write(REG_CONTROL, 32'h1);
        wait_status(UPPER_ON, 1'b1, 5000, waited);
        run_bist(PASS_ALL, "with the upper bank on");
        reg_expect(REG_FREE_COUNT, 32'd510);

        // The data path works after the test
        send_sdu(9, 300, end_cycle);
        wait_core(10);
        read_back(9, 300);
        finish_check();
    end

    initial begin
        #(2.0e6);
        fail("watchdog: BIST is still running");
        finish_check();
    end

endmodule
