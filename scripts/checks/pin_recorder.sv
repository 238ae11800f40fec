// Pin record of a bench run, for the replay on the netlist with delays
//
// Bound into pontedera_tb. With +record_pins=FILE it writes every change of the
// chip's inputs, each dec_clk rising edge with dec_valid and dec_data, and each
// spi_sclk rising edge with spi_miso, as the bench samples them, and every
// change of the outputs (dec_clk, dec_valid, dec_data, spi_miso, scan_out).
module pin_recorder;
  int    file = 0;
  string path;

  wire [46:0] inputs = {pontedera_tb.core_clk, pontedera_tb.core_rst_n,
                        pontedera_tb.link_clk[0], pontedera_tb.link_frame[0], pontedera_tb.link_data[0],
                        pontedera_tb.link_clk[1], pontedera_tb.link_frame[1], pontedera_tb.link_data[1],
                        pontedera_tb.spi_sclk, pontedera_tb.spi_cs_n, pontedera_tb.spi_mosi,
                        pontedera_tb.test_mode, pontedera_tb.scan_en, pontedera_tb.scan_in};

  function automatic longint stamp();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  initial begin
    if ($value$plusargs("record_pins=%s", path)) begin
      file = $fopen(path, "w");
      $fwrite(file, "I %0d %012h\n", stamp(), inputs);
    end
  end

  wire [14:0] outputs = {pontedera_tb.dec_clk, pontedera_tb.dec_valid, pontedera_tb.dec_data,
                         pontedera_tb.spi_miso, pontedera_tb.scan_out};

  always @(inputs) if (file != 0) $fwrite(file, "I %0d %012h\n", stamp(), inputs);
  always @(outputs) if (file != 0) $fwrite(file, "O %0d %04h\n", stamp(), outputs);
  always @(posedge pontedera_tb.dec_clk)
    if (file != 0) $fwrite(file, "D %0d %b%02h\n", stamp(), pontedera_tb.dec_valid, pontedera_tb.dec_data);
  always @(posedge pontedera_tb.spi_sclk) if (file != 0) $fwrite(file, "M %0d %b\n", stamp(), pontedera_tb.spi_miso);

  final if (file != 0) $fclose(file);
endmodule

bind pontedera_tb pin_recorder u_pin_recorder();
