// ============================================================================
// cells.v  Functional models of the two kit cells for the prover
// ============================================================================

// Latch-based clock gate: the enables are taken while CLK is low
module sky130_fd_sc_hd__sdlclkp_2 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg open;

    always @(*) begin
        if (!CLK)
            open = GATE | SCE;
    end

    assign GCLK = CLK & open;

endmodule

module sky130_fd_sc_hd__mux2_2 (
    input  wire A0,
    input  wire A1,
    input  wire S,
    output wire X
);

    assign X = S ? A1 : A0;

endmodule
