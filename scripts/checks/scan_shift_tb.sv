// Scan shift through the four chains of a stitched pontedera_chip netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;

  logic       core_clk = 0;
  logic [3:0] scan_in = 4'h0;
  wire  [3:0] scan_out;
  wire        dec_clk;
  wire        dec_valid;
  wire  [7:0] dec_data;
  wire        spi_miso;

  // Shift mode: test clock and reset bypass on, reset released
  pontedera_chip dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .link_a_clk   (1'b0),
    .link_a_frame (1'b0),
    .link_a_data  (16'h0000),
    .link_b_clk   (1'b0),
    .link_b_frame (1'b0),
    .link_b_data  (16'h0000),
    .spi_sclk     (1'b0),
    .spi_cs_n     (1'b1),
    .spi_mosi     (1'b0),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .dec_clk      (dec_clk),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .spi_miso     (spi_miso),
    .scan_out     (scan_out)
  );

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  // Each cycle the tester drives scan_in a quarter period after the rising edge
  // and strobes scan_out 5 ns before the next one. Both go to the log.
  int cycles;
  int seed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    @(posedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 4.0);
      scan_in = 4'($urandom);
      #(PERIOD_NS * 0.75 - 5.0);
      $display("cycle %0d in %b out %b", cycle, scan_in, scan_out);
      #5.0;
    end
    $display("shift done");
    $finish;
  end

endmodule
