// Kit cell models for RTL simulation

// The kit's own models take their inputs through timing-check delays, which
// the simulators used here leave undriven, so these two cells are written by function.

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input GATE;
    input CLK;
    input SCE;

    reg enable_latch;

    // latch the enable while the clock is low
    always @*
        if (!CLK)
            enable_latch = GATE | SCE;

    assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_and2_1 (X, A, B);
    output X;
    input A;
    input B;

    assign X = A & B;
endmodule
