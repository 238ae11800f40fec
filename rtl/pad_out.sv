// Output pad, 16 mA, for the board loads of the decision port and MISO
module pad_out (
    output logic pad,
    input  logic core
);

    sg13g2_IOPadOut16mA u_cell (
        .pad (pad),
        .c2p (core)
    );

endmodule
