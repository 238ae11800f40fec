  // SPI, register file and link monitor at their limits

  // Coverage bins
  string limits_bins [$];
  int    limits_hits [string];

  function automatic void limits_bin(string name);
    limits_bins.push_back(name);
    limits_hits[name] = 0;
  endfunction

  function automatic void limits_hit(string name);
    if (!limits_hits.exists(name)) bench_error($sformatf("coverage bin %s was never declared", name));
    else limits_hits[name]++;
  endfunction

  task automatic limits_cover_report();
    if (limits_cs_high_ns < 39.999)
      bench_error($sformatf("CS_N was high for %.3f ns between frames, below the 40 ns minimum", limits_cs_high_ns));
    foreach (limits_bins[i]) begin
      $display("COVER %s %0d", limits_bins[i], limits_hits[limits_bins[i]]);
      if (limits_hits[limits_bins[i]] == 0) bench_error($sformatf("coverage bin %s is empty", limits_bins[i]));
    end
  endtask

  // Shortest CS_N high time at the pins
  real limits_cs_rise_ns = -1.0;
  real limits_cs_last_ns = 0.0;
  real limits_cs_high_ns = 1.0e9;

  always @(spi_cs_n)
    if (spi_cs_n === 1'b1) begin
      limits_cs_rise_ns = $realtime;
    end else if (limits_cs_rise_ns >= 0.0) begin
      limits_cs_last_ns = $realtime - limits_cs_rise_ns;
      if (limits_cs_last_ns < limits_cs_high_ns) limits_cs_high_ns = limits_cs_last_ns;
    end

  // A frame placed so that its request edge (rise 24 of a read, rise 56 of a
  // write) lands at a chosen time. CS_N falls on the launch edge, no skew.
  task automatic limits_frame_at(bit is_read, logic [15:0] addr, logic [31:0] write_data, real edge_ns,
                                 output logic [31:0] read_data);
    real start = edge_ns - SPI_PERIOD_NS / 2.0 - real'((is_read ? 24 : 56) - 1) * SPI_PERIOD_NS;
    if (start < $realtime)
      bench_error($sformatf("frame for %04h planned %.1f ns in the past", addr, $realtime - start));
    else
      #(start - $realtime);
    spi_skew_ns = 0.0;
    spi_frame(is_read, addr, write_data, read_data, 0);
    spi_skew_ns = -1.0;
    if (!is_read) model_write(addr, write_data);
  endtask

  // First time from a given one at a set phase of the shot period. Photons go
  // out from about 300 to 800 ns into each period, so a link restarted at
  // 320 ns has tags on its pins from the first edge.
  function automatic real limits_at_phase(real earliest, real phase);
    real start = SHOT_PERIOD_NS * $floor(earliest / SHOT_PERIOD_NS) + phase;
    return start >= earliest ? start : start + SHOT_PERIOD_NS;
  endfunction

  function automatic real limits_edge_delay(int x);
    return (link_clk[x] ? 2.0 : 1.0) * link_half_ns[x];
  endfunction

  function automatic int limits_written_word(int x);
    int address;
    do address = rand_range(0, 255); while (!map_written[x][address]);
    return address;
  endfunction

  // Map A read whose request lands at a given time, checked against the model
  task automatic limits_map_read_at(real edge_ns, string label, output real request_ns);
    int          address = limits_written_word(0);
    logic [31:0] value;
    limits_frame_at(1, REG_MAP_A + 16'(address), 32'h0, edge_ns, value);
    request_ns = spi_edge24_ns;
    if (value != map_model[0][address])
      bench_error($sformatf("%s: MAP_A word %02h reads %08h, expected %08h (request at %.1f ns)",
                            label, address, value, map_model[0][address], request_ns));
  endtask

  // Frames cut short by CS_N, each followed at once by a checked frame. CS_N
  // stays high for exactly the 40 ns minimum between them.
  task automatic limits_abort_pairs(int pairs);
    for (int i = 0; i < pairs; i++) begin
      logic [31:0] unused;
      logic [31:0] value;
      real         skew = i % 2 == 0 ? 0.0 : 16.0;
      int          kind = i % 4;
      int          cut;
      int          address = limits_written_word(0);
      logic [31:0] fresh = rand32();
      string       label;
      spi_skew_ns = skew;
      spi_gap_ns = 40.0 - skew;
      case (kind)
        0: begin
          cut = rand_range(1, 55);
          do fresh = 32'(rand_range(1000, 90000)); while (fresh[23:0] == 24'(cfg_window));
          spi_frame(0, REG_WINDOW, fresh, unused, cut);
          spi_gap_ns = -1.0;
          reg_read(REG_WINDOW, value);
          label = "WINDOW_LENGTH write";
          if (value[23:0] != 24'(cfg_window))
            bench_error($sformatf("WINDOW_LENGTH reads %0d after a write cut at edge %0d, expected %0d",
                                  value[23:0], cut, cfg_window));
        end
        1: begin
          cut = rand_range(1, 55);
          spi_frame(0, REG_MAP_A + 16'(address), fresh, unused, cut);
          spi_gap_ns = -1.0;
          reg_read(REG_MAP_A + 16'(address), value);
          label = "map A write";
          if (value != map_model[0][address])
            bench_error($sformatf("MAP_A word %02h reads %08h after a write cut at edge %0d, expected %08h",
                                  address, value, cut, map_model[0][address]));
        end
        2: begin
          cut = rand_range(24, 63);
          spi_frame(1, REG_MAP_A + 16'(limits_written_word(0)), 32'h0, unused, cut);
          spi_gap_ns = -1.0;
          reg_read(REG_MAP_A + 16'(address), value);
          label = "map A read";
          if (value != map_model[0][address])
            bench_error($sformatf("MAP_A word %02h reads %08h after a map read cut at edge %0d, expected %08h",
                                  address, value, cut, map_model[0][address]));
        end
        default: begin
          cut = rand_range(24, 31);
          spi_frame(1, REG_HIST + 16'(rand_range(0, 1023)), 32'h0, unused, cut);
          spi_gap_ns = -1.0;
          reg_read(REG_MAP_A + 16'(address), value);
          label = "histogram read";
          if (value != map_model[0][address])
            bench_error($sformatf("MAP_A word %02h reads %08h after a histogram read cut at edge %0d, expected %08h",
                                  address, value, cut, map_model[0][address]));
        end
      endcase
      $display("%s cut at edge %0d, next frame after %.1f ns of CS_N high", label, cut, limits_cs_last_ns);
      limits_hit("frame_abort_then_frame");
    end
    spi_skew_ns = -1.0;
    spi_gap_ns = -1.0;
  endtask

  // Histogram reads of the busy bank, each followed by the earliest request
  // that another frame can make. Cut after rise 24, the next read's request
  // comes 1 us later, which is 100 core cycles.
  task automatic limits_hist_then_request(int reads);
    for (int i = 0; i < reads; i++) begin
      int          word = rand_range(0, 511) + (i % 4 == 3 ? 1024 : 0);
      int          address = limits_written_word(0);
      logic [31:0] value;
      logic [31:0] unused;
      real         hist_request;
      real         spacing;
      longint      low;
      longint      high;
      bit          full = i % 2 == 0;
      spi_skew_ns = 16.0;
      spi_gap_ns = 24.0;
      if (full) begin
        reg_read(REG_HIST + 16'(word), value);
        hist_request = spi_edge24_ns;
        spi_gap_ns = -1.0;
        model_call(MODEL_HIST_BOUNDS, "", word / 32, word % 32, hist_request);
        low = model_result[0];
        high = model_result[1];
      end else begin
        spi_frame(1, REG_HIST + 16'(word), 32'h0, unused, 24);
        hist_request = spi_edge24_ns;
        spi_gap_ns = -1.0;
      end
      if (i % 3 == 0) begin
        reg_read(REG_ID, unused);
        if (unused != CHIP_ID) bench_error($sformatf("ID reads %08h right after a histogram read", unused));
      end else begin
        reg_read(REG_MAP_A + 16'(address), unused);
        if (unused != map_model[0][address])
          bench_error($sformatf("MAP_A word %02h reads %08h right after a histogram read, expected %08h",
                                address, unused, map_model[0][address]));
      end
      spacing = spi_edge24_ns - hist_request;
      spi_skew_ns = -1.0;
      spi_gap_ns = -1.0;
      if (full)
        check_range("histogram read before the shortest-spaced request", $sformatf("hist[%0d][%0d]", word / 32, word % 32),
                    longint'(value), low, high);
      else
        limits_hit("hist_read_then_shortest_request");
      if (full) $display("histogram word %03h read, next request %.1f ns after its request", word, spacing);
      else $display("histogram word %03h read cut at edge 24, next request %.1f ns after its request", word, spacing);
      if (!full && spacing > 1000.5) bench_error($sformatf("request spacing %.1f ns is not the shortest", spacing));
    end
  endtask

  // Histogram reads that meet an update of their bank in nearly every cycle.
  // Link B's photons move to bank 0 beside link A's, both links send at full
  // rate, and each request falls in the photons of a shot, so a read of bank 0
  // can wait the full 16 cycles and stall the merge for one.
  task automatic limits_hist_busy_bank(int reads);
    for (int pixel = 0; pixel < 44; pixel++)
      map_write(1, 0, pixel, map_word(rand_range(24, 31), map_offset(1, 0, pixel), 1));
    hist_clear();
    traffic_start();
    #(3000.0);
    for (int i = 0; i < reads; i++) begin
      int          word = rand_range(0, 1023);
      logic [31:0] value;
      limits_frame_at(1, REG_HIST + 16'(word), 32'h0, limits_at_phase($realtime + 1000.0, rand_real(400.0, 650.0)), value);
      model_call(MODEL_HIST_BOUNDS, "", word / 32, word % 32, spi_edge24_ns);
      check_range("histogram read of the busy bank", $sformatf("hist[%0d][%0d]", word / 32, word % 32),
                  longint'(value), model_result[0], model_result[1]);
      limits_hit("hist_read_of_busy_bank");
    end
    quiet(4000.0);
    checkpoint("histogram reads of the busy bank");
  endtask

  // Map A reads from the time at which link A's corrector changes page, the
  // swap delay after the first marker of link A captured after the arming
  real limits_swap_reads [$];

  task automatic limits_swap_with_reads();
    fork
      page_swap(1, "page swap with map A reads");
      begin
        real  armed;
        real  target;
        tag_c marker = null;
        wait (spi_request && !request_read && request_addr == REG_CONTROL && request_data[1]);
        wait (!spi_request);
        armed = spi_last_edge_ns;
        while (marker == null) begin
          #(10.0);
          foreach (capture_log[0][i])
            if (capture_log[0][i].marker && capture_log[0][i].capture_ns > armed) begin
              marker = capture_log[0][i];
              break;
            end
        end
        target = marker.capture_ns + real'(cfg_swap_delay) / 100.0;
        for (int i = 0; i < 3; i++) begin
          real request;
          limits_map_read_at(target + 60.0 + real'(i) * 2700.0, "map A read during a page swap", request);
          limits_swap_reads.push_back(request);
        end
      end
    join
    begin
      real switch_ns = real'(swap_raw - ts_base) / 100.0 + frontend_latency_ns[0];
      foreach (limits_swap_reads[i]) begin
        $display("map A read %.1f ns from link A's swap time", limits_swap_reads[i] - switch_ns);
        if (limits_swap_reads[i] > switch_ns - 1500.0 && limits_swap_reads[i] < switch_ns + 1500.0)
          limits_hit("map_a_read_during_swap");
      end
    end
  endtask

  // Map A reads whose requests fall at set points of a link restart: while
  // stopped, at the first edge, through the release and once back in service.
  // Link A's front end sends from the first edge. Link B's starts idle, so
  // link A waits for up to LATENCY_BOUND cycles and then drains its backlog
  // with a map read in nearly every cycle.
  task automatic limits_restart_reads(int x, string bin);
    real offsets [$];
    if (x == 0) offsets = '{-600.0, 0.0, 150.0, 200.0, 250.0, 300.0, 450.0};
    else offsets = '{250.0, 400.0, 550.0, 700.0, 850.0, 1000.0, 1150.0};
    foreach (offsets[i]) begin
      real stop_at;
      real length = rand_real(1100.0, 1300.0);
      real stop_ns;
      bit  staged;
      real request;
      string label = $sformatf("map A read %.0f ns from the link %s restart", offsets[i], x == 0 ? "A" : "B");
      #(rand_real(1500.0, 2500.0));
      stop_at = $realtime + 1600.0;
      fork
        begin
          tag_c waiting [$];
          #(stop_at - $realtime);
          waiting = send_queue[x];
          stop_link(x, stop_ns, staged);
          if (x == 0) send_queue[x] = {waiting, send_queue[x]};
          #(stop_at + length - limits_edge_delay(x) - $realtime);
          restart_link(x, x == 0);
        end
        limits_map_read_at(stop_at + length + offsets[i], label, request);
      join
      add_loss_window(x, stop_ns - 1500.0 - backlog_ns(), first_edge_ns[x] + 2500.0);
      $display("link %s restart at %.1f ns, map A request %.1f ns from the first edge", x == 0 ? "A" : "B",
               first_edge_ns[x], request - first_edge_ns[x]);
      if (request > stop_ns && request < first_edge_ns[x] + 1500.0) limits_hit(bin);
    end
  endtask

  task automatic test_spi_limits();
    limits_bin("frame_abort_then_frame");
    limits_bin("cs_high_at_minimum");
    limits_bin("hist_read_then_shortest_request");
    limits_bin("map_a_read_during_swap");
    limits_bin("map_a_read_during_restart");
    limits_bin("map_a_read_in_backlog");
    limits_bin("hist_read_of_busy_bank");

    load_maps(MAP_PAGES, -3000, 3000);
    random_thresholds();
    write_thresholds();
    reg_write(REG_SWAP_DELAY, 32'd275000);
    hist_clear();
    both_links(MODE_FULL);
    traffic_start();
    #(5000.0);

    limits_abort_pairs(16);
    limits_hist_then_request(8);
    if (limits_cs_high_ns > 40.001 || limits_cs_high_ns < 39.999)
      bench_error($sformatf("shortest CS_N high time %.3f ns, expected the 40 ns minimum", limits_cs_high_ns));
    else
      limits_hit("cs_high_at_minimum");
    $display("shortest CS_N high time %.3f ns", limits_cs_high_ns);

    limits_restart_reads(0, "map_a_read_during_restart");
    limits_restart_reads(1, "map_a_read_in_backlog");
    #(3000.0);
    quiet(4000.0);
    checkpoint("SPI limits");

    limits_hist_busy_bank(12);
    limits_swap_with_reads();
    check_config("configuration after the SPI limits", 24);
    limits_cover_report();
  endtask

  // Counters of a stopped and flushed link, with the tags still in its
  // receiver: one captured at the last edge is received only after the
  // restart, and one captured at the edge before is received but dropped only
  // after the restart (specification, Link stop and restart)
  logic [31:0] limits_count [4];
  logic [31:0] limits_other_lost;
  int          limits_carried;
  int          limits_staged;

  function automatic int limits_captured(int x, real from_ns, real to_ns);
    int count = 0;
    foreach (capture_log[x][i])
      if (capture_log[x][i].capture_ns > from_ns && capture_log[x][i].capture_ns <= to_ns) count++;
    return count;
  endfunction

  task automatic limits_stop_and_count(int x, real stop_ns, string label, int run_tags, bit nothing_merged,
                                       bit some_merged);
    logic [31:0] earlier [4] = limits_count;
    logic [31:0] other_before = limits_other_lost;
    int          carried = limits_carried;
    int          received;
    int          gap;
    real         period = 2.0 * link_half_ns[x];
    #(stop_ns + 600.0 - $realtime);
    for (int c = 0; c < 4; c++) read_counter(x, c, limits_count[c]);
    read_counter(1 - x, 2, limits_other_lost);
    limits_carried = limits_captured(x, stop_ns - 0.5 * period, stop_ns + 0.5 * period);
    limits_staged = limits_captured(x, stop_ns - 1.5 * period, stop_ns - 0.5 * period);
    received = int'(limits_count[0] - earlier[0]);
    gap = int'(limits_count[0] - limits_count[1] - limits_count[3] - limits_count[2]);
    $display("%s: received %0d merged %0d lost %0d rejected %0d, %0d tags of the run, %0d in the receiver",
             label, received, limits_count[1] - earlier[1], limits_count[2] - earlier[2], limits_count[3] - earlier[3],
             run_tags, limits_carried + limits_staged);
    if (gap != limits_staged)
      bench_error($sformatf("%s: RECEIVED - MERGED - REJECTED - LOST is %0d with %0d tags staged in the stopped receiver",
                            label, gap, limits_staged));
    if (run_tags >= 0 && received != carried + run_tags - limits_carried)
      bench_error($sformatf("%s: RECEIVED rose by %0d, expected %0d (%0d from the stop before, %0d in the run, %0d at the last edge)",
                            label, received, carried + run_tags - limits_carried, carried, run_tags, limits_carried));
    if (nothing_merged && (limits_count[1] != earlier[1] || limits_count[3] != earlier[3]))
      bench_error($sformatf("%s: %0d merged and %0d rejected from a run that ended while the link was held",
                            label, limits_count[1] - earlier[1], limits_count[3] - earlier[3]));
    if (some_merged && limits_count[1] == earlier[1])
      bench_error($sformatf("%s: nothing merged after the release", label));
    if (run_tags >= 0 && limits_other_lost != other_before)
      bench_error($sformatf("%s: LOST of the other link rose by %0d", label, limits_other_lost - other_before));
  endtask

  // Restart after a stop of a set length, LOST read 600 ns after the stop and
  // 2.6 us after the first edge. The front end keeps its queue over so short a
  // stop, so it sends from the first edge. Tags captured in the first 150 ns are lost,
  // because the hold drops 210 ns after the first edge, and nothing captured
  // after 350 ns may be lost.
  task automatic limits_stop_length(int x, real length, string bin);
    real         stop_at;
    real         stop_ns;
    bit          staged;
    real         edge_ns;
    logic [31:0] lost_stopped;
    logic [31:0] lost_after;
    logic [31:0] other_before;
    logic [31:0] other_after;
    int          in_receiver;
    int          held;
    int          open;
    int          dropped;
    read_counter(1 - x, 2, other_before);
    stop_at = limits_at_phase($realtime + 400.0, rand_real(340.0, 370.0));
    fork
      begin
        tag_c waiting [$];
        #(stop_at - $realtime);
        waiting = send_queue[x];
        stop_link(x, stop_ns, staged);
        send_queue[x] = {waiting, send_queue[x]};
        edge_ns = stop_ns + length;
        #(edge_ns - limits_edge_delay(x) - $realtime);
        restart_link(x, 1);
      end
      limits_frame_at(1, (x == 0 ? REG_COUNTERS_A : REG_COUNTERS_B) + 16'd2, 32'h0, stop_at + 600.0, lost_stopped);
    join
    wait (!restart_pending[x]);
    add_loss_window(x, stop_ns - 1500.0 - backlog_ns(), first_edge_ns[x] + 2500.0);
    limits_frame_at(1, (x == 0 ? REG_COUNTERS_A : REG_COUNTERS_B) + 16'd2, 32'h0, first_edge_ns[x] + 2600.0, lost_after);
    read_counter(1 - x, 2, other_after);
    in_receiver = limits_captured(x, stop_ns - 3.0 * link_half_ns[x], stop_ns);
    held = limits_captured(x, first_edge_ns[x] - 0.01, first_edge_ns[x] + 150.0);
    open = limits_captured(x, first_edge_ns[x] - 0.01, first_edge_ns[x] + 350.0);
    dropped = int'(lost_after - lost_stopped) - in_receiver;
    $display("link %s stopped %.3f ns (%s): %0d lost after the restart, %0d captured in 150 ns, %0d in 350 ns, %0d in the receiver",
             x == 0 ? "A" : "B", first_edge_ns[x] - stop_ns, bin, dropped, held, open, in_receiver);
    if (first_edge_ns[x] - stop_ns < length - 0.01 || first_edge_ns[x] - stop_ns > length + 0.01)
      bench_error($sformatf("stop of %.3f ns, planned %.3f ns", first_edge_ns[x] - stop_ns, length));
    if (dropped < held || dropped > open)
      bench_error($sformatf("link %0d stop of %.3f ns: %0d tags lost after the restart, expected %0d..%0d",
                            x, first_edge_ns[x] - stop_ns, dropped, held, open));
    if (other_after != other_before)
      bench_error($sformatf("link %0d lost %0d tags during the other link's restart", 1 - x, other_after - other_before));
    limits_hit(bin);
  endtask

  // Link B restarted and stopped again after a run of a set length around
  // the release (210 ns after the first edge), then read while stopped. A run
  // of 200 ns or less ends before the hold can drop, so every tag of it must
  // be lost.
  task automatic limits_short_run(real run_ns);
    int x = 1;
    real stop_ns;
    bit  staged;
    string bin = run_ns <= 200.0 ? "run_below_release" : (run_ns <= 280.0 ? "run_at_release" : "run_above_release");
    #(limits_at_phase($realtime + 100.0, 320.0) - limits_edge_delay(x) - $realtime);
    restart_link(x, 1);
    wait (!restart_pending[x]);
    #(first_edge_ns[x] + run_ns + 0.1 - $realtime);
    stop_link(x, stop_ns, staged);
    limits_stop_and_count(x, stop_ns, $sformatf("run of %.1f ns", stop_ns - first_edge_ns[x]),
                          limits_captured(x, first_edge_ns[x] - 0.01, stop_ns + 0.01), run_ns <= 200.0, 0);
    limits_hit(bin);
  endtask

  // LINK_B_RESET set so that its write lands a set time after link B's first
  // edge, around the release, then cleared at once. Link B then runs long
  // enough for its first tags to pass link A's backlog at the merge.
  task automatic limits_reset_at_release(real delay_ns);
    int  x = 1;
    real edge_ns = limits_at_phase($realtime + 2400.0, 320.0);
    real restart_ns = edge_ns - limits_edge_delay(x);
    real stop_ns;
    bit  staged;
    string bin = delay_ns <= 200.0 ? "reset_below_release" : (delay_ns <= 280.0 ? "reset_at_release" : "reset_above_release");
    logic [31:0] unused;
    fork
      begin
        #(restart_ns - $realtime);
        restart_link(x, 1);
      end
      limits_frame_at(0, REG_CONTROL, control_word() | 32'h20, edge_ns + delay_ns, unused);
    join
    spi_gap_ns = 40.0;
    reg_write(REG_CONTROL, control_word() & ~32'h20);
    spi_gap_ns = -1.0;
    #(spi_last_edge_ns + 1500.0 + backlog_ns() - $realtime);
    stop_link(x, stop_ns, staged);
    limits_stop_and_count(x, stop_ns, $sformatf("LINK_B_RESET %.0f ns after the first edge", delay_ns),
                          limits_captured(x, first_edge_ns[x] - 0.01, stop_ns + 0.01), 0, 1);
    limits_hit(bin);
  endtask

  task automatic test_hold_edge();
    real period;
    real start_ns;
    limits_bin("stop_below_hold_edge");
    limits_bin("stop_at_hold_edge");
    limits_bin("stop_above_hold_edge");
    limits_bin("run_below_release");
    limits_bin("run_at_release");
    limits_bin("run_above_release");
    limits_bin("reset_below_release");
    limits_bin("reset_at_release");
    limits_bin("reset_above_release");

    load_maps(MAP_SPLIT, -3000, 3000);
    random_thresholds();
    write_thresholds();
    both_links(MODE_FULL);
    traffic_start();
    #(5000.0);
    start_ns = $realtime;

    // Stops of link B at the 1 us minimum, and one core cycle and one link
    // cycle either side of it
    period = 2.0 * link_half_ns[1];
    limits_stop_length(1, 1000.0 - core_period_ns, "stop_below_hold_edge");
    limits_stop_length(1, 1000.0 - period, "stop_below_hold_edge");
    limits_stop_length(1, 1000.0, "stop_at_hold_edge");
    limits_stop_length(1, 1000.0 + period, "stop_above_hold_edge");
    limits_stop_length(1, 1000.0 + core_period_ns, "stop_above_hold_edge");

    // Runs from 150 to 330 ns, so the second stop falls before, in and after
    // the release
    begin
      real stop_ns;
      bit  staged;
      #(2000.0);
      stop_link(1, stop_ns, staged);
      limits_carried = 0;
      limits_stop_and_count(1, stop_ns, "link B stopped", -1, 0, 0);
    end
    for (int r = 0; r < 19; r++) limits_short_run(150.0 + 10.0 * real'(r));

    // LINK_B_RESET landing from 150 to 330 ns after the first edge
    for (int d = 0; d < 13; d++) limits_reset_at_release(150.0 + 15.0 * real'(d));

    restart_link(1, 1);
    add_loss_window(1, start_ns - 1500.0 - backlog_ns(), $realtime + 2500.0);
    #(3000.0);
    quiet(4000.0);
    checkpoint("hold edge");
    check_config("configuration after the hold edge stops", 16);
    limits_cover_report();
  endtask
