  // SPI, register file and link monitor at their limits

  task automatic test_spi_limits();
    bench_error("test spi_limits is not written yet");
  endtask

  task automatic test_hold_edge();
    bench_error("test hold_edge is not written yet");
  endtask
