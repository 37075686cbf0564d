// Packet data bank

module data_bank (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         bist_enable,
    input  logic         write_enable,
    input  logic [9:0]   write_address,
    input  logic [127:0] write_data,
    input  logic         read_enable,
    input  logic [9:0]   read_address,
    output logic [127:0] read_data
);

    logic         bist_enable_q;
    logic         write_enable_q;
    logic [9:0]   write_address_q;
    logic [127:0] write_data_q;
    logic         read_enable_q;
    logic [9:0]   read_address_q;
    logic         read_done_q;
    logic [127:0] read_data_q;
    logic [127:0] macro_read_data;

    // Register the write and read requests at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable_q   <= 1'b0;
            write_enable_q  <= 1'b0;
            write_address_q <= '0;
            write_data_q    <= '0;
            read_enable_q   <= 1'b0;
            read_address_q  <= '0;
        end else begin
            bist_enable_q   <= bist_enable;
            write_enable_q  <= write_enable;
            write_address_q <= write_address;
            write_data_q    <= write_data;
            read_enable_q   <= read_enable;
            read_address_q  <= read_address;
        end
    end

    // Capture the macro outputs one edge after a read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done_q <= 1'b0;
            read_data_q <= '0;
        end else begin
            read_done_q <= read_enable_q;
            if (read_done_q) begin
                read_data_q <= macro_read_data;
            end
        end
    end

    assign read_data = read_data_q;

    // Four slices side by side
    // The BIST pins take the same registers as the functional pins, and BIST_EN selects between them inside the macro.

    sram_1024x32 u_slice0 (
        .clk                (clk),
        .bist_enable        (bist_enable_q),
        .write_enable       (write_enable_q),
        .write_address      (write_address_q),
        .write_data         (write_data_q[31:0]),
        .write_mask         ({32{1'b1}}),
        .read_enable        (read_enable_q),
        .read_address       (read_address_q),
        .read_data          (macro_read_data[31:0]),
        .bist_write_enable  (write_enable_q),
        .bist_write_address (write_address_q),
        .bist_write_data    (write_data_q[31:0]),
        .bist_read_enable   (read_enable_q),
        .bist_read_address  (read_address_q)
    );

    sram_1024x32 u_slice1 (
        .clk                (clk),
        .bist_enable        (bist_enable_q),
        .write_enable       (write_enable_q),
        .write_address      (write_address_q),
        .write_data         (write_data_q[63:32]),
        .write_mask         ({32{1'b1}}),
        .read_enable        (read_enable_q),
        .read_address       (read_address_q),
        .read_data          (macro_read_data[63:32]),
        .bist_write_enable  (write_enable_q),
        .bist_write_address (write_address_q),
        .bist_write_data    (write_data_q[63:32]),
        .bist_read_enable   (read_enable_q),
        .bist_read_address  (read_address_q)
    );

    sram_1024x32 u_slice2 (
        .clk                (clk),
        .bist_enable        (bist_enable_q),
        .write_enable       (write_enable_q),
        .write_address      (write_address_q),
        .write_data         (write_data_q[95:64]),
        .write_mask         ({32{1'b1}}),
        .read_enable        (read_enable_q),
        .read_address       (read_address_q),
        .read_data          (macro_read_data[95:64]),
        .bist_write_enable  (write_enable_q),
        .bist_write_address (write_address_q),
        .bist_write_data    (write_data_q[95:64]),
        .bist_read_enable   (read_enable_q),
        .bist_read_address  (read_address_q)
    );

    sram_1024x32 u_slice3 (
        .clk                (clk),
        .bist_enable        (bist_enable_q),
        .write_enable       (write_enable_q),
        .write_address      (write_address_q),
        .write_data         (write_data_q[127:96]),
        .write_mask         ({32{1'b1}}),
        .read_enable        (read_enable_q),
        .read_address       (read_address_q),
        .read_data          (macro_read_data[127:96]),
        .bist_write_enable  (write_enable_q),
        .bist_write_address (write_address_q),
        .bist_write_data    (write_data_q[127:96]),
        .bist_read_enable   (read_enable_q),
        .bist_read_address  (read_address_q)
    );

endmodule
