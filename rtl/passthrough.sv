// Fronthaul downlink pass-through

module passthrough (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [159:0] fh_dl_in,
    output logic [159:0] fh_dl_out
);

    logic [159:0] stage1_q;
    logic [159:0] stage2_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_q <= '0;
            stage2_q <= '0;
        end else begin
            stage1_q <= fh_dl_in;
            stage2_q <= stage1_q;
        end
    end

    assign fh_dl_out = stage2_q;

endmodule
