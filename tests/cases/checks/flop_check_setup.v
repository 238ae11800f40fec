// One data change 0.2 ns ahead of a clock edge, inside a 0.3 ns setup window
`timescale 1ns/1ps
module flop_check_setup;
  reg clk = 0;
  reg d = 0;

  flop_check check (.CLK(clk), .D(d), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .SETUP_D(300), .HOLD_D(-100),
                    .SETUP_SCD(-100000), .HOLD_SCD(-100000), .SETUP_SCE(-100000), .HOLD_SCE(-100000),
                    .RECOVERY(-100000), .REMOVAL(-100000));

  initial begin
    #10 clk = 1;
    #5 clk = 0;
    #4.8 d = 1;
    #0.2 clk = 1;
    #5 clk = 0;
    #4.5 d = 0;
    #0.5 clk = 1;
    #5 $finish;
  end
endmodule
