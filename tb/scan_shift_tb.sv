// Scan shift test

`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam int EXTRA_BITS = 128;

    real period = 50.0;
    logic clk_core = 1'b0;
    logic clk_reg = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_reg_n = 1'b0;

    logic [127:0] s_axis_tdata = '0;
    logic [15:0] s_axis_tkeep = '0;
    logic [7:0] s_axis_tdest = '0;
    logic s_axis_tlast = 1'b0;
    logic s_axis_tvalid = 1'b0;
    logic s_axis_tready;
    logic [159:0] fh_dl_in = '0;
    logic [159:0] fh_dl_out;
    logic rd_req_valid = 1'b0;
    logic rd_req_ready;
    logic [7:0] rd_req_queue = '0;
    logic [15:0] rd_req_bytes = '0;
    logic [127:0] m_axis_tdata;
    logic [15:0] m_axis_tkeep;
    logic [7:0] m_axis_tdest;
    logic m_axis_tlast;
    logic m_axis_tvalid;
    logic m_axis_tready = 1'b1;
    logic cmd_valid = 1'b0;
    logic cmd_ready;
    logic [1:0] cmd_op = '0;
    logic [7:0] cmd_queue = '0;
    logic [15:0] cmd_bytes = '0;
    logic rsp_valid;
    logic [1:0] rsp_op;
    logic [7:0] rsp_queue;
    logic [15:0] rsp_bytes;
    logic [9:0] rsp_blocks;
    logic rsp_error;
    logic reg_req = 1'b0;
    logic reg_we = 1'b0;
    logic [7:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic reg_ack;
    logic [31:0] reg_rdata;
    logic pwr_sw_en;
    logic pwr_good = 1'b0;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [5:0] scan_in = '0;
    logic [5:0] scan_out;

    txb dut (.*);

    int errors = 0;
    int seed = 1;
    int unsigned random_state;

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // Shift both clocks together, as the shift mode times them
    initial begin
        string text;
        if ($value$plusargs("period_ns=%s", text))
            period = text.atoreal();
        forever begin
            #(period / 2.0);
            clk_core = ~clk_core;
            clk_reg = clk_core;
        end
    end

    // Raise pwr_good 20 cycles after the switch closes
    int switch_cycles = 0;

    always @(negedge clk_core) begin
        switch_cycles <= pwr_sw_en === 1'b1 ? switch_cycles + 1 : 0;
        pwr_good <= pwr_sw_en === 1'b1 && switch_cycles >= 20;
    end

    int longest;
    int shifts;
    bit pattern [CHAIN_COUNT][$];
    int checked [CHAIN_COUNT];
    int mismatches [CHAIN_COUNT];

    initial begin
        int waited;
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
        $display("scan shift at %0.1f ns, seed %0d", period, seed);

        // Enter test mode under reset and wait for the rail
        test_mode = 1'b1;
        #(4 * period);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        waited = 0;
        while (!pwr_good && waited < 200) begin
            @(negedge clk_core);
            waited++;
        end
        if (!pwr_good) begin
            $display("ERROR: pwr_good never rose, pwr_sw_en is %b under test_mode", pwr_sw_en);
            errors++;
        end
        repeat (4) @(negedge clk_core);
        scan_en = 1'b1;
        repeat (2) @(negedge clk_core);

        // Draw a pattern a little longer than the longest chain
        longest = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            $display("chain %0d: %0d flops on %s", chain, CHAIN_LENGTH[chain], CHAIN_CLOCK[chain]);
            if (CHAIN_LENGTH[chain] > longest)
                longest = CHAIN_LENGTH[chain];
        end
        shifts = longest + EXTRA_BITS;
        for (int chain = 0; chain < CHAIN_COUNT; chain++)
            for (int bit_index = 0; bit_index < shifts; bit_index++)
                pattern[chain].push_back(random32() & 1);

        // Shift, comparing each output with the bit shifted in one chain length earlier
        for (int shift = 0; shift <= shifts; shift++) begin
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                if (shift >= CHAIN_LENGTH[chain]) begin
                    logic expected;
                    expected = pattern[chain][shift - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] < 5)
                            $display("ERROR: chain %0d shift %0d: scan_out %b, expected %b", chain, shift,
                                     scan_out[chain], expected);
                        mismatches[chain]++;
                    end
                end
                if (shift < shifts)
                    scan_in[chain] = pattern[chain][shift];
            end
            if (shift % 500 == 0)
                $display("shift %0d of %0d", shift, shifts);
            @(negedge clk_core);
        end

        // Report each chain
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            $display("chain %0d: %0d bits out, %0d wrong", chain, checked[chain], mismatches[chain]);
            $display("FIGURE chain%0d_bits %0d", chain, checked[chain]);
            errors += mismatches[chain];
            if (checked[chain] < EXTRA_BITS) begin
                $display("ERROR: chain %0d checked %0d bits only", chain, checked[chain]);
                errors++;
            end
        end
        $display("FIGURE shift_cycles %0d", shifts);
        if (errors == 0)
            $display("CHECK PASS");
        else
            $display("CHECK FAIL");
        $finish;
    end

endmodule
