// Test sequences, one per run

  function automatic longint now_lsb();
    return ts_base + longint'($realtime * 100.0);
  endfunction

  task automatic run_shots(int count);
    #(real'(count) * SHOT_PERIOD_NS);
  endtask

  task automatic both_links(int mode);
    traffic_mode[0] = mode;
    traffic_mode[1] = mode;
  endtask

  // Merged rate over a window of whole core cycles. Both reads of a counter
  // start at the same core clock phase, so the capture delays cancel.
  task automatic merged_rate(real window_ns, output real rate, output real start_ns, output real end_ns);
    logic [31:0] first [2];
    logic [31:0] last [2];
    real         first_ns [2];
    real         last_ns [2];
    int          sent [2];
    spi_align = 1;
    for (int x = 0; x < 2; x++) begin
      read_counter(x, 1, first[x]);
      first_ns[x] = spi_edge24_ns;
    end
    #(window_ns - ($realtime - first_ns[0]));
    for (int x = 0; x < 2; x++) begin
      read_counter(x, 1, last[x]);
      last_ns[x] = spi_edge24_ns;
    end
    spi_align = 0;
    rate = 0.0;
    for (int x = 0; x < 2; x++) begin
      sent[x] = 0;
      foreach (capture_log[x][i])
        if (capture_log[x][i].capture_ns >= first_ns[x] && capture_log[x][i].capture_ns < last_ns[x]) sent[x]++;
      rate += 1000.0 * real'(last[x] - first[x]) / (last_ns[x] - first_ns[x]);
      $display("link %0d: %0d merged, %0d sent in %.1f ns", x, last[x] - first[x], sent[x], last_ns[x] - first_ns[x]);
    end
    start_ns = first_ns[0];
    end_ns = last_ns[1];
  endtask

  // Sustained load on both links, then the decision latency in a quiet setup
  task automatic test_workload();
    real rate;
    real start_ns;
    real end_ns;
    int  sites [3];
    load_maps(MAP_SHARED, -3000, 3000);
    random_thresholds();
    write_thresholds();
    check_config("configuration loaded", 16);
    hist_clear();
    both_links(MODE_FULL);
    frontend_latency_ns[1] = 320.0;
    traffic_start();
    #(8000.0);
    merged_rate(60000.0, rate, start_ns, end_ns);
    $display("FIGURE throughput_mtag_s %.3f", rate);
    $display("FIGURE measure_start_ns %.0f", start_ns);
    $display("FIGURE measure_end_ns %.0f", end_ns);
    #(3000.0);
    quiet(4000.0);
    checkpoint("workload");
    sites[0] = rand_range(0, 47);
    sites[1] = rand_range(0, 47);
    sites[2] = 56 + rand_range(0, 7);
    foreach (sites[i]) check_hist_site(sites[i], "workload histogram");
    measure_decision_latency();
  endtask

  // From the second beat of the tag that takes the merge past the window's
  // end to dec_valid at the pins, with only link A active after a reset
  task automatic measure_decision_latency();
    real  worst = -1.0e9;
    int   pixel;
    both_links(MODE_OFF);
    chip_reset(min_reset_ns(), 0);
    write_settings();
    for (int x = 0; x < 2; x++) reg_write(x == 0 ? REG_MIN_OFFSET_A : REG_MIN_OFFSET_B, 32'(map_offset(x, 0, offset_pixel_min[x])));
    pixel = offset_pixel_min[0];

    // The least offset can belong to the marker pixel, whose enable is random.
    // A closing photon of a disabled pixel never reaches the merge.
    if (!map_enable(0, 0, pixel)) map_write(0, 0, pixel, map_word(map_site(0, 0, pixel), map_offset(0, 0, pixel), 1));
    receive_enable = 0;
    for (int trial = 0; trial < 8; trial++) begin
      tag_c   marker = new;
      tag_c   closer = new;
      real    cycles;
      #(rand_real(1500.0, 2500.0));
      marker.link = 0;
      marker.marker = 1;
      marker.pixel = MARKER_PIXEL;
      marker.kind = KIND_MARKER;
      marker.raw = now_lsb() - 500;
      marker.corrected = marker.raw + longint'(map_offset(0, 0, MARKER_PIXEL));
      marker.due_ns = $realtime;
      marker.epoch = -1;
      all_tags.push_back(marker);
      send_queue[0].push_back(marker);
      while (marker.capture_ns == 0.0) #(1.0);
      closer.link = 0;
      closer.pixel = pixel;
      closer.kind = KIND_OUT;
      closer.own_marker = marker;
      closer.corrected = marker.corrected + longint'(cfg_window) + 100;
      closer.raw = closer.corrected - longint'(map_offset(0, 0, pixel));
      closer.epoch = -1;
      all_tags.push_back(closer);
      while (now_lsb() < closer.raw + 100) #(1.0);
      closer.due_ns = $realtime;
      send_queue[0].push_back(closer);
      while (closer.capture_ns == 0.0) #(1.0);
      while (valid_rise_ns <= closer.capture_ns && $realtime < closer.capture_ns + 2000.0) #(1.0);
      if (valid_rise_ns <= closer.capture_ns) begin
        bench_error($sformatf("latency trial %0d: no decision within 2 us of the closing tag", trial));
        continue;
      end
      cycles = (valid_rise_ns - closer.capture_ns) / core_period_ns - real'(ENTRY_LATENCY_CYCLES);
      $display("latency trial %0d: %.2f core cycles pin to pin, %.2f after merge entry", trial,
               (valid_rise_ns - closer.capture_ns) / core_period_ns, cycles);
      if (cycles > worst) worst = cycles;
    end
    #(3000.0);
    receive_enable = 1;
    $display("FIGURE decision_latency_cycles %.2f", worst);
    if (worst > 5.0)
      bench_error($sformatf("decision latency %.2f core cycles exceeds the specification's 5", worst));
    model_call(MODEL_WINDOWS, "", 0, 0, 0.0);
    check_counters("latency");
  endtask

  // Each link clock stopped 20 times at random phases under full load
  task automatic test_restart();
    int  order [$];
    real worst = 0.0;
    int  measured = 0;
    load_maps(MAP_SPLIT, -3000, 3000);
    random_thresholds();
    write_thresholds();
    both_links(MODE_FULL);
    traffic_start();
    #(5000.0);
    for (int i = 0; i < 20; i++) begin
      order.push_back(0);
      order.push_back(1);
    end
    for (int i = order.size() - 1; i > 0; i--) begin
      int j = rand_range(0, i);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[episode]) begin
      int          x = order[episode];
      bit          long_stop = episode % 4 != 3;
      bit          with_status = episode % 5 == 1;
      real         stop_ns;
      real         stop_length;
      bit          staged;
      logic [31:0] lost_stopped;
      logic [31:0] lost_after;
      logic [31:0] status;
      #(rand_real(500.0, 2000.0));

      // The first episodes stop between the two beats of a tag
      if (episode < 4) begin
        wait (first_tag[x] != null);
        link_run[x] = 0;
      end
      stop_link(x, stop_ns, staged);
      stop_length = long_stop ? rand_real(3400.0, 4500.0) : rand_real(1000.0, 1300.0);
      if (with_status) stop_length = 7000.0;
      if (long_stop) begin
        #(600.0 - ($realtime - stop_ns));
        read_counter(x, 2, lost_stopped);
        if (with_status) begin
          reg_read(REG_STATUS, status);
          if (status[2 + x] || !status[8 + x] || !status[3 - x] || status[9 - x])
            bench_error($sformatf("STATUS %03h while link %0d is stopped", status[9:0], x));
        end
      end
      #(stop_ns + stop_length - $realtime);
      restart_link(x, rand32() % 2);
      wait (!restart_pending[x]);
      add_loss_window(x, stop_ns - 1500.0, first_edge_ns[x] + 2500.0);
      if (long_stop) begin
        tag_c after [$];
        int   dropped;
        #(first_edge_ns[x] + 1600.0 - $realtime);
        read_counter(x, 2, lost_after);
        dropped = int'(lost_after - lost_stopped) - int'(staged);
        foreach (capture_log[x][i])
          if (capture_log[x][i].capture_ns >= first_edge_ns[x]) after.push_back(capture_log[x][i]);
        if (dropped < 0 || dropped >= after.size()) begin
          bench_error($sformatf("link %0d restart at %.1f ns: %0d tags lost after the restart, %0d sent",
                                x, first_edge_ns[x], dropped, after.size()));
        end else begin
          real service = after[dropped].capture_ns - first_edge_ns[x];
          measured++;
          if (service > worst) worst = service;
          $display("link %0d stop %.1f..%.1f ns%s: %0d tags dropped after restart, in service after %.1f ns",
                   x, stop_ns, first_edge_ns[x], staged ? " (one staged)" : "", dropped, service);
        end
        if (with_status) begin
          reg_read(REG_STATUS, status);
          if (!status[2 + x] || status[8 + x])
            bench_error($sformatf("STATUS %03h after link %0d restarted", status[9:0], x));
        end
      end
    end
    #(3000.0);
    quiet(4000.0);
    checkpoint("restart");
    check_config("restart configuration", 24);
    $display("%0d restarts measured", measured);
    $display("FIGURE restart_ns %.1f", worst);
    if (worst > 1000.0)
      bench_error($sformatf("a restarted link took %.1f ns to return to service", worst));
  endtask

  // Chip reset, then a frame whose first SCLK rise lands in the first core
  // cycle after the release. CS_N falls either during the reset or just after.
  task automatic first_access_after_reset(bit select_during_reset);
    real hold = min_reset_ns();
    real release_ns = $realtime + hold;
    real rise;
    real skew;
    if (select_during_reset) begin
      rise = release_ns + rand_real(0.2, 0.9) * core_period_ns;
      skew = 0.0;
    end else begin
      rise = release_ns + rand_real(0.6, 0.95) * core_period_ns;
      skew = SPI_PERIOD_NS / 2.0 - (rise - release_ns) + 0.3;
    end
    fork
      chip_reset(hold, generator_on);
      begin
        #(rise - SPI_PERIOD_NS / 2.0 - $realtime);
        spi_skew_ns = skew;
        expect_reg(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "first access after chip reset");
        spi_skew_ns = -1.0;
      end
    join
  endtask

  task automatic link_reset(int x, string label);
    real started;
    real ended;
    logic [31:0] control;
    started = $realtime;
    reg_write(REG_CONTROL, control_word() | (32'h10 << x));
    spi_gap_ns = 40.0;
    reg_write(REG_CONTROL, control_word() & ~(32'h10 << x));
    ended = $realtime;
    reg_read(REG_CONTROL, control);
    spi_gap_ns = -1.0;
    if (control[5:4] != 2'b00) bench_error($sformatf("%s: CONTROL reads %02h after the link reset", label, control[5:0]));
    add_loss_window(x, started - 1500.0, ended + 1500.0);
  endtask

  // A write cut short by CS_N must change nothing
  task automatic spi_cut_write(int edge_count, string label);
    logic [31:0] unused;
    logic [31:0] value;
    logic [31:0] fresh;
    do fresh = 32'(rand_range(1000, 90000)); while (fresh == 32'(cfg_window));
    spi_gap_ns = 40.0;
    spi_frame(0, REG_WINDOW, fresh, unused, edge_count);
    spi_skew_ns = 16.0;
    reg_read(REG_WINDOW, value);
    spi_skew_ns = -1.0;
    spi_gap_ns = -1.0;
    if (value[23:0] != 24'(cfg_window))
      bench_error($sformatf("%s: WINDOW_LENGTH %0d after a write cut at edge %0d, expected %0d",
                            label, value[23:0], edge_count, cfg_window));
  endtask

  task automatic test_resets();
    int          words [8];
    logic [31:0] kept [8];
    check_defaults("defaults after power-up reset");
    load_maps(MAP_SHARED, 0, 6000);
    random_thresholds();
    write_thresholds();
    reg_write(REG_WINDOW, 32'(rand_range(40000, 60000)));
    reg_write(REG_BIN_SHIFT, 32'(rand_range(8, 12)));
    hist_clear();
    both_links(MODE_FULL);
    traffic_start();

    // Link resets and the SPI reset, each alone in mid-traffic
    #(rand_real(5000.0, 7000.0));
    link_reset(0, "link A reset");
    #(rand_real(4000.0, 6000.0));
    link_reset(1, "link B reset");
    #(rand_real(4000.0, 6000.0));
    for (int i = 0; i < 4; i++) spi_cut_write(rand_range(1, 55), "SPI reset in traffic");
    check_config("after link and SPI resets", 8);
    #(3000.0);
    quiet(4000.0);
    checkpoint("link and SPI resets");

    // Chip reset at a quiet point keeps the SRAM contents
    foreach (words[i]) begin
      words[i] = rand_range(0, 2047);
      reg_read(REG_HIST + 16'(words[i]), kept[i]);
    end
    chip_reset(min_reset_ns(), 0);
    foreach (words[i]) expect_reg(REG_HIST + 16'(words[i]), 32'hFFFF_FFFF, kept[i], "histogram kept over a chip reset");
    check_config("map kept over a chip reset", 16);

    // Chip reset alone in mid-traffic, from a random configuration
    random_thresholds();
    write_thresholds();
    reg_write(REG_WINDOW, 32'(rand_range(40000, 60000)));
    reg_write(REG_LATENCY_BOUND, 32'(rand_range(100, 150)));
    traffic_start();
    #(rand_real(5000.0, 8000.0));
    first_access_after_reset(0);
    check_defaults("defaults after a chip reset in traffic");
    #(4000.0);
    first_access_after_reset(1);
    check_defaults("defaults after a second chip reset in traffic");
    check_config("map after chip resets", 16);
    #(3000.0);
    quiet(4000.0);
    checkpoint("chip reset");

    // All resets together: both link resets set, then a chip reset that
    // lands with a CS_N rise cutting a frame short
    traffic_start();
    #(rand_real(4000.0, 6000.0));
    reg_write(REG_CONTROL, control_word() | 32'h30);
    add_loss_window(2, $realtime - 4000.0, $realtime + 6000.0);
    #(rand_real(500.0, 1500.0));
    begin
      logic [31:0] unused;
      int          cut = rand_range(10, 50);
      fork
        spi_frame(0, REG_THRESHOLD, rand32(), unused, cut);
        begin
          repeat (cut) @(posedge spi_sclk);
          @(negedge spi_sclk);
          chip_reset(min_reset_ns(), 1);
        end
      join
    end
    spi_skew_ns = 16.0;
    expect_reg(REG_CONTROL, 32'h3F, 32'h0, "CONTROL right after resets together");
    spi_skew_ns = -1.0;
    check_defaults("defaults after resets together");
    #(6000.0);
    quiet(4000.0);
    checkpoint("resets together");
  endtask

  // Chip reset at each SCLK edge of a frame and at each core cycle of the
  // request and answer crossings; then CS_N cuts at each edge
  task automatic chip_reset_in_frame(bit is_read, int edge_count, real extra_ns);
    logic [31:0] unused;
    fork
      spi_frame(is_read, is_read ? REG_ID : REG_WINDOW, 32'(rand_range(1000, 90000)), unused, 0);
      begin
        repeat (edge_count) @(posedge spi_sclk);
        #(extra_ns + 0.5);
        chip_reset(min_reset_ns(), 0);
      end
    join
    spi_skew_ns = 16.0;
    expect_reg(REG_ID, 32'hFFFF_FFFF, CHIP_ID, $sformatf("frame after a chip reset at edge %0d + %.0f ns", edge_count, extra_ns));
    spi_skew_ns = -1.0;
  endtask

  task automatic test_reset_spi();
    load_maps(MAP_SHARED, 0, 6000);
    for (int e = 1; e <= 56; e++) begin
      reg_write(REG_WINDOW, 32'(rand_range(1000, 90000)));
      chip_reset_in_frame(0, e, 20.0);
      expect_reg(REG_WINDOW, 32'h00FF_FFFF, 32'd50000, $sformatf("WINDOW_LENGTH after a chip reset at write edge %0d", e));
    end
    for (int c = 0; c <= 12; c++) begin
      reg_write(REG_WINDOW, 32'(rand_range(1000, 90000)));
      chip_reset_in_frame(0, 56, real'(c) * core_period_ns);
      expect_reg(REG_WINDOW, 32'h00FF_FFFF, 32'd50000, $sformatf("WINDOW_LENGTH after a chip reset %0d cycles past edge 56", c));
    end
    for (int e = 1; e <= 64; e++) begin
      reg_write(REG_WINDOW, 32'(rand_range(1000, 90000)));
      chip_reset_in_frame(1, e, 20.0);
      if (e <= 9) check_defaults($sformatf("configuration after a chip reset at read edge %0d", e));
    end
    for (int c = 0; c <= 35; c++)
      chip_reset_in_frame(1, 24, real'(c) * core_period_ns);
    for (int e = 1; e <= 55; e++) spi_cut_write(e, "write cut by CS_N");
    for (int e = 1; e <= 63; e++) begin
      logic [31:0] unused;
      spi_gap_ns = 40.0;
      spi_frame(1, REG_WINDOW, 32'h0, unused, e);
      spi_skew_ns = 16.0;
      expect_reg(REG_ID, 32'hFFFF_FFFF, CHIP_ID, $sformatf("frame after a read cut at edge %0d", e));
      spi_skew_ns = -1.0;
      spi_gap_ns = -1.0;
    end
    check_defaults("configuration after the SPI sweep");
    model_call(MODEL_WINDOWS, "", 0, 0, 0.0);
    check_counters("SPI sweep");
  endtask

  // Chip reset asserted and released at each phase of a link beat pair
  task automatic test_reset_link();
    load_maps(MAP_SHARED, 0, 6000);
    both_links(MODE_FULL);
    for (int phase = 0; phase < 8; phase++) begin
      real hold;
      traffic_start();
      #(rand_real(3000.0, 4000.0));
      wait (first_tag[phase % 2] != null);
      #(real'(phase / 2) * link_half_ns[phase % 2] + 0.2);
      hold = min_reset_ns() + real'(phase) * 2.6;
      chip_reset(hold, 1);
      $display("chip reset %0d at %.2f ns for %.2f ns", phase, chip_reset_ns, hold);
      #(6000.0);
      quiet(4000.0);
      checkpoint($sformatf("chip reset at beat phase %0d", phase));
    end
  endtask

  // DR-01 full and sparse links; DR-03 quiet link beside a full one, mixed offsets
  task automatic test_sparse();
    load_maps(MAP_SHARED, -3000, 3000);
    random_thresholds();
    cfg_threshold[48] = 4'd3;
    write_thresholds();
    tail_pixel = 40;
    special_pixel(0, tail_pixel, 48, 2000, 1);
    reg_write(REG_WINDOW, 32'd45000);
    hist_clear();
    traffic_mode[0] = MODE_FULL;
    traffic_mode[1] = MODE_SPARSE;
    traffic_start();
    run_shots(30);
    quiet(4000.0);
    checkpoint("DR-01 sparse link");
    check_hist_site(48, "DR-01 window-end site");
    tail_pixel = -1;

    reg_write(REG_WINDOW, 32'd50000);
    trickle_pixel = 41;
    special_pixel(1, trickle_pixel, 51, 8000, 1);
    traffic_mode[1] = MODE_TRICKLE;
    traffic_start();
    run_shots(62);
    quiet(4000.0);
    checkpoint("DR-03 quiet link");

    both_links(MODE_FULL);
    photons_out[0] = 2;
    photons_out[1] = 3;
    photons_off[0] = 1;
    photons_off[1] = 2;
    traffic_start();
    run_shots(20);
    quiet(4000.0);
    checkpoint("DR-03 mixed offsets");
  endtask

  // DR-04 histogram dump and map load at full load
  task automatic test_hist_map();
    int          reads;
    real         rate;
    real         start_ns;
    real         end_ns;
    logic [31:0] value;
    if (!$value$plusargs("hist_reads=%d", reads)) reads = 64;
    load_maps(MAP_SHARED, -3000, 3000);
    random_thresholds();
    write_thresholds();

    // Reads during the clear sweep return zero
    reg_write(REG_CONTROL, control_word() | CONTROL_HIST_CLEAR);
    expect_reg(REG_HIST + 16'(rand_range(1024, 2047)), 32'hFFFF_FFFF, 32'h0, "histogram read during the clear");
    expect_reg(REG_STATUS, 32'h80, 32'h80, "CLEAR_BUSY during the clear");
    do reg_read(REG_STATUS, value); while (value[STATUS_CLEAR_BUSY]);
    hist_epoch_ns = $realtime;

    both_links(MODE_FULL);
    traffic_start();
    #(6000.0);
    fork
      merged_rate(real'(reads) * 3700.0, rate, start_ns, end_ns);
      begin
        #(10.0);
        for (int i = 0; i < reads; i++) begin
          int     word = rand_range(0, 2047);
          longint low;
          longint high;
          real    request;
          if (i % 8 == 7) begin
            int x = rand_range(0, 1);
            int pixel = rand_range(0, 127);
            logic [31:0] fresh = rand32();
            reg_write((x == 0 ? REG_MAP_A : REG_MAP_B) + 16'(128 + pixel), fresh);
            expect_reg((x == 0 ? REG_MAP_A : REG_MAP_B) + 16'(128 + pixel), 32'hFFFF_FFFF, fresh, "map page 1 written at full load");
            do pixel = rand_range(0, 127); while (!map_written[x][pixel]);
            expect_reg((x == 0 ? REG_MAP_A : REG_MAP_B) + 16'(pixel), 32'hFFFF_FFFF, map_model[x][pixel], "map page 0 read at full load");
          end
          reg_read(REG_HIST + 16'(word), value);
          request = spi_edge24_ns;
          model_call(MODEL_HIST_BOUNDS, "", word / 32, word % 32, request);
          low = model_result[0];
          high = model_result[1];
          check_range("histogram read at full load", $sformatf("hist[%0d][%0d]", word / 32, word % 32), longint'(value), low, high);
        end
      end
    join
    $display("FIGURE dump_throughput_mtag_s %.3f", rate);
    quiet(4000.0);
    checkpoint("DR-04 dump at full load");
    for (int i = 0; i < 3; i++) check_hist_site(rand_range(0, 63), "histogram after the dump");

    // Shifts above 19 read back as written and bin as 19
    reg_write(REG_BIN_SHIFT, 32'd25);
    expect_reg(REG_BIN_SHIFT, 32'h1F, 32'd25, "BIN_SHIFT above 19");
    hist_clear();
    both_links(MODE_LIGHT);
    light_photons[0] = 20;
    light_photons[1] = 20;
    traffic_start();
    run_shots(8);
    quiet(4000.0);
    checkpoint("BIN_SHIFT 25");
    check_hist_site(rand_range(0, 47), "BIN_SHIFT 25 histogram");
    check_hist_site(56, "BIN_SHIFT 25 histogram");
  endtask

  // DR-02, DR-08, late tags and DR-09
  task automatic test_burst();
    load_maps(MAP_SHARED, -3000, 3000);
    random_thresholds();
    cfg_threshold[49] = 4'd1;
    write_thresholds();
    past_marker_pixel = 41;
    special_pixel(0, past_marker_pixel, 49, 15000, 1);
    for (int i = 0; i < 20; i++) begin
      burst_pixels.push_back(48 + i);
      map_write(1, 0, 48 + i, map_word(rand_range(0, 47), i * 1500, 1));
    end
    hist_clear();

    // Photon moved past a marker by its offset
    both_links(MODE_LIGHT);
    light_photons[0] = 20;
    light_photons[1] = 20;
    traffic_start();
    run_shots(12);
    quiet(4000.0);
    checkpoint("DR-02 offset past a marker");
    check_hist_site(49, "DR-02 site");
    past_marker_pixel = -1;

    // Reorder buffer filled by a burst
    both_links(MODE_FULL);
    traffic_start();
    burst_period = next_period + 4;
    wait (next_period > burst_period);
    add_loss_window(2, real'(burst_period) * SHOT_PERIOD_NS - 1000.0, real'(burst_period) * SHOT_PERIOD_NS + 3000.0);
    run_shots(10);
    quiet(4000.0);
    checkpoint("DR-08 burst");

    // A front end three microseconds late: every tag is late and counted lost
    traffic_start();
    run_shots(4);
    traffic_mode[1] = MODE_STALE;
    run_shots(8);
    traffic_mode[1] = MODE_OFF;
    run_shots(5);
    traffic_mode[1] = MODE_FULL;
    run_shots(6);
    quiet(4000.0);
    checkpoint("late tags");

    // Both links silent for 100 us
    traffic_start();
    run_shots(5);
    quiet(100000.0);
    traffic_start();
    run_shots(10);
    quiet(4000.0);
    checkpoint("DR-09 long gap");
    fifo_full();
  endtask

  // Link A at full rate behind a silent but active link B. A latency bound of
  // 20 us holds B's horizon long enough for FIFO A to fill, and the FIFO then
  // drains and refills while A keeps sending.
  task automatic fifo_full();
    real silent_ns;
    int  first;
    reg_write(REG_LATENCY_BOUND, 32'd2000);

    // Each A photon is alone on its site against a threshold of 1, so the loss
    // of any stored tag changes a decision
    for (int site = 0; site < 48; site++) begin
      cfg_threshold[site] = 4'd1;
      map_write(0, 0, DENSE_PIXEL + site, map_word(site, rand_range(cfg_min_offset[0], cfg_min_offset[0] + 3000), 1));
    end
    write_thresholds();
    first = int'($realtime / SHOT_PERIOD_NS) + 2;
    if (next_period > first) first = next_period;
    for (int i = 0; i < 32; i++) begin
      dense_plan_c plan = new;
      int          order [$];
      for (int site = 0; site < 48; site++) order.push_back(site);
      order.shuffle();
      for (int k = 0; k < 40; k++) plan.count[0][order[k]] = 1;
      dense_plan[first + i] = plan;
    end

    traffic_mode[0] = MODE_LIGHT;
    light_photons[0] = 0;
    traffic_mode[1] = MODE_FULL;
    traffic_start();
    run_shots(4);
    traffic_mode[1] = MODE_OFF;
    silent_ns = real'(next_period) * SHOT_PERIOD_NS;
    run_shots(26);
    traffic_stop();

    // The fill starts about 11 us after B falls silent. Later shots go
    // unjudged, because sets after shots lost whole carry too little signature
    // to pair them.
    add_loss_window(0, silent_ns + 6000.0, $realtime + 1000.0);
    add_shot_window(silent_ns + 6000.0, $realtime + 45000.0);
    #(40000.0);
    checkpoint("FIFO A full");
    dense_plan.delete();
    reg_write(REG_LATENCY_BOUND, 32'd100);
  endtask

  // Arm a swap in traffic and find the marker whose swap time explains every
  // decision set, with each set on one page
  task automatic page_swap(bit page, string label);
    logic [31:0] status;
    real         armed_ns;
    int          chosen = -1;
    tag_c        candidates [$];
    traffic_start();
    #(rand_real(6000.0, 7000.0));
    reg_write(REG_CONTROL, control_word() | CONTROL_SWAP_ARM);
    armed_ns = spi_last_edge_ns;
    #(10000.0);
    reg_read(REG_STATUS, status);
    if (status[STATUS_SWAP_PENDING] || status[5] != page || status[6] != page)
      bench_error($sformatf("%s: STATUS %03h after the swap, expected pages %0d and no swap pending", label, status[9:0], page));
    quiet(4000.0);
    model_call(MODEL_WINDOWS, "", 0, 0, 0.0);

    // The swap time comes from one of the markers around the arming
    foreach (shots[i]) begin
      tag_c m = shots[i].markers[0];
      if (m != null && m.received != 0 && m.capture_ns > armed_ns - 3000.0 && m.capture_ns < armed_ns + 1500.0)
        candidates.push_back(m);
    end
    swap_valid = 1;
    swap_page = page;
    foreach (candidates[i]) begin
      swap_raw = candidates[i].raw + 275000;
      model_call(MODEL_MATCH, "swap", 1, 0, 0.0);
      if (model_result[0] == 0) begin
        chosen = i;
        break;
      end
    end
    if (chosen < 0) begin
      bench_error($sformatf("%s: no marker near the arming explains the decisions as a clean page swap", label));
      if (candidates.size() > 0) swap_raw = candidates[0].raw + 275000;
    end else begin
      $display("%s: swap latched at the marker captured %.1f ns after arming", label, candidates[chosen].capture_ns - armed_ns);
    end
    for (int i = set_checked; i < decision_sets.size(); i++) begin
      logic [63:0] b = decision_sets[i].bits;
      bit a0 = |b[11:0];
      bit a1 = |b[23:12];
      bit b0 = |b[35:24];
      bit b1 = |b[47:36];
      if ((a0 && a1) || (b0 && b1) || ((a0 || b0) && (a1 || b1)))
        bench_error($sformatf("%s: decision set at %.1f ns mixes map pages (A %b%b, B %b%b)", label, decision_sets[i].start_ns, a0, a1, b0, b1));
    end
    checkpoint(label);
  endtask

  // Tie fairness, then DR-10 page swap with link B 0.8 us behind link A
  task automatic test_swap();
    int          counts [$];
    load_maps(MAP_PAGES, -3000, 3000);
    random_thresholds();
    for (int j = 0; j < 4; j++) cfg_threshold[50 + j] = 4'd1;
    write_thresholds();

    tie_pixel = 40;
    for (int j = 0; j < 4; j++) begin
      special_pixel(1, tie_pixel + j, 50 + j, rand_range(-7000, 7000), 2);
      site_unchecked[50 + j] = 1;
    end
    marker_shift[1] = -1;
    frontend_latency_ns[0] = 700.0;
    frontend_latency_ns[1] = 300.0;
    both_links(MODE_LIGHT);
    light_photons[0] = 16;
    light_photons[1] = 16;
    traffic_start();
    run_shots(20);
    quiet(4000.0);
    checkpoint("tie fairness");
    foreach (shots[i])
      if (shots[i].matched && shots[i].index >= 0) begin
        int lit = 0;
        for (int j = 0; j < 4; j++) lit += shots[i].received_bits[50 + j];
        counts.push_back(lit);
      end
    // Which head reaches the merge first when both horizons pass the tie
    // depends on the pipeline, so the order is printed and not judged here.
    $display("tie photons after the marker, per shot: %p", counts);
    if (counts.size() < 10) bench_error($sformatf("only %0d tie shots seen", counts.size()));
    tie_pixel = -1;
    marker_shift[1] = 0;
    for (int j = 0; j < 4; j++) site_unchecked[50 + j] = 0;

    // Page swap to page 1 and back to page 0
    reg_write(REG_SWAP_DELAY, 32'd275000);
    frontend_latency_ns[0] = 300.0;
    frontend_latency_ns[1] = 1100.0;
    both_links(MODE_FULL);
    page_swap(1, "DR-10 page swap");
    page_swap(0, "DR-10 swap back to page 0");
  endtask

  // Link B opens the shots, and link A's markers come 200 ns after B's so a
  // sorter that followed link A would miss B's early photons
  task automatic test_marker_b();
    load_maps(MAP_SHARED, -3000, 3000);
    random_thresholds();
    write_thresholds();
    hist_clear();
    reg_write(REG_CONTROL, 32'h1);
    marker_shift[0] = 20000;
    both_links(MODE_LIGHT);
    light_photons[0] = 30;
    light_photons[1] = 30;
    traffic_start();
    run_shots(20);
    quiet(4000.0);
    checkpoint("marker link B");
    check_hist_site(rand_range(0, 47), "marker link B histogram");
    check_hist_site(56 + rand_range(0, 7), "marker link B histogram");
    reg_write(REG_CONTROL, 32'h0);
    marker_shift[0] = 0;
    dense_counts();
  endtask

  // Site counts at, above and below thresholds of 5 to 15, up to and past
  // saturation. Each shot pair gives the same counts to the same sites, so
  // both count banks see them.
  task automatic dense_counts();
    int first;
    for (int s = 0; s < 56; s++) cfg_threshold[s] = 4'(rand_range(5, 15));
    write_thresholds();
    for (int x = 0; x < 2; x++)
      for (int site = 0; site < 56; site++)
        map_write(x, 0, DENSE_PIXEL + site, map_word(site, rand_range(cfg_min_offset[x], cfg_min_offset[x] + 3000), 1));
    first = int'($realtime / SHOT_PERIOD_NS) + 2;
    if (next_period > first) first = next_period;

    for (int round = 0; round < 2; round++) begin
      int order [$];
      for (int site = 0; site < 56; site++) order.push_back(site);
      order.shuffle();
      for (int pair = 0; pair < 14; pair++) begin
        int counts [4];
        for (int k = 0; k < 4; k++) begin
          int threshold = int'(cfg_threshold[order[4 * pair + k]]);
          if (round == 0)
            case (rand_range(0, 3))
              0: counts[k] = threshold;
              1: counts[k] = threshold + 1;
              2: counts[k] = threshold + 2;
              default: counts[k] = rand_range(15, 17);
            endcase
          else
            counts[k] = threshold - rand_range(1, 2);
        end
        for (int half = 0; half < 2; half++) begin
          dense_plan_c plan = new;
          int          total [2] = '{0, 0};
          for (int k = 0; k < 4; k++)
            for (int j = 0; j < counts[k]; j++) begin
              int x = rand_range(0, 1);
              if (total[x] >= 36) x = 1 - x;
              plan.count[x][order[4 * pair + k]]++;
              total[x]++;
            end
          dense_plan[first + 28 * round + 2 * pair + half] = plan;
        end
      end
    end

    both_links(MODE_LIGHT);
    light_photons[0] = 0;
    light_photons[1] = 0;
    traffic_start();
    run_shots(58);
    quiet(4000.0);
    checkpoint("dense counts");
    dense_plan.delete();
  endtask

  // Decisions with every domain on core_clk (test_mode = 1, scan_en = 0).
  // The SPI target ignores CS_N in test mode, so no frame is sent there.
  task automatic test_test_mode();
    real stop_ns;
    bit  staged;
    load_maps(MAP_SPLIT, -3000, 3000);
    random_thresholds();
    write_thresholds();
    hist_clear();

    // Link B opens the shots, so a dead link B clock loses every set
    reg_write(REG_CONTROL, 32'h1);
    both_links(MODE_FULL);
    traffic_start();
    run_shots(6);
    quiet(4000.0);
    checkpoint("functional mode before test mode");

    // Enter test mode with both link clocks stopped and core_clk low, so the
    // clock muxes switch between two low inputs
    for (int x = 0; x < 2; x++) stop_link(x, stop_ns, staged);
    #(1200.0);
    @(negedge core_clk);
    #(1.0);
    test_mode = 1;
    link_follow_core = 1;
    for (int x = 0; x < 2; x++) begin
      frontend_on_ns[x] = $realtime;
      frontend_on[x] = 1;
    end
    #(1000.0);
    links_inactive = 1;
    traffic_start();
    run_shots(12);
    quiet(4000.0);

    // Back to functional mode, where the link domains see stopped clocks
    @(negedge core_clk);
    #(1.0);
    link_follow_core = 0;
    test_mode = 0;
    for (int x = 0; x < 2; x++) begin
      frontend_on[x] = 0;
      first_tag[x] = null;
      drive_beat(x, BEAT_IDLE, null);
    end
    #(1200.0);
    for (int x = 0; x < 2; x++) restart_link(x, 0);
    #(1000.0);
    links_inactive = 1;
    traffic_start();
    run_shots(6);
    quiet(4000.0);
    checkpoint("test mode and back");
    check_config("configuration after test mode", 16);
    check_hist_site(24 + rand_range(0, 23), "test mode histogram");
  endtask
