// Bond pad, which has no simulation model in the kit. It only sits on its pad net,
// so its pin is taken as an input.
module bondpad_70x70 (
    input pad
);
endmodule
