// Outputs of a replay with the layout's delays, played back to the testbench
//
// Stands in for pontedera_chip when the bench judges a replay (sdf_replay.py).
// The replay in Icarus drove the recorded inputs into the netlist with delays
// and wrote every change of the chip's outputs. This module drives those
// changes at their times (+playback=FILE, lines "TIME_PS HEX" with dec_clk,
// dec_valid, dec_data, spi_miso and scan_out from the top bit down), so the
// bench's own checks judge the answers of the netlist with delays. The inputs
// are not read here: pin_recorder.sv writes them, and sdf_replay.py compares
// them with the inputs that the replay drove. Only where the two agree in full
// did the bench see the chip's answers to its own requests.
module pontedera_chip (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_a_clk,
  input  logic        link_a_frame,
  input  logic [15:0] link_a_data,
  input  logic        link_b_clk,
  input  logic        link_b_frame,
  input  logic [15:0] link_b_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic        dec_clk,
  output logic        dec_valid,
  output logic [7:0]  dec_data,
  output logic        spi_miso,
  output logic [3:0]  scan_out
);

  int          file;
  int          status;
  int          changes = 0;
  longint      stamp;
  logic [14:0] value;
  string       path;

  initial begin
    {dec_clk, dec_valid, dec_data, spi_miso, scan_out} = '0;
    if (!$value$plusargs("playback=%s", path)) begin
      $display("ERROR no +playback file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      status = $fscanf(file, "%d %h\n", stamp, value);
      if (status != 2) begin
        if (!$feof(file)) begin
          $display("ERROR unreadable line after %0d changes in %s", changes, path);
          $finish;
        end
        break;
      end
      if (real'(stamp) / 1000.0 > $realtime) #(real'(stamp) / 1000.0 - $realtime);
      {dec_clk, dec_valid, dec_data, spi_miso, scan_out} = value;
      changes++;
    end
    $fclose(file);
    $display("PLAYBACK %0d output changes, the last at %.3f ns", changes, $realtime);
  end

endmodule
