// Upper bank testbench

`timescale 1ns/1ps

module upper_bank_tb;

    // read data leaves the read-data register two edges after the read-address register
    localparam int READ_EDGES = 3;

    real period = 9.71;
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic scan_in = 1'b0;
    logic scan_out;
    logic bist_enable = 1'b0;
    logic write_enable = 1'b0;
    logic [9:0] write_address = '0;
    logic [127:0] write_data = '0;
    logic read_enable = 1'b0;
    logic [9:0] read_address = '0;
    logic [127:0] read_data;

    upper_bank dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .bist_enable   (bist_enable),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    string test_name = "workload";
    int seed = 1;
    int errors = 0;
    longint cycle = 0;
    int unsigned random_state = 32'h1357_9BDF;

    function automatic void fail(string message);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, message);
    endfunction

    function automatic int unsigned rand32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic logic [127:0] random_word();
        return {rand32(), rand32(), rand32(), rand32()};
    endfunction

    initial begin
        string text;
        if ($value$plusargs("test=%s", text))
            test_name = text;
        if ($value$plusargs("seed=%d", seed))
            random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
        if ($value$plusargs("period_ns=%s", text))
            period = text.atoreal();
        forever begin
            #(period / 2.0);
            clk = ~clk;
        end
    end

    // ---------------------------------------------------------------
    // reference memory and read check
    // ---------------------------------------------------------------

    logic [127:0] memory [0:1023];
    bit written [0:1023];
    longint last_write [0:1023];

    typedef struct {
        longint due;
        logic [127:0] data;
        bit known;
    } read_t;

    read_t reads_in_flight [$];
    logic [127:0] expected_data;
    bit expected_known = 1'b0;
    bit expect_cleared = 1'b0;
    int reads_checked = 0;
    int writes_done = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        // A reset clears the read-data register, and read_data stays zero until the
        // first read after it. Otherwise the bank would hand unknown data to the clamps
        // when its isolation is removed after power-up.
        if (!rst_n) begin
            reads_in_flight.delete();
            expected_known = 1'b0;
            expect_cleared = 1'b1;
            if (cycle > 1 && read_data !== '0)
                fail($sformatf("read_data %h during reset", read_data));
        end else begin
            // the result of a read captured three edges ago becomes visible now
            if (reads_in_flight.size() > 0 && reads_in_flight[0].due == cycle) begin
                read_t done;
                done = reads_in_flight.pop_front();
                expected_data = done.data;
                expected_known = done.known;
                expect_cleared = 1'b0;
                if (done.known)
                    reads_checked++;
            end
            if (expected_known && read_data !== expected_data)
                fail($sformatf("read_data %h, expected %h", read_data, expected_data));
            if (expect_cleared && read_data !== '0)
                fail($sformatf("read_data %h after a reset with no read since", read_data));

            if (read_enable) begin
                read_t entry;
                entry.due = cycle + READ_EDGES;
                entry.data = memory[read_address];
                entry.known = written[read_address];
                if (written[read_address] && last_write[read_address] >= cycle)
                    entry.known = 1'b0;
                reads_in_flight.push_back(entry);
            end
            if (write_enable) begin
                memory[write_address] = write_data;
                written[write_address] = 1'b1;
                last_write[write_address] = cycle;
                writes_done++;
            end
        end
    end

    // ---------------------------------------------------------------
    // drivers, called and returning at a falling edge
    // ---------------------------------------------------------------

    task automatic idle(int count = 1);
        write_enable = 1'b0;
        read_enable = 1'b0;
        repeat (count) @(negedge clk);
    endtask

    // one cycle with an optional write and an optional read
    task automatic step(bit write, logic [9:0] waddress, logic [127:0] wdata, bit read, logic [9:0] raddress);
        write_enable = write;
        write_address = waddress;
        write_data = wdata;
        read_enable = read;
        read_address = raddress;
        @(negedge clk);
    endtask

    task automatic start_up();
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
    endtask

    // a read address that was not written in the last cycles, so no read meets a write
    function automatic logic [9:0] settled_address();
        logic [9:0] address;
        for (int tries = 0; tries < 20; tries++) begin
            address = 10'(rand32());
            if (written[address] && cycle - last_write[address] > 3)
                return address;
        end
        return address;
    endfunction

    // ---------------------------------------------------------------
    // tests
    // ---------------------------------------------------------------

    task automatic test_workload();
        $display("workload: one write and one read of all four macros every cycle");
        start_up();

        // fill every word while reading back the filled part
        for (int address = 0; address < 1024; address++)
            step(1'b1, 10'(address), random_word(), address > 8, 10'(rand32() % (address > 8 ? address - 4 : 1)));

        // full rate at random addresses with random data
        $display("FIGURE steady_start_ns %0d", longint'($realtime));
        for (int i = 0; i < 4000; i++)
            step(1'b1, 10'(rand32()), random_word(), 1'b1, settled_address());
        $display("FIGURE steady_end_ns %0d", longint'($realtime));
        idle(8);
    endtask

    task automatic check_all_words(string what);
        for (int address = 0; address < 1024; address++)
            step(1'b0, 10'h0, '0, 1'b1, 10'(address));
        idle(6);
        $display("%s: %0d reads checked", what, reads_checked);
    endtask

    task automatic test_data();
        logic [127:0] pattern;

        $display("data: patterns over every word, read after write and hold");
        start_up();

        // walking ones over the 128 bits, one pattern per word
        for (int address = 0; address < 1024; address++) begin
            pattern = 128'h1 << (address % 128);
            if (address >= 512)
                pattern = ~pattern;
            step(1'b1, 10'(address), pattern, 1'b0, 10'h0);
        end
        idle(3);
        check_all_words("walking ones");

        // address in every slice, so a swapped slice or address bit shows
        for (int address = 0; address < 1024; address++)
            step(1'b1, 10'(address), {4{22'(address * 4099), 10'(address)}} ^ {32'h0, 32'h1111_1111, 32'h2222_2222, 32'h3333_3333},
                 1'b0, 10'h0);
        idle(3);
        check_all_words("address data");

        // a read in the cycle after a write to the same word returns the new data
        for (int i = 0; i < 200; i++) begin
            logic [9:0] address;
            address = 10'(rand32());
            step(1'b1, address, random_word(), 1'b0, 10'h0);
            step(1'b0, 10'h0, '0, 1'b1, address);
            if (i % 3 == 0)
                idle(i % 5);
        end
        idle(6);

        // read data holds while no read is made
        step(1'b0, 10'h0, '0, 1'b1, 10'd77);
        idle(40);

        // no write or read happens while the reset is asserted, and the read data is
        // cleared, with both enables held high until the reset ends
        step(1'b0, 10'h0, '0, 1'b1, 10'd301);
        idle(4);
        pattern = memory[10'd300];
        rst_n = 1'b0;
        write_enable = 1'b1;
        write_address = 10'd300;
        write_data = ~pattern;
        read_enable = 1'b1;
        read_address = 10'd302;
        repeat (3) @(negedge clk);
        write_enable = 1'b0;
        read_enable = 1'b0;
        rst_n = 1'b1;
        idle(8);
        step(1'b0, 10'h0, '0, 1'b1, 10'd300);
        idle(6);
        check_all_words("after a reset with both enables high");
    endtask

    task automatic test_bist_port();
        $display("bist_port: the same accesses through the BIST pins");
        start_up();
        for (int address = 0; address < 1024; address++)
            step(1'b1, 10'(address), random_word(), 1'b0, 10'h0);
        idle(3);

        // the macros want their enables low around a BIST_EN change
        bist_enable = 1'b1;
        idle(3);
        check_all_words("through the BIST pins");
        for (int i = 0; i < 1500; i++)
            step(1'b1, 10'(rand32()), random_word(), 1'b1, settled_address());
        idle(6);
        bist_enable = 1'b0;
        idle(3);
        check_all_words("back on the functional pins");
    endtask

    initial begin
        #(2.0e6);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        for (int address = 0; address < 1024; address++) begin
            written[address] = 1'b0;
            last_write[address] = -10;
        end
        #1;
        case (test_name)
            "workload": test_workload();
            "data": test_data();
            "bist_port": test_bist_port();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        // Check only that the scan output is known, since the netlist drives it from its chain
        if ($isunknown(scan_out))
            fail("scan_out is unknown");
        $display("FIGURE cycles %0d", cycle);
        $display("%0d writes, %0d reads checked, %0d errors", writes_done, reads_checked, errors);
        if (reads_checked < 1000)
            fail("too few reads checked");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
