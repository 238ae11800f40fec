// Waveform window of the bench's chip, for scripts/peak_current.py
//
// Bound into pontedera_tb. It does nothing unless +dump_from_ns and +dump_ns
// are given; then it writes the chip's own nets (one level: the flat netlist's
// nets, not the cells' insides) from that time for that long, and ends the run.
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
