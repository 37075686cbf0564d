// Switched-rail upper bank

module upper_bank (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         scan_in,
    output logic         scan_out,
    input  logic         bist_enable,
    input  logic         write_enable,
    input  logic [9:0]   write_address,
    input  logic [127:0] write_data,
    input  logic         read_enable,
    input  logic [9:0]   read_address,
    output logic [127:0] read_data
);

    data_bank u_bank (
        .clk           (clk),
        .rst_n         (rst_n),
        .bist_enable   (bist_enable),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // Leave the chain open until scan insertion stitches it
    assign scan_out = 1'b0;

endmodule
