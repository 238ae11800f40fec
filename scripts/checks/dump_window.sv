// Waveform window of the bench's chip, for scripts/peak_current.py
//
// Bound into pontedera_tb. It does nothing unless +dump_from_ns and +dump_ns
// are given; then it writes the chip's nets from that time for that long, and
// ends the run. Verilator ignores the level and also writes the bench and every
// cell's pins, which are what OpenSTA takes its activity from.
module dump_window;
  real from_ns;
  real length_ns;
  string path;
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_ns=%f", length_ns)) begin
      if (!$value$plusargs("dump_file=%s", path)) path = "window.vcd";
      #(from_ns);
      $dumpfile(path);
      $dumpvars(1, pontedera_tb.dut);
      #(length_ns);
      $dumpflush;
      $display("DUMP WINDOW %0.1f ns to %0.1f ns in %s", from_ns, from_ns + length_ns, path);
      $finish;
    end
  end
endmodule

bind pontedera_tb dump_window u_dump_window();
