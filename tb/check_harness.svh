// Netlist check harness

    localparam logic [7:0] REG_ID = 8'h00;
    localparam logic [7:0] REG_CONTROL = 8'h01;
    localparam logic [7:0] REG_STATUS = 8'h02;
    localparam logic [7:0] REG_BIST_RESULT = 8'h03;
    localparam logic [7:0] REG_FREE_COUNT = 8'h04;
    localparam logic [7:0] REG_DROP_COUNT = 8'h05;
    localparam logic [7:0] REG_OVERFLOW_COUNT = 8'h06;
    localparam logic [7:0] REG_ACK_ERROR_COUNT = 8'h07;
    localparam logic [7:0] REG_BIST_CYCLES = 8'h0A;

    localparam int READY = 0;
    localparam int UPPER_ON = 1;
    localparam int UPPER_EMPTY = 2;
    localparam int POWER_BUSY = 3;
    localparam int BIST_BUSY = 5;
    localparam int BIST_DONE = 6;
    localparam int BIST_FAIL = 7;
    localparam int ISOLATED = 8;

    localparam logic [31:0] ID_VALUE = 32'h54584206;
    localparam int OP_ACK = 0;
    localparam int OP_REWIND = 1;
    localparam real RESET_NS = 160.0;

    // Ports
    real core_period = 9.71;
    real reg_period = 40.0;
    logic clk_core = 1'b0;
    logic clk_reg = 1'b0;
    logic rst_core_n;
    logic rst_reg_n;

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

    // Messages
    int errors = 0;
    longint cycle = 0;
    int seed = 1;

    function automatic void fail(string message);
        errors++;
        if (errors <= 40)
            $display("ERROR at cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    endfunction

    function automatic void note(string message);
        $display("[%0d] %s", cycle, message);
    endfunction

    // Close the run with its verdict, or at the first error under +stop_on_error
    task automatic finish_check();
        $display("FIGURE cycles %0d", cycle);
        note($sformatf("%0d errors", errors));
        if (errors == 0)
            $display("CHECK PASS");
        else
            $display("CHECK FAIL");
        $finish;
    endtask

    // Plusargs and clocks
    initial begin
        string text;
        if ($value$plusargs("period_ns=%s", text))
            core_period = text.atoreal();
        void'($value$plusargs("seed=%d", seed));
        fork
            forever begin
                #(core_period / 2.0);
                clk_core = ~clk_core;
            end
            begin
                #3.3;
                forever begin
                    #(reg_period / 2.0);
                    clk_reg = ~clk_reg;
                end
            end
        join_none
    end

    always @(posedge clk_core)
        cycle <= cycle + 1;

    initial begin
        if ($test$plusargs("stop_on_error")) begin
            wait (errors > 0);
            #1;
            note("stopping at the first error");
            finish_check();
        end
    end

    // Board load switch
    // pwr_good rises a while after pwr_sw_en and falls with it, as the rail collapses, or at
    // once when the rail fails.
    int board_delay = 100;
    int switch_cycles = 0;
    bit rail_failed = 1'b0;

    always @(negedge clk_core) begin
        switch_cycles <= pwr_sw_en === 1'b1 ? switch_cycles + 1 : 0;
        pwr_good <= pwr_sw_en === 1'b1 && switch_cycles >= board_delay && !rail_failed;
    end

    // Resets
    task automatic reset_both(real length = RESET_NS);
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        #(length);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
    endtask

    task automatic wait_core(int count);
        repeat (count) @(negedge clk_core);
    endtask

    task automatic wait_ready(int limit = 3000);
        int waited = 0;
        while (s_axis_tready !== 1'b1 || rd_req_ready !== 1'b1 || cmd_ready !== 1'b1) begin
            @(negedge clk_core);
            if (++waited > limit) begin
                fail("data ports never became ready");
                break;
            end
        end
    endtask

    // Register port, called and returning at a falling edge of clk_reg
    // Outputs are read at falling edges, so that a netlist's zero-delay outputs never race the sample.
    task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
        int waited = 0;
        @(negedge clk_reg);
        reg_req = 1'b1;
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        read_data = '0;
        do begin
            @(negedge clk_reg);
            if (++waited > 600) begin
                fail($sformatf("no reg_ack for register %02h", address));
                break;
            end
        end while (reg_ack !== 1'b1);
        read_data = reg_rdata;
        reg_req = 1'b0;
        @(negedge clk_reg);
    endtask

    task automatic reg_write(logic [7:0] address, logic [31:0] data);
        logic [31:0] ignored;
        reg_access(1'b1, address, data, ignored);
    endtask

    task automatic reg_read(logic [7:0] address, output logic [31:0] data);
        reg_access(1'b0, address, 32'h0, data);
    endtask

    task automatic reg_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] value;
        reg_read(address, value);
        if ((value & mask) !== (expected & mask))
            fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, value, expected, mask));
    endtask

    // Poll STATUS until a bit reaches a value, and give the cycles waited or -1
    task automatic wait_status(int bit_number, bit value, int limit_cycles, output int waited);
        logic [31:0] status;
        longint start;
        start = cycle;
        waited = -1;
        forever begin
            reg_read(REG_STATUS, status);
            if (status[bit_number] === value) begin
                waited = int'(cycle - start);
                break;
            end
            if (cycle - start > limit_cycles) begin
                fail($sformatf("STATUS bit %0d never became %0d (STATUS %08h)", bit_number, value, status));
                break;
            end
        end
    endtask

    // Ingress, with every byte sent kept for its queue
    byte unsigned expected_bytes [256][$];
    int sdus_sent = 0;
    int bytes_sent = 0;

    // Each driver starts and ends at a falling edge of clk_core
    task automatic send_sdu(int queue, int length, output longint end_cycle);
        int beats;
        beats = (length + 15) / 16;
        @(negedge clk_core);
        for (int beat = 0; beat < beats; beat++) begin
            int valid;
            int waited = 0;
            valid = (beat == beats - 1) ? length - 16 * beat : 16;
            s_axis_tvalid = 1'b1;
            s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
            s_axis_tdest = 8'(queue);
            s_axis_tkeep = 16'((17'd1 << valid) - 17'd1);
            s_axis_tlast = beat == beats - 1;
            while (s_axis_tready !== 1'b1) begin
                @(negedge clk_core);
                if (++waited > 5000) begin
                    fail($sformatf("ingress beat for queue %0d never taken", queue));
                    break;
                end
            end
            for (int lane = 0; lane < valid; lane++)
                expected_bytes[queue].push_back(s_axis_tdata[lane*8 +: 8]);
            @(negedge clk_core);
        end
        s_axis_tvalid = 1'b0;
        end_cycle = cycle;
        sdus_sent++;
        bytes_sent += length;
    endtask

    // Requests and grants, checked byte by byte against what was sent
    typedef struct {
        int queue;
        int bytes;
    } grant_t;

    grant_t grants [$];
    int grant_received = 0;
    int grants_done = 0;
    int bytes_received = 0;

    // Sample a quarter period after the falling edge, between the drivers and the next rising edge
    event sample_point;

    always begin
        @(negedge clk_core);
        #(core_period / 4.0);
        -> sample_point;
    end

    always @(sample_point) begin
        if (rst_core_n === 1'b1 && rd_req_valid && rd_req_ready === 1'b1) begin
            grant_t grant;
            grant.queue = rd_req_queue;
            grant.bytes = rd_req_bytes;
            grants.push_back(grant);
        end
        if (rst_core_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready) begin
            int valid;
            valid = 0;
            while (valid < 16 && m_axis_tkeep[valid] === 1'b1)
                valid++;
            if (m_axis_tkeep !== 16'((17'd1 << valid) - 17'd1))
                fail($sformatf("m_axis_tkeep %h is not a run of low lanes", m_axis_tkeep));
            if (grants.size() == 0) begin
                fail("egress beat with no request");
            end else begin
                int queue;
                queue = grants[0].queue;
                if (m_axis_tdest !== 8'(queue))
                    fail($sformatf("m_axis_tdest %h, expected %02h", m_axis_tdest, queue));
                for (int lane = 0; lane < valid; lane++) begin
                    if (expected_bytes[queue].size() == 0) begin
                        fail($sformatf("queue %0d sends more bytes than it was given", queue));
                        break;
                    end
                    if (m_axis_tdata[lane*8 +: 8] !== expected_bytes[queue][0])
                        fail($sformatf("queue %0d byte %0d of its grant is %h, expected %h", queue,
                                       grant_received + lane, m_axis_tdata[lane*8 +: 8], expected_bytes[queue][0]));
                    void'(expected_bytes[queue].pop_front());
                end
                grant_received += valid;
                bytes_received += valid;
                if (m_axis_tlast === 1'b1) begin
                    if (grant_received != grants[0].bytes)
                        fail($sformatf("grant of queue %0d carried %0d bytes, %0d asked", queue, grant_received,
                                       grants[0].bytes));
                    void'(grants.pop_front());
                    grant_received = 0;
                    grants_done++;
                end
            end
        end
    end

    task automatic request(int queue, int bytes);
        int waited = 0;
        @(negedge clk_core);
        rd_req_valid = 1'b1;
        rd_req_queue = 8'(queue);
        rd_req_bytes = 16'(bytes);
        while (rd_req_ready !== 1'b1) begin
            @(negedge clk_core);
            if (++waited > 5000) begin
                fail($sformatf("read request for queue %0d never accepted", queue));
                break;
            end
        end
        @(negedge clk_core);
        rd_req_valid = 1'b0;
    endtask

    task automatic wait_grants(int limit = 20000);
        int waited = 0;
        while (grants.size() > 0) begin
            @(negedge clk_core);
            if (++waited > limit) begin
                fail($sformatf("%0d grants never came", grants.size()));
                break;
            end
        end
    endtask

    // Commands, each waiting for its response
    logic [1:0] last_rsp_op;
    logic [7:0] last_rsp_queue;
    logic [15:0] last_rsp_bytes;
    logic last_rsp_error;
    int responses = 0;

    always @(sample_point) begin
        if (rst_core_n === 1'b1 && rsp_valid === 1'b1) begin
            last_rsp_op = rsp_op;
            last_rsp_queue = rsp_queue;
            last_rsp_bytes = rsp_bytes;
            last_rsp_error = rsp_error;
            responses++;
        end
    end

    task automatic acknowledge(int queue, int bytes);
        int waited = 0;
        int responses_before;
        responses_before = responses;
        @(negedge clk_core);
        cmd_valid = 1'b1;
        cmd_op = 2'(OP_ACK);
        cmd_queue = 8'(queue);
        cmd_bytes = 16'(bytes);
        while (cmd_ready !== 1'b1) begin
            @(negedge clk_core);
            if (++waited > 5000) begin
                fail($sformatf("acknowledge of queue %0d never accepted", queue));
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
            fail($sformatf("no response to the acknowledge of queue %0d", queue));
        else if (last_rsp_queue !== 8'(queue) || last_rsp_bytes !== 16'(bytes) || last_rsp_error !== 1'b0)
            fail($sformatf("acknowledge of %0d bytes of queue %0d answered with queue %0d, %0d bytes, error %b",
                           bytes, queue, last_rsp_queue, last_rsp_bytes, last_rsp_error));
    endtask

    // Read one queue's bytes back and delete them
    task automatic read_back(int queue, int bytes);
        request(queue, bytes);
        wait_grants();
        acknowledge(queue, bytes);
    endtask
