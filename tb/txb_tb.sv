// Transmit buffer testbench

`timescale 1ns/1ps

module txb_tb #(
    // Set this to the depth that the design is built with, because a netlist no
    // longer carries the design's parameter.
    parameter int STAGING_DEPTH = 9
);

    // register numbers
    localparam logic [7:0] REG_ID = 8'h00;
    localparam logic [7:0] REG_CONTROL = 8'h01;
    localparam logic [7:0] REG_STATUS = 8'h02;
    localparam logic [7:0] REG_BIST_RESULT = 8'h03;
    localparam logic [7:0] REG_FREE_COUNT = 8'h04;
    localparam logic [7:0] REG_DROP_COUNT = 8'h05;
    localparam logic [7:0] REG_OVERFLOW_COUNT = 8'h06;
    localparam logic [7:0] REG_ACK_ERROR_COUNT = 8'h07;
    localparam logic [7:0] REG_PWR_GOOD_CYCLES = 8'h08;
    localparam logic [7:0] REG_PWR_TIMEOUT = 8'h09;
    localparam logic [7:0] REG_BIST_CYCLES = 8'h0A;
    localparam logic [7:0] REG_SCRATCH = 8'h0B;

    // STATUS bits
    localparam int READY = 0;
    localparam int UPPER_ON = 1;
    localparam int UPPER_EMPTY = 2;
    localparam int POWER_BUSY = 3;
    localparam int POWER_TIMEOUT = 4;
    localparam int BIST_BUSY = 5;
    localparam int BIST_DONE = 6;
    localparam int BIST_FAIL = 7;
    localparam int ISOLATED = 8;
    localparam int PWR_SW_EN = 9;
    localparam int PWR_GOOD = 10;
    localparam int REFUSED = 11;
    localparam int ACK_BUSY = 12;
    localparam int ALL_EMPTY = 13;
    localparam int SUPPLY_LOST = 14;

    localparam logic [31:0] ID_VALUE = 32'h54584206;
    localparam logic [31:0] BIST_PASS_LOWER = 32'h00550055;
    localparam logic [31:0] BIST_PASS_ALL = 32'h00555555;

    localparam int OP_ACK = 0;
    localparam int OP_REWIND = 1;
    localparam int OP_SIZE = 2;
    localparam int OP_RESERVED = 3;

    // idle output cycles allowed from the last beat of one grant to the last beat of the next
    localparam int SWITCH_IDLE_LIMIT = (STAGING_DEPTH >= 8) ? 0 : 3;

    // A grant of fewer than 4 beats may leave up to 4 idle cycles. This is a stated
    // limitation, not a promise.
    localparam int SHORT_IDLE_LIMIT = 4;

    // Edges from a request's acceptance to the last beat of the grant ahead of it, at least,
    // for the grant to be promised no idle cycle. A request held from the one before meets it.
    localparam int REQUEST_LEAD = 9;

    // A rewind holds the later requests of its queue until its table write. Its idle cycles
    // are counted over every grant from its accepting edge to the last beat of the first
    // grant of its queue after it.
    localparam int REWIND_IDLE_LIMIT = 3;

    // An acknowledge responds within 16 + 4n edges under full traffic, n being the blocks
    // that its walk reads.
    localparam int WALK_CYCLES_PER_BLOCK = 4;
    localparam int WALK_OVERHEAD = 16;

    // a block fetch, the longest s_axis_tready low with whole-block SDUs
    localparam int READY_LOW_LIMIT = 4;

    // edges after the one at which BIST_START takes effect on which a port may still start a transfer
    localparam int BIST_CLOSE_CYCLES = 0;

    localparam int STORE_SIZE = 1 << 22;
    localparam int RESET_NS = 160;
    localparam int INIT_LIMIT = 272;

    // clocks, resets and ports
    real core_period = 9.71;
    real reg_period = 40.0;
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
    logic m_axis_tready = 1'b0;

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

    txb dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .clk_reg       (clk_reg),
        .rst_reg_n     (rst_reg_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tdest  (s_axis_tdest),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .fh_dl_in      (fh_dl_in),
        .fh_dl_out     (fh_dl_out),
        .rd_req_valid  (rd_req_valid),
        .rd_req_ready  (rd_req_ready),
        .rd_req_queue  (rd_req_queue),
        .rd_req_bytes  (rd_req_bytes),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tdest  (m_axis_tdest),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .cmd_valid     (cmd_valid),
        .cmd_ready     (cmd_ready),
        .cmd_op        (cmd_op),
        .cmd_queue     (cmd_queue),
        .cmd_bytes     (cmd_bytes),
        .rsp_valid     (rsp_valid),
        .rsp_op        (rsp_op),
        .rsp_queue     (rsp_queue),
        .rsp_bytes     (rsp_bytes),
        .rsp_blocks    (rsp_blocks),
        .rsp_error     (rsp_error),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .pwr_sw_en     (pwr_sw_en),
        .pwr_good      (pwr_good),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // run control
    string test_name = "workload";
    int seed = 1;
    int errors = 0;
    longint cycle = 0;
    longint reg_cycle = 0;
    int unsigned random_state = 32'h1234_5678;

    function automatic void fail(string message);
        errors++;
        $display("ERROR at cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    endfunction

    function automatic void note(string message);
        $display("[%0d] %s", cycle, message);
    endfunction

    function automatic int unsigned rand32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int rand_range(int low, int high);
        return low + int'(rand32() % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return (rand32() % 100) < percent;
    endfunction

    // ---------------------------------------------------------------
    // scoreboard
    // ---------------------------------------------------------------

    typedef struct {
        int start;
        int length;
        longint end_cycle;
    } sdu_t;

    typedef struct {
        int op;
        int queue;
        int bytes;
        int blocks;
        bit error;
    } response_t;

    typedef struct {
        int queue;
        int bytes;
        longint accepted;
    } grant_t;

    // Every SDU since reset stays in its queue's list; those before head_index were
    // acknowledged. The cursor may lag behind the head while an earlier grant of the
    // queue is unresolved, and is moved to the head when that grant ends.
    logic [7:0] byte_store [0:STORE_SIZE-1];
    int store_top = 0;
    sdu_t queue_sdus [256][$];
    int head_index [256];
    int cursor_index [256];
    int cursor_offset [256];
    longint last_sdu_end [256];

    // Set by a rewind and cleared by the next acknowledge of the queue. Only an
    // acknowledge that finds it set may delete data at or past the cursor.
    bit rewound [256];

    // Operations of a queue in order: a grant, then what waits for it, a rewind and a
    // move of the cursor off acknowledged SDUs. A waiting command keeps the head index
    // of its own turn, because later acknowledges move head_index at once.
    localparam int QUEUE_GRANT = 0;
    localparam int QUEUE_REWIND = 1;
    localparam int QUEUE_SETTLE = 2;

    typedef struct {
        int kind;
        int head;
    } queue_operation_t;

    queue_operation_t queue_operations [256][$];

    grant_t open_grants [$];

    // The grant being checked: its queue, budget, position in the queue's byte
    // stream, bytes so far and the sizes that it may end with. SDUs that ended 8 or
    // more cycles before the request must be counted; later ones may be.
    bit grant_active = 1'b0;
    int grant_queue;
    int grant_budget;
    longint grant_accepted;
    int grant_index;
    int grant_offset;
    int grant_bytes;
    int grant_minimum;
    int grant_ends [$];
    response_t expected_responses [$];
    grant_t finished_grants [$];

    // expected register contents
    int drop_expected = 0;
    int overflow_expected = 0;
    int ack_error_expected = 0;
    bit predict_overflow = 1'b0;
    bit auto_acknowledge = 1'b0;

    // Blocks that an SDU can take, the free list and the two that ingress holds together.
    // Blocks of an acknowledge enter the free list on the edge that sees its response and
    // serve a beat from FREE_FETCH_EDGES edges after it, so until then they wait in
    // settling_blocks. A beat that needs a block before that finds none when nothing else
    // is free, and drops its SDU.
    localparam int FREE_FETCH_EDGES = 5;

    typedef struct {
        longint usable;
        int blocks;
        bit upper;
    } freed_t;

    int free_expected = 256;
    int free_lowest = 256;
    freed_t settling_blocks [$];
    longint last_free_response = -100;

    // Blocks of a dropped SDU go back one at a time as the walker returns them, so FREE_COUNT
    // counts them only from release_deadline on. The walker frees a block per next-pointer
    // read, at most WALK_CYCLES_PER_BLOCK edges apart under full traffic, so a release of n
    // blocks ends within WALK_OVERHEAD + 4n edges of its last beat or of the release ahead
    // of it. Each acknowledge that runs while a release is out parks it, which adds that
    // acknowledge's time from acceptance to response and RELEASE_PARK_EDGES to the bound.
    localparam int RELEASE_PARK_EDGES = 2;
    longint release_deadline = -100;
    longint release_since = -1;

    // each dropped SDU's blocks with the edge by which their return ends, with no acknowledge parking it
    typedef struct {
        longint deadline;
        int blocks;
    } release_t;

    release_t release_bounds [$];

    // Upper blocks among free_expected, which a case tracks when it frees upper blocks
    // beside a drain. They serve beats up to drain_take_last, the edge that ends the
    // drain's first cycle, and are taken out after it.
    bit free_upper_next = 1'b0;
    int upper_free = 0;
    longint drain_take_last = -1;

    // ingress state of the SDU being received
    int in_beats = 0;
    int in_bytes = 0;
    int in_start = 0;
    int in_dest = 0;
    int in_blocks = 0;
    bit in_malformed = 1'b0;
    bit in_overflow = 1'b0;
    string in_keeps = "";
    string in_dests = "";
    string in_data = "";
    int in_queue_busy = -1;
    longint in_first_cycle = 0;

    // command and grant bookkeeping
    bit command_open = 1'b0;
    int open_command_queue = -1;
    int responses_seen = 0;
    int grants_done = 0;
    int beats_out = 0;
    int beats_in = 0;
    int sdus_committed = 0;

    function automatic int sdu_blocks(int length);
        return (length + 63) / 64;
    endfunction

    // the SDUs of a queue from one index up to another fill whole blocks
    function automatic bit whole_blocks_read(int queue, int first, int last);
        for (int i = first; i < last && i < queue_sdus[queue].size(); i++)
            if (queue_sdus[queue][i].length % 64 != 0)
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic int held_bytes(int queue);
        int total = 0;
        for (int i = head_index[queue]; i < queue_sdus[queue].size(); i++)
            total += queue_sdus[queue][i].length;
        return total;
    endfunction

    function automatic int held_blocks(int queue);
        int total = 0;
        for (int i = head_index[queue]; i < queue_sdus[queue].size(); i++)
            total += sdu_blocks(queue_sdus[queue][i].length);
        return total;
    endfunction

    // bytes of the held SDUs that were sent in full
    function automatic int sent_whole_bytes(int queue);
        int total = 0;
        for (int i = head_index[queue]; i < cursor_index[queue]; i++)
            total += queue_sdus[queue][i].length;
        return total;
    endfunction

    function automatic int pending_bytes(int queue);
        int total = 0;
        if (cursor_index[queue] < head_index[queue])
            return held_bytes(queue);
        for (int i = cursor_index[queue]; i < queue_sdus[queue].size(); i++)
            total += queue_sdus[queue][i].length;
        return total - cursor_offset[queue];
    endfunction

    // a cursor left in acknowledged SDUs moves to the new head
    function automatic void settle_cursor(int queue);
        if (cursor_index[queue] < head_index[queue]) begin
            cursor_index[queue] = head_index[queue];
            cursor_offset[queue] = 0;
        end
    endfunction

    function automatic int total_held_blocks();
        int total = 0;
        for (int q = 0; q < 256; q++)
            total += held_blocks(q);
        return total;
    endfunction

    // extend the release bound by a dropped SDU's blocks
    function automatic void release_dropped(int blocks);
        if (cycle > release_deadline) begin
            release_since = cycle;
            release_deadline = cycle;
        end
        release_deadline += WALK_OVERHEAD + WALK_CYCLES_PER_BLOCK * blocks;
        release_bounds.push_back('{release_deadline, blocks});
    endfunction

    // extend the release bound by an acknowledge answered now
    function automatic void park_release(longint accepted);
        longint parked_from;
        if (release_since < 0 || accepted > release_deadline)
            return;
        parked_from = (accepted > release_since) ? accepted : release_since;
        if (cycle >= parked_from)
            release_deadline += cycle - parked_from + RELEASE_PARK_EDGES;
    endfunction

    // move freed blocks that have settled into the usable count
    function automatic void settle_free_blocks();
        bit drained;
        drained = (drain_take_last >= 0 && cycle > drain_take_last);
        while (settling_blocks.size() > 0 && settling_blocks[0].usable <= cycle) begin
            freed_t freed;
            freed = settling_blocks.pop_front();
            if (!(freed.upper && drained)) begin
                free_expected += freed.blocks;
                if (freed.upper)
                    upper_free += freed.blocks;
            end
        end
        if (drained) begin
            free_expected -= upper_free;
            upper_free = 0;
        end
    endfunction

    function automatic logic [15:0] keep_of(int count);
        logic [16:0] mask;
        mask = (17'd1 << count) - 17'd1;
        return mask[15:0];
    endfunction

    // return k for a TKEEP of 2^k-1 with k from 1 to 16, else -1
    function automatic int last_keep_bytes(logic [15:0] keep);
        for (int k = 1; k <= 16; k++)
            if (keep == keep_of(k))
                return k;
        return -1;
    endfunction

    function automatic void clear_scoreboard();
        for (int q = 0; q < 256; q++) begin
            queue_sdus[q].delete();
            queue_operations[q].delete();
            head_index[q] = 0;
            cursor_index[q] = 0;
            cursor_offset[q] = 0;
            last_sdu_end[q] = -100;
            rewound[q] = 1'b0;
        end
        open_grants.delete();
        grant_active = 1'b0;
        expected_responses.delete();
        finished_grants.delete();
        drop_expected = 0;
        overflow_expected = 0;
        ack_error_expected = 0;
        free_expected = 256;
        free_lowest = 256;
        settling_blocks.delete();
        release_deadline = -100;
        release_since = -1;
        release_bounds.delete();
        upper_free = 0;
        drain_take_last = -1;
        free_upper_next = 1'b0;
        in_beats = 0;
        in_queue_busy = -1;
        command_open = 1'b0;
        holds.delete();
    endfunction

    // BIST initializes the queue tables and the free list, so every queue is empty after it
    function automatic void forget_queues();
        for (int q = 0; q < 256; q++) begin
            head_index[q] = queue_sdus[q].size();
            cursor_index[q] = queue_sdus[q].size();
            cursor_offset[q] = 0;
            queue_operations[q].delete();
            rewound[q] = 1'b0;
        end
        settling_blocks.delete();
        upper_free = 0;
        free_expected = 256;
    endfunction

    function automatic void push_operation(int queue, int kind);
        queue_operation_t operation;
        operation.kind = kind;
        operation.head = head_index[queue];
        queue_operations[queue].push_back(operation);
    endfunction

    // a request is noted when accepted and resolved when its grant leaves
    function automatic void accept_request(int queue, int budget);
        grant_t grant;
        grant.queue = queue;
        grant.bytes = budget;
        grant.accepted = cycle;
        open_grants.push_back(grant);
        push_operation(queue, QUEUE_GRANT);
    endfunction

    function automatic bit grants_outstanding();
        return grant_active || open_grants.size() > 0;
    endfunction

    function automatic void start_grant();
        grant_t grant;
        int total;
        grant = open_grants.pop_front();
        grant_active = 1'b1;
        grant_queue = grant.queue;
        grant_budget = grant.bytes;
        grant_accepted = grant.accepted;
        grant_index = cursor_index[grant_queue];
        grant_offset = cursor_offset[grant_queue];
        grant_bytes = 0;
        grant_ends.delete();
        if (queue_operations[grant_queue].size() == 0 || queue_operations[grant_queue][0].kind != QUEUE_GRANT)
            fail($sformatf("grant of queue %0d out of order", grant_queue));
        total = -grant_offset;
        grant_minimum = 0;
        grant_ends.push_back(0);
        for (int i = grant_index; i < queue_sdus[grant_queue].size(); i++) begin
            total += queue_sdus[grant_queue][i].length;
            if (queue_sdus[grant_queue][i].end_cycle <= grant.accepted - 8)
                grant_minimum = total;
            grant_ends.push_back(total < grant_budget ? total : grant_budget);
        end
        if (grant_minimum > grant_budget)
            grant_minimum = grant_budget;
    endfunction

    // bytes that the next beat of the grant carries if it is not the last
    function automatic int full_beat_bytes(bit first);
        int length;
        int word_end;
        if (grant_index >= queue_sdus[grant_queue].size())
            return 0;
        if (!first)
            return 16;
        length = queue_sdus[grant_queue][grant_index].length;
        word_end = (grant_offset & ~15) + 16;
        if (word_end > length)
            word_end = length;
        return word_end - grant_offset;
    endfunction

    function automatic logic [7:0] next_grant_byte();
        logic [7:0] value;
        value = byte_store[(queue_sdus[grant_queue][grant_index].start + grant_offset) % STORE_SIZE];
        grant_offset++;
        if (grant_offset == queue_sdus[grant_queue][grant_index].length) begin
            grant_index++;
            grant_offset = 0;
        end
        return value;
    endfunction

    // check one beat against the grant; returns 1 at its last beat
    function automatic bit check_beat(logic [127:0] data, logic [15:0] keep, logic [7:0] dest, logic last);
        int count;
        int full;
        bit first;
        bit allowed;
        first = (grant_bytes == 0);
        full = full_beat_bytes(first);
        count = (keep == 0) ? 0 : last_keep_bytes(keep);
        if (dest != 8'(grant_queue))
            fail($sformatf("beat for queue %0d in a grant of queue %0d", dest, grant_queue));
        if (count < 0 || (!last && count != full) || (last && count > full) || (count == 0 && !(last && first)))
            fail($sformatf("beat keep %h last %0d in grant of queue %0d at byte %0d, expected %0d bytes%s", keep, last,
                           grant_queue, grant_bytes, full, last ? " or fewer" : ""));
        if (count > 0 && count <= full)
            for (int lane = 0; lane < count; lane++) begin
                logic [7:0] expected;
                expected = next_grant_byte();
                if (data[lane*8 +: 8] !== expected) begin
                    fail($sformatf("beat data %h wrong in lane %0d (expected %h) at byte %0d of a grant of queue %0d",
                                   data, lane, expected, grant_bytes + lane, grant_queue));
                    break;
                end
            end
        grant_bytes += (count > 0) ? count : 0;
        if (!last)
            return 1'b0;

        // the size must fall on a budget or an SDU end that the request may see
        allowed = 1'b0;
        foreach (grant_ends[i])
            if (grant_ends[i] == grant_bytes && grant_bytes >= grant_minimum)
                allowed = 1'b1;
        if (!allowed)
            fail($sformatf("grant of queue %0d carried %0d bytes; budget %0d, at least %0d queued before the request",
                           grant_queue, grant_bytes, grant_budget, grant_minimum));
        finish_grant();
        return 1'b1;
    endfunction

    // move the cursor past the grant, then run what waited for it
    function automatic void finish_grant();
        grant_t grant;
        int queue;
        queue = grant_queue;
        grant_active = 1'b0;
        grants_done++;
        cursor_index[queue] = grant_index;
        cursor_offset[queue] = grant_offset;
        if (queue_operations[queue].size() > 0)
            void'(queue_operations[queue].pop_front());
        while (queue_operations[queue].size() > 0 && queue_operations[queue][0].kind != QUEUE_GRANT) begin
            queue_operation_t operation;
            operation = queue_operations[queue].pop_front();
            if (operation.kind == QUEUE_REWIND || cursor_index[queue] < operation.head) begin
                cursor_index[queue] = operation.head;
                cursor_offset[queue] = 0;
            end
        end
        if (auto_acknowledge && grant_bytes > 0) begin
            grant.queue = queue;
            grant.bytes = grant_bytes;
            finished_grants.push_back(grant);
        end
    endfunction

    // A grant is outstanding from the edge that accepts its request to the edge that takes
    // its last beat. One whose last beat is taken on this edge is no longer outstanding,
    // whether or not the egress monitor has seen that beat yet.
    function automatic bit grant_outstanding(int queue);
        int grants;
        grants = 0;
        foreach (queue_operations[queue][i])
            grants += (queue_operations[queue][i].kind == QUEUE_GRANT);
        if (grant_active && grant_queue == queue && m_axis_tvalid && m_axis_tready && m_axis_tlast)
            grants--;
        return grants > 0;
    endfunction

    // Follow the cursor through the grants and deferred commands of a queue, and return the
    // index of the first SDU that does not lie wholly before the cursor that they leave. A
    // grant takes its budget or the pending bytes; an SDU that ended within 8 cycles of its
    // request may or may not be pending, and where that changes the result the outcome is open.
    function automatic int sent_limit(int queue);
        int index;
        int offset;
        int next_grant;
        int budgets [$];
        longint accepted_at [$];
        index = cursor_index[queue];
        offset = cursor_offset[queue];
        if (index < head_index[queue] && queue_operations[queue].size() == 0) begin
            index = head_index[queue];
            offset = 0;
        end
        budgets.delete();
        accepted_at.delete();
        if (grant_active && grant_queue == queue) begin
            budgets.push_back(grant_budget);
            accepted_at.push_back(grant_accepted);
        end
        foreach (open_grants[g])
            if (open_grants[g].queue == queue) begin
                budgets.push_back(open_grants[g].bytes);
                accepted_at.push_back(open_grants[g].accepted);
            end
        next_grant = 0;
        foreach (queue_operations[queue][i]) begin
            queue_operation_t operation;
            operation = queue_operations[queue][i];
            if (operation.kind == QUEUE_GRANT) begin
                int budget;
                longint accepted;
                int sure;
                int seen;
                if (next_grant >= budgets.size()) begin
                    fail($sformatf("bench: queue %0d has more grants in order than in flight", queue));
                    break;
                end
                budget = budgets[next_grant];
                accepted = accepted_at[next_grant];
                next_grant++;
                sure = -offset;
                seen = -offset;
                for (int k = index; k < queue_sdus[queue].size(); k++) begin
                    if (queue_sdus[queue][k].end_cycle <= accepted - 8)
                        sure += queue_sdus[queue][k].length;
                    if (queue_sdus[queue][k].end_cycle < accepted)
                        seen += queue_sdus[queue][k].length;
                end
                if ((sure < budget ? sure : budget) != (seen < budget ? seen : budget))
                    fail($sformatf("bench: an acknowledge of queue %0d depends on an SDU that a grant may or may not see",
                                   queue));
                budget = (sure < budget) ? sure : budget;
                while (budget > 0 && index < queue_sdus[queue].size()) begin
                    int step;
                    step = queue_sdus[queue][index].length - offset;
                    if (step > budget)
                        step = budget;
                    offset += step;
                    budget -= step;
                    if (offset == queue_sdus[queue][index].length) begin
                        index++;
                        offset = 0;
                    end
                end
            end else if (operation.kind == QUEUE_REWIND || index < operation.head) begin
                index = operation.head;
                offset = 0;
            end
        end
        return index;
    endfunction

    // apply a command to the queues and give its response; the cursor move of a rewind
    // or an acknowledge waits for the grants of its queue that were accepted before it
    function automatic response_t apply_command(int op, int queue, int bytes);
        response_t response;
        int count;

        response.op = op;
        response.queue = queue;
        response.bytes = 0;
        response.blocks = 0;
        response.error = 1'b0;
        case (op)
            OP_ACK: begin
                int limit;
                limit = rewound[queue] ? queue_sdus[queue].size() : sent_limit(queue);
                rewound[queue] = 1'b0;
                count = head_index[queue];
                while (count < limit && response.bytes + queue_sdus[queue][count].length <= bytes) begin
                    response.bytes += queue_sdus[queue][count].length;
                    response.blocks += sdu_blocks(queue_sdus[queue][count].length);
                    count++;
                end
                head_index[queue] = count;
                if (queue_operations[queue].size() == 0)
                    settle_cursor(queue);
                else
                    push_operation(queue, QUEUE_SETTLE);
                response.error = (response.bytes != bytes);
                if (response.error && ack_error_expected < 65535)
                    ack_error_expected++;
            end
            OP_REWIND: begin
                rewound[queue] = 1'b1;
                if (queue_operations[queue].size() == 0) begin
                    cursor_index[queue] = head_index[queue];
                    cursor_offset[queue] = 0;
                end else begin
                    push_operation(queue, QUEUE_REWIND);
                end
                response.bytes = held_bytes(queue);
                response.blocks = held_blocks(queue);
            end
            OP_SIZE: begin
                response.bytes = held_bytes(queue);
                response.blocks = held_blocks(queue);
            end
            default: begin
                response.error = 1'b1;
            end
        endcase
        return response;
    endfunction

    // ---------------------------------------------------------------
    // clocks
    // ---------------------------------------------------------------

    initial begin
        string text;
        if ($value$plusargs("test=%s", text))
            test_name = text;
        if ($value$plusargs("seed=%d", seed))
            random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
        if ($value$plusargs("period_ns=%s", text))
            core_period = text.atoreal();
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

    always @(posedge clk_reg)
        reg_cycle <= reg_cycle + 1;

    // fronthaul bus toggles each bit with probability one half per cycle
    int unsigned fh_state = 32'h2545_F491;

    always @(negedge clk_core) begin
        logic [159:0] value;
        for (int i = 0; i < 5; i++) begin
            fh_state ^= fh_state << 13;
            fh_state ^= fh_state >> 17;
            fh_state ^= fh_state << 5;
            value[i*32 +: 32] = fh_state;
        end
        fh_dl_in <= value;
    end

    // ---------------------------------------------------------------
    // monitors
    // ---------------------------------------------------------------

    // pass-through, two edges of delay and cleared by the core reset
    logic [159:0] fh_history1 = '0;
    logic [159:0] fh_history2 = '0;
    int edges_out_of_reset = 0;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            edges_out_of_reset <= 0;
        end else begin
            if (edges_out_of_reset >= 4 && fh_dl_out !== fh_history2)
                fail($sformatf("fh_dl_out %h, expected %h", fh_dl_out, fh_history2));
            fh_history2 <= fh_history1;
            fh_history1 <= fh_dl_in;
            edges_out_of_reset <= edges_out_of_reset + 1;
        end
    end

    // skip the first edge, at which a four-state start has not yet seen the reset
    always @(posedge clk_core)
        if (!rst_core_n && cycle > 1 && fh_dl_out !== '0)
            fail("fh_dl_out not cleared during core reset");

    // outputs during core reset and initialization
    longint reset_release_cycle = 0;
    bit init_pending = 1'b0;
    int init_cycles = 0;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            if (s_axis_tready || rd_req_ready || cmd_ready)
                fail("a ready is high during core reset");
            if (m_axis_tvalid || rsp_valid)
                fail("m_axis_tvalid or rsp_valid high during core reset");
            if (pwr_sw_en && !test_mode)
                fail("pwr_sw_en high during core reset");
        end else if (init_pending) begin
            if (s_axis_tready || rd_req_ready || cmd_ready) begin
                init_pending <= 1'b0;
                init_cycles = int'(cycle - reset_release_cycle);
                $display("FIGURE init_cycles %0d", init_cycles);
                if (init_cycles > INIT_LIMIT)
                    fail($sformatf("initialization took %0d cycles", init_cycles));
            end else if (cycle - reset_release_cycle > 2000) begin
                fail("ports not ready 2000 cycles after core reset");
                init_pending <= 1'b0;
            end
        end
    end

    always @(negedge rst_core_n) begin
        $display("TXN %0d RESET core 0", cycle);
        clear_scoreboard();
    end

    always @(posedge rst_core_n) begin
        $display("TXN %0d RESET core 1", cycle);
        reset_release_cycle = cycle;
        init_pending = 1'b1;
    end

    always @(negedge rst_reg_n)
        $display("TXN %0d RESET reg 0", cycle);

    always @(posedge rst_reg_n)
        $display("TXN %0d RESET reg 1", cycle);

    longint switch_rise_cycle = 0;

    always @(posedge pwr_sw_en) begin
        $display("TXN %0d PIN pwr_sw_en 1", cycle);
        switch_rise_cycle = cycle;
    end

    always @(negedge pwr_sw_en)
        $display("TXN %0d PIN pwr_sw_en 0", cycle);

    always @(posedge pwr_good)
        $display("TXN %0d PIN pwr_good 1", cycle);

    always @(negedge pwr_good)
        $display("TXN %0d PIN pwr_good 0", cycle);

    always @(posedge test_mode)
        $display("TXN %0d PIN test_mode 1", cycle);

    always @(negedge test_mode)
        $display("TXN %0d PIN test_mode 0", cycle);

    // Grants that leave while idle cycles are measured, and the SDUs arriving meanwhile
    // that do not fill whole blocks. A grant is whole when every SDU it reads does.
    typedef struct {
        int queue;
        int offset;
        int start_index;
        bit whole;
        longint accepted;
        longint first;
        longint last;
        int beats;
    } grant_record_t;

    // rewinds, and acknowledges accepted with no grant of their queue outstanding, which
    // hold the later requests of their queue, with their response cycle once seen
    typedef struct {
        int queue;
        bit rewind;
        longint accepted;
        longint response;
    } hold_t;

    hold_t holds [$];

    // Under the queue manager's revised rule an acknowledge holds requests only when it
    // follows a rewind of its queue. The cases written to that rule set this flag.
    bit acknowledge_holds_after_rewind = 1'b0;
    bit queue_rewound [256];

    typedef struct {
        longint first;
        longint last;
    } span_t;

    bit measure_idle = 1'b0;
    bit window_spoilt = 1'b0;
    grant_record_t window_grants [$];
    span_t partial_arrivals [$];
    int switch_idle_short = 0;
    int switch_idle_rewind = 0;

    // ingress
    always @(posedge clk_core) begin
        settle_free_blocks();
        if (rst_core_n && s_axis_tvalid && s_axis_tready) begin
            int valid_bytes;
            beats_in++;
            if (in_beats == 0) begin
                in_dest = s_axis_tdest;
                in_first_cycle = cycle;
                in_start = store_top;
                in_bytes = 0;
                in_blocks = 0;
                in_malformed = 1'b0;
                in_overflow = 1'b0;
                in_keeps = "";
                in_dests = "";
                in_data = "";
            end else if (s_axis_tdest != 8'(in_dest)) begin
                in_malformed = 1'b1;
            end
            valid_bytes = 16;
            if (!s_axis_tlast && s_axis_tkeep != 16'hFFFF)
                in_malformed = 1'b1;
            if (s_axis_tlast) begin
                valid_bytes = last_keep_bytes(s_axis_tkeep);
                if (valid_bytes < 0) begin
                    in_malformed = 1'b1;
                    valid_bytes = 0;
                end
            end
            if (in_beats % 4 == 0 && !in_overflow) begin
                if (free_expected > 0) begin
                    free_expected--;
                    in_blocks++;
                    if (upper_free > free_expected)
                        upper_free = free_expected;
                    if (free_expected < free_lowest)
                        free_lowest = free_expected;
                end else if (predict_overflow) begin
                    in_overflow = 1'b1;
                end else begin
                    fail($sformatf("no free block for an SDU of queue %0d; the traffic must leave blocks free", in_dest));
                end
            end
            for (int lane = 0; lane < valid_bytes; lane++)
                byte_store[(store_top + lane) % STORE_SIZE] = s_axis_tdata[lane*8 +: 8];
            store_top += valid_bytes;
            in_bytes += valid_bytes;
            in_keeps = {in_keeps, (in_beats == 0) ? "" : ",", $sformatf("%04h", s_axis_tkeep)};
            in_dests = {in_dests, (in_beats == 0) ? "" : ",", $sformatf("%02h", s_axis_tdest)};
            in_data = {in_data, $sformatf("%032h", s_axis_tdata)};
            in_beats++;
            if (s_axis_tlast) begin
                sdu_t sdu;
                $display("TXN %0d SDU dest=%s keep=%s data=%s", cycle, in_dests, in_keeps, in_data);
                if (measure_idle && (in_malformed || in_overflow || in_bytes % 64 != 0)) begin
                    span_t arrival;
                    arrival.first = in_first_cycle;
                    arrival.last = cycle;
                    partial_arrivals.push_back(arrival);
                end
                if (in_malformed || in_overflow) begin
                    free_expected += in_blocks;
                    if (in_blocks > 0)
                        release_dropped(in_blocks);
                    if (in_malformed) begin
                        if (drop_expected < 65535)
                            drop_expected++;
                    end else if (overflow_expected < 65535) begin
                        overflow_expected++;
                    end
                end else begin
                    sdu.start = in_start;
                    sdu.length = in_bytes;
                    sdu.end_cycle = cycle;
                    queue_sdus[in_dest].push_back(sdu);
                    sdus_committed++;
                end
                last_sdu_end[in_dest] = cycle;
                in_beats = 0;
            end
        end
    end

    // read requests
    longint latency_accept_cycle = -1;
    int latency_measured = -1;

    // Called by the command monitor before it takes a command, because a request accepted on
    // a command's edge counts as earlier than the command
    function automatic void take_request();
        $display("TXN %0d REQ q=%0d bytes=%0d", cycle, rd_req_queue, rd_req_bytes);
        accept_request(rd_req_queue, rd_req_bytes);
        latency_accept_cycle = cycle;
    endfunction

    // egress beats and AXI rules
    logic held_valid = 1'b0;
    logic [127:0] held_data;
    logic [15:0] held_keep;
    logic [7:0] held_dest;
    logic held_last;
    logic previous_valid = 1'b0;


    always @(posedge clk_core) begin
        if (rst_core_n) begin
            // AXI4-Stream rule: a beat that was not taken stays as it was
            if (held_valid && !(m_axis_tvalid && m_axis_tdata === held_data && m_axis_tkeep === held_keep
                                && m_axis_tdest === held_dest && m_axis_tlast === held_last))
                fail("AXI rule: egress beat changed or withdrawn before it was taken");
            if (m_axis_tvalid && !previous_valid && latency_accept_cycle >= 0) begin
                latency_measured = int'(cycle - 1 - latency_accept_cycle);
                latency_accept_cycle = -1;
            end
            if (m_axis_tvalid && last_keep_bytes(m_axis_tkeep) < 0 && m_axis_tkeep != 0)
                fail($sformatf("m_axis_tkeep %h is not a run of low lanes", m_axis_tkeep));
            // the gapless promise holds only with the output ready
            if (measure_idle && !window_spoilt && !m_axis_tready) begin
                window_spoilt = 1'b1;
                fail("bench: m_axis_tready low while idle cycles are measured");
            end
            if (m_axis_tvalid && m_axis_tready) begin
                beats_out++;
                $display("TXN %0d BEAT dest=%02h keep=%04h last=%0d data=%032h", cycle, m_axis_tdest, m_axis_tkeep,
                         m_axis_tlast, m_axis_tdata);
                if (!grant_active && open_grants.size() == 0)
                    fail("beat with no grant expected");
                else begin
                    if (!grant_active) begin
                        start_grant();
                        if (measure_idle) begin
                            grant_record_t record;
                            record.queue = grant_queue;
                            record.offset = grant_offset % 64;
                            record.start_index = grant_index;
                            record.whole = 1'b1;
                            record.accepted = grant_accepted;
                            record.first = cycle;
                            record.beats = 0;
                            window_grants.push_back(record);
                        end
                    end
                    if (measure_idle && window_grants.size() > 0) begin
                        window_grants[$].last = cycle;
                        window_grants[$].beats++;
                    end
                    if (check_beat(m_axis_tdata, m_axis_tkeep, m_axis_tdest, m_axis_tlast) && measure_idle
                        && window_grants.size() > 0)
                        window_grants[$].whole = whole_blocks_read(grant_queue, window_grants[$].start_index,
                                                                   grant_index + (grant_offset > 0));
                end
            end
            held_valid <= m_axis_tvalid && !m_axis_tready;
            held_data <= m_axis_tdata;
            held_keep <= m_axis_tkeep;
            held_dest <= m_axis_tdest;
            held_last <= m_axis_tlast;
            previous_valid <= m_axis_tvalid;
        end else begin
            held_valid <= 1'b0;
            previous_valid <= 1'b0;
        end
    end

    // commands and responses
    longint command_cycle = -1;
    longint response_cycle = -1;

    always @(posedge clk_core) begin
        if (rst_core_n) begin
            if (rd_req_valid && rd_req_ready)
                take_request();
            if (command_open && cmd_ready)
                fail("cmd_ready high while a command runs");
            if (rsp_valid) begin
                response_t expected;
                $display("TXN %0d RSP op=%0d q=%0d bytes=%0d blocks=%0d error=%0d", cycle, rsp_op, rsp_queue, rsp_bytes,
                         rsp_blocks, rsp_error);
                responses_seen++;
                response_cycle = cycle;
                if (expected_responses.size() == 0) begin
                    fail("response with no command");
                end else begin
                    expected = expected_responses.pop_front();
                    if (rsp_op != 2'(expected.op) || rsp_queue != 8'(expected.queue) || rsp_bytes != 16'(expected.bytes)
                        || rsp_blocks != 10'(expected.blocks) || rsp_error != expected.error)
                        fail($sformatf("response op %0d q %0d bytes %0d blocks %0d error %0d, expected %0d %0d %0d %0d %0d",
                                       rsp_op, rsp_queue, rsp_bytes, rsp_blocks, rsp_error, expected.op, expected.queue,
                                       expected.bytes, expected.blocks, expected.error));
                    if (holds.size() > 0 && holds[$].response < 0)
                        holds[$].response = cycle;
                    if (expected.op == OP_ACK)
                        park_release(command_cycle);
                    if (expected.op == OP_ACK && expected.blocks > 0) begin
                        freed_t freed;
                        freed.usable = cycle + FREE_FETCH_EDGES;
                        freed.blocks = expected.blocks;
                        freed.upper = free_upper_next;
                        free_upper_next = 1'b0;
                        settling_blocks.push_back(freed);
                        last_free_response = cycle;
                    end
                end
                command_open = 1'b0;
            end
            if (cmd_valid && cmd_ready) begin
                $display("TXN %0d CMD op=%0d q=%0d bytes=%0d", cycle, cmd_op, cmd_queue, cmd_bytes);
                if (cmd_op == 2'(OP_REWIND) || (cmd_op == 2'(OP_ACK) && rewound[cmd_queue])) begin
                    hold_t hold;
                    hold.queue = cmd_queue;
                    hold.rewind = (cmd_op == 2'(OP_REWIND));
                    hold.accepted = cycle;
                    hold.response = -1;
                    holds.push_back(hold);
                end
                if (cmd_op == 2'(OP_REWIND) || cmd_op == 2'(OP_ACK))
                    queue_rewound[cmd_queue] = (cmd_op == 2'(OP_REWIND));
                expected_responses.push_back(apply_command(cmd_op, cmd_queue, cmd_bytes));
                command_open = 1'b1;
                open_command_queue = cmd_queue;
                command_cycle = cycle;
            end
        end
    end

    // register port, sampled on the rising edges of clk_reg as the master samples it

    // Core reset as the port sees it
    // Edges are counted from the last clk_reg edge before rst_core_n falls, so edge 1 is the
    // first one after the fall. The port sees the reset from edge 3, or from edge 3 or 4 with
    // the late synchronizer model. The bench knows the edge at which the port starts an access
    // only to within the port's own return time, so an access caught by the reset gets every
    // outcome that one of its possible start edges allows, and no other.
    localparam int RESET_SEEN_EDGE = 3;
    localparam int REG_ACK_EDGE = 4;
    localparam int REG_IDLE_EDGE = 3;

    // where the start of the open access lay when the reset caught it
    localparam int CAUGHT_NONE = 0;
    localparam int CAUGHT_IN_FLIGHT = 1;
    localparam int CAUGHT_STARTING = 2;
    localparam int CAUGHT_UNCERTAIN = 3;
    localparam int CAUGHT_ACKNOWLEDGED = 4;
    localparam int CAUGHT_WAITING = 5;

    // how the last access completed
    localparam int ENDED_NORMAL = 0;
    localparam int ENDED_AT_RESET = 1;
    localparam int ENDED_IN_RESET = 2;
    localparam int ENDED_AFTER_RESET = 3;

    longint access_start = 0;
    bit access_open = 1'b0;
    longint start_first = 0;
    longint start_last = 0;
    bit access_caught = 1'b0;
    bit allow_value = 1'b0;
    bit allow_abandoned = 1'b0;
    bit allow_after = 1'b0;
    bit ack_high_at_reset = 1'b0;
    bit access_follows_reset = 1'b0;
    int caught_class = CAUGHT_NONE;
    longint caught_first = 0;
    int access_ended = ENDED_NORMAL;
    int ended_reset_edge = 0;
    logic previous_ack = 1'b0;

    longint port_edge = 0;
    longint reset_fall_edge = -1;
    bit reset_at_last_edge = 1'b0;
    bit reset_since_ack = 1'b0;
    bit request_sampled = 1'b0;
    longint last_ack_edge = -1;
    bit last_ack_timed = 1'b0;

    always @(posedge reg_req)
        access_start = cycle;

    function automatic int seen_edge_latest();
        return RESET_SEEN_EDGE + reg_crossing_extra();
    endfunction

    // Outcomes that the open access can have, from its start edges counted from the reset
    function automatic void classify_access();
        longint first;
        longint last;
        access_caught = 1'b1;
        first = start_first - reset_fall_edge;
        last = start_last - reset_fall_edge;
        caught_first = first;
        allow_value = first + REG_ACK_EDGE <= seen_edge_latest();
        allow_abandoned = first <= seen_edge_latest() - 1;
        allow_after = last >= RESET_SEEN_EDGE;
        if (last <= 0)
            caught_class = CAUGHT_IN_FLIGHT;
        else if (first >= 1 && last <= RESET_SEEN_EDGE - 1)
            caught_class = CAUGHT_STARTING;
        else if (first >= seen_edge_latest())
            caught_class = CAUGHT_WAITING;
        else
            caught_class = CAUGHT_UNCERTAIN;
    endfunction

    always @(posedge clk_reg) begin
        int reset_edge;
        port_edge++;
        reset_edge = (reset_fall_edge >= 0) ? int'(port_edge - reset_fall_edge) : 0;

        if (reg_ack) begin
            $display("TXN %0d REG %s addr=%02h data=%08h start=%0d", cycle, reg_we ? "write" : "read", reg_addr,
                     reg_we ? reg_wdata : reg_rdata, access_start);
            access_ended = ENDED_NORMAL;
            ended_reset_edge = reset_edge;
            if (previous_ack)
                fail("reg_ack high for two cycles");
            if (!rst_reg_n)
                fail("reg_ack during register reset");
            if (!access_open) begin
                fail("reg_ack with no access waiting for it");
            end else if (ack_high_at_reset) begin
                access_ended = ENDED_AT_RESET;
            end else if (reset_at_last_edge) begin
                access_ended = ENDED_IN_RESET;
                if (reset_edge > seen_edge_latest())
                    fail($sformatf("reg_ack raised at clk_reg edge %0d of a core reset, after the port sees it",
                                   reset_edge - 1));
                else if (!access_caught || !allow_value || reset_edge < caught_first + REG_ACK_EDGE)
                    fail($sformatf("reg_ack at clk_reg edge %0d of a core reset for an access not performed before it",
                                   reset_edge));
            end else if (access_caught) begin
                access_ended = ENDED_AFTER_RESET;
                if (reg_rdata !== 32'h0 && !allow_after)
                    fail($sformatf("access abandoned by a core reset completed with reg_rdata %08h", reg_rdata));
            end
            last_ack_edge = port_edge;
            last_ack_timed = access_open && access_ended == ENDED_NORMAL && !reset_since_ack;
            reset_since_ack = 1'b0;
            access_open = 1'b0;
            access_caught = 1'b0;
        end else if (ack_high_at_reset) begin
            fail("reg_ack high at a core reset did not complete its cycle");
        end
        ack_high_at_reset = 1'b0;

        // Take a new access from the first edge that sees reg_req high after low. The port
        // starts it there, or where it has returned from the last access.
        if (reg_req && !request_sampled && !access_open && rst_reg_n) begin
            access_open = 1'b1;
            access_caught = 1'b0;
            caught_class = CAUGHT_NONE;
            access_follows_reset = reset_since_ack && rst_core_n;
            start_first = port_edge;
            start_last = port_edge;
            if (reset_since_ack && rst_core_n) begin
                // the port waits to see the end of the reset, at an edge that no rule gives
                start_last = port_edge + 1000;
            end else if (last_ack_edge < 0) begin
                start_last = port_edge + 1000;
            end else begin
                if (last_ack_timed && last_ack_edge + REG_IDLE_EDGE > start_first)
                    start_first = last_ack_edge + REG_IDLE_EDGE;
                if (last_ack_edge + REG_IDLE_EDGE + reg_crossing_extra() > start_last)
                    start_last = last_ack_edge + REG_IDLE_EDGE + reg_crossing_extra();
            end
            if (reg_we && rst_core_n)
`ifdef SYNC_CELL_LATE
                $display("TXN %0d REGSTART write addr=%02h data=%08h reg_edge=%0d extra=%0d", cycle, reg_addr, reg_wdata,
                         reg_cycle, access_extra_edges());
`else
                $display("TXN %0d REGSTART write addr=%02h data=%08h reg_edge=%0d", cycle, reg_addr, reg_wdata, reg_cycle);
`endif
            if (!rst_core_n && reset_fall_edge >= 0)
                classify_access();
        end

        request_sampled = reg_req;
        reset_at_last_edge = !rst_core_n;
        previous_ack = reg_ack;
    end

    always @(negedge rst_core_n) begin
        reset_fall_edge = port_edge;
        reset_since_ack = 1'b1;
        if (access_open && reg_ack === 1'b1) begin
            ack_high_at_reset = 1'b1;
            caught_class = CAUGHT_ACKNOWLEDGED;
        end else if (access_open && !access_caught) begin
            classify_access();
        end
    end

    // a register-port reset clears reg_ack at once and drops the access
    always @(negedge rst_reg_n) begin
        access_open = 1'b0;
        last_ack_edge = -1;
        #0.001;
        if (reg_ack !== 1'b0)
            fail("reg_ack not cleared by the register-port reset");
    end

    // otherwise reg_ack changes only at a rising edge of clk_reg
    realtime reg_edge_time = 0.0;

    always @(posedge clk_reg)
        reg_edge_time = $realtime;

    realtime core_edge_time = 0.0;

    always @(posedge clk_core)
        core_edge_time = $realtime;

    always @(reg_ack)
        if ($realtime > 1.0 && $realtime != reg_edge_time && !(reg_ack === 1'b0 && !rst_reg_n))
            fail($sformatf("reg_ack changed to %b between clk_reg edges", reg_ack));

    // register access latency into clk_core

    // Built with tb/sync_cell_late.sv (SYNC_CELL_LATE), a run can cross an access one clk_core
    // edge later, as silicon may (+sync_latency=late or random). Every rule tied to the edge
    // at which a write takes effect adds the extra edge that the request synchronizer has drawn
    // for the access. +sync_rule=edge4 holds the rules at edge 4, which a late run must fail.
    string sync_latency = "normal";
    bit sync_rule_edge4 = 1'b0;

    initial begin
        string text;
        void'($value$plusargs("sync_latency=%s", sync_latency));
        if ($value$plusargs("sync_rule=%s", text))
            sync_rule_edge4 = (text == "edge4");
    end

    // Extra edge of the next register access, to be read before the access starts
    function automatic int access_extra_edges();
`ifdef SYNC_CELL_LATE
        if (!sync_rule_edge4)
            return int'(dut.u_register_port.u_request_sync.next_late);
`endif
        return 0;
    endfunction

    // Extra edges of the next fall of pwr_good and of the rise one edge after it
    task automatic pwr_good_extra_edges(output int fall, output int rise);
        fall = 0;
        rise = 0;
`ifdef SYNC_CELL_LATE
        if (!sync_rule_edge4) begin
            fall = int'(dut.u_power_control.u_pwr_good_sync.next_late);
            rise = int'(dut.u_power_control.u_pwr_good_sync.following_late) | fall;
        end
`endif
    endtask

`ifdef SYNC_CELL_LATE
    // The register file's strobe must come exactly at the access's own edge: edge 4, or edge 5
    // when the access takes the extra edge. The core reset drops the access.
    localparam int STROBE_EDGE = 4;

    longint strobe_start = -1;
    int strobe_extra = 0;
    int late_accesses = 0;
    int timed_accesses = 0;

    always @(posedge dut.u_register_port.request_level_q) begin
        strobe_start = cycle;
        strobe_extra = access_extra_edges();
    end

    always @(negedge rst_core_n)
        strobe_start = -1;

    always @(posedge clk_core) begin
        if (strobe_start >= 0 && dut.access_valid === 1'b1) begin
            int edge_number;
            edge_number = int'(cycle - strobe_start) + 1;
            if (edge_number != STROBE_EDGE + strobe_extra)
                fail($sformatf("register access took effect at clk_core edge %0d after its start, expected edge %0d",
                               edge_number, STROBE_EDGE + strobe_extra));
            timed_accesses++;
            late_accesses += strobe_extra;
            strobe_start = -1;
        end
    end
`endif

    // reg_ack timing on clk_reg edges

    // reg_ack is first sampled high REG_ACK_EDGE edges after the edge at which the port takes
    // the request, and the port takes a request from REG_IDLE_EDGE edges after the edge that
    // sampled the previous reg_ack high. A late synchronizer adds up to one edge to each
    // crossing, so up to 2 to reg_ack and 1 to the return. +reg_ack_rule=tight allows one
    // edge less than that, which must fail. The first access after a reset is not timed,
    // because the port waits to see the end of the reset.
    bit reg_ack_tight = 1'b0;
    longint reg_timing_edge = 0;
    longint reg_request_edge = -1;
    longint reg_last_ack_edge = -1;
    bit reg_timing_open = 1'b0;
    bit reg_timing_untimed = 1'b0;
    bit reg_request_sampled = 1'b0;
    int reg_ack_timed = 0;
    int reg_ack_waited = 0;
    int reg_ack_counts [int];

    initial begin
        string text;
        if ($value$plusargs("reg_ack_rule=%s", text)) begin
            if (text == "tight")
                reg_ack_tight = 1'b1;
            else
                fail($sformatf("bench: +reg_ack_rule=%s is not tight", text));
        end
    end

    function automatic int reg_crossing_extra();
`ifdef SYNC_CELL_LATE
        if (sync_latency != "normal" && !sync_rule_edge4)
            return 1;
`endif
        return 0;
    endfunction

    function automatic void check_reg_ack(longint ack_edge);
        longint ready;
        longint earliest;
        longint latest;
        int taken;
        taken = int'(ack_edge - reg_request_edge);
        if (reg_timing_untimed)
            return;
        reg_ack_timed++;
        reg_ack_counts[taken] = reg_ack_counts.exists(taken) ? reg_ack_counts[taken] + 1 : 1;

        // the port takes the request once it has seen it high and the last access has returned
        ready = reg_last_ack_edge + REG_IDLE_EDGE;
        if (ready > reg_request_edge)
            reg_ack_waited++;
        earliest = ((ready > reg_request_edge) ? ready : reg_request_edge) + REG_ACK_EDGE;
        ready += reg_crossing_extra();
        latest = ((ready > reg_request_edge) ? ready : reg_request_edge) + REG_ACK_EDGE + 2 * reg_crossing_extra()
                 - reg_ack_tight;
        if (ack_edge < earliest || ack_edge > latest)
            fail($sformatf("reg_ack first sampled high %0d clk_reg edges after reg_req, expected %0d to %0d", taken,
                           int'(earliest - reg_request_edge), int'(latest - reg_request_edge)));
    endfunction

    always @(posedge clk_reg) begin
        reg_timing_edge++;
        if (!rst_core_n || !rst_reg_n) begin
            reg_timing_open = 1'b0;
            reg_last_ack_edge = -1;
        end else begin
            if (reg_ack && reg_timing_open) begin
                check_reg_ack(reg_timing_edge);
                reg_timing_open = 1'b0;
                reg_last_ack_edge = reg_timing_edge;
            end
            if (reg_req && !reg_request_sampled && !reg_timing_open) begin
                reg_timing_open = 1'b1;
                reg_request_edge = reg_timing_edge;
                reg_timing_untimed = reg_last_ack_edge < 0;
            end
        end
        reg_request_sampled = reg_req;
    end

    // a reset drops the access in flight from the timing
    always @(negedge rst_core_n or negedge rst_reg_n) begin
        reg_timing_open = 1'b0;
        reg_last_ack_edge = -1;
    end

    task automatic report_reg_ack_timing();
        string counts;
        int most;
        counts = "";
        most = 0;
        foreach (reg_ack_counts[taken]) begin
            counts = {counts, $sformatf(" %0d edges: %0d,", taken, reg_ack_counts[taken])};
            most = larger(most, taken);
        end
        $display("FIGURE reg_ack_timed_accesses %0d", reg_ack_timed);
        $display("FIGURE reg_ack_edges_most %0d", most);
        if (counts.len() > 0)
            counts = {";", counts.substr(0, counts.len() - 2)};
        note($sformatf("reg_ack timing: %0d accesses timed, %0d waited for the port to return%s", reg_ack_timed,
                       reg_ack_waited, counts));
        if (reg_ack_timed == 0)
            fail("bench: no register access was timed for reg_ack");
    endtask

    // Report the extra edges that the synchronizers took
    task automatic report_sync_latency();
`ifdef SYNC_CELL_LATE
        int late_changes;
        late_changes = dut.u_register_port.u_request_sync.late_changes
                       + dut.u_register_port.u_acknowledge_sync.late_changes
                       + dut.u_power_control.u_pwr_good_sync.late_changes;
        $display("FIGURE sync_late_changes %0d", late_changes);
        $display("FIGURE sync_late_accesses %0d", late_accesses);
        $display("FIGURE sync_timed_accesses %0d", timed_accesses);
        note($sformatf("synchronizer latency %s%s: %0d changes took the extra edge, %0d of %0d accesses",
                       sync_latency, sync_rule_edge4 ? " with the rules held at edge 4" : "", late_changes,
                       late_accesses, timed_accesses));
        if (sync_latency != "normal" && late_changes == 0)
            fail($sformatf("no synchronizer change took the extra edge in a %s run", sync_latency));
        if (sync_latency != "normal" && timed_accesses == 0)
            fail("no register access was timed");
`else
        if (sync_latency != "normal")
            fail($sformatf("+sync_latency=%s needs the bench built with tb/sync_cell_late.sv", sync_latency));
`endif
    endtask

    // ---------------------------------------------------------------
    // board load switch: pwr_good follows pwr_sw_en
    // ---------------------------------------------------------------

    localparam int BOARD_NORMAL = 0;
    localparam int BOARD_DEAD = 1;
    localparam int BOARD_GLITCH = 2;

    int board_mode = BOARD_NORMAL;
    int board_delay = 100;
    int board_count = 0;
    int glitch_high = 40;
    int glitch_low = 10;
    int glitch_pulses = 8;

    // a dip of the rail for one clk_core cycle, on top of the board mode
    longint dip_cycle = -1;

    always @(negedge clk_core) begin
        if (!pwr_sw_en) begin
            board_count <= 0;
            pwr_good <= 1'b0;
        end else begin
            board_count <= board_count + 1;
            case (board_mode)
                BOARD_NORMAL:
                    pwr_good <= (board_count >= board_delay);
                BOARD_DEAD:
                    pwr_good <= 1'b0;
                default: begin
                    if (board_count < board_delay)
                        pwr_good <= 1'b0;
                    else if (board_count < board_delay + glitch_pulses * (glitch_high + glitch_low))
                        pwr_good <= ((board_count - board_delay) % (glitch_high + glitch_low)) < glitch_high;
                    else
                        pwr_good <= 1'b1;
                end
            endcase
            if (cycle == dip_cycle)
                pwr_good <= 1'b0;
        end
    end

    // ---------------------------------------------------------------
    // egress ready
    // ---------------------------------------------------------------

    localparam int READY_HIGH = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LOW = 2;

    int ready_mode = READY_HIGH;
    int ready_percent = 70;

    always @(negedge clk_core) begin
        case (ready_mode)
            READY_HIGH: m_axis_tready <= 1'b1;
            READY_RANDOM: m_axis_tready <= chance(ready_percent);
            default: m_axis_tready <= 1'b0;
        endcase
    end

    // ---------------------------------------------------------------
    // traffic generator, one step per cycle at the falling edge
    // ---------------------------------------------------------------

    bit traffic_on = 1'b0;
    bit traffic_ingress = 1'b1;
    bit traffic_requests = 1'b1;
    bit traffic_commands = 1'b1;
    bit traffic_workload = 1'b0;
    int traffic_queues [$];
    int traffic_gap_percent = 10;
    int traffic_request_percent = 20;
    int traffic_command_percent = 8;
    int traffic_malformed_percent = 0;
    bit traffic_error_free = 1'b0;
    int traffic_max_blocks = 160;
    int traffic_min_length = 1;
    int traffic_max_length = 300;
    int traffic_max_budget = 600;
    int traffic_whole_percent = 25;
    // Give a command only to a queue with no grant outstanding. A grant that waits behind
    // others can take SDUs that end after its request, so an acknowledge behind it could
    // not be predicted when it is accepted.
    bit traffic_quiet_commands = 1'b0;
    int workload_next_queue = 0;

    // ingress generator state
    bit gen_active = 1'b0;
    int gen_queue = 0;
    int gen_beat = 0;
    int gen_beats = 0;
    int gen_last_bytes = 16;
    int gen_flaw = 0;
    bit gen_accept = 1'b0;
    bit req_accept = 1'b0;
    bit cmd_accept = 1'b0;
    int req_queue_presented = -1;
    int cmd_queue_presented = -1;

    // a queue may be named on the request or command port only when no SDU of it
    // is in flight at the ingress, so that every outcome is fixed by the specification
    function automatic bit queue_settled(int queue);
        return !(gen_active && gen_queue == queue) && in_queue_busy != queue && cycle - last_sdu_end[queue] >= 10;
    endfunction

    function automatic logic [127:0] random_word();
        return {rand32(), rand32(), rand32(), rand32()};
    endfunction

    function automatic void present_beat();
        s_axis_tvalid = 1'b1;
        s_axis_tdata = random_word();
        s_axis_tdest = 8'(gen_queue);
        s_axis_tlast = (gen_beat == gen_beats - 1);
        s_axis_tkeep = s_axis_tlast ? keep_of(gen_last_bytes) : 16'hFFFF;
        case (gen_flaw)
            1: if (gen_beat == 0 && !s_axis_tlast) s_axis_tkeep = 16'h7FFF;
            2: if (s_axis_tlast) s_axis_tkeep = 16'h0000;
            3: if (s_axis_tlast) s_axis_tkeep = 16'h00F0;
            4: if (gen_beat == gen_beats - 1 && gen_beats > 1) s_axis_tdest = 8'(gen_queue ^ 1);
            default: ;
        endcase
    endfunction

    function automatic int traffic_held_blocks();
        int total = 0;
        for (int i = 0; i < traffic_queues.size(); i++)
            total += held_blocks(traffic_queues[i]);
        return total;
    endfunction

    // an SDU that commits while a command of its queue waits may or may not be counted by it
    function automatic bit queue_locked(int queue);
        return req_queue_presented == queue || cmd_queue_presented == queue || (command_open && open_command_queue == queue);
    endfunction

    function automatic void start_sdu();
        int length;
        int queue;
        int tries;
        if (traffic_workload) begin
            length = 256;
            queue = -1;
            for (tries = 0; tries < traffic_queues.size(); tries++) begin
                int candidate;
                candidate = traffic_queues[(workload_next_queue + tries) % traffic_queues.size()];
                if (!queue_locked(candidate)) begin
                    queue = candidate;
                    workload_next_queue = (workload_next_queue + tries + 1) % traffic_queues.size();
                    break;
                end
            end
            if (queue < 0)
                return;
        end else begin
            if (chance(traffic_gap_percent))
                return;
            if (traffic_held_blocks() + 12 > traffic_max_blocks)
                return;
            length = rand_range(traffic_min_length, traffic_max_length);
            if (chance(traffic_whole_percent))
                length = 64 * rand_range(1, 4);
            queue = traffic_queues[rand_range(0, traffic_queues.size() - 1)];
            if (queue_locked(queue))
                return;
        end
        gen_active = 1'b1;
        gen_queue = queue;
        gen_beat = 0;
        gen_beats = (length + 15) / 16;
        gen_last_bytes = length - 16 * (gen_beats - 1);
        gen_flaw = 0;
        if (traffic_malformed_percent > 0 && chance(traffic_malformed_percent))
            gen_flaw = rand_range(1, 4);
        present_beat();
    endfunction

    function automatic void step_ingress();
        if (gen_accept) begin
            gen_beat++;
            if (gen_beat == gen_beats)
                gen_active = 1'b0;
        end
        if (gen_active) begin
            if (gen_accept)
                present_beat();
        end else begin
            s_axis_tvalid = 1'b0;
            if (traffic_on && traffic_ingress)
                start_sdu();
        end
        gen_accept = s_axis_tvalid && s_axis_tready;
    endfunction

    // Hold a queue's next request until its sent data is acknowledged. A request
    // accepted first would hold the acknowledge behind the whole new grant, and with
    // commands run one at a time the free list would run dry.
    function automatic bit acknowledge_waiting(int queue);
        if (cmd_queue_presented == queue || (command_open && open_command_queue == queue))
            return 1'b1;
        foreach (finished_grants[i])
            if (finished_grants[i].queue == queue)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic int pick_request_queue();
        int start;
        start = rand_range(0, traffic_queues.size() - 1);
        for (int i = 0; i < traffic_queues.size(); i++) begin
            int queue;
            queue = traffic_queues[(start + i) % traffic_queues.size()];
            if (!queue_settled(queue) || cmd_queue_presented == queue)
                continue;
            if (traffic_workload && (pending_bytes(queue) < 256 || queue_operations[queue].size() > 0
                                     || acknowledge_waiting(queue)))
                continue;
            return queue;
        end
        return -1;
    endfunction

    function automatic void step_requests();
        if (req_accept) begin
            rd_req_valid = 1'b0;
            req_queue_presented = -1;
        end
        if (!rd_req_valid && traffic_on && traffic_requests) begin
            int queue;
            if (traffic_workload || chance(traffic_request_percent)) begin
                queue = pick_request_queue();
                if (queue >= 0) begin
                    rd_req_valid = 1'b1;
                    rd_req_queue = 8'(queue);
                    rd_req_bytes = traffic_workload ? 16'd1024 : 16'(chance(10) ? 0 : rand_range(1, traffic_max_budget));
                    req_queue_presented = queue;
                end
            end
        end
        req_accept = rd_req_valid && rd_req_ready;
    endfunction

    function automatic void step_commands();
        if (cmd_accept) begin
            cmd_valid = 1'b0;
            cmd_queue_presented = -1;
        end
        if (!cmd_valid && !command_open && traffic_commands && (traffic_on || auto_acknowledge)) begin
            if (auto_acknowledge) begin
                // acknowledge the oldest grant whose queue has no request or SDU in flight
                foreach (finished_grants[i]) begin
                    grant_t grant;
                    grant = finished_grants[i];
                    if (queue_settled(grant.queue) && req_queue_presented != grant.queue
                        && queue_operations[grant.queue].size() == 0) begin
                        finished_grants.delete(i);
                        cmd_valid = 1'b1;
                        cmd_op = 2'(OP_ACK);
                        cmd_queue = 8'(grant.queue);
                        cmd_bytes = 16'(grant.bytes);
                        cmd_queue_presented = grant.queue;
                        break;
                    end
                end
            end else if (chance(traffic_command_percent)) begin
                int queue;
                int op;
                int bytes;
                queue = traffic_queues[rand_range(0, traffic_queues.size() - 1)];
                if (queue_settled(queue) && req_queue_presented != queue
                    && !(traffic_quiet_commands && grant_outstanding(queue))) begin
                    op = rand_range(0, traffic_error_free ? 8 : 9);
                    op = (op < 6) ? OP_ACK : (op < 8) ? OP_REWIND : (op < 9) ? OP_SIZE : OP_RESERVED;
                    bytes = 0;
                    if (op == OP_ACK && traffic_error_free) begin
                        bytes = sent_whole_bytes(queue);
                    end else if (op == OP_ACK) begin
                        // mostly what was sent, sometimes more or a part
                        bytes = held_bytes(queue) - pending_bytes(queue);
                        if (chance(20))
                            bytes = rand_range(0, held_bytes(queue) + 64);
                    end
                    cmd_valid = 1'b1;
                    cmd_op = 2'(op);
                    cmd_queue = 8'(queue);
                    cmd_bytes = 16'(bytes);
                    cmd_queue_presented = queue;
                end
            end
        end
        cmd_accept = cmd_valid && cmd_ready;
    endfunction

    bit traffic_stepping = 1'b0;

    always @(negedge clk_core) begin
        if (traffic_stepping) begin
            if (traffic_ingress || gen_active)
                step_ingress();
            if (traffic_requests)
                step_requests();
            if (traffic_commands)
                step_commands();
        end
    end

    task automatic traffic_start();
        traffic_on = 1'b1;
        traffic_stepping = 1'b1;
    endtask

    // stop new work and wait until every transfer has ended
    task automatic traffic_drain(int limit = 20000);
        int waited;
        traffic_on = 1'b0;
        waited = 0;
        while (gen_active || rd_req_valid || cmd_valid || command_open || grants_outstanding()
               || (auto_acknowledge && finished_grants.size() > 0)) begin
            @(negedge clk_core);
            if (++waited > limit) begin
                fail($sformatf("traffic did not drain: %0d grants and %0d responses outstanding", open_grants.size(),
                               expected_responses.size()));
                break;
            end
        end
        traffic_stepping = 1'b0;
        gen_accept = 1'b0;
        req_accept = 1'b0;
        cmd_accept = 1'b0;
        repeat (4) @(negedge clk_core);
    endtask

    // ---------------------------------------------------------------
    // directed drivers, each called and returning at a falling edge of clk_core
    // ---------------------------------------------------------------

    task automatic wait_core(int count);
        repeat (count) @(negedge clk_core);
    endtask

    task automatic wait_ready(int limit = 3000);
        int waited = 0;
        while (!(s_axis_tready && rd_req_ready && cmd_ready)) begin
            @(negedge clk_core);
            if (++waited > limit) begin
                fail("data ports never became ready");
                break;
            end
        end
    endtask

    // send one beat and wait for it to be taken
    task automatic send_beat(int queue, logic [15:0] keep, bit last, int limit = 2000);
        int waited = 0;
        s_axis_tvalid = 1'b1;
        s_axis_tdata = random_word();
        s_axis_tdest = 8'(queue);
        s_axis_tkeep = keep;
        s_axis_tlast = last;
        while (!s_axis_tready) begin
            @(negedge clk_core);
            if (++waited > limit) begin
                fail("ingress beat never taken");
                break;
            end
        end
        @(negedge clk_core);
        s_axis_tvalid = 1'b0;
    endtask

    task automatic send_sdu(int queue, int length);
        int beats;
        beats = (length + 15) / 16;
        in_queue_busy = queue;
        for (int beat = 0; beat < beats; beat++)
            send_beat(queue, (beat == beats - 1) ? keep_of(length - 16 * beat) : 16'hFFFF, beat == beats - 1);
        in_queue_busy = -1;
    endtask

    task automatic request(int queue, int budget, int limit = 5000);
        int waited = 0;
        rd_req_valid = 1'b1;
        rd_req_queue = 8'(queue);
        rd_req_bytes = 16'(budget);
        while (!rd_req_ready) begin
            @(negedge clk_core);
            if (++waited > limit) begin
                fail("read request never accepted");
                break;
            end
        end
        @(negedge clk_core);
        rd_req_valid = 1'b0;
    endtask

    task automatic command(int op, int queue, int bytes, int limit = 5000);
        int waited = 0;
        cmd_valid = 1'b1;
        cmd_op = 2'(op);
        cmd_queue = 8'(queue);
        cmd_bytes = 16'(bytes);
        while (!cmd_ready) begin
            @(negedge clk_core);
            if (++waited > limit) begin
                fail("command never accepted");
                break;
            end
        end
        @(negedge clk_core);
        cmd_valid = 1'b0;
    endtask

    task automatic wait_response(int limit = 3000);
        int waited = 0;
        while (command_open || cmd_valid) begin
            @(negedge clk_core);
            if (++waited > limit) begin
                fail("no response");
                break;
            end
        end
    endtask

    task automatic command_done(int op, int queue, int bytes);
        // rewind first where an acknowledge would delete unsent data
        if (op == OP_ACK && !rewound[queue] && !command_open && !cmd_valid && !grant_outstanding(queue)
            && pending_bytes(queue) > 0 && bytes > sent_whole_bytes(queue)) begin
            command(OP_REWIND, queue, 0);
            wait_response();
        end
        command(op, queue, bytes);
        wait_response();
    endtask

    task automatic wait_grants(int limit = 20000);
        int waited = 0;
        while (grants_outstanding()) begin
            @(negedge clk_core);
            if (++waited > limit) begin
                fail($sformatf("%0d grants never came", open_grants.size() + grant_active));
                break;
            end
        end
        wait_core(2);
    endtask

    // read and acknowledge everything that a queue holds
    task automatic empty_queue(int queue);
        command_done(OP_REWIND, queue, 0);
        if (held_bytes(queue) > 0) begin
            request(queue, held_bytes(queue));
            wait_grants();
        end
        command_done(OP_ACK, queue, held_bytes(queue));
    endtask

    task automatic empty_all_queues();
        for (int q = 0; q < 256; q++)
            if (queue_sdus[q].size() > 0)
                empty_queue(q);
    endtask

    // ---------------------------------------------------------------
    // register port, called and returning at a falling edge of clk_reg
    // ---------------------------------------------------------------

    task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data,
                              input int limit = 600);
        int waited = 0;
        bit acked = 1'b0;
        reg_req = 1'b1;
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        read_data = '0;
        while (!acked) begin
            @(posedge clk_reg);
            acked = reg_ack;
            read_data = reg_rdata;
            waited++;
            if (!acked && waited > limit) begin
                fail($sformatf("no reg_ack for register %02h", address));
                break;
            end
        end
        @(negedge clk_reg);
        reg_req = 1'b0;
        @(negedge clk_reg);
    endtask

    task automatic reg_write(logic [7:0] address, logic [31:0] data);
        logic [31:0] ignored;
        @(negedge clk_reg);
        reg_access(1'b1, address, data, ignored);
    endtask

    task automatic reg_read(logic [7:0] address, output logic [31:0] data);
        @(negedge clk_reg);
        reg_access(1'b0, address, 32'h0, data);
    endtask

    // Make accesses back to back, with reg_req low for one cycle between them, so that each
    // waits for the last to return
    task automatic reg_back_to_back();
        logic [31:0] value;
        note("register accesses back to back");
        @(negedge clk_reg);
        for (int index = 0; index < 4; index++) begin
            reg_access(1'b1, REG_SCRATCH, 32'hB2B0_0000 + index, value);
            reg_access(1'b0, REG_SCRATCH, 32'h0, value);
            if (value != 32'hB2B0_0000 + index)
                fail($sformatf("SCRATCH reads %08h back to back after its write of %08h", value, 32'hB2B0_0000 + index));
        end
        @(negedge clk_core);
    endtask

    task automatic reg_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] value;
        reg_read(address, value);
        if ((value & mask) != (expected & mask))
            fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, value, expected, mask));
        @(negedge clk_core);
    endtask

    task automatic status_read(output logic [31:0] value);
        reg_read(REG_STATUS, value);
        @(negedge clk_core);
    endtask

    // ---------------------------------------------------------------
    // register accesses from one phase of clk_reg against clk_core
    // ---------------------------------------------------------------

    // An access starts two clk_reg cycles after a falling edge of clk_reg that lies 1 ns or more
    // from a rising edge of clk_core, as do its own falling edge and the next three rising edges
    // at which the port can take it. Within one window of such phases every access crosses into
    // clk_core after the same number of cycles, so a dip of pwr_good placed by its cycle count
    // from the first edge meets the access at the same point, also a few cycles before it starts.
    localparam real PHASE_MARGIN_NS = 1.0;
    localparam real PHASE_WINDOW_NS = 1.3;
    localparam int ACCESS_LEAD = 2;
    real access_phase = -1.0;

    function automatic real core_phase(real offset);
        while (offset >= core_period)
            offset -= core_period;
        while (offset < 0.0)
            offset += core_period;
        return offset;
    endfunction

    function automatic bit phase_clear(real phase);
        real offsets [5];
        offsets = '{0.0, ACCESS_LEAD * reg_period, (ACCESS_LEAD + 0.5) * reg_period, (ACCESS_LEAD + 1.5) * reg_period,
                    (ACCESS_LEAD + 2.5) * reg_period};
        foreach (offsets[index]) begin
            real offset;
            offset = core_phase(phase + offsets[index]);
            if (offset < PHASE_MARGIN_NS || offset > core_period - PHASE_MARGIN_NS)
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // the first window of clear phases, in steps of 50 ps
    function automatic real pick_access_phase();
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

    task automatic align_access();
        int waited = 0;
        if (access_phase < 0.0)
            access_phase = pick_access_phase();
        if (access_phase < 0.0) begin
            fail("bench: no phase of clk_reg keeps a register access clear of clk_core edges");
            return;
        end
        do begin
            @(negedge clk_reg);
            if (++waited > 200) begin
                fail("bench: clk_reg never came to the phase chosen for register accesses");
                break;
            end
        end while (core_phase($realtime - core_edge_time - access_phase) > PHASE_WINDOW_NS);
    endtask

    // An access from the chosen phase, with pwr_good low for the one clk_core cycle that
    // starts dip_after cycles after the edge of the phase. The dip is moved by the extra edges
    // of the access and of the fall of synchronized pwr_good, so that it keeps its place
    // against the access. A late rise after a fall that is not late stretches the dip to two
    // cycles, which dip_cycles gives.
    task automatic access_with_dip(bit write, logic [7:0] address, logic [31:0] data, int dip_after,
                                   output logic [31:0] read_data, output int dip_cycles);
        int fall_extra;
        int rise_extra;
        align_access();
        pwr_good_extra_edges(fall_extra, rise_extra);
        dip_cycles = 1 + rise_extra - fall_extra;
        dip_cycle = cycle + dip_after + access_extra_edges() - fall_extra;
        repeat (ACCESS_LEAD) @(negedge clk_reg);
        reg_access(write, address, data, read_data);
        while (cycle <= dip_cycle)
            @(negedge clk_core);
        dip_cycle = -1;
    endtask

    // wait until the blocks of the last acknowledge and of every dropped SDU can be allocated
    task automatic wait_blocks_settled();
        while (cycle < last_free_response + FREE_FETCH_EDGES || cycle < release_deadline + FREE_FETCH_EDGES)
            @(negedge clk_core);
    endtask

    // FREE_COUNT leaves out the two blocks that ingress holds for the next SDUs
    task automatic check_free_count(int available);
        logic [31:0] value;
        int expected;
        expected = (available > 2) ? available - 2 : 0;
        wait_blocks_settled();
        reg_read(REG_FREE_COUNT, value);
        if (value != 32'(expected))
            fail($sformatf("FREE_COUNT %0d with %0d blocks free, expected %0d", value, available, expected));
        @(negedge clk_core);
    endtask

    task automatic check_counters();
        reg_expect(REG_DROP_COUNT, 32'(drop_expected));
        reg_expect(REG_OVERFLOW_COUNT, 32'(overflow_expected));
        reg_expect(REG_ACK_ERROR_COUNT, 32'(ack_error_expected));
    endtask

    task automatic clear_refused();
        reg_write(REG_STATUS, 32'h800);
        reg_expect(REG_STATUS, 32'h0, 32'h800);
    endtask

    // wait until a STATUS bit reaches a value
    task automatic wait_status(int bit_number, bit value, int limit_cycles, output int waited);
        logic [31:0] status;
        longint start;
        start = cycle;
        waited = -1;
        forever begin
            status_read(status);
            if (status[bit_number] == value) begin
                waited = int'(cycle - start);
                break;
            end
            if (cycle - start > limit_cycles) begin
                fail($sformatf("STATUS bit %0d never became %0d (STATUS %08h)", bit_number, value, status));
                break;
            end
        end
    endtask

    // ---------------------------------------------------------------
    // resets
    // ---------------------------------------------------------------

    task automatic core_reset(real length = RESET_NS);
        rst_core_n = 1'b0;
        #(length);
        rst_core_n = 1'b1;
    endtask

    task automatic reg_reset(real length = RESET_NS);
        rst_reg_n = 1'b0;
        #(length);
        rst_reg_n = 1'b1;
    endtask

    task automatic start_up();
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        #(200);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        wait_ready();
        wait_core(4);
    endtask

    // ---------------------------------------------------------------
    // tests
    // ---------------------------------------------------------------

    task automatic test_workload();
        longint window_start;
        longint window_end;
        int in_start_count;
        int out_start_count;
        int in_rate;
        int out_rate;

        note("workload: whole-block SDUs into the lower bank, one beat in and out each cycle");
        start_up();
        for (int i = 0; i < 8; i++)
            traffic_queues.push_back(16 * i + 5);
        traffic_workload = 1'b1;
        auto_acknowledge = 1'b1;
        traffic_requests = 1'b0;
        traffic_start();

        // let the queues fill before reading
        wait_core(300);
        traffic_requests = 1'b1;
        wait_core(300);

        // measure over a steady window
        window_start = cycle;
        in_start_count = beats_in;
        out_start_count = beats_out;
        $display("FIGURE steady_start_ns %0d", longint'($realtime));
        wait_core(2000);
        window_end = cycle;
        in_rate = int'((longint'(beats_in - in_start_count) * 100 + (window_end - window_start) / 2) / (window_end - window_start));
        out_rate = int'((longint'(beats_out - out_start_count) * 100 + (window_end - window_start) / 2) / (window_end - window_start));
        $display("FIGURE steady_end_ns %0d", longint'($realtime));
        $display("FIGURE ingress_rate_pct %0d", in_rate);
        $display("FIGURE egress_rate_pct %0d", out_rate);
        $display("FIGURE free_blocks_lowest %0d", free_lowest);
        note($sformatf("window of %0d cycles: %0d beats in, %0d beats out", window_end - window_start,
                       beats_in - in_start_count, beats_out - out_start_count));
        if (in_rate < 100)
            fail($sformatf("ingress ran at %0d%% of one beat per cycle", in_rate));
        if (out_rate < 100)
            fail($sformatf("egress ran at %0d%% of one beat per cycle", out_rate));

        // stop and return every block
        traffic_ingress = 1'b0;
        traffic_drain();
        auto_acknowledge = 1'b0;
        empty_all_queues();
        reg_expect(REG_STATUS, 32'h2101, 32'h7FFF);
        check_free_count(256);
        check_counters();
    endtask

    task automatic check_latency(int queue, int budget, string what);
        latency_measured = -1;
        request(queue, budget);
        wait_grants();
        note($sformatf("%s: first beat %0d edges after the request", what, latency_measured));
        if (latency_measured != 7)
            fail($sformatf("%s: read latency %0d cycles, expected 7", what, latency_measured));
    endtask

    // the request was accepted at least REQUEST_LEAD edges before the last beat of the grant ahead
    function automatic bit window_chained(int index);
        return index > 0 && window_grants[index].accepted + REQUEST_LEAD <= window_grants[index - 1].last;
    endfunction

    // A hold of the later grant's queue accepted between the request of the grant ahead and
    // the later grant's last beat, or -1. A request accepted on a command's edge counts as
    // earlier than the command.
    function automatic int pair_hold(int index);
        foreach (holds[i])
            if (holds[i].queue == window_grants[index].queue && holds[i].accepted >= window_grants[index - 1].accepted
                && holds[i].accepted <= window_grants[index].last)
                return i;
        return -1;
    endfunction

    function automatic bit pair_measured(int index);
        return window_chained(index) && window_grants[index - 1].whole && window_grants[index].whole
               && !partial_arrival(window_grants[index - 1].accepted, window_grants[index].last);
    endfunction

    function automatic int grant_idle(int index);
        return int'(window_grants[index].last - window_grants[index - 1].last) - window_grants[index].beats;
    endfunction

    // at least 4 beats, in any order of queues
    function automatic bit window_regular(int index);
        return window_grants[index].beats >= 4;
    endfunction

    function automatic bit partial_arrival(longint first, longint last);
        foreach (partial_arrivals[i])
            if (partial_arrivals[i].last >= first && partial_arrivals[i].first <= last)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic int larger(int first, int second);
        return (first > second) ? first : second;
    endfunction

    function automatic int smaller(int first, int second);
        return (first < second) ? first : second;
    endfunction

    function automatic void open_window();
        window_grants.delete();
        partial_arrivals.delete();
        window_spoilt = 1'b0;
        measure_idle = 1'b1;
    endfunction

    function automatic string pair_text(int index);
        grant_record_t earlier;
        grant_record_t later;
        earlier = window_grants[index - 1];
        later = window_grants[index];
        return {$sformatf("from the last beat of queue %0d (offset %0d, %0d beats) at cycle %0d", earlier.queue,
                          earlier.offset, earlier.beats, earlier.last),
                $sformatf(" to the last beat of queue %0d (offset %0d, %0d beats, first beat at %0d) at cycle %0d",
                          later.queue, later.offset, later.beats, later.first, later.last)};
    endfunction

    // idle cycles of each class of pair, kept by judge_window
    typedef struct {
        int pairs;
        int worst;
        int index;
    } pair_class_t;

    function automatic void add_pair(ref pair_class_t kind, input int idle, input int index);
        kind.pairs++;
        if (idle > kind.worst) begin
            kind.worst = idle;
            kind.index = index;
        end
    endfunction

    // Count the idle cycles of each grant, from the last beat of the grant ahead to its own
    // last beat less its beats. A grant is measured when its request was accepted in time (see
    // window_chained), both grants read whole-block SDUs and none that arrived meanwhile ends
    // inside a block. A grant after a rewind of its queue counts towards that rewind's total,
    // which must stay within REWIND_IDLE_LIMIT. A grant after an acknowledge that holds
    // requests of its queue may idle for up to that acknowledge's time. Otherwise a grant that
    // is, or follows, one of fewer than 4 beats falls under SHORT_IDLE_LIMIT, and every other
    // grant under SWITCH_IDLE_LIMIT, whose worst count is returned.
    function automatic int judge_window(string what, int expected_pairs, int expected_short_pairs,
                                        int expected_rewinds);
        pair_class_t promised;
        pair_class_t short_kind;
        pair_class_t held_kind;
        int rewinds;
        int rewind_worst;
        int skipped;
        measure_idle = 1'b0;
        promised = '{0, 0, 0};
        short_kind = '{0, 0, 0};
        held_kind = '{0, 0, 0};
        skipped = 0;
        for (int index = 1; index < window_grants.size(); index++) begin
            int gap;
            int stall;
            int idle;
            int hold;
            string kind;
            if (!pair_measured(index)) begin
                skipped++;
                continue;
            end
            gap = int'(window_grants[index].first - window_grants[index - 1].last) - 1;
            stall = int'(window_grants[index].last - window_grants[index].first + 1) - window_grants[index].beats;
            idle = gap + stall;
            hold = pair_hold(index);
            if (hold >= 0 && holds[hold].rewind) begin
                kind = "after a rewind";
            end else if (hold >= 0) begin
                kind = "after an acknowledge that holds requests";
                add_pair(held_kind, idle, index);
                if (holds[hold].response < 0)
                    fail($sformatf("bench: %s has no response of the acknowledge of queue %0d", what, holds[hold].queue));
                else if (idle > holds[hold].response - holds[hold].accepted)
                    fail($sformatf("%s: %0d idle cycles %s, more than the %0d cycles of the acknowledge ahead", what, idle,
                                   pair_text(index), holds[hold].response - holds[hold].accepted));
            end else if (!window_regular(index - 1) || !window_regular(index)) begin
                kind = "short";
                add_pair(short_kind, idle, index);
            end else begin
                kind = "promised";
                add_pair(promised, idle, index);
            end
            if (idle > 0)
                note($sformatf("%s: %0d idle cycles (%0d before the first beat, %0d after) %s, %s", what, idle, gap,
                               stall, pair_text(index), kind));
        end

        // each rewind's total, up to the first grant of its queue after it
        rewinds = 0;
        rewind_worst = 0;
        foreach (holds[h]) begin
            int target;
            int total;
            bit measured;
            if (!holds[h].rewind || window_grants.size() == 0 || holds[h].accepted < window_grants[0].accepted)
                continue;
            target = -1;
            foreach (window_grants[i])
                if (target < 0 && window_grants[i].queue == holds[h].queue && window_grants[i].accepted > holds[h].accepted)
                    target = i;
            if (target < 0)
                continue;
            total = 0;
            measured = 1'b1;
            for (int index = 1; index <= target; index++)
                if (window_grants[index].last > holds[h].accepted) begin
                    measured &= pair_measured(index);
                    total += grant_idle(index);
                end
            if (!measured) begin
                note($sformatf("%s: rewind of queue %0d at cycle %0d not measured", what, holds[h].queue,
                               holds[h].accepted));
                continue;
            end
            rewinds++;
            note($sformatf("%s: rewind of queue %0d at cycle %0d, %0d idle cycles up to the last beat of its grant at %0d",
                           what, holds[h].queue, holds[h].accepted, total, window_grants[target].last));
            if (total > REWIND_IDLE_LIMIT)
                fail($sformatf("%s: rewind of queue %0d at cycle %0d cost %0d idle cycles, at most %0d", what,
                               holds[h].queue, holds[h].accepted, total, REWIND_IDLE_LIMIT));
            rewind_worst = larger(rewind_worst, total);
        end

        // report the window
        note({$sformatf("%s: %0d grants, %0d promised with at most %0d idle cycles", what, window_grants.size(),
                        promised.pairs, promised.worst),
              $sformatf(", %0d short with at most %0d, %0d rewinds with at most %0d in all", short_kind.pairs,
                        short_kind.worst, rewinds, rewind_worst),
              $sformatf(", %0d after a holding acknowledge with at most %0d, %0d not measured", held_kind.pairs,
                        held_kind.worst, skipped)});
        if (window_grants.size() > 0 && window_grants[0].last - window_grants[0].first + 1 > window_grants[0].beats)
            note($sformatf("%s: first grant (offset %0d) after the idle egress has %0d idle cycles inside", what,
                           window_grants[0].offset,
                           int'(window_grants[0].last - window_grants[0].first + 1) - window_grants[0].beats));

        // check the bench and the bounds
        if (promised.pairs < expected_pairs)
            fail($sformatf("bench: %s measured %0d promised grants of %0d", what, promised.pairs, expected_pairs));
        if (short_kind.pairs < expected_short_pairs)
            fail($sformatf("bench: %s measured %0d short grants of %0d", what, short_kind.pairs, expected_short_pairs));
        if (rewinds < expected_rewinds)
            fail($sformatf("bench: %s measured %0d rewinds of %0d", what, rewinds, expected_rewinds));
        if (promised.worst > SWITCH_IDLE_LIMIT)
            fail($sformatf("%s: %0d idle cycles %s, at most %0d at staging depth %0d", what, promised.worst,
                           pair_text(promised.index), SWITCH_IDLE_LIMIT, STAGING_DEPTH));
        if (short_kind.worst > SHORT_IDLE_LIMIT)
            fail($sformatf("%s: %0d idle cycles %s, a short grant, at most %0d", what, short_kind.worst,
                           pair_text(short_kind.index), SHORT_IDLE_LIMIT));
        promised_judged += promised.pairs;
        switch_idle_short = larger(switch_idle_short, short_kind.worst);
        switch_idle_rewind = larger(switch_idle_rewind, rewind_worst);
        return promised.worst;
    endfunction

    int promised_judged = 0;

    // Every window is judged in one process, so that the judging code is built once and not
    // at each call
    string judge_what;
    int judge_expected [3];
    int judge_worst;
    int judge_request = 0;
    int judge_answer = 0;

    initial
        forever begin
            wait (judge_request != judge_answer);
            judge_worst = judge_window(judge_what, judge_expected[0], judge_expected[1], judge_expected[2]);
            judge_answer = judge_request;
        end

    // close the window and keep the larger of worst and its promised grants' worst count
    task automatic close_window(string what, int expected_pairs, int expected_short_pairs, int expected_rewinds,
                                inout int worst);
        judge_what = what;
        judge_expected = '{expected_pairs, expected_short_pairs, expected_rewinds};
        judge_request++;
        wait (judge_answer == judge_request);
        worst = larger(worst, judge_worst);
    endtask

    // close a window of the block switch goal and count the promised pairs it judged
    task automatic close_block_window(string what, int expected_pairs, inout int worst, inout int pairs);
        int judged_before;
        judged_before = promised_judged;
        close_window(what, expected_pairs, 0, 0, worst);
        pairs += promised_judged - judged_before;
    endtask

    // Each pair puts the lookup result of a grant beside the next-pointer entry of a block
    // whose number differs from its cursor block in bit k only. From a reset the free list
    // hands out blocks in order, so the short SDU takes block 0, the filler blocks 1 to
    // 2^k-1 and the long SDU blocks 2^k and 2^k+1. With the long grant first the short
    // one's result waits behind it, and in the other order it starts at once.
    task automatic block_match_pairs();
        int long_queue = 140;
        int short_queue = 141;
        int filler_queue = 142;
        int first;
        int second;

        for (int k = 0; k < 8; k++) begin
            start_up();
            send_sdu(short_queue, 24);
            if (k > 0)
                send_sdu(filler_queue, 64 * ((1 << k) - 1));
            send_sdu(long_queue, 128);
            wait_core(12);

            // sweep the gap between the two requests, in both orders
            for (int gap = 0; gap < 7; gap++)
                for (int order = 0; order < 2; order++) begin
                    first = order ? short_queue : long_queue;
                    second = order ? long_queue : short_queue;
                    request(first, 128);
                    wait_core(gap);
                    request(second, 128);
                    wait_grants();
                    command_done(OP_REWIND, long_queue, 0);
                    command_done(OP_REWIND, short_queue, 0);
                end

            empty_all_queues();
            check_free_count(256);
        end
        note("block match: cursor blocks one bit from the entry in flight, bits 0 to 7");
    endtask

    // The latency run takes every case. A run named after one group of the queue-switch
    // cases takes that group alone.
    task automatic test_latency();
        int switch_idle;
        int block_switch_idle;
        int block_switch_pairs;
        bit whole;

        whole = (test_name == "latency");
        if (whole)
            note("latency: request to first beat, queue switches and grant shapes");
        else
            note($sformatf("%s: queue switches of one group", test_name));
        switch_idle = 0;
        block_switch_idle = 0;
        block_switch_pairs = 0;
        switch_idle_short = 0;
        switch_idle_rewind = 0;
        start_up();
        if (whole) begin
            send_sdu(3, 64);
            send_sdu(3, 128);
            wait_core(20);
            check_latency(3, 64, "whole block");
            $display("FIGURE read_latency_cycles %0d", latency_measured);
            check_latency(3, 5, "five bytes");
            wait_core(10);
            check_latency(3, 40, "from offset 5");
            wait_core(10);
            check_latency(9, 40, "empty queue");

            // queue switches with the cursor at offsets 0, 48 and 63
            for (int i = 0; i < 3; i++) begin
                send_sdu(20, 192);
                send_sdu(21, 192);
                send_sdu(22, 192);
            end
            wait_core(12);
            request(21, 48);
            request(22, 63);
            wait_grants();
            open_window();
            request(20, 128);
            request(21, 144);
            request(22, 129);
            request(20, 64);
            request(21, 200);
            request(22, 200);
            request(20, 400);
            request(22, 16);
            request(21, 300);
            wait_grants();
            close_window("switches at offsets 0, 48 and 63", 5, 2, 0, switch_idle);

            // budgets that end inside a word and run across SDUs
            send_sdu(30, 100);
            send_sdu(30, 37);
            send_sdu(30, 64);
            send_sdu(30, 1);
            send_sdu(30, 16);
            wait_core(12);
            request(30, 21);
            request(30, 90);
            request(30, 3);
            request(30, 0);
            request(30, 50);
            request(30, 1000);
            request(30, 10);
            wait_grants();
            request(31, 100);
            request(31, 0);
            wait_grants();

            // every legal last TKEEP
            for (int bytes = 1; bytes <= 16; bytes++)
                send_sdu(40, 16 + bytes);
            wait_core(12);
            request(40, 2000);
            wait_grants();

            // long grants under back-pressure
            send_sdu(41, 700);
            send_sdu(41, 333);
            wait_core(12);
            ready_mode = READY_RANDOM;
            ready_percent = 40;
            request(41, 1033);
            request(9, 10);
            command_done(OP_REWIND, 41, 0);
            request(41, 77);
            request(41, 65535);
            wait_grants();
            ready_mode = READY_HIGH;

            // whole blocks of four queues back to back
            for (int q = 50; q < 54; q++) begin
                send_sdu(q, 256);
                send_sdu(q, 256);
            end
            wait_core(12);
            open_window();
            for (int q = 50; q < 54; q++)
                request(q, 512);
            wait_grants();
            close_block_window("two-block grants of four queues", 3, block_switch_idle, block_switch_pairs);

            // make room for the switch cases below
            empty_all_queues();

            // queue switches into every word of a block
            for (int q = 60; q < 65; q++)
                send_sdu(q, 512);
            wait_core(12);
            request(61, 16);
            request(62, 32);
            request(63, 48);
            request(64, 63);
            wait_grants();
            open_window();
            for (int q = 60; q < 65; q++)
                request(q, 128);
            request(64, 128);
            request(62, 128);
            request(60, 128);
            request(63, 128);
            request(61, 128);
            wait_grants();
            close_window("switches to offsets 0, 16, 32, 48 and 63", 8, 0, 0, switch_idle);

            // Grants that end at a block end with a successor make the transmit update read a
            // next pointer; each is followed by a grant that starts in word 3.
            send_sdu(70, 512);
            send_sdu(71, 512);
            send_sdu(72, 128);
            send_sdu(72, 384);
            send_sdu(73, 512);
            wait_core(12);
            request(71, 48);
            request(73, 60);
            wait_grants();
            open_window();
            request(70, 128);
            request(71, 64);
            request(72, 128);
            request(73, 116);
            request(70, 64);
            request(71, 80);
            request(73, 80);
            request(72, 100);
            request(70, 64);
            wait_grants();
            close_window("block end then word 3", 7, 0, 0, switch_idle);

            // one short grant between two long ones, of one and two beats and of zero bytes
            send_sdu(80, 512);
            send_sdu(81, 256);
            send_sdu(82, 512);
            send_sdu(83, 40);
            wait_core(12);
            open_window();
            request(80, 96);
            request(81, 16);
            request(82, 96);
            request(80, 64);
            request(81, 24);
            request(82, 64);
            request(83, 0);
            request(80, 64);
            request(81, 8);
            request(82, 80);
            request(81, 20);
            request(80, 100);
            wait_grants();
            close_window("short grants between long ones", 1, 0, 0, switch_idle);
            empty_all_queues();
            short_grant_after_block_crossing();

            // A queue two places apart, first alone and then behind a grant of its own queue.
            // The first grant starts in word 3 after the egress was idle.
            send_sdu(100, 512);
            send_sdu(101, 512);
            send_sdu(102, 256);
            send_sdu(102, 256);
            send_sdu(103, 256);
            wait_core(12);
            request(100, 48);
            wait_grants();
            open_window();
            request(100, 128);
            request(101, 128);
            request(100, 128);
            request(101, 96);
            request(102, 64);
            request(102, 64);
            request(102, 100);
            request(103, 128);
            wait_grants();
            close_window("queue two places apart", 7, 0, 0, switch_idle);

            // A zero budget between two grants of one queue must not lose the continuation
            // of the third, and the SDU that arrives meanwhile fills a block.
            send_sdu(2, 1024);
            send_sdu(2, 1024);
            send_sdu(1, 64);
            wait_core(12);
            open_window();
            request(2, 2048);
            request(1, 64);
            send_sdu(1, 64);
            wait_core(10);
            request(1, 0);
            request(1, 64);
            wait_grants();
            close_window("zero budget between grants of one queue", 1, 2, 0, switch_idle);

            // grants of no data or one beat between two grants of another queue
            send_sdu(4, 512);
            send_sdu(6, 512);
            send_sdu(7, 256);
            wait_core(12);
            open_window();
            request(4, 128);
            request(5, 0);
            request(4, 128);
            request(6, 128);
            request(7, 16);
            request(6, 128);
            request(4, 128);
            request(7, 0);
            request(7, 64);
            request(4, 64);
            wait_grants();
            close_window("short grants between grants of one queue", 0, 4, 0, switch_idle);
            empty_all_queues();
        end

        // rotations, commands beside them and short grants
        if (whole || test_name == "rotations") begin
            rotation_cases(switch_idle);
            request_timing(switch_idle);
        end
        if (whole || test_name == "rotation_commands") begin
            rotation_with_commands(switch_idle);
            rotation_with_long_acknowledge(switch_idle);
            rotation_with_rewind(switch_idle);
        end
        if (whole || test_name == "short_grants") begin
            short_grant_mix(switch_idle);
            short_grant_places(switch_idle);
        end
        if (whole || test_name == "zero_grant")
            zero_grant_then_grant(switch_idle);
        if (whole || test_name == "rotation_acknowledges")
            rotation_acknowledges(switch_idle);
        if (whole || test_name == "request_leads")
            request_lead_sweep(switch_idle);
        if (whole || test_name == "emptying_rotations")
            emptying_rotations(switch_idle);
        if (whole || test_name == "moved_tail_switch")
            moved_tail_switch(switch_idle);
        if (whole || test_name == "enqueue_slot_switch")
            enqueue_slot_switch(switch_idle);
        if (whole || test_name == "live_tail_switch")
            live_tail_switch(switch_idle);
        if (whole || test_name == "handover_link_read")
            handover_link_read(switch_idle);
        check_free_count(256);

        $display("FIGURE switch_idle_cycles %0d", switch_idle);
        $display("FIGURE switch_idle_rewind_cycles %0d", switch_idle_rewind);

        if (whole) begin
            // single-block SDUs of four queues back to back
            for (int q = 90; q < 94; q++) begin
                send_sdu(q, 64);
                send_sdu(q, 64);
            end
            wait_core(12);
            open_window();
            for (int round = 0; round < 2; round++)
                for (int q = 90; q < 94; q++)
                    request(q, 64);
            wait_grants();
            close_block_window("one-block grants of four queues", 7, block_switch_idle, block_switch_pairs);
            empty_all_queues();

            // four-beat grants of eight queues while whole-block SDUs arrive
            for (int q = 110; q < 114; q++)
                send_sdu(q, 512);
            for (int q = 114; q < 116; q++)
                repeat (2) send_sdu(q, 256);
            for (int q = 116; q < 118; q++)
                repeat (8) send_sdu(q, 64);
            wait_core(12);
            open_window();
            fork
                for (int round = 0; round < 8; round++)
                    for (int q = 110; q < 118; q++)
                        request(q, 64);
                for (int count = 0; count < 16; count++)
                    send_sdu(120 + count % 2, (count % 3 + 1) * 64);
            join
            wait_grants();
            close_block_window("four-beat grants of eight queues", 63, block_switch_idle, block_switch_pairs);

            // a goal over no judged pair is a bench fault, not a pass
            note($sformatf("block switches: %0d promised pairs judged", block_switch_pairs));
            if (block_switch_pairs == 0)
                fail("bench: block_switch_idle_cycles judged no pair of 4-beat grants or longer");
            $display("FIGURE block_switch_idle_cycles %0d", block_switch_idle);
        end
        $display("FIGURE switch_idle_short_cycles %0d", switch_idle_short);

        empty_all_queues();
        check_free_count(256);

        // lookups beside the entry of a block one bit apart
        if (whole)
            block_match_pairs();
    endtask

    task automatic test_commands();
        note("commands: acknowledge, rewind, size and reserved, alone and colliding");
        start_up();

        // empty queue
        command_done(OP_SIZE, 7, 0);
        command_done(OP_ACK, 7, 0);
        command_done(OP_ACK, 7, 10);
        command_done(OP_REWIND, 7, 0);
        command_done(OP_RESERVED, 7, 123);

        // acknowledge inside an SDU, exactly, and past the cursor
        send_sdu(10, 64);
        send_sdu(10, 100);
        send_sdu(10, 200);
        send_sdu(10, 17);
        wait_core(12);
        command_done(OP_SIZE, 10, 0);
        request(10, 80);
        wait_grants();
        command_done(OP_ACK, 10, 50);
        command_done(OP_ACK, 10, 64);
        command_done(OP_ACK, 10, 150);
        command_done(OP_ACK, 10, 300);
        request(10, 1000);
        wait_grants();
        command_done(OP_REWIND, 10, 0);
        request(10, 10);
        wait_grants();
        command_done(OP_ACK, 10, 17);
        command_done(OP_SIZE, 10, 0);
        request(10, 10);
        wait_grants();

        // R1: a grant that sends the whole tail block, then a new SDU
        send_sdu(12, 64);
        wait_core(12);
        request(12, 64);
        wait_grants();
        send_sdu(12, 48);
        wait_core(12);
        request(12, 100);
        wait_grants();
        send_sdu(12, 64);
        wait_core(12);
        request(12, 500);
        request(12, 500);
        wait_grants();
        empty_queue(12);

        // R3: more requests and a rewind while a long grant streams
        send_sdu(13, 500);
        send_sdu(13, 500);
        wait_core(12);
        ready_mode = READY_RANDOM;
        ready_percent = 30;
        request(13, 400);
        request(13, 300);
        command(OP_REWIND, 13, 0);
        request(13, 200);
        wait_response();
        wait_grants();
        request(13, 1000);
        command(OP_ACK, 13, 500);
        wait_grants();
        wait_response();
        command(OP_SIZE, 13, 0);
        request(13, 64);
        wait_response();
        wait_grants();
        ready_mode = READY_HIGH;
        empty_queue(13);

        // a command and a request on one queue in consecutive cycles, in both orders
        for (int i = 0; i < 6; i++)
            send_sdu(14, 64 + 30 * i);
        wait_core(12);
        for (int op = 0; op < 4; op++) begin
            fork
                command(op == OP_ACK ? OP_SIZE : op, 14, 0);
                begin
                    @(negedge clk_core);
                    request(14, 90);
                end
            join
            wait_grants();
            wait_response();
            request(14, 70);
            command(op == OP_ACK ? OP_SIZE : op, 14, 0);
            wait_grants();
            wait_response();
        end
        fork
            command(OP_ACK, 14, 64);
            begin
                @(negedge clk_core);
                request(14, 30);
            end
        join
        wait_response();
        wait_grants();
        request(14, 30);
        command(OP_ACK, 14, 94);
        wait_response();
        wait_grants();
        command_done(OP_ACK, 14, 124);
        command_done(OP_ACK, 14, 1);
        command_done(OP_SIZE, 14, 0);
        empty_queue(14);

        // R4 and review case d: acknowledge after a rewind, with the freed block taken
        // by the first SDU that may have it
        for (int q = 100; q < 124; q++)
            send_sdu(q, 640);
        send_sdu(124, 64 * 12);
        wait_core(12);
        check_free_count(4);
        send_sdu(15, 64);
        send_sdu(15, 64);
        send_sdu(15, 64);
        wait_core(12);
        request(15, 192);
        wait_grants();
        command_done(OP_REWIND, 15, 0);
        fork
            command(OP_ACK, 15, 64);
            begin
                @(negedge clk_core);
                request(15, 64);
            end
        join
        wait_response();
        wait_blocks_settled();
        send_sdu(16, 64);
        send_sdu(16, 64);
        wait_core(12);
        wait_grants();
        check_free_count(0);
        request(16, 128);
        request(15, 64);
        wait_grants();
        command_done(OP_REWIND, 15, 0);

        // An SDU that starts with the acknowledge finds no block, because the freed
        // block enters the free list only at the response. The same SDU offered once
        // the block has been fetched gets it.
        predict_overflow = 1'b1;
        while (!(cmd_ready && s_axis_tready))
            @(negedge clk_core);
        fork
            command(OP_ACK, 15, 64);
            send_sdu(17, 64);
        join
        wait_response();
        wait_blocks_settled();
        send_sdu(17, 64);
        wait_core(12);
        request(15, 64);
        request(17, 64);
        wait_grants();
        predict_overflow = 1'b0;
        check_counters();
        reg_write(REG_OVERFLOW_COUNT, 32'h0);
        overflow_expected = 0;
        empty_queue(15);
        empty_queue(16);
        empty_queue(17);
        for (int q = 100; q < 125; q++)
            command_done(OP_ACK, q, held_bytes(q));
        check_free_count(256);

        // review case a: an SDU committed while an acknowledge walk of its queue runs
        for (int delay = 0; delay < 12; delay++) begin
            send_sdu(18, 64);
            wait_core(12);
            request(18, 64);
            wait_grants();
            fork
                command(OP_ACK, 18, 64);
                begin
                    wait_core(delay);
                    send_sdu(18, 16 + delay);
                end
            join
            wait_response();
            wait_core(12);
            request(18, 100);
            wait_grants();
            command_done(OP_ACK, 18, 16 + delay);
        end

        // review case b: an SDU enqueued while a grant of the whole tail block is in flight
        for (int delay = 0; delay < 12; delay++) begin
            send_sdu(19, 64);
            wait_core(12);
            fork
                request(19, 64 + 36 * (delay % 2));
                begin
                    wait_core(delay + 1);
                    send_sdu(19, 32 + delay);
                end
            join
            wait_grants();
            wait_core(12);
            request(19, 200);
            wait_grants();
            command_done(OP_ACK, 19, 96 + delay);
        end

        // commands with a grant in flight
        send_sdu(20, 800);
        wait_core(12);
        ready_mode = READY_RANDOM;
        ready_percent = 25;
        for (int op = 0; op < 4; op++) begin
            request(20, 200);
            wait_core(2);
            command(op == OP_ACK ? OP_SIZE : op, 20, 0);
            wait_response();
            wait_grants();
        end
        request(20, 1000);
        command(OP_ACK, 20, 800);
        wait_response();
        wait_grants();
        ready_mode = READY_HIGH;

        // error counter, which counts acknowledges only
        reg_expect(REG_ACK_ERROR_COUNT, 32'(ack_error_expected));
        reg_write(REG_ACK_ERROR_COUNT, 32'h0);
        ack_error_expected = 0;
        reg_expect(REG_ACK_ERROR_COUNT, 32'h0);
        command_done(OP_ACK, 9, 1);
        reg_expect(REG_ACK_ERROR_COUNT, 32'h1);
        command_done(OP_RESERVED, 9, 0);
        reg_expect(REG_ACK_ERROR_COUNT, 32'h1);
        empty_all_queues();
        reg_expect(REG_STATUS, 32'h2101, 32'h7FFF);
        check_free_count(256);
    endtask

    task automatic send_malformed(int queue, int beats, logic [15:0] bad_keep, int bad_beat, int dest_change_beat);
        in_queue_busy = queue;
        for (int beat = 0; beat < beats; beat++) begin
            logic [15:0] keep;
            int dest;
            keep = (beat == beats - 1) ? 16'h00FF : 16'hFFFF;
            if (beat == bad_beat)
                keep = bad_keep;
            dest = (dest_change_beat >= 0 && beat >= dest_change_beat) ? queue + 1 : queue;
            send_beat(dest, keep, beat == beats - 1);
        end
        in_queue_busy = -1;
    endtask

    task automatic test_ingress();
        int waited;

        note("ingress: malformed SDUs and free list exhaustion");
        start_up();
        send_sdu(1, 40);
        send_malformed(2, 5, 16'h7FFF, 0, -1);
        send_sdu(1, 33);
        send_malformed(2, 9, 16'hFFFE, 7, -1);
        send_malformed(2, 3, 16'h0000, 2, -1);
        send_malformed(2, 1, 16'h0000, 0, -1);
        send_malformed(2, 2, 16'h00F0, 1, -1);
        send_malformed(2, 2, 16'h0005, 1, -1);
        send_malformed(2, 6, 16'hFFFF, -1, 3);
        send_malformed(2, 6, 16'hFFFF, -1, 5);
        send_sdu(1, 64);
        wait_core(12);
        request(1, 500);
        request(2, 500);
        wait_grants();
        check_counters();
        check_free_count(256 - 3);
        command_done(OP_SIZE, 2, 0);

        // counters clear on write
        reg_write(REG_DROP_COUNT, 32'h0);
        drop_expected = 0;
        check_counters();
        empty_queue(1);

        // fill every block, then overflow at an SDU start
        predict_overflow = 1'b1;
        for (int q = 0; q < 16; q++)
            send_sdu(60 + q, 1024);
        wait_core(12);
        check_free_count(0);
        send_sdu(80, 64);
        send_sdu(80, 1);
        wait_core(12);
        reg_expect(REG_OVERFLOW_COUNT, 32'h2);

        // overflow in the middle of an SDU, which must not stall the ingress
        command_done(OP_ACK, 61, 1024);
        wait_core(20);
        check_free_count(16);
        waited = 0;
        in_queue_busy = 81;
        for (int beat = 0; beat < 128; beat++) begin
            s_axis_tvalid = 1'b1;
            s_axis_tdata = random_word();
            s_axis_tdest = 8'd81;
            s_axis_tkeep = 16'hFFFF;
            s_axis_tlast = (beat == 127);
            while (!s_axis_tready) begin
                @(negedge clk_core);
                if (++waited > 1000)
                    break;
            end
            @(negedge clk_core);
        end
        s_axis_tvalid = 1'b0;
        in_queue_busy = -1;
        note($sformatf("an SDU of 2048 bytes with 16 free blocks saw %0d cycles without s_axis_tready", waited));
        if (waited > 16)
            fail($sformatf("ingress waited %0d cycles while dropping for lack of blocks", waited));
        wait_core(60);
        check_free_count(16);
        send_sdu(82, 64 * 15);
        wait_core(12);
        check_counters();
        check_free_count(1);
        request(82, 2000);
        request(62, 100);
        request(75, 2000);
        wait_grants();
        reg_write(REG_OVERFLOW_COUNT, 32'h0);
        overflow_expected = 0;
        check_counters();
        predict_overflow = 1'b0;
        empty_all_queues();
        check_free_count(256);
        reg_expect(REG_STATUS, 32'h2101, 32'h7FFF);
    endtask

    // random traffic in the background
    task automatic setup_traffic(int queues);
        traffic_queues.delete();
        for (int i = 0; i < queues; i++)
            traffic_queues.push_back(rand_range(0, 127));
        traffic_workload = 1'b0;
        traffic_ingress = 1'b1;
        traffic_requests = 1'b1;
        traffic_commands = 1'b1;
    endtask

    // registers right after a core reset, read while initialization still runs
    task automatic check_reset_registers();
        logic [31:0] value;
        reg_read(REG_STATUS, value);
        if ((value & 32'h7FFE) != 32'h2100)
            fail($sformatf("STATUS %08h after core reset", value));
        reg_expect(REG_SCRATCH, 32'h0);
        reg_expect(REG_BIST_RESULT, 32'h0);
        reg_expect(REG_PWR_GOOD_CYCLES, 32'd64);
        check_counters();
        if (pwr_sw_en)
            fail("pwr_sw_en high after core reset");
    endtask

    task automatic first_access_id(string after);
        logic [31:0] value;
        @(negedge clk_reg);
        reg_access(1'b0, REG_ID, 32'h0, value);
        if (value != ID_VALUE)
            fail($sformatf("ID reads %08h in the first access after %s", value, after));
    endtask

    task automatic test_resets();
        logic [31:0] value;

        note("resets: each reset alone and both together in mid-traffic");
        start_up();
        setup_traffic(6);
        traffic_error_free = 1'b1;
        ready_mode = READY_RANDOM;
        ready_percent = 80;
        reg_write(REG_SCRATCH, 32'hCAFE_0001);
        reg_write(REG_PWR_GOOD_CYCLES, 32'd99);
        traffic_start();
        wait_core(400);

        // core reset alone, with an access in its first cycle after
        note("core reset alone");
        @(negedge clk_reg);
        core_reset();
        first_access_id("a core reset");
        check_reset_registers();
        wait_core(300);
        traffic_drain();
        check_free_count(256 - total_held_blocks());

        // a beat waiting in the first cycle after core reset
        note("beat presented in the first cycle after core reset");
        @(negedge clk_core);
        rst_core_n = 1'b0;
        #(RESET_NS);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        send_sdu(9, 40);
        wait_core(12);
        request(9, 100);
        wait_grants();
        command_done(OP_SIZE, 9, 0);

        // register reset alone keeps queues, registers and power state
        note("register reset alone");
        reg_write(REG_SCRATCH, 32'hCAFE_0002);
        reg_write(REG_PWR_GOOD_CYCLES, 32'd99);
        traffic_start();
        wait_core(300);
        @(negedge clk_reg);
        reg_reset();
        @(negedge clk_reg);
        reg_access(1'b0, REG_SCRATCH, 32'h0, value);
        if (value != 32'hCAFE_0002)
            fail($sformatf("SCRATCH %08h in the first access after register reset", value));
        reg_expect(REG_PWR_GOOD_CYCLES, 32'd99);
        wait_core(300);
        traffic_drain();
        check_counters();
        check_free_count(256 - total_held_blocks());
        command_done(OP_SIZE, 9, 0);

        // both together in mid-traffic
        note("both resets together");
        traffic_start();
        wait_core(200);
        @(negedge clk_reg);
        fork
            core_reset();
            reg_reset();
        join
        first_access_id("both resets");
        check_reset_registers();
        wait_core(300);

        note("core reset inside a register reset");
        reg_write(REG_SCRATCH, 32'hCAFE_0003);
        fork
            reg_reset(400);
            begin
                #(100);
                core_reset();
            end
        join
        first_access_id("overlapping resets");
        check_reset_registers();
        wait_core(300);

        note("register reset inside a core reset");
        reg_write(REG_SCRATCH, 32'hCAFE_0004);
        fork
            core_reset(400);
            begin
                #(100);
                reg_reset();
            end
        join
        first_access_id("overlapping resets");
        check_reset_registers();
        wait_core(300);

        reg_back_to_back();

        traffic_drain();
        ready_mode = READY_HIGH;
        empty_all_queues();
        check_counters();
        check_free_count(256);
    endtask

    // a register access with a reset asserted part-way through it
    // A negative assert_at asserts the reset that long before the request rises, which must be
    // less than the reset's length.
    int acks_hit = 0;

    task automatic access_with_reset(bit core, bit write, logic [7:0] address, logic [31:0] data, real assert_at,
                                     output bit acked, output real acked_after, output logic [31:0] read_data);
        real raised;
        int waited;
        acked = 1'b0;
        acked_after = 0.0;
        read_data = '0;
        @(negedge clk_reg);
        if (assert_at < 0.0) begin
            int periods;
            periods = int'($ceil(-assert_at / reg_period));
            #(periods * reg_period + assert_at);
            if (core)
                rst_core_n = 1'b0;
            else
                rst_reg_n = 1'b0;
            repeat (periods) @(negedge clk_reg);
        end
        raised = $realtime;
        reg_req = 1'b1;
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        fork
            begin
                if (assert_at < 0.0) begin
                    #(RESET_NS + assert_at);
                end else begin
                    #(assert_at);
                    if (reg_ack === 1'b1)
                        acks_hit++;
                    if (core)
                        rst_core_n = 1'b0;
                    else
                        rst_reg_n = 1'b0;
                    #(RESET_NS);
                end
                if (core)
                    rst_core_n = 1'b1;
                else
                    rst_reg_n = 1'b1;
            end
            begin
                waited = 0;
                forever begin
                    @(posedge clk_reg);
                    if (reg_ack) begin
                        acked = 1'b1;
                        acked_after = $realtime - raised;
                        read_data = reg_rdata;
                        @(negedge clk_reg);
                        reg_req = 1'b0;
                        break;
                    end

                    // withdraw the request, since the master is reset with its port
                    if (!core && !rst_reg_n) begin
                        @(negedge clk_reg);
                        $display("TXN %0d REGDROP %s addr=%02h data=%08h start=%0d", cycle, write ? "write" : "read",
                                 address, data, access_start);
                        reg_req = 1'b0;
                        break;
                    end
                    if (++waited > 600) begin
                        fail("access never acknowledged");
                        reg_req = 1'b0;
                        break;
                    end
                end
            end
        join
        @(negedge clk_reg);
    endtask

    // one point of the core reset sweep
    // A write caught by the reset is in effect after it only when the port started it after
    // the reset (run_after), and a read then returns the value. Otherwise the reset undoes a
    // write that the core performed, and an abandoned read returns zero.
    localparam int RUN_AFTER_NEVER = 0;
    localparam int RUN_AFTER_MAYBE = 1;
    localparam int RUN_AFTER_ALWAYS = 2;

    int caught_counts [6];
    int ended_in_reset = 0;
    int abandoned_in_flight = 0;

    function automatic string reset_place(real reset_at);
        if (reset_at < 0.0)
            return $sformatf("%0.0f ns ahead of", -reset_at);
        return $sformatf("%0.0f ns into", reset_at);
    endfunction

    task automatic access_core_sweep(bit write, logic [7:0] address, logic [31:0] data, real reset_at,
                                     output int run_after);
        bit acked;
        real acked_after;
        logic [31:0] value;
        access_with_reset(1'b1, write, address, data, reset_at, acked, acked_after, value);
        caught_counts[caught_class]++;
        run_after = (access_ended == ENDED_NORMAL && access_follows_reset) ? RUN_AFTER_ALWAYS : RUN_AFTER_NEVER;
        if (access_ended == ENDED_IN_RESET)
            ended_in_reset++;
        if (access_ended == ENDED_AFTER_RESET) begin
            run_after = !allow_abandoned ? RUN_AFTER_ALWAYS : allow_after ? RUN_AFTER_MAYBE : RUN_AFTER_NEVER;
            if (caught_class == CAUGHT_IN_FLIGHT)
                abandoned_in_flight++;
        end
        if (!acked)
            fail($sformatf("no reg_ack for an access with a core reset %s it", reset_place(reset_at)));
        else if (!write && run_after == RUN_AFTER_NEVER && access_ended == ENDED_AFTER_RESET && value != 32'h0)
            fail($sformatf("read abandoned by a core reset %s it returned %08h", reset_place(reset_at), value));
        else if (!write && run_after == RUN_AFTER_MAYBE && value != 32'h0 && value != ID_VALUE)
            fail($sformatf("ID reads %08h with a core reset %s the access, expected 0 or %08h", value,
                           reset_place(reset_at), ID_VALUE));
        else if (!write && access_ended != ENDED_AFTER_RESET && value != ID_VALUE)
            fail($sformatf("ID reads %08h with a core reset %s the access, acknowledged at clk_reg edge %0d",
                           value, reset_place(reset_at), ended_reset_edge));
        else if (!write && run_after == RUN_AFTER_ALWAYS && value != ID_VALUE)
            fail($sformatf("ID reads %08h after a core reset %s an access that the port had not started",
                           value, reset_place(reset_at)));
    endtask

    task automatic test_access_reset();
        logic [31:0] value;
        logic [31:0] status;
        bit acked;
        real acked_after;
        real reset_at;

        note("resets at each point of a register access");
        start_up();

        // Core reset over a SCRATCH write
        for (int step = -8; step < 26; step++) begin
            int run_after;
            logic [31:0] data;
            data = 32'hA5A5_0000 + step;
            reg_write(REG_SCRATCH, 32'h1111_0000 + step);
            reset_at = 5.0 + 20.0 * step;
            access_core_sweep(1'b1, REG_SCRATCH, data, reset_at, run_after);
            wait_ready();
            wait_core(40);
            reg_read(REG_SCRATCH, value);
            if (!(value == 32'h0 && run_after != RUN_AFTER_ALWAYS) && !(value == data && run_after != RUN_AFTER_NEVER))
                fail($sformatf("SCRATCH %08h after a core reset %s its write", value, reset_place(reset_at)));
        end

        // Core reset over a POWER_UP write (review case f)
        // A POWER_UP write that the port starts after the reset is refused while the
        // initialization runs, or powers the bank up after it.
        for (int step = -8; step < 26; step++) begin
            int run_after;
            int waited;
            logic [31:0] settled_status;
            settled_status = 32'h2101;
            reset_at = 5.0 + 20.0 * step;
            access_core_sweep(1'b1, REG_CONTROL, 32'h1, reset_at, run_after);
            wait_core(300);
            reg_read(REG_STATUS, status);
            if (run_after != RUN_AFTER_NEVER && (status[POWER_BUSY] || status[UPPER_ON])) begin
                wait_status(UPPER_ON, 1'b1, 3000, waited);
                free_expected += 256;
                power_down();
                settled_status = 32'h2105;
            end else if (run_after != RUN_AFTER_NEVER && status[REFUSED]) begin
                clear_refused();
            end else if (run_after == RUN_AFTER_ALWAYS) begin
                fail($sformatf("POWER_UP write lost with a core reset %s it", reset_place(reset_at)));
            end else if (pwr_sw_en || (status & 32'h7FFF) != 32'h2101) begin
                fail($sformatf("STATUS %08h, pwr_sw_en %0d after a core reset %s a POWER_UP write", status,
                               pwr_sw_en, reset_place(reset_at)));
            end
            reg_expect(REG_STATUS, settled_status, 32'h7FFF);
        end

        // Core reset over an ID read
        for (int step = -8; step < 26; step += 2) begin
            int run_after;
            access_core_sweep(1'b0, REG_ID, 32'h0, 5.0 + 20.0 * step, run_after);
        end
        wait_ready();
        note($sformatf("core resets caught %0d accesses in flight, %0d starting, %0d waiting, %0d of either, %0d acknowledged",
                       caught_counts[CAUGHT_IN_FLIGHT], caught_counts[CAUGHT_STARTING], caught_counts[CAUGHT_WAITING],
                       caught_counts[CAUGHT_UNCERTAIN], caught_counts[CAUGHT_ACKNOWLEDGED]));
        note($sformatf("%0d accesses acknowledged with their value in a core reset, %0d in flight abandoned",
                       ended_in_reset, abandoned_in_flight));
        if (caught_counts[CAUGHT_IN_FLIGHT] == 0 || caught_counts[CAUGHT_STARTING] == 0
            || caught_counts[CAUGHT_WAITING] == 0 || caught_counts[CAUGHT_ACKNOWLEDGED] == 0 || ended_in_reset == 0 || abandoned_in_flight == 0)
            fail("the core reset sweeps missed a point of the access");
        acks_hit = 0;

        // register reset over a SCRATCH write: taken once or not at all
        for (int step = 0; step < 26; step++) begin
            reg_write(REG_SCRATCH, 32'h2222_0000 + step);
            reset_at = 5.0 + 20.0 * step;
            access_with_reset(1'b0, 1'b1, REG_SCRATCH, 32'h5A5A_0000 + step, reset_at, acked, acked_after, value);
            reg_access(1'b0, REG_SCRATCH, 32'h0, value);
            if (value != 32'h2222_0000 + step && value != 32'h5A5A_0000 + step)
                fail($sformatf("SCRATCH %08h after a register reset %0.0f ns into its write", value, reset_at));
        end

        // register reset over a POWER_UP write: a second copy would be refused
        board_mode = BOARD_DEAD;
        for (int step = 0; step < 26; step += 2) begin
            reset_at = 5.0 + 20.0 * step;
            access_with_reset(1'b0, 1'b1, REG_CONTROL, 32'h1, reset_at, acked, acked_after, value);
            reg_access(1'b0, REG_STATUS, 32'h0, status);
            if (status[REFUSED])
                fail($sformatf("POWER_UP taken twice around a register reset %0.0f ns into the write", reset_at));
            if (status[POWER_BUSY] != pwr_sw_en)
                fail($sformatf("STATUS %08h with pwr_sw_en %0d", status, pwr_sw_en));
            @(negedge clk_core);
            core_reset();
            wait_ready();
        end
        board_mode = BOARD_NORMAL;
        note($sformatf("register resets cut %0d acknowledges short", acks_hit));
        if (acks_hit == 0)
            fail("no register reset came while reg_ack was high");
        reg_expect(REG_STATUS, 32'h2101, 32'h7FFF);
    endtask

    task automatic power_up(int limit = 3000);
        reg_write(REG_CONTROL, 32'h1);
        wait_bank_on(limit);
    endtask

    task automatic wait_bank_on(int limit = 3000);
        int waited;
        wait_status(UPPER_ON, 1'b1, limit, waited);
        note($sformatf("bank on %0d cycles after the request", waited));

        // the reseed is complete by the time UPPER_ON is set
        free_expected += 256;
        check_free_count(free_expected);
        reg_expect(REG_STATUS, 32'h0603, 32'h4F1F);
    endtask

    task automatic power_down(int limit = 3000);
        int waited;
        reg_write(REG_CONTROL, 32'h2);
        wait_status(UPPER_EMPTY, 1'b1, limit, waited);
        wait_core(20);
        reg_expect(REG_STATUS, 32'h0105, 32'h431F);
        if (pwr_sw_en)
            fail("pwr_sw_en high after power-down");
        free_expected -= 256;
    endtask

    // The clk_core cycle, counted from the edge of the chosen phase, in which an access samples
    // STATUS. It is found as the one dip of pwr_good that a read sees in PWR_GOOD.
    task automatic find_sample_cycle(output int sample);
        logic [31:0] status;
        int seen;
        int stretched_seen;
        int dip_cycles;
        bit stretched [int];
        seen = 0;
        stretched_seen = 0;
        sample = -1;
        for (int dip_after = 0; dip_after < 56; dip_after++) begin
            access_with_dip(1'b0, REG_STATUS, 32'h0, dip_after, status, dip_cycles);
            stretched[dip_after] = (dip_cycles > 1);
            if (!status[PWR_GOOD]) begin
                if (seen > 0 && dip_after == sample + 1 && stretched[sample])
                    stretched_seen++;
                sample = dip_after;
                seen++;
            end
        end
        note($sformatf("a STATUS read sees a dip of pwr_good placed %0d cycles after the edge of the chosen phase",
                       sample));
        if (seen - stretched_seen != 1) begin
            fail($sformatf("bench: a STATUS read saw %0d of the one-cycle dips of pwr_good, expected one", seen));
            sample = -1;
        end
    endtask

    // A clearing write leaves SUPPLY_LOST set when the loss is seen in the cycle in which the
    // write takes effect or later, and clears it when the loss came earlier. A write is taken to
    // take effect in the cycle in which a read from the same phase samples STATUS, because both
    // pass the same handshake. The dip lasts one cycle, so that the loss is seen in one cycle.
    task automatic clear_beside_loss();
        logic [31:0] status;
        logic [31:0] ignored;
        int sample;
        int dip_cycles;
        string outcomes;

        find_sample_cycle(sample);
        if (sample < 0)
            return;
        if (sample < 3) begin
            fail("bench: the clearing writes cannot be swept from 3 cycles before the sample");
            return;
        end
        outcomes = "";
        for (int dip_after = sample - 3; dip_after <= sample + 3; dip_after++) begin
            reg_write(REG_STATUS, 32'h4000);
            reg_expect(REG_STATUS, 32'h0, 32'h4000);
            access_with_dip(1'b1, REG_STATUS, 32'h4000, dip_after, ignored, dip_cycles);
            status_read(status);
            outcomes = {outcomes, status[SUPPLY_LOST] ? "1" : "0"};
            if (status[SUPPLY_LOST] != (dip_after + dip_cycles - 1 >= sample))
                fail($sformatf("SUPPLY_LOST reads %0d with the loss seen %0d cycles after the clearing write, expected %0d",
                               status[SUPPLY_LOST], dip_after + dip_cycles - 1 - sample,
                               dip_after + dip_cycles - 1 >= sample));
        end
        note($sformatf("SUPPLY_LOST after clearing writes with the loss seen 3 cycles before to 3 after them: %s",
                       outcomes));
        reg_write(REG_STATUS, 32'h4000);
        reg_expect(REG_STATUS, 32'h0603, 32'h4F1F);
    endtask

    // Recover from a loss as software must: power down, size and acknowledge every queue
    // without reading it, wait for the drain, then clear SUPPLY_LOST
    task automatic recover_from_loss();
        int waited;
        reg_write(REG_CONTROL, 32'h2);
        reg_expect(REG_STATUS, 32'h4008, 32'h400E);
        for (int q = 0; q < 256; q++)
            if (held_bytes(q) > 0) begin
                command_done(OP_SIZE, q, 0);
                command_done(OP_ACK, q, held_bytes(q));
            end
        wait_status(UPPER_EMPTY, 1'b1, 3000, waited);
        note($sformatf("drain after the loss ended %0d cycles after the last acknowledge", waited));
        wait_status(POWER_BUSY, 1'b0, 3000, waited);
        reg_expect(REG_STATUS, 32'h4105, 32'h431F);
        if (pwr_sw_en)
            fail("pwr_sw_en high after the power-down that followed a supply loss");
        reg_write(REG_STATUS, 32'h4000);
        reg_expect(REG_STATUS, 32'h0105, 32'h431F);
        wait_blocks_settled();
        settling_blocks.delete();
        free_expected = 256;
        check_free_count(256);
    endtask

    // ---------------------------------------------------------------
    // SDUs beside a power-down request
    // ---------------------------------------------------------------

    // first beats from this many cycles before the switch's rise to as many after it
    localparam int POWER_DOWN_SWEEP = 6;
    localparam int SWEEP_QUEUE = 180;
    localparam int SWEEP_BYTES = 256;

    // a drain with no upper block queued ends well within this
    localparam int DRAIN_WAIT = 1000;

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

    // Power up from the chosen phase, and give the cycle, counted from the edge of the phase, at
    // whose falling edge pwr_sw_en is first seen high. A write that takes the extra edge is
    // counted one cycle less, so that the cycle is that of a write taking effect at edge 4.
    task automatic power_up_timed(output int rise_after);
        logic [31:0] ignored;
        longint base;
        int extra;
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
        wait_bank_on();
    endtask

    // Write POWER_DOWN from the chosen phase while an SDU arrives whose first beat is offered at
    // the falling edge beat_after cycles after the edge of the phase, one more when the write
    // takes the extra edge, and give the cycles that the beat then waited for s_axis_tready
    task automatic power_down_beside_sdu(int beat_after, output int beat_waited);
        logic [31:0] ignored;
        longint base;
        align_access();
        beat_after += access_extra_edges();
        base = cycle;
        fork
            begin
                repeat (ACCESS_LEAD) @(negedge clk_reg);
                reg_access(1'b1, REG_CONTROL, 32'h2, ignored);
            end
            begin
                while (cycle < base + beat_after)
                    @(negedge clk_core);
                send_sdu(SWEEP_QUEUE, SWEEP_BYTES);
            end
        join
        beat_waited = int'(in_first_cycle - base) - beat_after;
    endtask

    // The cycle in which a power-down request takes effect cannot be seen at the ports. A POWER_UP
    // write from the same phase passes the same handshake, so the first beat of an SDU is swept
    // around the cycle in which that write raises pwr_sw_en. Before each point the lower blocks are
    // cycled behind the upper ones, so that the ingress holds upper blocks at the request. An SDU
    // that took an upper block holds the drain until it is acknowledged, which tells on which side
    // of the request each point fell: U for an upper block, L for lower ones, in lower case where
    // the point had errors.
    task automatic sdu_beside_power_down();
        int rise_after;
        string sides;
        bit seen_upper;
        bit seen_lower;

        note("power: SDUs beside power-down requests, with upper blocks held ready");
        rise_after = -1;
        sides = "";
        for (int offset = -POWER_DOWN_SWEEP; offset <= POWER_DOWN_SWEEP; offset++) begin
            int measured;
            int errors_before;
            int waited;
            int beat_waited;
            int drain_cycles;
            bit drained;
            longint start;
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
                note($sformatf("a POWER_UP write taking effect at edge 4 raises pwr_sw_en %0d cycles after the edge of the chosen phase",
                               rise_after));
                if (rise_after <= POWER_DOWN_SWEEP) begin
                    fail("bench: pwr_sw_en rose too early for the sweep to start before it");
                    return;
                end
            end else if (measured != rise_after) begin
                fail($sformatf("bench: a POWER_UP write raised pwr_sw_en after %0d cycles, the first after %0d",
                               measured, rise_after));
            end

            // Cycle the lower blocks behind the upper ones
            for (int q = 0; q < 16; q++)
                send_sdu(200 + q, 1024);
            wait_core(12);
            for (int q = 0; q < 16; q++)
                command_done(OP_ACK, 200 + q, 1024);
            check_free_count(512);

            // Request the power-down beside the SDU
            start = cycle;
            power_down_beside_sdu(rise_after + offset, beat_waited);
            wait_core(12);
            reg_expect(REG_STATUS, 32'h0000, 32'h0002);

            // Wait for the drain, which ends by itself unless the SDU holds an upper block
            drained = 1'b0;
            while (!drained && cycle - start < DRAIN_WAIT) begin
                status_read(status);
                drained = status[UPPER_EMPTY];
            end
            drain_cycles = int'(cycle - start);
            side = drained ? "L" : "U";

            // Read the SDU back and free it, which ends the drain
            request(SWEEP_QUEUE, SWEEP_BYTES);
            wait_grants();
            command_done(OP_ACK, SWEEP_QUEUE, SWEEP_BYTES);
            wait_status(UPPER_EMPTY, 1'b1, 3000, waited);
            wait_status(POWER_BUSY, 1'b0, 3000, waited);
            reg_expect(REG_STATUS, 32'h0105, 32'h431F);
            if (pwr_sw_en)
                fail("pwr_sw_en high after a power-down beside an SDU");
            wait_blocks_settled();
            settling_blocks.delete();
            free_expected = 256 - total_held_blocks();
            check_free_count(free_expected);

            // Check that no SDU was dropped, and clear the counters for the next point
            reg_read(REG_OVERFLOW_COUNT, overflows);
            reg_read(REG_DROP_COUNT, drops);
            if (overflows != 0 || drops != 0) begin
                fail($sformatf("SDU with its first beat offered %s dropped: OVERFLOW_COUNT %0d, DROP_COUNT %0d",
                               from_rise(offset), overflows, drops));
                reg_write(REG_OVERFLOW_COUNT, 32'h0);
                reg_write(REG_DROP_COUNT, 32'h0);
            end
            if (drained)
                outcome = $sformatf("lower blocks only, drain over %0d cycles after the request", drain_cycles);
            else
                outcome = "an upper block held the drain";
            if (errors != errors_before) begin
                side = side.tolower();
                outcome = {outcome, ", with errors"};
            end
            sides = {sides, side};
            note($sformatf("SDU offered %s, first beat taken %0d cycles later: %s", from_rise(offset), beat_waited,
                           outcome));
        end

        // Check that upper blocks went to the first SDUs of the sweep alone
        seen_upper = 1'b0;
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
        note($sformatf("sides of the request for SDUs offered from %0d cycles before the switch's rise to %0d after: %s",
                       POWER_DOWN_SWEEP, POWER_DOWN_SWEEP, sides));
        if (!seen_upper)
            fail("bench: no SDU of the sweep got an upper block, so the ingress never held one at the request");
        if (!seen_lower)
            fail("bench: every SDU of the sweep got an upper block, so the sweep never passed the request");
    endtask

    // The power run takes every case. The drain_ready, reseed_acknowledge, reseed_lower and
    // drain_last_block runs take their case alone.
    task automatic test_power();
        int waited;
        longint held_for;
        logic [31:0] status;
        longint glitch_start;
        bit whole;

        whole = (test_name == "power");
        if (whole) begin
            note("power: sequences under lower-bank traffic, drain, time-out and pwr_good qualification");
            start_up();
            reg_expect(REG_PWR_GOOD_CYCLES, 32'd64);
            reg_expect(REG_PWR_TIMEOUT, 32'h0010_0000);
            reg_expect(REG_STATUS, 32'h2101, 32'h7FFF);

            // power-down of an off bank is refused
            reg_write(REG_CONTROL, 32'h2);
            reg_expect(REG_STATUS, 32'h2901, 32'h7FFF);
            clear_refused();

            // power-up with traffic running, and the requests refused while it runs
            setup_traffic(6);
            traffic_error_free = 1'b1;
            traffic_max_blocks = 120;
            ready_mode = READY_RANDOM;
            ready_percent = 85;
            traffic_start();
            wait_core(200);
            board_delay = 200;
            reg_write(REG_CONTROL, 32'h1);
            reg_write(REG_CONTROL, 32'h1);
            reg_expect(REG_STATUS, 32'h0808, 32'h480A);
            reg_write(REG_CONTROL, 32'h4);
            reg_expect(REG_STATUS, 32'h0800, 32'h0820);
            clear_refused();
            wait_status(UPPER_ON, 1'b1, 3000, waited);
            note($sformatf("bank on after %0d more cycles", waited));
            free_expected += 256;
            reg_expect(REG_STATUS, 32'h0603, 32'h4F1F);

            // Hold more blocks than the lower bank has, then lose the supply. The bank stays on and
            // only SUPPLY_LOST reports it. No data is read from here to the acknowledges below,
            // because the bytes of upper blocks are undefined after a loss.
            traffic_drain();
            for (int q = 0; q < 20; q++)
                send_sdu(230 + q, 1024);
            wait_core(12);
            board_mode = BOARD_DEAD;
            wait_core(200);
            reg_expect(REG_STATUS, 32'h4203, 32'h4F1F);

            // A clearing write while pwr_good still reads low leaves the bit set, because it is
            // set again in every cycle of the loss
            reg_write(REG_STATUS, 32'h4000);
            reg_expect(REG_STATUS, 32'h4203, 32'h4F1F);

            // pwr_good rising again, a refused power-up and clearing REFUSED all keep it
            board_mode = BOARD_NORMAL;
            wait_core(20);
            reg_expect(REG_STATUS, 32'h4603, 32'h4F1F);
            reg_write(REG_CONTROL, 32'h1);
            reg_expect(REG_STATUS, 32'h4802, 32'h480A);
            clear_refused();
            reg_expect(REG_STATUS, 32'h4000, 32'h4800);

            // a clearing write clears it, and one beside a loss in the same cycle does not
            reg_write(REG_STATUS, 32'h4000);
            reg_expect(REG_STATUS, 32'h0603, 32'h4F1F);
            clear_beside_loss();

            // lose the supply for good and recover, then power up for the drain below
            board_mode = BOARD_DEAD;
            wait_core(50);
            reg_expect(REG_STATUS, 32'h4203, 32'h4F1F);
            recover_from_loss();
            board_mode = BOARD_NORMAL;
            power_up();

            // cycle the lower blocks behind the upper ones, then hold upper blocks in queues
            empty_all_queues();
            check_free_count(512);
            for (int q = 0; q < 16; q++)
                send_sdu(200 + q, 1024);
            wait_core(12);
            for (int q = 0; q < 16; q++) begin
                request(200 + q, 1024);
                wait_grants();
                command_done(OP_ACK, 200 + q, 1024);
            end
            for (int q = 0; q < 8; q++)
                send_sdu(220 + q, 1024);
            wait_core(12);
            check_free_count(512 - 128);

            // power-down waits for the acknowledges while lower traffic goes on
            reg_write(REG_CONTROL, 32'h2);
            reg_expect(REG_STATUS, 32'h0008, 32'h400E);
            traffic_start();
            wait_core(1500);
            reg_write(REG_CONTROL, 32'h2);
            reg_write(REG_CONTROL, 32'h1);
            reg_expect(REG_STATUS, 32'h0808, 32'h480E);
            if (!pwr_sw_en)
                fail("power-down finished while queues hold upper blocks");
            clear_refused();
            traffic_drain();
            for (int q = 0; q < 8; q++) begin
                request(220 + q, 1024);
                wait_grants();
                command_done(OP_ACK, 220 + q, 1024);
            end
            wait_status(UPPER_EMPTY, 1'b1, 3000, waited);
            note($sformatf("drain ended %0d cycles after the last acknowledge", waited));
            wait_core(30);
            reg_expect(REG_STATUS, 32'h0105, 32'h431F);
            if (pwr_sw_en)
                fail("pwr_sw_en high after power-down");
            wait_blocks_settled();
            settling_blocks.delete();
            free_expected = 256 - total_held_blocks();
            check_free_count(256 - total_held_blocks());

            // lower-bank traffic runs on with the bank off
            traffic_start();
            wait_core(400);
            traffic_drain();

            // time-out of a power-up that never sees pwr_good
            reg_write(REG_PWR_TIMEOUT, 32'd2000);
            reg_expect(REG_PWR_TIMEOUT, 32'd2000);
            board_mode = BOARD_DEAD;
            reg_write(REG_CONTROL, 32'h1);
            waited = 0;
            while (pwr_sw_en && waited < 6000) begin
                @(negedge clk_core);
                waited++;
            end
            held_for = cycle - switch_rise_cycle;
            note($sformatf("pwr_sw_en held for %0d cycles before the time-out", held_for));
            $display("FIGURE power_timeout_cycles %0d", held_for);
            if (pwr_sw_en)
                fail("power-up never timed out");
            else if (held_for < 1995 || held_for > 2080)
                fail($sformatf("time-out after %0d cycles, PWR_TIMEOUT is 2000", held_for));
            reg_expect(REG_STATUS, 32'h0110, 32'h431A);

            // pwr_good that glitches for less than PWR_GOOD_CYCLES is not taken
            reg_write(REG_PWR_TIMEOUT, 32'h0010_0000);
            board_mode = BOARD_GLITCH;
            board_delay = 50;
            glitch_high = 50;
            glitch_low = 8;
            glitch_pulses = 14;
            reg_write(REG_CONTROL, 32'h1);
            reg_expect(REG_STATUS, 32'h0008, 32'h401A);
            glitch_start = switch_rise_cycle;
            while (cycle - glitch_start < 50 + 14 * 58 - 20) begin
                status_read(status);
                if (status[UPPER_ON] || !status[POWER_BUSY] || status[SUPPLY_LOST])
                    fail($sformatf("STATUS %08h while pwr_good glitches", status));
            end
            wait_status(UPPER_ON, 1'b1, 3000, waited);
            note($sformatf("bank on %0d cycles after pwr_good settled", cycle - glitch_start - 50 - 14 * 58));
            if (cycle - glitch_start - 50 - 14 * 58 < 64)
                fail("bank on before pwr_good had been high for PWR_GOOD_CYCLES");
            free_expected += 256;
            check_free_count(free_expected);
            board_mode = BOARD_NORMAL;
            reg_expect(REG_STATUS, 32'h0602, 32'h4F1E);

            // power-down with traffic but nothing left queued drains by itself
            traffic_start();
            wait_core(300);
            traffic_drain();
            empty_all_queues();
            power_down();
            check_free_count(256);
            ready_mode = READY_HIGH;
            check_counters();

            // no SDU is lost to the start of a drain, with upper blocks held ready
            sdu_beside_power_down();
            supply_loss_cases();

            // a core reset clears SUPPLY_LOST
            power_up();
            board_mode = BOARD_DEAD;
            wait_core(50);
            reg_expect(REG_STATUS, 32'h4203, 32'h4F1F);
            @(negedge clk_reg);
            core_reset();
            board_mode = BOARD_NORMAL;
            check_reset_registers();
            wait_ready();
        end

        // s_axis_tready through reseeds and drains, and acknowledges beside a reseed
        if (whole || test_name == "drain_ready")
            test_drain_ready();
        if (whole || test_name == "reseed_acknowledge")
            test_reseed_acknowledge();
        if (whole || test_name == "reseed_lower")
            reseed_lower_acknowledges();
        if (whole || test_name == "drain_last_block")
            drain_last_block();
    endtask

    task automatic run_bist(output int cycles, output logic [31:0] result);
        int waited;
        logic [31:0] value;
        reg_write(REG_CONTROL, 32'h4);
        reg_read(REG_STATUS, value);
        if (!value[BIST_BUSY] || value[READY])
            fail($sformatf("STATUS %08h just after BIST_START", value));
        if (s_axis_tready || rd_req_ready || cmd_ready)
            fail("data ports ready while BIST runs");
        wait_status(BIST_BUSY, 1'b0, 30000, waited);
        wait_status(READY, 1'b1, 2000, waited);
        reg_read(REG_BIST_CYCLES, value);
        cycles = value;
        reg_read(REG_BIST_RESULT, result);
        note($sformatf("BIST took %0d cycles, result %08h", cycles, result));
        if (cycles > 11000 || cycles == 0)
            fail($sformatf("BIST_CYCLES %0d", cycles));
    endtask

    // The bist run takes every case. The bist_window run takes the transfers beside
    // BIST_START alone.
    task automatic test_bist();
        logic [31:0] value;
        logic [31:0] result;
        int cycles;
        int waited;
        bit whole;

        whole = (test_name == "bist");
        if (whole) begin
            note("BIST: start, refusals and results, with the bank off and on");

            // refused during initialization
            rst_core_n = 1'b0;
            rst_reg_n = 1'b0;
            #(200);
            rst_core_n = 1'b1;
            rst_reg_n = 1'b1;
            reg_write(REG_CONTROL, 32'h4);
            reg_read(REG_STATUS, value);
            if (!value[READY]) begin
                if (!value[REFUSED] || value[BIST_BUSY])
                    fail($sformatf("STATUS %08h after BIST_START during initialization", value));
            end else begin
                note("initialization ended before the BIST_START write arrived");
                wait_status(BIST_BUSY, 1'b0, 30000, waited);
            end
            wait_ready();
            clear_refused();

            // with the bank off the upper macros are not run
            run_bist(cycles, result);
            $display("FIGURE bist_cycles %0d", cycles);
            if (result != BIST_PASS_LOWER)
                fail($sformatf("BIST_RESULT %08h, expected %08h", result, BIST_PASS_LOWER));
            reg_expect(REG_STATUS, 32'h2141, 32'h7FFF);
            check_free_count(256);
            send_sdu(9, 300);
            wait_core(12);
            request(9, 300);
            wait_grants();
            command_done(OP_ACK, 9, 300);

            // refused while BIST runs
            reg_write(REG_CONTROL, 32'h4);
            reg_write(REG_CONTROL, 32'h4);
            reg_expect(REG_STATUS, 32'h0820, 32'h0820);
            reg_write(REG_CONTROL, 32'h1);
            wait_status(READY, 1'b1, 30000, waited);
            if (pwr_sw_en)
                fail("power-up accepted while BIST ran");
            clear_refused();

            // refused while a queue holds data, which stays readable
            send_sdu(5, 100);
            wait_core(12);
            reg_write(REG_CONTROL, 32'h4);
            reg_expect(REG_STATUS, 32'h0801, 32'h0821);
            if (!(s_axis_tready && rd_req_ready && cmd_ready))
                fail("data ports closed by a refused BIST_START");
            clear_refused();
            reg_expect(REG_BIST_RESULT, BIST_PASS_LOWER);
            request(5, 100);
            wait_grants();
            command_done(OP_ACK, 5, 100);
            check_free_count(256);

            // accepted while an SDU is half received into empty queues, which closes at its last beat
            in_queue_busy = 6;
            send_beat(6, 16'hFFFF, 1'b0);
            reg_write(REG_CONTROL, 32'h4);
            reg_expect(REG_STATUS, 32'h0020, 32'h0821);
            send_beat(6, 16'h000F, 1'b1, 20);
            in_queue_busy = -1;
            if (s_axis_tready)
                fail("s_axis_tready high after the last beat of the SDU that BIST_START found in progress");
            wait_status(BIST_BUSY, 1'b0, 30000, waited);
            wait_status(READY, 1'b1, 2000, waited);
            forget_queues();
            reg_expect(REG_BIST_RESULT, BIST_PASS_LOWER);
            command_done(OP_SIZE, 6, 0);
            check_free_count(256);

            // accepted while a zero grant waits for m_axis_tready, with an acknowledge behind it
            ready_mode = READY_LOW;
            request(6, 20);
            command(OP_ACK, 6, 0);
            wait_core(20);
            reg_write(REG_CONTROL, 32'h4);
            reg_expect(REG_STATUS, 32'h0020, 32'h0821);
            wait_core(100);
            ready_mode = READY_HIGH;
            wait_grants();
            wait_response();
            wait_status(BIST_BUSY, 1'b0, 30000, waited);
            wait_status(READY, 1'b1, 2000, waited);
            forget_queues();
            reg_expect(REG_BIST_RESULT, BIST_PASS_LOWER);
            check_free_count(256);

            // refused while a power sequence runs
            board_delay = 400;
            reg_write(REG_CONTROL, 32'h1);
            reg_write(REG_CONTROL, 32'h4);
            reg_expect(REG_STATUS, 32'h0808, 32'h4828);
            clear_refused();

            // review case c: BIST with the bank on, then all 512 blocks and a power-down
            wait_status(UPPER_ON, 1'b1, 3000, waited);
            run_bist(cycles, result);
            if (result != BIST_PASS_ALL)
                fail($sformatf("BIST_RESULT %08h with the bank on, expected %08h", result, BIST_PASS_ALL));
            reg_expect(REG_STATUS, 32'h2643, 32'h7FFF);
            free_expected = 512;
            check_free_count(512);
            predict_overflow = 1'b1;
            for (int q = 0; q < 32; q++)
                send_sdu(q * 8, 1024);
            wait_core(12);
            check_free_count(0);
            send_sdu(7, 16);
            wait_core(12);
            check_counters();
            for (int q = 0; q < 32; q++) begin
                request(q * 8, 1024);
                wait_grants();
                command_done(OP_ACK, q * 8, 1024);
            end
            predict_overflow = 1'b0;
            wait_core(20);
            check_free_count(512);
            power_down();
            check_free_count(256);
            send_sdu(9, 300);
            wait_core(12);
            request(9, 300);
            wait_grants();
            command_done(OP_ACK, 9, 300);
        end

        // a dropped SDU just before BIST_START, and transfers offered beside it
        if (whole || test_name == "bist_after_drop")
            bist_after_drop();
        if (whole || test_name == "bist_window")
            test_bist_window();
    endtask

    task automatic test_test_mode();
        logic [31:0] status;

        note("test mode: switch on and isolation off");
        test_mode = 1'b1;
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        #(50);
        if (!pwr_sw_en)
            fail("pwr_sw_en low under test_mode during reset");
        #(150);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        wait_ready();
        for (int i = 0; i < 200; i++) begin
            @(negedge clk_core);
            if (!pwr_sw_en)
                fail("pwr_sw_en low under test_mode");
        end
        reg_read(REG_STATUS, status);
        if (!status[PWR_SW_EN] || status[ISOLATED])
            fail($sformatf("STATUS %08h under test_mode", status));
        @(negedge clk_core);
        core_reset();
        if (!pwr_sw_en)
            fail("pwr_sw_en low under test_mode after a core reset");
        wait_ready();
        send_sdu(3, 80);
        wait_core(12);
        request(3, 80);
        wait_grants();
        command_done(OP_ACK, 3, 80);

        // leaving test mode hands the switch back to the power controller
        test_mode = 1'b0;
        wait_core(4);
        if (pwr_sw_en)
            fail("pwr_sw_en high after test_mode fell with the bank off");
        wait_core(20);
        reg_expect(REG_STATUS, 32'h2101, 32'h7FFF);
        board_delay = 100;
        power_up();
        power_down();
    endtask

    task automatic test_random();
        logic [31:0] value;

        note($sformatf("random traffic, seed %0d", seed));
        start_up();
        setup_traffic(rand_range(3, 10));
        traffic_min_length = 1;
        traffic_max_length = rand_range(64, 700);
        traffic_max_budget = rand_range(16, 900);
        traffic_gap_percent = rand_range(0, 40);
        traffic_request_percent = rand_range(10, 60);
        traffic_command_percent = rand_range(3, 20);
        traffic_malformed_percent = 4;
        traffic_max_blocks = rand_range(60, 220);
        ready_mode = READY_RANDOM;
        ready_percent = rand_range(30, 100);
        traffic_start();
        for (int phase = 0; phase < 4; phase++) begin
            wait_core(1500);
            ready_percent = rand_range(20, 100);
        end
        reg_read(REG_ID, value);
        if (value != ID_VALUE)
            fail($sformatf("ID %08h", value));
        traffic_drain();
        ready_mode = READY_HIGH;
        check_counters();
        empty_all_queues();
        check_free_count(256);
        reg_expect(REG_STATUS, 32'h2101, 32'h7FFF);
        note($sformatf("%0d SDUs, %0d grants, %0d responses", sdus_committed, grants_done, responses_seen));
    endtask

    // One-beat SDUs of queues 1 to 3 under requests of up to 65,535 bytes and commands, so that a
    // grant streams a block per beat while the grants behind it read their entries
    task automatic test_one_beat_random();
        note($sformatf("one-beat random traffic on queues 1 to 3, seed %0d", seed));
        start_up();
        setup_traffic(0);
        traffic_queues = '{1, 2, 3};
        traffic_min_length = 1;
        traffic_max_length = 16;
        traffic_whole_percent = 0;
        traffic_max_budget = 65535;
        traffic_gap_percent = rand_range(0, 20);
        traffic_request_percent = rand_range(20, 60);
        traffic_command_percent = rand_range(5, 20);
        traffic_max_blocks = 120;
        traffic_quiet_commands = 1'b1;
        predict_overflow = 1'b1;
        traffic_start();
        wait_core(30000);
        traffic_drain();
        predict_overflow = 1'b0;
        traffic_quiet_commands = 1'b0;
        check_counters();
        empty_all_queues();
        check_free_count(256);
        note($sformatf("%0d SDUs, %0d grants, %0d responses", sdus_committed, grants_done, responses_seen));
    endtask

    `include "tb/txb_tb_mutant_cases.svh"
    `include "tb/txb_tb_supply_cases.svh"
    `include "tb/txb_tb_rotation_cases.svh"
    `include "tb/txb_tb_close_cases.svh"
    `include "tb/txb_tb_hazard_cases.svh"
    `include "tb/txb_tb_walk_cases.svh"
    `include "tb/txb_tb_drain_cases.svh"
    `include "tb/txb_tb_link_cases.svh"


    // ---------------------------------------------------------------
    // main
    // ---------------------------------------------------------------

    real watchdog_ns = 4.0e6;

    initial begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running", test_name));
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        logic [31:0] value;
        clear_scoreboard();
        #1;
        note($sformatf("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period));
        case (test_name)
            "workload": test_workload();
            "latency", "rotations", "rotation_commands", "short_grants", "zero_grant", "rotation_acknowledges",
            "request_leads", "emptying_rotations", "moved_tail_switch", "enqueue_slot_switch", "live_tail_switch",
            "handover_link_read":
                test_latency();
            "commands": begin
                test_commands();
                short_grant_commands();
                emptied_continuation();
                tail_continuation();
                ack_linked_during_walk();
                zero_grant_link();
                overdue_rewind();
                overtaken_link_read();
                ack_beside_requests();
                ack_cursor_before_requests();
                drop_beside_walk();
                ack_beside_release();
                successor_match();
                tail_mark_continuation();
                linked_successor();
                drop_stream_return();
            end
            "short_grant_commands", "emptied_continuation", "tail_continuation", "ack_linked_during_walk",
            "zero_grant_link", "overdue_rewind", "overtaken_link_read", "ack_beside_requests",
            "ack_cursor_before_requests", "drop_beside_walk", "ack_beside_release", "successor_match",
            "tail_mark_continuation", "linked_successor", "drop_stream_return": begin
                start_up();
                if (test_name == "short_grant_commands")
                    short_grant_commands();
                else if (test_name == "emptied_continuation")
                    emptied_continuation();
                else if (test_name == "tail_continuation")
                    tail_continuation();
                else if (test_name == "ack_linked_during_walk")
                    ack_linked_during_walk();
                else if (test_name == "zero_grant_link")
                    zero_grant_link();
                else if (test_name == "overdue_rewind")
                    overdue_rewind();
                else if (test_name == "overtaken_link_read")
                    overtaken_link_read();
                else if (test_name == "ack_beside_requests")
                    ack_beside_requests();
                else if (test_name == "ack_cursor_before_requests")
                    ack_cursor_before_requests();
                else if (test_name == "drop_beside_walk")
                    drop_beside_walk();
                else if (test_name == "ack_beside_release")
                    ack_beside_release();
                else if (test_name == "tail_mark_continuation")
                    tail_mark_continuation();
                else if (test_name == "linked_successor")
                    linked_successor();
                else if (test_name == "drop_stream_return")
                    drop_stream_return();
                else
                    successor_match();
            end
            "ingress": test_ingress();
            "resets": test_resets();
            "access_reset": test_access_reset();
            "power", "drain_ready", "reseed_acknowledge", "reseed_lower", "drain_last_block": test_power();
            "bist", "bist_window", "bist_after_drop": test_bist();
            "test_mode": test_test_mode();
            "random": test_random();
            "one_beat_random": test_one_beat_random();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        // common closing checks
        reg_expect(REG_ID, ID_VALUE);
        reg_write(REG_SCRATCH, 32'h5EED_0000 + seed);
        reg_expect(REG_SCRATCH, 32'h5EED_0000 + seed);
        reg_expect(REG_CONTROL, 32'h0);
        reg_expect(8'h0C, 32'h0);
        reg_expect(8'hFF, 32'h0);
        wait_core(20);
        if (grants_outstanding())
            fail($sformatf("%0d grants never came", open_grants.size() + grant_active));
        if (expected_responses.size() > 0)
            fail($sformatf("%0d responses never came", expected_responses.size()));
        report_sync_latency();
        report_reg_ack_timing();
        $display("FIGURE cycles %0d", cycle);
        note($sformatf("%0d beats in, %0d beats out, %0d errors", beats_in, beats_out, errors));
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
