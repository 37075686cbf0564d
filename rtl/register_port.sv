// Register port and clock crossing

module register_port (
    // Register bus on clk_reg
    input  logic        clk_reg,
    input  logic        reg_rst_n,
    input  logic        core_reset_reg_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // Register file access on clk_core
    input  logic        clk,
    input  logic        rst_n,
    output logic        access_valid,
    output logic        access_write,
    output logic [7:0]  access_address,
    output logic [31:0] access_write_data,
    input  logic [31:0] access_read_data
);

    // Bus states
    // A register port reset takes BUS_PENDING to BUS_WAIT_LOW by one bit, so the decode of BUS_ARMED cannot pulse
    // on the way and capture new held words while the core may still read them.
    typedef enum logic [1:0] {
        BUS_WAIT_LOW = 2'b00,
        BUS_ARMED    = 2'b01,
        BUS_PENDING  = 2'b10,
        BUS_DONE     = 2'b11
    } bus_state_t;

    bus_state_t  bus_state;
    logic        joint_rst_n;
    logic        core_running;
    logic        request_low_q;
    logic        held_write;
    logic [7:0]  held_address;
    logic [31:0] held_write_data;
    logic        request_level_q;
    logic        release_q;
    logic        acknowledge_sync;
    logic        reg_ack_q;
    logic [31:0] reg_rdata_q;
    logic        handshake_idle;
    logic        capture_enable;
    logic        start;
    logic        normal_done;
    logic        abandoned_done;

    logic        request_sync;
    logic        request_seen_low_q;
    logic        accept;
    logic        access_valid_q;
    logic        access_write_q;
    logic [7:0]  access_address_q;
    logic [31:0] access_write_data_q;
    logic [31:0] read_hold_q;
    logic        ack_level_q;

    // Reset the low sample and the held access only when both domains are in reset
    assign joint_rst_n = reg_rst_n | core_reset_reg_n;

    // Synchronize the core reset level
    // The handshake is withdrawn from this level on a clk_reg edge. A core reset that cleared it directly would
    // change the inputs of reg_ack_q and reg_rdata_q between edges, and they could settle to a mix of old and new.
    sync_cell #(
        .RESET_VALUE (1'b0)
    ) u_core_running_sync (
        .clk   (clk_reg),
        .rst_n (reg_rst_n),
        .d     (core_reset_reg_n),
        .q     (core_running)
    );

    // Decode the bus side
    assign handshake_idle = !request_level_q && !release_q && !acknowledge_sync;
    assign capture_enable = core_running && (bus_state == BUS_ARMED) && handshake_idle;
    assign start          = capture_enable && reg_req;
    assign normal_done    = core_running && (bus_state == BUS_PENDING) && request_level_q && acknowledge_sync
                            && !reg_ack_q;
    assign abandoned_done = core_running && (bus_state == BUS_PENDING) && handshake_idle && !reg_ack_q;

    // Note a low request between accesses
    // This keeps sampling through a register port reset, so a request raised in the first cycle after that reset is
    // taken, while one held high through it is not. It reads as low after both resets together.
    always_ff @(posedge clk_reg or negedge joint_rst_n) begin
        if (!joint_rst_n) begin
            request_low_q <= 1'b1;
        end else if (start || normal_done || abandoned_done) begin
            request_low_q <= 1'b0;
        end else if (!reg_req) begin
            request_low_q <= 1'b1;
        end
    end

    // Track the access on the bus
    always_ff @(posedge clk_reg or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            bus_state <= BUS_WAIT_LOW;
        end else begin
            case (bus_state)
                BUS_WAIT_LOW: begin
                    if (!reg_req || request_low_q) begin
                        bus_state <= BUS_ARMED;
                    end
                end
                BUS_ARMED: begin
                    if (start) begin
                        bus_state <= BUS_PENDING;
                    end
                end
                BUS_PENDING: begin
                    if (reg_ack_q) begin
                        bus_state <= BUS_DONE;
                    end
                end
                default: begin
                    if (!reg_req) begin
                        bus_state <= BUS_ARMED;
                    end else begin
                        bus_state <= BUS_WAIT_LOW;
                    end
                end
            endcase
        end
    end

    // Hold the access for the core
    // Neither reset alone clears these. The core may be sampling them after a register port reset for an access it has
    // already seen, and a core reset must not change a clk_reg register between edges.
    always_ff @(posedge clk_reg or negedge joint_rst_n) begin
        if (!joint_rst_n) begin
            held_write      <= 1'b0;
            held_address    <= '0;
            held_write_data <= '0;
        end else if (capture_enable) begin
            held_write      <= reg_we;
            held_address    <= reg_addr;
            held_write_data <= reg_wdata;
        end
    end

    // Run the four-phase handshake
    always_ff @(posedge clk_reg or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            request_level_q <= 1'b0;
            release_q       <= 1'b0;
        end else if (!core_running) begin
            request_level_q <= 1'b0;
            release_q       <= 1'b0;
        end else begin
            if (start) begin
                request_level_q <= 1'b1;
            end else if (normal_done) begin
                request_level_q <= 1'b0;
            end

            if (normal_done) begin
                release_q <= 1'b1;
            end else if (!acknowledge_sync) begin
                release_q <= 1'b0;
            end
        end
    end

    // Return the acknowledge
    // Only the register port reset clears it, so a core reset never cuts an acknowledge short and the bus state
    // always sees the acknowledge that it has given.
    always_ff @(posedge clk_reg or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            reg_ack_q   <= 1'b0;
            reg_rdata_q <= '0;
        end else begin
            reg_ack_q <= normal_done || abandoned_done;

            if (normal_done) begin
                reg_rdata_q <= read_hold_q;
            end else begin
                reg_rdata_q <= '0;
            end
        end
    end

    assign reg_ack   = reg_ack_q;
    assign reg_rdata = reg_rdata_q;

    // Synchronize the core acknowledge
    // It reads as high after a register port reset, so no access starts until the core side has been seen idle.
    sync_cell #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk   (clk_reg),
        .rst_n (reg_rst_n),
        .d     (ack_level_q),
        .q     (acknowledge_sync)
    );

    // Synchronize the request into the core
    // It reads as high after a core reset, so a request is taken only after the core has seen it low.
    sync_cell #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_level_q),
        .q     (request_sync)
    );

    assign accept = request_sync && request_seen_low_q && !ack_level_q;

    // Perform the access once per request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen_low_q  <= 1'b0;
            access_valid_q      <= 1'b0;
            access_write_q      <= 1'b0;
            access_address_q    <= '0;
            access_write_data_q <= '0;
            ack_level_q         <= 1'b0;
        end else begin
            if (accept) begin
                request_seen_low_q <= 1'b0;
            end else if (!request_sync) begin
                request_seen_low_q <= 1'b1;
            end

            access_valid_q <= accept;

            if (accept) begin
                access_write_q      <= held_write;
                access_address_q    <= held_address;
                access_write_data_q <= held_write_data;
            end

            if (access_valid_q) begin
                ack_level_q <= 1'b1;
            end else if (!request_sync) begin
                ack_level_q <= 1'b0;
            end
        end
    end

    // Hold the read data for the bus side
    // No reset clears it, because the bus side can still load it into reg_rdata_q in the clk_reg cycles before it
    // sees a core reset. It changes only while the acknowledge level is low.
    always_ff @(posedge clk) begin
        if (access_valid_q) begin
            if (access_write_q) begin
                read_hold_q <= '0;
            end else begin
                read_hold_q <= access_read_data;
            end
        end
    end

    assign access_valid      = access_valid_q;
    assign access_write      = access_write_q;
    assign access_address    = access_address_q;
    assign access_write_data = access_write_data_q;

endmodule
