// Upper bank output clamps

module bank_isolation (
    input  logic         isolate,
    input  logic [127:0] upper_read_data_raw,
    input  logic         upper_scan_out_raw,
    output logic [127:0] upper_read_data,
    output logic         upper_scan_out
);

    logic clamp_enable;

    assign clamp_enable = ~isolate;

    // Clamp every read data bit to 0
    for (genvar bit_index = 0; bit_index < 128; bit_index++) begin : g_read_data
        iso_and u_clamp (
            .data    (upper_read_data_raw[bit_index]),
            .enable  (clamp_enable),
            .clamped (upper_read_data[bit_index])
        );
    end

    // Clamp the scan output
    iso_and u_clamp_scan (
        .data    (upper_scan_out_raw),
        .enable  (clamp_enable),
        .clamped (upper_scan_out)
    );

endmodule
