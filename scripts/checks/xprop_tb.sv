// Four-state reset check of a pontedera_chip netlist
`timescale 1ns/10ps

module xprop_tb;

  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 64;

  logic       core_clk = 0;
  logic       core_rst_n = 0;
  logic       link_a_clk = 0;
  logic       link_b_clk = 0;
  logic       spi_sclk = 0;
  logic       spi_cs_n = 1;
  wire        dec_clk;
  wire        dec_valid;
  wire [7:0]  dec_data;
  wire        spi_miso;
  wire [3:0]  scan_out;

  pontedera_chip dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .link_a_clk   (link_a_clk),
    .link_a_frame (1'b0),
    .link_a_data  (16'h0000),
    .link_b_clk   (link_b_clk),
    .link_b_frame (1'b0),
    .link_b_data  (16'h0000),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'h0),
    .dec_clk      (dec_clk),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .spi_miso     (spi_miso),
    .scan_out     (scan_out)
  );

  // Clocks
  // The link clocks run slightly off the core rate so that their edges sweep
  // across the core cycle. SCLK runs although CS_N stays high.
  always #5.0 core_clk = ~core_clk;
  always #5.013 link_a_clk = ~link_a_clk;
  always #4.991 link_b_clk = ~link_b_clk;
  always #20.0 spi_sclk = ~spi_sclk;

  // Control outputs
  wire [6:0] watched = {scan_out, spi_miso, dec_clk, dec_valid};
  string names [7] = '{"dec_valid", "dec_clk", "spi_miso", "scan_out[0]", "scan_out[1]",
                       "scan_out[2]", "scan_out[3]"};
  int unknown [7];
  real first_unknown [7];
  int samples;

  // dec_clk is sampled in both halves of the cycle, since it is a clock.
  task automatic sample();
    for (int i = 0; i < 7; i++) begin
      if ($isunknown(watched[i])) begin
        if (unknown[i] == 0) first_unknown[i] = $realtime;
        unknown[i]++;
      end
    end
    samples++;
  endtask

  initial begin
    #(RESET_CYCLES * 10.0 + 3.0);
    core_rst_n = 1;
    $display("reset released at %.1f ns", $realtime);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    repeat (CHECK_CYCLES) begin
      #2.5 sample();
      #5.0 sample();
      @(posedge core_clk);
    end
    for (int i = 0; i < 7; i++) begin
      $display("output %-12s samples %0d unknown %0d first_unknown_ns %.1f value %b",
               names[i], samples, unknown[i], unknown[i] ? first_unknown[i] : -1.0, watched[i]);
    end
    $display("checked %0d ns from %.1f ns", CHECK_CYCLES * 10, $realtime - CHECK_CYCLES * 10.0);
    $finish;
  end

endmodule
