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

    // SRAM BIST pins, seen by the monitor bound into every macro
    always_comb
        macro_bist_checks::armed = rst_core_n === 1'b1 && scan_en === 1'b0;

    int pin_macros = 0;
    int pin_changes = 0;
    int least_before = macro_bist_checks::NONE;
    int least_after = macro_bist_checks::NONE;

    function automatic bit contains(string text, string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    // Number of a macro in BIST_RESULT from its path in the RTL or a netlist, or -1
    function automatic int macro_number(string path);
        int slice;
        slice = -1;
        for (int i = 0; i + 7 < path.len(); i++)
            if (path.substr(i, i + 6) == "u_slice")
                slice = path.getc(i + 7) - "0";
        if (contains(path, "u_lower_bank") && slice >= 0 && slice < 4)
            return slice;
        if (contains(path, "u_upper_bank") && slice >= 0 && slice < 4)
            return 4 + slice;
        if (contains(path, "u_pointers"))
            return 8;
        if (contains(path, "u_counts"))
            return 9;
        if (contains(path, "u_next"))
            return 10;
        if (contains(path, "u_free_list"))
            return 11;
        return -1;
    endfunction

    function automatic void report_guard_violations();
        while (macro_bist_checks::messages.size() > 0)
            fail(macro_bist_checks::messages.pop_front());
        if (macro_bist_checks::violations > macro_bist_checks::MESSAGE_LIMIT)
            fail($sformatf("%0d memory enable guard violations in all, only the first %0d shown",
                macro_bist_checks::violations, macro_bist_checks::MESSAGE_LIMIT));
        macro_bist_checks::violations = 0;
    endfunction

    // Check that every macro reported as run had both BIST_EN pins high and
    // that each pin rose and fell
    function automatic void check_bist_pins(logic [31:0] result, string when);
        string path;
        int number;
        int reported;
        int with_pins;
        logic [11:0] found;

        reported = 0;
        with_pins = 0;
        found = '0;
        if (macro_bist_checks::instances.size() != 12)
            fail($sformatf("%0d SRAM macros carry the BIST pin monitor, expected 12",
                macro_bist_checks::instances.size()));
        foreach (macro_bist_checks::instances[i]) begin
            path = macro_bist_checks::instances[i];
            number = macro_number(path);
            if (number < 0 || found[number]) begin
                fail($sformatf("SRAM macro %s has no place of its own in BIST_RESULT", path));
                continue;
            end
            found[number] = 1'b1;
            if (result[2*number +: 2] === 2'd0)
                continue;
            reported++;
            if (!macro_bist_checks::a_seen[path] || !macro_bist_checks::b_seen[path])
                fail($sformatf("macro %0d (%s) is reported as run in BIST_RESULT %08h, but its %s stayed low",
                    number, path, result,
                    macro_bist_checks::a_seen[path] ? "B_BIST_EN" : macro_bist_checks::b_seen[path] ? "A_BIST_EN"
                    : "A_BIST_EN and B_BIST_EN"));
            else if (macro_bist_checks::changes_of[path] < 2)
                fail($sformatf("macro %0d (%s) had its BIST_EN pins high, but only %0d change(s) of them were seen",
                    number, path, macro_bist_checks::changes_of[path]));
            else
                with_pins++;
        end
        note($sformatf("BIST pins %s: %0d of %0d macros reported as run had A_BIST_EN and B_BIST_EN high",
            when, with_pins, reported));
        note($sformatf("BIST pins %s: %0d BIST_EN changes, memory enables low on at least %0d edges before and %0d after each",
            when, macro_bist_checks::changes, macro_bist_checks::least_before, macro_bist_checks::least_after));
        if (macro_bist_checks::changes == 0)
            fail($sformatf("no BIST_EN change seen at the macros %s", when));
        report_guard_violations();

        pin_macros += with_pins;
        pin_changes += macro_bist_checks::changes;
        if (macro_bist_checks::least_before < least_before)
            least_before = macro_bist_checks::least_before;
        if (macro_bist_checks::least_after < least_after)
            least_after = macro_bist_checks::least_after;
    endfunction

    // Start BIST, wait for its end and read its result back
    task automatic run_bist(logic [31:0] expected, string when);
        logic [31:0] status;
        logic [31:0] result;
        logic [31:0] length;
        longint start;
        int waited;
        longint measured;

        note($sformatf("BIST %s", when));
        macro_bist_checks::clear_records();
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
        check_bist_pins(result, when);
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

        // Guard edges after the runs too, and the pin figures of both runs
        report_guard_violations();
        $display("FIGURE bist_pin_macros %0d", pin_macros);
        $display("FIGURE bist_enable_changes %0d", pin_changes);
        $display("FIGURE bist_guard_edges_before %0d", least_before);
        $display("FIGURE bist_guard_edges_after %0d", least_after);
        finish_check();
    end

    initial begin
        #(2.0e6);
        fail("watchdog: BIST is still running");
        finish_check();
    end

endmodule
