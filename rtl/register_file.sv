// Control and status registers

module register_file (
    input  logic        clk,
    input  logic        rst_n,

    // Access from the register port
    input  logic        access_valid,
    input  logic        access_write,
    input  logic [7:0]  access_address,
    input  logic [31:0] access_write_data,
    output logic [31:0] access_read_data,

    // Unit state
    input  logic        ready,
    input  logic        init_busy,
    input  logic        all_empty,
    input  logic        command_busy,
    input  logic [9:0]  free_count,
    input  logic        upper_on,
    input  logic        upper_empty,
    input  logic        power_busy,
    input  logic        power_timeout,
    input  logic        isolated,
    input  logic        pwr_sw_en,
    input  logic        pwr_good_sync,
    input  logic        bist_busy,

    // Event pulses
    input  logic        drop_event,
    input  logic        overflow_event,
    input  logic        ack_error_event,

    // BIST results
    input  logic        bist_result_valid,
    input  logic [23:0] bist_result,
    input  logic [15:0] bist_cycles,

    // Accepted requests and power settings
    output logic        power_up_request,
    output logic        power_down_request,
    output logic        bist_request,
    output logic [15:0] pwr_good_cycles,
    output logic [23:0] pwr_timeout
);

    localparam logic [7:0] ADDRESS_ID              = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL         = 8'h01;
    localparam logic [7:0] ADDRESS_STATUS          = 8'h02;
    localparam logic [7:0] ADDRESS_BIST_RESULT     = 8'h03;
    localparam logic [7:0] ADDRESS_FREE_COUNT      = 8'h04;
    localparam logic [7:0] ADDRESS_DROP_COUNT      = 8'h05;
    localparam logic [7:0] ADDRESS_OVERFLOW_COUNT  = 8'h06;
    localparam logic [7:0] ADDRESS_ACK_ERROR_COUNT = 8'h07;
    localparam logic [7:0] ADDRESS_PWR_GOOD_CYCLES = 8'h08;
    localparam logic [7:0] ADDRESS_PWR_TIMEOUT     = 8'h09;
    localparam logic [7:0] ADDRESS_BIST_CYCLES     = 8'h0A;
    localparam logic [7:0] ADDRESS_SCRATCH         = 8'h0B;

    localparam logic [31:0] DESIGN_ID = 32'h5458_4206;

    logic        write_strobe;
    logic        control_write;
    logic        request_power_up;
    logic        request_power_down;
    logic        request_bist;
    logic        request_several;
    logic        power_up_allowed;
    logic        power_down_allowed;
    logic        bist_allowed;
    logic        refuse;

    logic        power_up_request_q;
    logic        power_down_request_q;
    logic        queues_empty_q;
    logic        refused_q;
    logic [15:0] drop_count_q;
    logic [15:0] overflow_count_q;
    logic [15:0] ack_error_count_q;
    logic [15:0] pwr_good_cycles_q;
    logic [23:0] pwr_timeout_q;
    logic [31:0] scratch_q;
    logic [23:0] bist_result_q;
    logic [15:0] bist_cycles_q;
    logic        bist_done_q;
    logic        bist_fail_q;
    logic        bist_fail_found;
    logic        bank_serving;
    logic        supply_lost_q;
    logic [14:0] status;

    assign write_strobe  = access_valid && access_write;
    assign control_write = write_strobe && (access_address == ADDRESS_CONTROL);

    // Check requests against the running sequences
    assign request_power_up   = access_write_data[0];
    assign request_power_down = access_write_data[1];
    assign request_bist       = access_write_data[2];
    assign request_several    = (request_power_up && request_power_down) ||
                                (request_power_up && request_bist) ||
                                (request_power_down && request_bist);

    assign power_up_allowed   = !upper_on && !power_busy && !bist_busy && !init_busy;
    assign power_down_allowed = upper_on && !power_busy && !bist_busy && !init_busy;
    assign bist_allowed       = queues_empty_q && !power_busy && !bist_busy && !init_busy;

    // A write that asks for more than one action is refused whole.
    assign refuse = control_write && (request_several ||
                                      (request_power_up && !power_up_allowed) ||
                                      (request_power_down && !power_down_allowed) ||
                                      (request_bist && !bist_allowed));

    // Issue accepted power requests as one-cycle pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_up_request_q   <= 1'b0;
            power_down_request_q <= 1'b0;
        end else begin
            power_up_request_q   <= control_write && !refuse && request_power_up;
            power_down_request_q <= control_write && !refuse && request_power_down;
        end
    end

    // Retime the queue manager's empty flag, which reaches the ingress ready register
    // through the BIST request, so that its long wire stays off that path
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queues_empty_q <= 1'b1;
        end else begin
            queues_empty_q <= all_empty;
        end
    end

    assign power_up_request   = power_up_request_q;
    assign power_down_request = power_down_request_q;

    // Pass an accepted BIST request on before its edge, so that every ready register closes
    // on the edge at which the write takes effect
    assign bist_request = control_write && !refuse && request_bist;

    // Keep the refusal flag until software clears it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refused_q <= 1'b0;
        end else if (refuse) begin
            refused_q <= 1'b1;
        end else if (write_strobe && (access_address == ADDRESS_STATUS) && access_write_data[11]) begin
            refused_q <= 1'b0;
        end
    end

    // Report a supply loss while the bank serves data
    // That is from the removal of isolation during a power-up to its return during a power-down.
    // pwr_good is qualified only before isolation is removed, and falls only after it returns, so
    // no normal sequence sets the flag. A loss beside a clearing write wins.
    assign bank_serving = upper_on || (power_busy && !isolated);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            supply_lost_q <= 1'b0;
        end else if (bank_serving && !pwr_good_sync) begin
            supply_lost_q <= 1'b1;
        end else if (write_strobe && (access_address == ADDRESS_STATUS) && access_write_data[14]) begin
            supply_lost_q <= 1'b0;
        end
    end

    // Count events, saturating
    // A clearing write and an event in the same cycle leave the count at one, so no event is lost.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count_q      <= '0;
            overflow_count_q  <= '0;
            ack_error_count_q <= '0;
        end else begin
            if (write_strobe && (access_address == ADDRESS_DROP_COUNT)) begin
                drop_count_q <= {15'd0, drop_event};
            end else if (drop_event && (drop_count_q != 16'hFFFF)) begin
                drop_count_q <= drop_count_q + 16'd1;
            end

            if (write_strobe && (access_address == ADDRESS_OVERFLOW_COUNT)) begin
                overflow_count_q <= {15'd0, overflow_event};
            end else if (overflow_event && (overflow_count_q != 16'hFFFF)) begin
                overflow_count_q <= overflow_count_q + 16'd1;
            end

            if (write_strobe && (access_address == ADDRESS_ACK_ERROR_COUNT)) begin
                ack_error_count_q <= {15'd0, ack_error_event};
            end else if (ack_error_event && (ack_error_count_q != 16'hFFFF)) begin
                ack_error_count_q <= ack_error_count_q + 16'd1;
            end
        end
    end

    // Store the writable settings
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pwr_good_cycles_q <= 16'd64;
            pwr_timeout_q     <= 24'h10_0000;
            scratch_q         <= '0;
        end else if (write_strobe) begin
            if (access_address == ADDRESS_PWR_GOOD_CYCLES) begin
                pwr_good_cycles_q <= access_write_data[15:0];
            end
            if (access_address == ADDRESS_PWR_TIMEOUT) begin
                pwr_timeout_q <= access_write_data[23:0];
            end
            if (access_address == ADDRESS_SCRATCH) begin
                scratch_q <= access_write_data;
            end
        end
    end

    assign pwr_good_cycles = pwr_good_cycles_q;
    assign pwr_timeout     = pwr_timeout_q;

    // Publish the BIST results at the end of a run
    always_comb begin
        bist_fail_found = 1'b0;
        for (int macro = 0; macro < 12; macro++) begin
            if (bist_result[2*macro +: 2] == 2'd2) begin
                bist_fail_found = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_result_q <= '0;
            bist_cycles_q <= '0;
            bist_done_q   <= 1'b0;
            bist_fail_q   <= 1'b0;
        end else if (bist_result_valid) begin
            bist_result_q <= bist_result;
            bist_cycles_q <= bist_cycles;
            bist_done_q   <= 1'b1;
            bist_fail_q   <= bist_fail_found;
        end
    end

    // Assemble the status word
    assign status = {
        supply_lost_q,
        all_empty,
        command_busy,
        refused_q,
        pwr_good_sync,
        pwr_sw_en,
        isolated,
        bist_fail_q,
        bist_done_q,
        bist_busy,
        power_timeout,
        power_busy,
        upper_empty,
        upper_on,
        ready
    };

    // Select the read data
    always_comb begin
        case (access_address)
            ADDRESS_ID:              access_read_data = DESIGN_ID;
            ADDRESS_STATUS:          access_read_data = {17'd0, status};
            ADDRESS_BIST_RESULT:     access_read_data = {8'd0, bist_result_q};
            ADDRESS_FREE_COUNT:      access_read_data = {22'd0, free_count};
            ADDRESS_DROP_COUNT:      access_read_data = {16'd0, drop_count_q};
            ADDRESS_OVERFLOW_COUNT:  access_read_data = {16'd0, overflow_count_q};
            ADDRESS_ACK_ERROR_COUNT: access_read_data = {16'd0, ack_error_count_q};
            ADDRESS_PWR_GOOD_CYCLES: access_read_data = {16'd0, pwr_good_cycles_q};
            ADDRESS_PWR_TIMEOUT:     access_read_data = {8'd0, pwr_timeout_q};
            ADDRESS_BIST_CYCLES:     access_read_data = {16'd0, bist_cycles_q};
            ADDRESS_SCRATCH:         access_read_data = scratch_q;
            default:                 access_read_data = '0;
        endcase
    end

endmodule
