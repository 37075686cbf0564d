// Upper bank power sequencer

module power_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Requests and settings from the register file
    input  logic        power_up_request,
    input  logic        power_down_request,
    input  logic [15:0] pwr_good_cycles,
    input  logic [23:0] pwr_timeout,

    // Board load switch
    input  logic        pwr_good,
    output logic        pwr_sw_en,
    output logic        pwr_good_sync,

    // Upper bank control
    output logic        isolate,
    output logic        upper_clock_enable,
    output logic        upper_rst_n,

    // Free list hand-off
    output logic        upper_enabled,
    output logic        drain_start,
    input  logic        drain_done,
    output logic        reseed_start,
    input  logic        reseed_busy,

    // Status
    output logic        upper_on,
    output logic        upper_empty,
    output logic        power_busy,
    output logic        power_timeout
);

    typedef enum logic [3:0] {
        POWER_OFF,
        POWER_WAIT_GOOD,
        POWER_CLOCK_START,
        POWER_RESET_RELEASE,
        POWER_DEISOLATE,
        POWER_RESEED,
        POWER_ON,
        POWER_DRAIN,
        POWER_ISOLATE,
        POWER_CLOCK_STOP,
        POWER_RESET_ASSERT
    } power_state_t;

    // Cycles held on each power-up step
    localparam logic [2:0] STEP_CYCLES = 3'd4;

    power_state_t state;
    logic [2:0]   step_count;
    logic         step_done;
    logic [15:0]  good_run;
    logic [23:0]  wait_count;
    logic         good_qualified;
    logic         wait_expired;

    logic         pwr_sw_en_q;
    logic         isolate_q;
    logic         upper_clock_enable_q;
    logic         upper_rst_n_q;
    logic         upper_enabled_q;
    logic         drain_start_q;
    logic         reseed_start_q;
    logic         upper_on_q;
    logic         upper_empty_q;
    logic         power_timeout_q;

    // Synchronize pwr_good
    sync_cell #(
        .RESET_VALUE (1'b0)
    ) u_pwr_good_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (pwr_good),
        .q     (pwr_good_sync)
    );

    // Qualify pwr_good and time the wait
    // A setting of zero cycles still needs one high sample.
    assign good_qualified = (good_run != 16'd0) && (good_run >= pwr_good_cycles);
    assign wait_expired   = wait_count >= pwr_timeout;
    assign step_done      = step_count == STEP_CYCLES - 3'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            good_run   <= '0;
            wait_count <= '0;
        end else if (state == POWER_WAIT_GOOD) begin
            if (!pwr_good_sync) begin
                good_run <= '0;
            end else if (good_run != 16'hFFFF) begin
                good_run <= good_run + 16'd1;
            end
            if (wait_count != 24'hFF_FFFF) begin
                wait_count <= wait_count + 24'd1;
            end
        end else begin
            good_run   <= '0;
            wait_count <= '0;
        end
    end

    // Step through the power-up and power-down sequences
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state                <= POWER_OFF;
            step_count           <= '0;
            pwr_sw_en_q          <= 1'b0;
            isolate_q            <= 1'b1;
            upper_clock_enable_q <= 1'b0;
            upper_rst_n_q        <= 1'b0;
            upper_enabled_q      <= 1'b0;
            drain_start_q        <= 1'b0;
            reseed_start_q       <= 1'b0;
            upper_on_q           <= 1'b0;
            upper_empty_q        <= 1'b0;
            power_timeout_q      <= 1'b0;
        end else begin
            drain_start_q  <= 1'b0;
            reseed_start_q <= 1'b0;

            if (!step_done) begin
                step_count <= step_count + 3'd1;
            end

            case (state)
                POWER_OFF: begin
                    if (power_up_request) begin
                        pwr_sw_en_q     <= 1'b1;
                        upper_empty_q   <= 1'b0;
                        power_timeout_q <= 1'b0;
                        step_count      <= '0;
                        state           <= POWER_WAIT_GOOD;
                    end
                end

                POWER_WAIT_GOOD: begin
                    if (good_qualified) begin
                        upper_clock_enable_q <= 1'b1;
                        step_count           <= '0;
                        state                <= POWER_CLOCK_START;
                    end else if (wait_expired) begin
                        pwr_sw_en_q     <= 1'b0;
                        power_timeout_q <= 1'b1;
                        state           <= POWER_OFF;
                    end
                end

                POWER_CLOCK_START: begin
                    if (step_done) begin
                        upper_rst_n_q <= 1'b1;
                        step_count    <= '0;
                        state         <= POWER_RESET_RELEASE;
                    end
                end

                POWER_RESET_RELEASE: begin
                    if (step_done) begin
                        isolate_q  <= 1'b0;
                        step_count <= '0;
                        state      <= POWER_DEISOLATE;
                    end
                end

                POWER_DEISOLATE: begin
                    if (step_done) begin
                        upper_enabled_q <= 1'b1;
                        reseed_start_q  <= 1'b1;
                        step_count      <= '0;
                        state           <= POWER_RESEED;
                    end
                end

                // Wait out the step before sampling reseed_busy, which rises a cycle after the start pulse
                POWER_RESEED: begin
                    if (step_done && !reseed_busy) begin
                        upper_on_q <= 1'b1;
                        state      <= POWER_ON;
                    end
                end

                POWER_ON: begin
                    if (power_down_request) begin
                        upper_on_q      <= 1'b0;
                        upper_enabled_q <= 1'b0;
                        drain_start_q   <= 1'b1;
                        step_count      <= '0;
                        state           <= POWER_DRAIN;
                    end
                end

                // Wait out the step before sampling drain_done, which clears a cycle after the start pulse
                POWER_DRAIN: begin
                    if (step_done && drain_done) begin
                        upper_empty_q <= 1'b1;
                        isolate_q     <= 1'b1;
                        state         <= POWER_ISOLATE;
                    end
                end

                POWER_ISOLATE: begin
                    upper_clock_enable_q <= 1'b0;
                    state                <= POWER_CLOCK_STOP;
                end

                POWER_CLOCK_STOP: begin
                    upper_rst_n_q <= 1'b0;
                    state         <= POWER_RESET_ASSERT;
                end

                POWER_RESET_ASSERT: begin
                    pwr_sw_en_q <= 1'b0;
                    state       <= POWER_OFF;
                end

                default: begin
                    state <= POWER_OFF;
                end
            endcase
        end
    end

    // Force the bank on in test mode
    // These gates follow the registers, so a scan shift through them cannot clamp, reset or switch off the upper chain.
    assign pwr_sw_en          = pwr_sw_en_q || test_mode;
    assign isolate            = isolate_q && !test_mode;
    assign upper_rst_n        = upper_rst_n_q || test_mode;
    assign upper_clock_enable = upper_clock_enable_q;

    assign upper_enabled = upper_enabled_q;
    assign drain_start   = drain_start_q;
    assign reseed_start  = reseed_start_q;
    assign upper_on      = upper_on_q;
    assign upper_empty   = upper_empty_q;
    assign power_busy    = (state != POWER_OFF) && (state != POWER_ON);
    assign power_timeout = power_timeout_q;

endmodule
