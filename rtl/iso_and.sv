// Isolation clamp cell wrapper

module iso_and (
    input  logic data,
    input  logic enable,
    output logic clamped
);

    // Kept by name so that the clamp survives synthesis as one AND gate
    (* keep *)
    sg13g2_and2_1 u_cell (
        .A (data),
        .B (enable),
        .X (clamped)
    );

endmodule
