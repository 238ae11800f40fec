// A register on a gated clock loads in exactly the cycles whose latched enable
// is 1. Each formal step is one core cycle, so it becomes a step register that
// keeps its value in the other cycles.
(* techmap_celltype = "$dff" *)
module gated_flop (CLK, D, Q);

    parameter WIDTH = 1;
    parameter CLK_POLARITY = 1'b1;

    input CLK;
    input [WIDTH-1:0] D;
    output [WIDTH-1:0] Q;

    $ff #(
        .WIDTH(WIDTH)
    ) _TECHMAP_REPLACE_ (
        .D(CLK ? D : Q),
        .Q(Q)
    );

endmodule
