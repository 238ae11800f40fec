  // Reorder buffer, sorter saturation and merge waiting rule

  task automatic test_reorder();
    bench_error("test reorder is not written yet");
  endtask

  task automatic test_saturate();
    bench_error("test saturate is not written yet");
  endtask

  task automatic test_merge_wait();
    bench_error("test merge_wait is not written yet");
  endtask
