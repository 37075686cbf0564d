// Memory BIST controller

module mbist #(
    parameter int BANK_READ_LATENCY    = 3,
    parameter int TABLE32_READ_LATENCY = 3,
    parameter int TABLE16_READ_LATENCY = 3,
    parameter int GUARD_CYCLES         = 2,
    parameter int QUIET_CYCLES         = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic         ports_quiet,
    input  logic         upper_on,
    input  logic         init_busy,

    // Run state
    output logic         busy,
    output logic         waiting,
    output logic         active,
    output logic         bist_enable,
    output logic         init_start,

    // Bank stimulus, for both banks
    output logic         bank_write_enable,
    output logic [9:0]   bank_write_address,
    output logic [127:0] bank_write_data,
    output logic         bank_read_enable,
    output logic [9:0]   bank_read_address,
    input  logic [127:0] lower_read_data,
    input  logic [127:0] upper_read_data,

    // Queue table stimulus, for the pointer and count tables
    output logic         table32_write_enable,
    output logic [7:0]   table32_write_address,
    output logic [31:0]  table32_write_data,
    output logic         table32_read_enable,
    output logic [7:0]   table32_read_address,
    input  logic [31:0]  pointers_read_data,
    input  logic [31:0]  counts_read_data,

    // Pointer RAM stimulus, for the next-pointer table and the free list
    output logic         table16_write_enable,
    output logic [8:0]   table16_write_address,
    output logic [15:0]  table16_write_data,
    output logic         table16_read_enable,
    output logic [8:0]   table16_read_address,
    input  logic [15:0]  next_read_data,
    input  logic [15:0]  free_read_data,

    // Results
    output logic         result_valid,
    output logic [23:0]  result,
    output logic [15:0]  cycles
);

    typedef enum logic [3:0] {
        BIST_IDLE,
        BIST_CLOSE,
        BIST_SELECT,
        BIST_ENABLE,
        BIST_RUN_START,
        BIST_RUN,
        BIST_DISABLE,
        BIST_DESELECT,
        BIST_WAIT_INIT
    } bist_state_t;

    localparam int GUARD_WIDTH = $clog2(GUARD_CYCLES + 1);
    localparam logic [GUARD_WIDTH-1:0] GUARD_LAST = GUARD_WIDTH'(GUARD_CYCLES);
    localparam int QUIET_WIDTH = $clog2(QUIET_CYCLES);
    localparam logic [QUIET_WIDTH-1:0] QUIET_LAST = QUIET_WIDTH'(QUIET_CYCLES - 1);

    bist_state_t            state;
    logic [GUARD_WIDTH-1:0] guard_count;
    logic                   guard_done;
    logic [QUIET_WIDTH-1:0] quiet_count;
    logic                   active_q;
    logic                   bist_enable_q;
    logic                   engine_start_q;
    logic                   init_start_q;
    logic                   result_valid_q;
    logic                   upper_tested_q;
    logic [15:0]            cycle_count;
    logic [23:0]            result_code;

    logic                   bank_done;
    logic [7:0]             bank_fail;
    logic [31:0]            bank_engine_write_data;
    logic                   table32_done;
    logic [1:0]             table32_fail;
    logic                   table16_done;
    logic [1:0]             table16_fail;
    logic [11:0]            macro_fail;
    logic [11:0]            macro_tested;

    assign guard_done = guard_count == GUARD_LAST;

    // Sequence the run
    // Memory enables stay low for GUARD_CYCLES on each side of every BIST_EN edge, and the bank multiplexers switch only while BIST_EN is low.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= BIST_IDLE;
            guard_count    <= '0;
            quiet_count    <= '0;
            active_q       <= 1'b0;
            bist_enable_q  <= 1'b0;
            engine_start_q <= 1'b0;
            init_start_q   <= 1'b0;
            result_valid_q <= 1'b0;
            upper_tested_q <= 1'b0;
        end else begin
            engine_start_q <= 1'b0;
            init_start_q   <= 1'b0;
            result_valid_q <= 1'b0;

            if (!guard_done) begin
                guard_count <= guard_count + 1'b1;
            end

            case (state)
                BIST_IDLE: begin
                    if (start) begin
                        quiet_count <= '0;
                        state       <= BIST_CLOSE;
                    end
                end

                // Wait with the ports closed until every transfer taken before the request has
                // ended. The quiet cycles cover the table writes that follow a last enqueue.
                BIST_CLOSE: begin
                    if (!ports_quiet) begin
                        quiet_count <= '0;
                    end else if (quiet_count != QUIET_LAST) begin
                        quiet_count <= quiet_count + 1'b1;
                    end else begin
                        active_q       <= 1'b1;
                        upper_tested_q <= upper_on;
                        guard_count    <= '0;
                        state          <= BIST_SELECT;
                    end
                end

                BIST_SELECT: begin
                    if (guard_done) begin
                        bist_enable_q <= 1'b1;
                        guard_count   <= '0;
                        state         <= BIST_ENABLE;
                    end
                end

                BIST_ENABLE: begin
                    if (guard_done) begin
                        engine_start_q <= 1'b1;
                        state          <= BIST_RUN_START;
                    end
                end

                BIST_RUN_START: begin
                    state <= BIST_RUN;
                end

                BIST_RUN: begin
                    if (bank_done && table32_done && table16_done) begin
                        guard_count <= '0;
                        state       <= BIST_DISABLE;
                    end
                end

                BIST_DISABLE: begin
                    if (guard_done) begin
                        bist_enable_q <= 1'b0;
                        guard_count   <= '0;
                        state         <= BIST_DESELECT;
                    end
                end

                BIST_DESELECT: begin
                    if (guard_done) begin
                        active_q       <= 1'b0;
                        result_valid_q <= 1'b1;
                        init_start_q   <= 1'b1;
                        state          <= BIST_WAIT_INIT;
                    end
                end

                // Stay busy until the initialization has taken over, so the data ports never open in between
                default: begin
                    if (init_busy) begin
                        state <= BIST_IDLE;
                    end
                end
            endcase
        end
    end

    // Count the run length from the end of the wait
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= '0;
        end else if ((state == BIST_CLOSE) && ports_quiet && (quiet_count == QUIET_LAST)) begin
            cycle_count <= 16'd1;
        end else if ((state != BIST_IDLE) && (state != BIST_CLOSE) && (state != BIST_WAIT_INIT)
                     && (cycle_count != 16'hFFFF)) begin
            cycle_count <= cycle_count + 16'd1;
        end
    end

    // Test the eight bank slices
    mbist_engine #(
        .ADDRESS_WIDTH (10),
        .DATA_WIDTH    (32),
        .MACRO_COUNT   (8),
        .READ_LATENCY  (BANK_READ_LATENCY)
    ) u_bank_engine (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (engine_start_q),
        .done          (bank_done),
        .fail          (bank_fail),
        .write_enable  (bank_write_enable),
        .write_address (bank_write_address),
        .write_data    (bank_engine_write_data),
        .read_enable   (bank_read_enable),
        .read_address  (bank_read_address),
        .read_data     ({upper_read_data, lower_read_data})
    );

    assign bank_write_data = {4{bank_engine_write_data}};

    // Test the pointer and count tables
    mbist_engine #(
        .ADDRESS_WIDTH (8),
        .DATA_WIDTH    (32),
        .MACRO_COUNT   (2),
        .READ_LATENCY  (TABLE32_READ_LATENCY)
    ) u_table32_engine (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (engine_start_q),
        .done          (table32_done),
        .fail          (table32_fail),
        .write_enable  (table32_write_enable),
        .write_address (table32_write_address),
        .write_data    (table32_write_data),
        .read_enable   (table32_read_enable),
        .read_address  (table32_read_address),
        .read_data     ({counts_read_data, pointers_read_data})
    );

    // Test the next-pointer table and the free list
    mbist_engine #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (16),
        .MACRO_COUNT   (2),
        .READ_LATENCY  (TABLE16_READ_LATENCY)
    ) u_table16_engine (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (engine_start_q),
        .done          (table16_done),
        .fail          (table16_fail),
        .write_enable  (table16_write_enable),
        .write_address (table16_write_address),
        .write_data    (table16_write_data),
        .read_enable   (table16_read_enable),
        .read_address  (table16_read_address),
        .read_data     ({free_read_data, next_read_data})
    );

    // Encode two bits per macro
    // The upper slices read as not run while the bank is off, whatever their compare found.
    assign macro_fail   = {table16_fail, table32_fail, bank_fail};
    assign macro_tested = {4'hF, {4{upper_tested_q}}, 4'hF};

    always_comb begin
        for (int macro = 0; macro < 12; macro++) begin
            if (!macro_tested[macro]) begin
                result_code[2*macro +: 2] = 2'd0;
            end else if (macro_fail[macro]) begin
                result_code[2*macro +: 2] = 2'd2;
            end else begin
                result_code[2*macro +: 2] = 2'd1;
            end
        end
    end

    assign busy         = state != BIST_IDLE;
    assign waiting      = state == BIST_CLOSE;
    assign active       = active_q;
    assign bist_enable  = bist_enable_q;
    assign init_start   = init_start_q;
    assign result_valid = result_valid_q;
    assign result       = result_code;
    assign cycles       = cycle_count;

endmodule
