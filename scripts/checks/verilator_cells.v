// Cells for the gate-level runs that take all other cells from Liberty. Liberty
// leaves the clock gates out, and the kit's pad models drive their inout pad pins,
// which are rejected where the pin is on an input port.

module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg enable;

    always_latch begin
        if (!CLK) enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK
);

    reg enable;

    always_latch begin
        if (!CLK) enable = GATE;
    end

    assign GCLK = CLK & enable;

endmodule

// Signal pads

module sg13g2_IOPadIn (
    input  pad,
    output p2c
);

    assign p2c = pad;

endmodule

module sg13g2_IOPadOut4mA (
    output pad,
    input  c2p
);

    assign pad = c2p;

endmodule

module sg13g2_IOPadOut16mA (
    output pad,
    input  c2p
);

    assign pad = c2p;

endmodule

// Supply pads, corners and fillers

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_Corner;
endmodule

module sg13g2_Filler200;
endmodule

module sg13g2_Filler400;
endmodule

module sg13g2_Filler1000;
endmodule

module sg13g2_Filler2000;
endmodule

module sg13g2_Filler4000;
endmodule

module sg13g2_Filler10000;
endmodule
