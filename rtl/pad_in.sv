// Input pad
module pad_in (
    input  logic pad,
    output logic core
);

    wire pad_net;

    assign pad_net = pad;

    // Kept so that synthesis does not drop the scan_in pads, which nothing reads
    // until the flow stitches the chains.
    (* keep *) sg13g2_IOPadIn u_cell (
        .pad (pad_net),
        .p2c (core)
    );

endmodule
