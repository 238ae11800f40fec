// Output pad, 4 mA, for the scan outputs
module pad_out_4ma (
    output logic pad,
    input  logic core
);

    // Scan shift at 25 MHz leaves 24 ns for this pad (8.9 ns into 10 pF at
    // the slow corner), and the weaker driver keeps shift noise down.
    sg13g2_IOPadOut4mA u_cell (
        .pad (pad),
        .c2p (core)
    );

endmodule
