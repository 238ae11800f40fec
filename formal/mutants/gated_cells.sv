// Clock gate cell for the single-clock proofs, where every formal step is one
// core cycle. Its output carries the gate's enable, and gated_flops.v turns each
// register on it into a register with that enable on the core clock.
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    assign GCLK = GATE | SCE;

endmodule
