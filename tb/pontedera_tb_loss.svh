  // Tag loss at the reorder spread limit, in an idle page swap, on a lagging link and in a backlog behind one

  // Reorder spread
  //
  // Every map word has offset m except one photon pixel of link B at m + S,
  // and both MIN_OFFSET registers are m. After a marker on each link at raw
  // t0, link B sends that pixel at t0 + 2000k for k = 1..999, one tag per
  // 20 ns, and link A sends a photon at t0 + 2000k + S - 1000, which is 10 ns
  // ahead of B's photon k in corrected time. Link B's buffer then holds S / 2000
  // tags when the one that makes its head releasable arrives. The
  // specification gives 22,000 LSB as the correctable spread at the depth of
  // 11 (Reorder depth), so no tag of either link may be lost. Both link clocks
  // run at exactly the core rate, so their phases stay put within a round, and
  // each round sets new ones.
  localparam int SPREAD_PHOTONS = 999;
  localparam int SPREAD_ROUNDS [6] = '{22000, 21000, 22000, 21000, 22000, 21000};

  int     spread_offset;
  int     spread_pixel [2];
  int     spread_site [2];
  longint spread_hist [2][32];
  int     spread_lost = 0;
  int     spread_fewest_merged = 1 << 30;

  task automatic spread_round(int spread, int round);
    logic [31:0] merged_before [2];
    logic [31:0] lost_before [2];
    logic [31:0] merged_after [2];
    logic [31:0] lost_after [2];
    logic [63:0] expected;
    longint      start;
    int          first_set;
    real         deadline;
    tag_c        marker [2];
    string       label;

    for (int x = 0; x < 2; x++) link_slip_ns[x] = rand_real(0.0, 2.0 * link_half_ns[x]);
    map_write(1, 0, spread_pixel[1], map_word(spread_site[1], spread_offset + spread, 1));
    for (int x = 0; x < 2; x++) begin
      read_counter(x, 1, merged_before[x]);
      read_counter(x, 2, lost_before[x]);
    end
    first_set = decision_sets.size();

    start = now_lsb() + 100000;
    for (int x = 0; x < 2; x++) marker[x] = order_tag(x, 1, MARKER_PIXEL, start, null, KIND_MARKER);
    for (int k = 1; k <= SPREAD_PHOTONS; k++) begin
      longint delta_a = longint'(2000 * k + spread - 1000);
      longint delta_b = longint'(2000 * k + spread);
      void'(order_tag(0, 0, spread_pixel[0], start + delta_a, marker[0], KIND_IN));
      void'(order_tag(1, 0, spread_pixel[1], start + longint'(2000 * k), marker[1], KIND_IN));
      spread_hist[0][(delta_a >> 19) > 31 ? 31 : int'(delta_a >> 19)]++;
      spread_hist[1][(delta_b >> 19) > 31 ? 31 : int'(delta_b >> 19)]++;
    end

    // The shot closes once the frontier passes its 30 us window
    while (send_queue[0].size() > 0 || send_queue[1].size() > 0) #(100.0);
    deadline = $realtime + real'(cfg_window) / 100.0 + 5000.0;
    while (decision_sets.size() == first_set && $realtime < deadline) #(100.0);
    #(1000.0);
    for (int x = 0; x < 2; x++) begin
      read_counter(x, 1, merged_after[x]);
      read_counter(x, 2, lost_after[x]);
    end

    label = $sformatf("spread %0d round %0d", spread, round);
    $display("%s: MERGED_A %0d of %0d, LOST_A %0d, MERGED_B %0d of %0d, LOST_B %0d", label,
             merged_after[0] - merged_before[0], SPREAD_PHOTONS + 1, lost_after[0] - lost_before[0],
             merged_after[1] - merged_before[1], SPREAD_PHOTONS + 1, lost_after[1] - lost_before[1]);
    for (int x = 0; x < 2; x++) begin
      string link = x == 0 ? "A" : "B";
      int    merged = int'(merged_after[x] - merged_before[x]);
      int    lost = int'(lost_after[x] - lost_before[x]);
      spread_lost += lost;
      if (merged < spread_fewest_merged) spread_fewest_merged = merged;
      if (merged != SPREAD_PHOTONS + 1 || lost != 0)
        bench_error($sformatf("%s: link %s merged %0d and lost %0d of %0d tags, expected all merged",
                              label, link, merged, lost, SPREAD_PHOTONS + 1));
    end

    // Every threshold is 1, so the set lights exactly the two photon sites
    expected = 64'h0;
    expected[spread_site[0]] = 1'b1;
    expected[spread_site[1]] = 1'b1;
    if (decision_sets.size() != first_set + 1)
      bench_error($sformatf("%s: %0d decision sets, expected 1", label, decision_sets.size() - first_set));
    else if (decision_sets[first_set].bits != expected)
      bench_error($sformatf("%s: decision set %016h, expected %016h", label, decision_sets[first_set].bits, expected));
  endtask

  task automatic test_spread();
    order_settings(3000000, 100);
    spread_offset = rand_range(-40000, 40000);
    spread_pixel[0] = rand_range(0, 63);
    spread_pixel[1] = rand_range(64, 126);
    for (int x = 0; x < 2; x++) begin
      photon_pool[x].delete();
      disabled_pool[x].delete();
      for (int pixel = 0; pixel < 128; pixel++) map_write(x, 0, pixel, map_word(32 * x + pixel % 32, spread_offset, 1));
      spread_site[x] = map_site(x, 0, spread_pixel[x]);
      reg_write(x == 0 ? REG_MIN_OFFSET_A : REG_MIN_OFFSET_B, 32'(spread_offset));
      for (int bin = 0; bin < 32; bin++) spread_hist[x][bin] = 0;
    end
    for (int s = 0; s < 64; s++) cfg_threshold[s] = 4'd1;
    write_thresholds();
    hist_clear();
    for (int x = 0; x < 2; x++) link_half_ns[x] = core_period_ns / 2.0;
    $display("spread: offsets %0d, link A pixel %0d on site %0d, link B pixel %0d on site %0d", spread_offset,
             spread_pixel[0], spread_site[0], spread_pixel[1], spread_site[1]);

    foreach (SPREAD_ROUNDS[r]) spread_round(SPREAD_ROUNDS[r], r);
    $display("FIGURE spread_lost %0d", spread_lost);
    $display("FIGURE spread_fewest_merged %0d", spread_fewest_merged);

    // Photons in each 5.24 us bin of both sites
    for (int x = 0; x < 2; x++)
      for (int bin = 0; bin < 5; bin++) begin
        logic [31:0] value;
        reg_read(REG_HIST + 16'(spread_site[x] * 32 + bin), value);
        check_range("spread histogram", $sformatf("hist[%0d][%0d]", spread_site[x], bin), longint'(value),
                    spread_hist[x][bin], spread_hist[x][bin]);
      end
    set_checked = decision_sets.size();
    checkpoint("spread");
  endtask

  // Page swap with no tag after swap_time
  //
  // A link that has no tag at or after swap_time switches pages 4096 core
  // cycles after swap_time was latched (specification, Page swap). The swap
  // is latched by the marker link's corrector a few cycles after the marker's
  // second beat, so reads are placed from that beat with a margin of about
  // 100 cycles either side of the switch.
  localparam int SWAP_IDLE_BEFORE_CYCLES = 3880;
  localparam int SWAP_IDLE_AFTER_CYCLES = 4216;

  task automatic swap_idle_status(real edge_ns, bit pending, bit page, bit held_b, string label);
    logic [31:0] status;
    limits_frame_at(1, REG_STATUS, 32'h0, edge_ns, status);
    $display("%s: STATUS %03h", label, status[9:0]);
    if (status[STATUS_SWAP_PENDING] != pending || status[5] != page || status[6] != page || status[9] != held_b)
      bench_error($sformatf("%s: STATUS %03h, expected SWAP_PENDING %0d, PAGE_A and PAGE_B %0d, LINK_B_HELD %0d",
                            label, status[9:0], pending, page, held_b));
  endtask

  // Both links active and then silent. Link A sends one marker after the
  // arming and nothing follows on either link.
  task automatic swap_idle_silent();
    tag_c marker;
    both_links(MODE_FULL);
    traffic_start();
    run_shots(6);
    quiet(4000.0);
    checkpoint("traffic before the idle swap");

    reg_write(REG_CONTROL, control_word() | CONTROL_SWAP_ARM);
    expect_reg(REG_STATUS, 32'h70, 32'h10, "idle swap armed");
    marker = make_tag(0, -1, 1, MARKER_PIXEL, now_lsb() - 30000 + longint'(map_offset(0, 0, MARKER_PIXEL)), KIND_MARKER);
    send_queue[0].push_back(marker);
    while (marker.capture_ns == 0.0) #(1.0);
    swap_idle_status(marker.capture_ns + real'(SWAP_IDLE_BEFORE_CYCLES) * core_period_ns, 1, 0, 0,
                     $sformatf("%0d cycles after the latching marker", SWAP_IDLE_BEFORE_CYCLES));
    swap_idle_status(marker.capture_ns + real'(SWAP_IDLE_AFTER_CYCLES) * core_period_ns, 0, 1, 0,
                     $sformatf("%0d cycles after the latching marker", SWAP_IDLE_AFTER_CYCLES));

    // The marker's own shot holds no photon and is not in the model
    set_checked = decision_sets.size();
    swap_valid = 1;
    swap_page = 1;
    swap_raw = marker.raw + longint'(cfg_swap_delay);

    // Every later tag takes page 1
    traffic_start();
    run_shots(10);
    quiet(4000.0);
    model_call(MODEL_WINDOWS, "", 0, 0, 0.0);
    check_pages_unmixed("traffic after the idle swap");
    checkpoint("traffic after the idle swap");
    check_hist_site(rand_range(12, 23), "link A page 1 site after the idle swap");
    check_hist_site(rand_range(36, 47), "link B page 1 site after the idle swap");
  endtask

  // Link B held by LINK_B_RESET over the swap while link A sends on, and
  // released well after B's switch
  task automatic swap_idle_held();
    real armed_ns;
    both_links(MODE_FULL);
    traffic_start();
    run_shots(4);
    traffic_mode[1] = MODE_OFF;
    run_shots(3);
    while (send_queue[1].size() > 0) #(100.0);
    #(1000.0);
    reg_write(REG_CONTROL, control_word() | 32'h20);
    #(2000.0);
    reg_write(REG_CONTROL, control_word() | CONTROL_SWAP_ARM);
    armed_ns = spi_last_edge_ns;

    // A's markers come every microsecond, so one of them latches the swap
    // within 1.5 us of the arming
    swap_idle_status(armed_ns + 1500.0 + real'(SWAP_IDLE_AFTER_CYCLES) * core_period_ns, 0, 1, 1,
                     "link B held over the swap");
    reg_write(REG_CONTROL, control_word() & ~32'h20);
    #(3000.0);
    traffic_mode[1] = MODE_FULL;
    run_shots(10);
    quiet(4000.0);
    swap_explain(1, armed_ns, "link B after its hold over the swap");
    checkpoint("link B after its hold over the swap");
    check_hist_site(rand_range(36, 47), "link B page 1 site after its hold");
    check_hist_site(rand_range(12, 23), "link A page 1 site after the held swap");
    expect_reg(REG_STATUS, 32'h070, 32'h060, "link B back after the held swap");
  endtask

  task automatic test_swap_idle();
    int       lowest [2];
    bit [3:0] thresholds [64];
    load_maps(MAP_PAGES, -3000, 3000);
    random_thresholds();
    write_thresholds();
    hist_clear();
    swap_idle_silent();

    // A chip reset returns both pages to 0 and keeps the maps
    lowest = cfg_min_offset;
    thresholds = cfg_threshold;
    chip_reset(min_reset_ns(), 0);
    expect_reg(REG_STATUS, 32'h070, 32'h000, "pages after a chip reset");
    write_settings();
    for (int x = 0; x < 2; x++) reg_write(x == 0 ? REG_MIN_OFFSET_A : REG_MIN_OFFSET_B, 32'(lowest[x]));
    cfg_threshold = thresholds;
    write_thresholds();
    hist_clear();
    swap_idle_held();
  endtask

  // Lagging link
  //
  // The front ends keep to this rule: over both links together, a tag's
  // delay from timestamp to arrival spreads by at most LATENCY_BOUND core
  // cycles. While a link is not active the other one does not issue past the
  // earliest corrected time that the idle link's next tag can carry, so no
  // tag sent within the rule is lost. First, link B's clock stops while B lags A by
  // 0.8 us, in delay or in offset, and B must be back in service within 1 us
  // of its first edge. Then both links start sending together long after the
  // chip reset and 10 us after a hold of link B, with B 0.8 us behind A, and
  // again with equal delays and B's varying by up to 0.6 us.
  localparam int  LAG_SHOTS = 12;
  localparam real LAG_RESTART_LIMIT_NS = 1000.0;

  int  lag_lost_first = 0;
  real lag_worst_service = 0.0;
  real lag_worst_set = 0.0;

  // Both links from one raw time: a marker every 1 us and a photon every
  // 40 ns, link B 1 LSB later than A so that no two tags tie
  task automatic lag_first_traffic(string label);
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    longint      start;
    read_counter(1, 2, lost_before);
    start = now_lsb() + 100000;
    for (int s = 0; s < LAG_SHOTS; s++)
      for (int x = 0; x < 2; x++) begin
        longint m = start + longint'(s) * SHOT_PERIOD_LSB + longint'(x);
        tag_c   marker = order_tag(x, 1, MARKER_PIXEL, m, null, KIND_MARKER);
        order_tags.push_back(marker);
        for (int j = 1; j < 25; j++)
          order_tags.push_back(order_tag(x, 0, rand_range(0, 7), m + longint'(4000 * j), marker,
                                         4000 * j < cfg_window ? KIND_IN : KIND_OUT));
      end
    while (send_queue[0].size() > 0 || send_queue[1].size() > 0) #(100.0);
    #(4000.0);
    read_counter(1, 2, lost_after);
    $display("%s: LOST_B rose by %0d", label, lost_after - lost_before);
    lag_lost_first += int'(lost_after - lost_before);
    if (lost_after != lost_before)
      bench_error($sformatf("%s: link B lost %0d tags", label, lost_after - lost_before));
  endtask

  task automatic lag_first_pair(string label);
    int first_set;
    order_settings(50000, 100);
    order_map(8, 0);
    for (int s = 0; s < 64; s++) cfg_threshold[s] = 4'(rand_range(1, 3));
    write_thresholds();
    hist_clear();
    order_clear();
    first_set = decision_sets.size();
    #(5000.0);
    lag_first_traffic({label, ", first traffic after the chip reset"});
    link_reset(1, "link B reset before its first traffic");
    #(10000.0);
    lag_first_traffic({label, ", first traffic after a link B hold"});
    order_expect(0);
    order_check(label, first_set);
  endtask

  // Tags of one link from a raw time, every step LSB, with a marker every
  // marker_every tags, queued ahead of their due times until the feed stops.
  // The queue outlives a stop of the link, as the front end's clock does not.
  bit lag_feed_on [2];

  task automatic lag_feed(int x, longint start, longint step, int marker_every);
    longint raw = start;
    int     count = 0;
    tag_c   marker = null;
    while (lag_feed_on[x]) begin
      if (real'(raw - ts_base) / 100.0 + frontend_latency_ns[x] < $realtime + 500.0) begin
        bit   is_marker = count % marker_every == 0;
        int   pixel = is_marker ? MARKER_PIXEL : rand_range(0, 7);
        tag_c t = make_tag(x, -1, is_marker, pixel, raw + longint'(map_offset(x, 0, pixel)), is_marker ? KIND_MARKER : KIND_IN);
        if (is_marker) marker = t;
        else t.own_marker = marker;
        send_queue[x].push_back(t);
        raw += step;
        count++;
      end else begin
        #(20.0);
      end
    end
  endtask

  // Stop link B for a set length with a LOST_B read 600 ns after the stop,
  // then restart it with its front end sending from the first edge
  task automatic lag_restart(real length, string label);
    real         stop_at;
    real         stop_ns;
    bit          staged;
    real         service;
    real         first_set = 1.0e9;
    logic [31:0] lost_stopped;
    logic [31:0] lost_after;
    logic [31:0] other_before;
    logic [31:0] other_after;
    int          in_receiver;
    int          held;
    int          open;
    int          dropped;
    tag_c        after [$];
    read_counter(0, 2, other_before);
    stop_at = $realtime + 1000.0;
    fork
      begin
        #(stop_at - $realtime);
        stop_link(1, stop_ns, staged);
        #(stop_ns + length - limits_edge_delay(1) - $realtime);
        restart_link(1, 1);
      end
      limits_frame_at(1, REG_COUNTERS_B + 16'd2, 32'h0, stop_at + 600.0, lost_stopped);
    join
    wait (!restart_pending[1]);
    #(first_edge_ns[1] + 1600.0 - $realtime);
    read_counter(1, 2, lost_after);
    read_counter(0, 2, other_after);
    add_loss_window(1, stop_ns - 1500.0 - backlog_ns(), first_edge_ns[1] + 2500.0);

    // As in the restart run: tags in the receiver at the stop are dropped after
    // the restart, tags captured in the first 150 ns are lost to the hold, and
    // none captured after 350 ns may be lost
    in_receiver = limits_captured(1, stop_ns - 3.0 * link_half_ns[1], stop_ns);
    held = limits_captured(1, first_edge_ns[1] - 0.01, first_edge_ns[1] + 150.0);
    open = limits_captured(1, first_edge_ns[1] - 0.01, first_edge_ns[1] + 350.0);
    dropped = int'(lost_after - lost_stopped) - in_receiver;
    foreach (capture_log[1][i])
      if (capture_log[1][i].capture_ns >= first_edge_ns[1]) after.push_back(capture_log[1][i]);
    foreach (set_times[i])
      if (set_times[i] > first_edge_ns[1] && set_times[i] - first_edge_ns[1] < first_set) first_set = set_times[i] - first_edge_ns[1];
    if (first_set > lag_worst_set) lag_worst_set = first_set;

    // The shot that B's last marker opened before the stop stays open, since
    // the window is 35 us, until B's first merged marker closes it. The set
    // then starts within the decision latency of that merge.
    if (first_set > LAG_RESTART_LIMIT_NS + 5.0 * core_period_ns)
      bench_error($sformatf("%s: first decision set %.1f ns after link B's first edge, so no B marker was merged within 1 us",
                            label, first_set));
    if (other_after != other_before)
      bench_error($sformatf("%s: link A lost %0d tags over link B's restart", label, other_after - other_before));
    if (dropped < held || dropped > open)
      bench_error($sformatf("%s: %0d tags of link B lost after the restart at %.1f ns, expected %0d..%0d",
                            label, dropped, first_edge_ns[1], held, open));
    if (dropped < 0 || dropped >= after.size()) begin
      bench_error($sformatf("%s: %0d tags lost after the restart, %0d sent", label, dropped, after.size()));
      return;
    end
    service = after[dropped].capture_ns - first_edge_ns[1] + real'(ENTRY_LATENCY_CYCLES + 1) * core_period_ns +
              real'(map_offset(1, 0, after[dropped].pixel) - cfg_min_offset[1]) / 100.0;
    if (service > lag_worst_service) lag_worst_service = service;
    $display("%s: stop %.1f ns, first edge %.1f ns, %0d lost, back in service %.1f ns, first decision set +%.1f ns",
             label, first_edge_ns[1] - stop_ns, first_edge_ns[1], dropped, service, first_set);
    if (service > LAG_RESTART_LIMIT_NS)
      bench_error($sformatf("%s: link B back in service %.1f ns after its first edge, over 1 us", label, service));

  endtask

  // Link A at 40 Mtag/s with a marker every 200 ns, link B a marker every
  // 20 ns, which opens a shot each on MARKER_LINK 1
  task automatic lag_restarts(int offset_a, int offset_b, real delay_b, string label);
    longint start;
    for (int x = 0; x < 2; x++) begin
      int offset = x == 0 ? offset_a : offset_b;
      map_write(x, 0, MARKER_PIXEL, map_word(0, offset, 1));
      for (int j = 0; j < 8; j++) map_write(x, 0, j, map_word(x == 0 ? j : 63 - j, offset, 1));
      reg_write(x == 0 ? REG_MIN_OFFSET_A : REG_MIN_OFFSET_B, 32'(offset));
    end
    frontend_latency_ns[0] = 300.0;
    frontend_latency_ns[1] = delay_b;
    start = now_lsb() + 50000;
    lag_feed_on = '{1, 1};
    fork
      lag_feed(0, start, 2500, 8);
      lag_feed(1, start + 1, 2000, 1);
    join_none
    #(5000.0);
    lag_restart(1000.0, {label, ", 1.0 us stop"});
    lag_restart(1500.0, {label, ", 1.5 us stop"});
    for (int i = 0; i < 2; i++) lag_restart(rand_real(1000.0, 1500.0), {label, ", random stop"});
    lag_feed_on = '{0, 0};
    while (send_queue[0].size() > 0 || send_queue[1].size() > 0) #(100.0);
    #(5000.0);
  endtask

  task automatic test_lag();
    int offset;
    order_settings(3500000, 100);

    // Decision sets go unchecked in the restarts, since shots 20 ns apart
    // overrun the decision port
    reg_write(REG_CONTROL, 32'h1);
    offset = rand_range(-20000, 20000);
    lag_restarts(offset, offset, 1100.0, "link B 0.8 us late");
    offset = rand_range(20000, 60000);
    lag_restarts(offset, offset - 80000, 300.0, "link B offsets 80,000 below A");
    $display("FIGURE lag_restart_ns %.1f", lag_worst_service);
    $display("FIGURE lag_restart_first_set_ns %.1f", lag_worst_set);
    model_call(MODEL_WINDOWS, "", 0, 0, 0.0);
    check_link_counters("lag restarts");

    chip_reset(min_reset_ns(), 0);
    frontend_latency_ns[1] = 1100.0;
    lag_first_pair("link B 0.8 us behind link A");
    chip_reset(min_reset_ns(), 0);
    frontend_latency_ns[1] = 300.0;
    frontend_jitter_ns[1] = 600.0;
    lag_first_pair("link B's delay varying by 0.6 us");
    frontend_jitter_ns[1] = 0.0;
    $display("FIGURE lag_first_lost %0d", lag_lost_first);
  endtask

  // Backlog behind a lagging link
  //
  // Link B sends 0.8 us behind link A, a spread of delays within
  // LATENCY_BOUND. After a pause on both links A sends first. Its buffer
  // array, output queue and input fill and wait about 1.4 us for B's horizon,
  // which moves again only LATENCY_BOUND cycles after B's last tag. B resumes
  // 2 us after A, its horizon jumps 1 us, and A drains its backlog one tag a
  // cycle. A's tags repeat every 400 ns: ten photons 20 ns apart on pixels
  // 22,000 LSB above MIN_OFFSET_A, five photons of disabled pixels within
  // 4 ns, then a photon W at MIN_OFFSET_A 20 ns after the tenth, and a
  // marker. W is earlier than the ten photons in corrected time. No more than
  // eleven of A's tags that reach the buffer fall in any 220 ns of raw time,
  // and the offsets spread by 220 ns, the correctable spread at the depth of
  // 11 (specification, Reorder depth), so no tag may be lost. The disabled
  // photons leave the buffer input empty for about five cycles while the
  // array releases, and a photon later than W would leave ahead of it if A's
  // horizon had run past W's raw time while A's tags waited.
  localparam int     BACKLOG_ROUNDS = 3;
  localparam int     BACKLOG_PERIODS = 20;
  localparam longint BACKLOG_PERIOD_LSB = 40000;
  localparam int     BACKLOG_HIGH_PIXELS = 10;
  localparam int     BACKLOG_LOW_PIXEL = 10;
  localparam int     BACKLOG_DISABLED_PIXEL = 11;
  localparam int     BACKLOG_DISABLED = 5;
  localparam int     BACKLOG_SPREAD = 22000;
  localparam longint BACKLOG_A_LEAD_LSB = 600000;
  localparam longint BACKLOG_B_START_LSB = 200000;

  int backlog_lost = 0;

  task automatic backlog_map(int offset);
    for (int x = 0; x < 2; x++) begin
      photon_pool[x].delete();
      disabled_pool[x].delete();
      map_write(x, 0, MARKER_PIXEL, map_word(0, offset, 1));
      reg_write(x == 0 ? REG_MIN_OFFSET_A : REG_MIN_OFFSET_B, 32'(offset));
    end
    for (int j = 0; j < BACKLOG_HIGH_PIXELS; j++) map_write(0, 0, j, map_word(j, offset + BACKLOG_SPREAD, 1));
    map_write(0, 0, BACKLOG_LOW_PIXEL, map_word(BACKLOG_LOW_PIXEL, offset, 1));
    for (int j = 0; j < BACKLOG_DISABLED; j++) map_write(0, 0, BACKLOG_DISABLED_PIXEL + j, map_word(BACKLOG_DISABLED_PIXEL + j, offset, 0));
    for (int j = 0; j < 8; j++) map_write(1, 0, j, map_word(63 - j, offset, 1));
  endtask

  task automatic backlog_round(int round);
    logic [31:0] first_count [2][4];
    logic [31:0] last_count [2][4];
    int          expected [2][4];
    longint      start;
    longint      resume;
    tag_c        marker;
    tag_c        previous;
    tag_c        high [BACKLOG_HIGH_PIXELS];
    string       label = $sformatf("backlog round %0d", round);

    for (int x = 0; x < 2; x++) begin
      link_slip_ns[x] = rand_real(0.0, 2.0 * link_half_ns[x]);
      for (int c = 0; c < 4; c++) begin
        read_counter(x, c, first_count[x][c]);
        expected[x][c] = 0;
      end
    end

    // Both links active, then quiet
    start = now_lsb() + 100000;
    order_tags.push_back(order_tag(0, 1, MARKER_PIXEL, start, null, KIND_MARKER));
    marker = order_tag(1, 1, MARKER_PIXEL, start + 1, null, KIND_MARKER);
    order_tags.push_back(marker);
    for (int k = 1; k <= 12; k++) order_tags.push_back(order_tag(1, 0, rand_range(0, 7), start + 1 + 4000 * k, marker, KIND_IN));
    expected[0][1] += 1;
    expected[1][1] += 13;

    // Link A's pattern
    resume = start + BACKLOG_A_LEAD_LSB;
    previous = order_tag(0, 1, MARKER_PIXEL, resume - 4000, null, KIND_MARKER);
    order_tags.push_back(previous);
    expected[0][1] += 1;
    for (int p = 0; p < BACKLOG_PERIODS; p++) begin
      longint base = resume + longint'(p) * BACKLOG_PERIOD_LSB;
      for (int j = 0; j < BACKLOG_HIGH_PIXELS; j++) begin
        high[j] = order_tag(0, 0, j, base + 2000 * j, previous, KIND_IN);
        order_tags.push_back(high[j]);
      end
      for (int j = 0; j < BACKLOG_DISABLED; j++)
        void'(order_tag(0, 0, BACKLOG_DISABLED_PIXEL + j, base + 19000 + 100 * j, previous, KIND_OFF));
      order_tags.push_back(order_tag(0, 0, BACKLOG_LOW_PIXEL, base + 20000, previous, KIND_IN));
      marker = order_tag(0, 1, MARKER_PIXEL, base + 27000, null, KIND_MARKER);
      order_tags.push_back(marker);

      // Photons after the marker in corrected time are judged against it
      for (int j = 0; j < BACKLOG_HIGH_PIXELS; j++)
        if (high[j].corrected > marker.corrected) high[j].own_marker = marker;
      previous = marker;
      expected[0][1] += BACKLOG_HIGH_PIXELS + 2;
      expected[0][3] += BACKLOG_DISABLED;
    end

    // Link B from 2 us after A, a marker every 1 us and a photon every 40 ns
    for (longint raw = resume + BACKLOG_B_START_LSB + 1; raw < resume + BACKLOG_PERIODS * BACKLOG_PERIOD_LSB; raw += 4000) begin
      if ((raw - resume - BACKLOG_B_START_LSB - 1) % 100000 == 0) begin
        marker = order_tag(1, 1, MARKER_PIXEL, raw, null, KIND_MARKER);
        order_tags.push_back(marker);
      end else begin
        order_tags.push_back(order_tag(1, 0, rand_range(0, 7), raw, marker, KIND_IN));
      end
      expected[1][1]++;
    end

    while (send_queue[0].size() > 0 || send_queue[1].size() > 0) #(100.0);
    #(5000.0);
    for (int x = 0; x < 2; x++)
      for (int c = 0; c < 4; c++) read_counter(x, c, last_count[x][c]);
    for (int x = 0; x < 2; x++) expected[x][0] = expected[x][1] + expected[x][3];

    $display("%s: MERGED_A %0d of %0d, REJECTED_A %0d of %0d, LOST_A %0d, MERGED_B %0d of %0d, LOST_B %0d", label,
             last_count[0][1] - first_count[0][1], expected[0][1], last_count[0][3] - first_count[0][3], expected[0][3],
             last_count[0][2] - first_count[0][2], last_count[1][1] - first_count[1][1], expected[1][1], last_count[1][2] - first_count[1][2]);
    backlog_lost += int'(last_count[0][2] - first_count[0][2]);
    for (int x = 0; x < 2; x++)
      for (int c = 0; c < 4; c++)
        if (int'(last_count[x][c] - first_count[x][c]) != expected[x][c])
          bench_error($sformatf("%s: %s_%s rose by %0d, expected %0d", label, COUNTER_NAME[c], x == 0 ? "A" : "B",
                                last_count[x][c] - first_count[x][c], expected[x][c]));
    order_expect(0);
  endtask

  task automatic test_backlog();
    int first_set;
    order_settings(150000, 100);
    reg_write(REG_CONTROL, 32'h0);
    backlog_map(rand_range(-20000, 20000));
    for (int s = 0; s < 64; s++) cfg_threshold[s] = 4'(rand_range(1, 3));
    write_thresholds();
    hist_clear();
    order_clear();
    for (int x = 0; x < 2; x++) link_half_ns[x] = core_period_ns / 2.0;
    frontend_latency_ns[0] = 300.0;
    frontend_latency_ns[1] = 1100.0;
    first_set = decision_sets.size();
    for (int round = 0; round < BACKLOG_ROUNDS; round++) backlog_round(round);
    $display("FIGURE backlog_lost_a %0d", backlog_lost);
    order_check("backlog", first_set);
  endtask
