// Memory test sequencer for one macro type

module mbist_engine #(
    parameter int ADDRESS_WIDTH = 10,
    parameter int DATA_WIDTH    = 32,
    parameter int MACRO_COUNT   = 1,
    parameter int READ_LATENCY  = 3
) (
    input  logic                              clk,
    input  logic                              rst_n,
    input  logic                              start,
    output logic                              done,
    output logic [MACRO_COUNT-1:0]            fail,

    // Stimulus, shared by every macro of the type
    output logic                              write_enable,
    output logic [ADDRESS_WIDTH-1:0]          write_address,
    output logic [DATA_WIDTH-1:0]             write_data,
    output logic                              read_enable,
    output logic [ADDRESS_WIDTH-1:0]          read_address,

    // Registered read data of each macro
    input  logic [MACRO_COUNT*DATA_WIDTH-1:0] read_data
);

    localparam int INDEX_WIDTH = ((ADDRESS_WIDTH > $clog2(DATA_WIDTH)) ? ADDRESS_WIDTH : $clog2(DATA_WIDTH)) + 1;
    localparam int WORD_COUNT  = 1 << ADDRESS_WIDTH;
    localparam int DRAIN_WIDTH = $clog2(READ_LATENCY + 3);

    localparam logic [INDEX_WIDTH-1:0] LAST_BIT      = INDEX_WIDTH'(DATA_WIDTH - 1);
    localparam logic [INDEX_WIDTH-1:0] LAST_LOCATION = INDEX_WIDTH'(ADDRESS_WIDTH);
    localparam logic [INDEX_WIDTH-1:0] LAST_WORD     = INDEX_WIDTH'(WORD_COUNT - 1);
    localparam logic [DRAIN_WIDTH-1:0] DRAIN_CYCLES  = DRAIN_WIDTH'(READ_LATENCY + 2);

    localparam logic [DATA_WIDTH-1:0] ADDRESS_PATTERN = {(DATA_WIDTH / 2){2'b10}};
    localparam logic [DATA_WIDTH-1:0] ALL_ZEROS       = '0;
    localparam logic [DATA_WIDTH-1:0] ALL_ONES        = '1;

    typedef enum logic [2:0] {
        TEST_IDLE,
        TEST_DATA,
        TEST_ADDRESS_FILL,
        TEST_ADDRESS_CHECK,
        TEST_ADDRESS_WALK,
        TEST_MARCH,
        TEST_DRAIN,
        TEST_DONE
    } test_phase_t;

    test_phase_t              phase;
    logic [INDEX_WIDTH-1:0]   index;
    logic [INDEX_WIDTH-1:0]   target;
    logic [1:0]               step;
    logic [2:0]               element;
    logic [DRAIN_WIDTH-1:0]   drain_count;

    logic                     write_enable_q;
    logic [ADDRESS_WIDTH-1:0] write_address_q;
    logic [DATA_WIDTH-1:0]    write_data_q;
    logic                     read_enable_q;
    logic [ADDRESS_WIDTH-1:0] read_address_q;

    logic                     check_q;
    logic [DATA_WIDTH-1:0]    expected_q;
    logic                     check_pipe [1:READ_LATENCY];
    logic [DATA_WIDTH-1:0]    expected_pipe [1:READ_LATENCY];
    logic [MACRO_COUNT-1:0]   fail_q;

    logic [ADDRESS_WIDTH-1:0] index_location;
    logic [ADDRESS_WIDTH-1:0] target_location;
    logic [ADDRESS_WIDTH-1:0] march_address;
    logic [DATA_WIDTH-1:0]    walking_one;
    logic                     march_ascending;
    logic [DATA_WIDTH-1:0]    march_read_value;
    logic [DATA_WIDTH-1:0]    march_write_value;

    // Address test locations are word 0 and every power of two
    function automatic logic [ADDRESS_WIDTH-1:0] location(input logic [INDEX_WIDTH-1:0] number);
        logic [ADDRESS_WIDTH-1:0] word;
        word = '0;
        for (int position = 0; position < ADDRESS_WIDTH; position++) begin
            if (number == INDEX_WIDTH'(position + 1)) begin
                word[position] = 1'b1;
            end
        end
        return word;
    endfunction

    assign index_location  = location(index);
    assign target_location = location(target);

    // Decode the walking one
    always_comb begin
        walking_one = '0;
        for (int position = 0; position < DATA_WIDTH; position++) begin
            if (index == INDEX_WIDTH'(position)) begin
                walking_one[position] = 1'b1;
            end
        end
    end

    // Decode the March C- element
    // Elements 3 and 4 run downwards, which the inverted index gives.
    assign march_ascending   = (element != 3'd3) && (element != 3'd4);
    assign march_address     = march_ascending ? index[ADDRESS_WIDTH-1:0] : ~index[ADDRESS_WIDTH-1:0];
    assign march_read_value  = ((element == 3'd2) || (element == 3'd4)) ? ALL_ONES : ALL_ZEROS;
    assign march_write_value = ((element == 3'd1) || (element == 3'd3)) ? ALL_ONES : ALL_ZEROS;

    // Sequence the tests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase            <= TEST_IDLE;
            index            <= '0;
            target           <= '0;
            step             <= '0;
            element          <= '0;
            drain_count      <= '0;
            write_enable_q   <= 1'b0;
            write_address_q  <= '0;
            write_data_q     <= '0;
            read_enable_q    <= 1'b0;
            read_address_q   <= '0;
            check_q          <= 1'b0;
            expected_q       <= '0;
        end else begin
            write_enable_q <= 1'b0;
            read_enable_q  <= 1'b0;
            check_q        <= 1'b0;

            case (phase)
                TEST_IDLE: begin
                    if (start) begin
                        index <= '0;
                        step  <= '0;
                        phase <= TEST_DATA;
                    end
                end

                // Walk a one through word 0, writing and reading back each position
                TEST_DATA: begin
                    if (step == 2'd0) begin
                        write_enable_q  <= 1'b1;
                        write_address_q <= '0;
                        write_data_q    <= walking_one;
                        step            <= 2'd1;
                    end else begin
                        read_enable_q  <= 1'b1;
                        read_address_q <= '0;
                        check_q        <= 1'b1;
                        expected_q     <= walking_one;
                        step             <= 2'd0;
                        if (index == LAST_BIT) begin
                            index <= '0;
                            phase <= TEST_ADDRESS_FILL;
                        end else begin
                            index <= index + 1'b1;
                        end
                    end
                end

                // Write the pattern to every location
                TEST_ADDRESS_FILL: begin
                    write_enable_q  <= 1'b1;
                    write_address_q <= index_location;
                    write_data_q    <= ADDRESS_PATTERN;
                    if (index == LAST_LOCATION) begin
                        index <= '0;
                        phase <= TEST_ADDRESS_CHECK;
                    end else begin
                        index <= index + 1'b1;
                    end
                end

                // Read every location for address bits stuck high
                TEST_ADDRESS_CHECK: begin
                    read_enable_q  <= 1'b1;
                    read_address_q <= index_location;
                    check_q        <= 1'b1;
                    expected_q     <= ADDRESS_PATTERN;
                    if (index == LAST_LOCATION) begin
                        index  <= '0;
                        target <= '0;
                        step   <= 2'd0;
                        phase  <= TEST_ADDRESS_WALK;
                    end else begin
                        index <= index + 1'b1;
                    end
                end

                // Invert one location at a time and read all of them for address bits stuck low or shorted
                TEST_ADDRESS_WALK: begin
                    case (step)
                        2'd0: begin
                            write_enable_q  <= 1'b1;
                            write_address_q <= target_location;
                            write_data_q    <= ~ADDRESS_PATTERN;
                            index           <= '0;
                            step            <= 2'd1;
                        end
                        2'd1: begin
                            read_enable_q  <= 1'b1;
                            read_address_q <= index_location;
                            check_q        <= 1'b1;
                            if (index == target) begin
                                expected_q <= ~ADDRESS_PATTERN;
                            end else begin
                                expected_q <= ADDRESS_PATTERN;
                            end
                            if (index == LAST_LOCATION) begin
                                step <= 2'd2;
                            end else begin
                                index <= index + 1'b1;
                            end
                        end
                        default: begin
                            write_enable_q  <= 1'b1;
                            write_address_q <= target_location;
                            write_data_q    <= ADDRESS_PATTERN;
                            step            <= 2'd0;
                            if (target == LAST_LOCATION) begin
                                index   <= '0;
                                element <= '0;
                                phase   <= TEST_MARCH;
                            end else begin
                                target <= target + 1'b1;
                            end
                        end
                    endcase
                end

                // Run March C- with each read and its write on consecutive cycles
                TEST_MARCH: begin
                    if ((element == 3'd0) || ((element != 3'd5) && (step == 2'd1))) begin
                        write_enable_q  <= 1'b1;
                        write_address_q <= march_address;
                        write_data_q    <= march_write_value;
                    end else begin
                        read_enable_q  <= 1'b1;
                        read_address_q <= march_address;
                        check_q        <= 1'b1;
                        expected_q     <= march_read_value;
                    end

                    if ((element != 3'd0) && (element != 3'd5) && (step == 2'd0)) begin
                        step <= 2'd1;
                    end else begin
                        step <= 2'd0;
                        if (index == LAST_WORD) begin
                            index <= '0;
                            if (element == 3'd5) begin
                                drain_count <= '0;
                                phase       <= TEST_DRAIN;
                            end else begin
                                element <= element + 3'd1;
                            end
                        end else begin
                            index <= index + 1'b1;
                        end
                    end
                end

                // Let the last reads reach the compare
                TEST_DRAIN: begin
                    if (drain_count == DRAIN_CYCLES) begin
                        phase <= TEST_DONE;
                    end else begin
                        drain_count <= drain_count + 1'b1;
                    end
                end

                default: begin
                    if (start) begin
                        index <= '0;
                        step  <= '0;
                        phase <= TEST_DATA;
                    end
                end
            endcase
        end
    end

    // Delay the expected data to the read data registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 1; stage <= READ_LATENCY; stage++) begin
                check_pipe[stage]    <= 1'b0;
                expected_pipe[stage] <= '0;
            end
        end else begin
            check_pipe[1]    <= check_q;
            expected_pipe[1] <= expected_q;
            for (int stage = 2; stage <= READ_LATENCY; stage++) begin
                check_pipe[stage]    <= check_pipe[stage-1];
                expected_pipe[stage] <= expected_pipe[stage-1];
            end
        end
    end

    // Compare every macro and keep its failures
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_q <= '0;
        end else if (start) begin
            fail_q <= '0;
        end else if (check_pipe[READ_LATENCY]) begin
            for (int macro = 0; macro < MACRO_COUNT; macro++) begin
                if (read_data[macro*DATA_WIDTH +: DATA_WIDTH] != expected_pipe[READ_LATENCY]) begin
                    fail_q[macro] <= 1'b1;
                end
            end
        end
    end

    assign done          = phase == TEST_DONE;
    assign fail          = fail_q;
    assign write_enable  = write_enable_q;
    assign write_address = write_address_q;
    assign write_data    = write_data_q;
    assign read_enable   = read_enable_q;
    assign read_address  = read_address_q;

endmodule
