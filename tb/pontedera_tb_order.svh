  // Reorder buffer, sorter saturation and merge after a link hold

  // Functional coverage bins
  int cover_bins [string];

  function automatic void cover_declare(string name);
    if (!cover_bins.exists(name)) cover_bins[name] = 0;
  endfunction

  function automatic void cover_hit(string name);
    if (!cover_bins.exists(name)) bench_error($sformatf("coverage bin %s was never declared", name));
    else cover_bins[name]++;
  endfunction

  // Prints every bin, and an empty one fails the run
  function automatic void cover_report();
    if (cover_bins.size() == 0) bench_error("no coverage bins declared");
    foreach (cover_bins[name]) begin
      $display("COVER %s %0d", name, cover_bins[name]);
      if (cover_bins[name] == 0) bench_error($sformatf("coverage bin %s is empty", name));
    end
  endfunction

  // Map for the directed tests. Pixel j of link A lights site j and pixel j of
  // link B site 63 - j, each with offset j * step. The marker pixel has offset 0.
  task automatic order_map(int pixels, int step);
    for (int x = 0; x < 2; x++) begin
      photon_pool[x].delete();
      disabled_pool[x].delete();
      map_write(x, 0, MARKER_PIXEL, map_word(0, 0, 1));
      for (int j = 0; j < pixels; j++) map_write(x, 0, j, map_word(x == 0 ? j : 63 - j, j * step, 1));
    end
  endtask

  // A tag given by its raw time, queued on its link. Tags of one link must be
  // made in raw order.
  function automatic tag_c order_tag(int x, bit marker, int pixel, longint raw, tag_c own, int kind);
    tag_c t = make_tag(x, -1, marker, pixel, raw + longint'(map_offset(x, 0, pixel)), kind);
    t.own_marker = own;
    send_queue[x].push_back(t);
    return t;
  endfunction

  // Expected decision sets and per-site histogram totals. Every test here sets
  // BIN_SHIFT to 19, so a whole window falls in bin 0.
  tag_c        order_tags [$];
  logic [63:0] order_sets [$];
  longint      order_hist [64];

  function automatic void order_clear();
    order_tags.delete();
    order_sets.delete();
    for (int s = 0; s < 64; s++) order_hist[s] = 0;
  endfunction

  // Issue order is corrected time order, since no test here lets two tags of
  // different links share a time. Late tags never reach the sorter.
  function automatic void order_expect(int marker_link);
    tag_c   issued [$];
    bit     open = 0;
    longint start = 0;
    int     count [64];
    foreach (order_tags[i])
      if (order_tags[i].kind != KIND_LATE) begin
        int j = issued.size();
        issued.push_back(order_tags[i]);
        while (j > 0 && issued[j - 1].corrected > issued[j].corrected) begin
          tag_c swap = issued[j];
          issued[j] = issued[j - 1];
          issued[j - 1] = swap;
          j--;
        end
      end
    foreach (issued[i]) begin
      tag_c t = issued[i];
      if (open && t.corrected - start >= longint'(cfg_window)) begin
        order_close(count);
        open = 0;
      end
      if (t.marker) begin
        if (t.link == marker_link) begin
          if (open) order_close(count);
          open = 1;
          start = t.corrected;
          for (int s = 0; s < 64; s++) count[s] = 0;
        end
      end else if (open) begin
        int site = map_site(t.link, 0, t.pixel);
        if (count[site] < 15) count[site]++;
        order_hist[site]++;
      end
    end
    if (open) order_close(count);
    order_tags.delete();
  endfunction

  function automatic void order_close(int count [64]);
    logic [63:0] bits;
    for (int s = 0; s < 64; s++) bits[s] = count[s] >= int'(cfg_threshold[s]);
    order_sets.push_back(bits);
  endfunction

  // Decision sets in order and bit for bit, bin 0 of every site, then the
  // counters at a quiet point
  task automatic order_check(string label, int first_set);
    int seen = decision_sets.size() - first_set;
    if (order_sets.size() == 0) bench_error($sformatf("%s: the model expects no decision set, so nothing is checked", label));
    if (seen != order_sets.size())
      bench_error($sformatf("%s: %0d decision sets, expected %0d", label, seen, order_sets.size()));
    for (int i = 0; i < order_sets.size() && i < seen; i++)
      if (decision_sets[first_set + i].bits != order_sets[i])
        bench_error($sformatf("%s: set %0d at %.1f ns is %016h, expected %016h (differs in %016h)", label, i,
                              decision_sets[first_set + i].start_ns, decision_sets[first_set + i].bits, order_sets[i],
                              decision_sets[first_set + i].bits ^ order_sets[i]));
    for (int s = 0; s < 64; s++) begin
      logic [31:0] value;
      reg_read(REG_HIST + 16'(s * 32), value);
      check_range(label, $sformatf("hist[%0d][0]", s), longint'(value), order_hist[s], order_hist[s]);
    end
    set_checked = decision_sets.size();
    checkpoint(label);
  endtask

  // Settings shared by the directed tests
  task automatic order_settings(int window, int latency_bound);
    cfg_window = window;
    cfg_bin_shift = 19;
    cfg_latency_bound = latency_bound;
    write_settings();
  endtask

  // Reorder buffer
  //
  // The specification gives REORDER_DEPTH as 11. Each pixel's offset is 1000
  // times its number and MIN_OFFSET is -65,536, so the horizon stays behind
  // every tag of a burst of 22 tags sent 20 ns apart. A burst therefore fills
  // the buffer with no release, and each of its last 11 tags meets a full
  // buffer and forces the head out in its own insert cycle. The planner picks
  // each tag's corrected time to land it at a chosen position. Burst j inserts
  // at position max(0, n - j) at fill level n, so the 11 bursts reach every
  // position at every fill level, and its full inserts go to positions j,
  // j + 1 and so on, modulo 11.
  localparam int ORDER_DEPTH = 11;
  localparam int ORDER_BURST = 22;
  localparam int ORDER_PIXELS = 64;
  localparam int ORDER_SPACING_LSB = 2000;

  // Corrected time of each burst tag in units of 1000 LSB above the burst's
  // first raw time. Tag k has raw time 2k in those units.
  function automatic void reorder_plan(int j, output int value [ORDER_BURST]);
    real entries [$];
    real keys [ORDER_BURST];
    real last = 0.0;
    int  order [$];
    int  previous = -1;
    for (int k = 0; k < ORDER_BURST; k++) begin
      int  want;
      real low;
      real high;
      if (k < ORDER_DEPTH) begin
        want = k > j ? k - j : 0;
      end else begin
        last = entries.pop_front();
        want = (j + k - ORDER_DEPTH) % ORDER_DEPTH;
      end
      low = want == 0 ? last : entries[want - 1];
      high = want == entries.size() ? low + 1000.0 : entries[want];
      keys[k] = (low + high) / 2.0;
      entries.insert(want, keys[k]);
    end

    // Values in key order, each as low as its raw time allows
    for (int k = 0; k < ORDER_BURST; k++) begin
      int i = order.size();
      order.push_back(k);
      while (i > 0 && keys[order[i - 1]] > keys[order[i]]) begin
        int swap = order[i];
        order[i] = order[i - 1];
        order[i - 1] = swap;
        i--;
      end
    end
    foreach (order[i]) begin
      int k = order[i];
      value[k] = previous + 1 > 2 * k ? previous + 1 : 2 * k;
      previous = value[k];
    end
  endfunction

  // Buffer contents as the tags arrive, for the coverage bins
  function automatic void reorder_cover_burst(string link, int value [ORDER_BURST]);
    int entries [$];
    for (int k = 0; k < ORDER_BURST; k++) begin
      int position = 0;
      if (k >= ORDER_DEPTH) void'(entries.pop_front());
      while (position < entries.size() && entries[position] <= value[k]) position++;
      if (k < ORDER_DEPTH) cover_hit($sformatf("reorder_%s_fill_%0d_at_%0d", link, entries.size(), position));
      else cover_hit($sformatf("reorder_%s_full_at_%0d", link, position));
      entries.insert(position, value[k]);
    end
  endfunction

  // Steady stream with MIN_OFFSET at the least offset (0). A tag inserted in
  // cycle c moves the horizon for the ready flag of cycle c + 1, so a head that
  // it passes leaves in cycle c + 2, together with the next insert when tags
  // come every second core cycle, as they do at 50 Mtag/s. The model below runs
  // that timing to find a stream whose releases meet inserts at every position.
  function automatic bit horizon_stream(int tags, output int value [$], output int hits [ORDER_DEPTH]);
    int entries [$];
    int next = 0;
    int cycle = 0;
    int horizon = -1000000;
    int last_out = -1000000;
    bit ready = 0;
    value.delete();
    for (int p = 0; p < ORDER_DEPTH; p++) hits[p] = 0;
    for (int k = 0; k < tags; k++) value.push_back(2 * k + rand_range(0, 30));
    while (next < tags || entries.size() > 0) begin
      bit arriving = cycle % 2 == 0 && next < tags;
      bit leaving = entries.size() > 0 && ready;
      if (arriving && entries.size() == ORDER_DEPTH && !leaving) return 0;
      if (leaving) begin
        if (entries[0] < last_out) return 0;
        last_out = entries.pop_front();
      end
      if (arriving) begin
        int position = 0;
        while (position < entries.size() && entries[position] <= value[next]) position++;
        if (leaving) hits[position]++;
        entries.insert(position, value[next]);
      end
      ready = entries.size() > 0 && entries[0] <= horizon;
      if (arriving) begin
        horizon = 2 * next;
        next++;
      end else if (next == tags) begin
        horizon++;
      end
      cycle++;
    end
    for (int p = 0; p < ORDER_DEPTH; p++) if (hits[p] == 0) return 0;
    return 1;
  endfunction

  task automatic reorder_link(int x);
    string  link = x == 0 ? "a" : "b";
    longint start;
    int     stream [$];
    int     hits [ORDER_DEPTH];
    int     tries = 0;
    tag_c   marker;

    reg_write(REG_CONTROL, 32'(x));
    reg_write(x == 0 ? REG_MIN_OFFSET_A : REG_MIN_OFFSET_B, 32'h1_0000);
    start = now_lsb() + 300000;

    // Fill and full bursts, each behind its own marker
    for (int j = 0; j < ORDER_DEPTH; j++) begin
      int     value [ORDER_BURST];
      longint base = start + longint'(j) * 350000;
      reorder_plan(j, value);
      reorder_cover_burst(link, value);
      marker = order_tag(x, 1, MARKER_PIXEL, base - 150000, null, KIND_MARKER);
      order_tags.push_back(marker);
      for (int k = 0; k < ORDER_BURST; k++) begin
        if (value[k] - 2 * k >= ORDER_PIXELS) bench_error($sformatf("burst %0d tag %0d needs pixel %0d", j, k, value[k] - 2 * k));
        order_tags.push_back(order_tag(x, 0, value[k] - 2 * k, base + longint'(k) * ORDER_SPACING_LSB, marker, KIND_IN));
      end
    end
    while (send_queue[x].size() > 0) #(100.0);
    #(3000.0);

    // Releases by the horizon in the cycle of an insert
    reg_write(x == 0 ? REG_MIN_OFFSET_A : REG_MIN_OFFSET_B, 32'h0);
    do tries++; while (!horizon_stream(80, stream, hits) && tries < 1000);
    if (tries >= 1000) bench_error("no horizon stream reaches every insert position");
    for (int p = 0; p < ORDER_DEPTH; p++)
      for (int i = 0; i < hits[p]; i++) cover_hit($sformatf("reorder_%s_release_with_insert_at_%0d", link, p));
    start = now_lsb() + 200000;
    marker = order_tag(x, 1, MARKER_PIXEL, start - 20000, null, KIND_MARKER);
    order_tags.push_back(marker);
    foreach (stream[k])
      order_tags.push_back(order_tag(x, 0, stream[k] - 2 * k, start + longint'(k) * ORDER_SPACING_LSB, marker, KIND_IN));
    while (send_queue[x].size() > 0) #(100.0);
    #(4000.0);
    order_expect(x);
  endtask

  task automatic test_reorder();
    int first_set;
    for (int x = 0; x < 2; x++) begin
      string link = x == 0 ? "a" : "b";
      for (int n = 0; n < ORDER_DEPTH; n++)
        for (int p = 0; p <= n; p++) cover_declare($sformatf("reorder_%s_fill_%0d_at_%0d", link, n, p));
      for (int p = 0; p < ORDER_DEPTH; p++) begin
        cover_declare($sformatf("reorder_%s_full_at_%0d", link, p));
        cover_declare($sformatf("reorder_%s_release_with_insert_at_%0d", link, p));
      end
    end
    order_settings(250000, 30);
    order_map(ORDER_PIXELS, 1000);
    for (int s = 0; s < 64; s++) cfg_threshold[s] = 4'(rand_range(1, 2));
    write_thresholds();
    hist_clear();
    order_clear();
    first_set = decision_sets.size();

    // Link A alone, then link B alone while A is held and inactive
    reorder_link(0);
    link_reset(0, "reorder link A reset");
    #(2000.0);
    reorder_link(1);
    #(3000.0);
    order_check("reorder", first_set);
    cover_report();
  endtask

  // Sorter saturation
  //
  // Shots 2m and 2m + 1 light the same sites. In group g, site 8g + m gets 16
  // to 19 photons and site 8g + (m + 1) mod 8 exactly 15. Every threshold is
  // 15, so a count that wraps past 15 turns a bright site dark. Consecutive
  // shots fill the two count banks, so over the 16 shots every site goes past
  // 15 in both banks. Link A carries sites 0 to 31 and link B sites 32 to 63,
  // both at 50 Mtag/s.
  localparam int     SATURATE_SHOTS = 16;
  localparam longint SATURATE_PERIOD_LSB = 300000;
  localparam string  SATURATE_PARITY [2] = '{"even", "odd"};

  task automatic test_saturate();
    logic [31:0] shots_before;
    longint      start;
    int          first_set;
    foreach (SATURATE_PARITY[parity])
      for (int g = 0; g < 8; g++) begin
        cover_declare($sformatf("saturate_%s_shot_group_%0d_at_15", SATURATE_PARITY[parity], g));
        cover_declare($sformatf("saturate_%s_shot_group_%0d_past_15", SATURATE_PARITY[parity], g));
      end
    order_settings(280000, 100);
    order_map(32, 0);
    for (int s = 0; s < 64; s++) cfg_threshold[s] = 4'd15;
    write_thresholds();
    hist_clear();
    order_clear();
    reg_read(REG_SHOTS, shots_before);
    first_set = decision_sets.size();

    start = now_lsb() + 300000;
    for (int i = 0; i < SATURATE_SHOTS; i++) begin
      longint m = start + longint'(i) * SATURATE_PERIOD_LSB;
      int     set = i / 2;
      string  parity = SATURATE_PARITY[(shots_before + 32'(i) + 1) % 2];
      tag_c   markers [2];
      int     sites [2][$];
      for (int x = 0; x < 2; x++) begin
        markers[x] = order_tag(x, 1, MARKER_PIXEL, m + longint'(x), null, KIND_MARKER);
        order_tags.push_back(markers[x]);
      end
      for (int g = 0; g < 8; g++) begin
        int x = g < 4 ? 0 : 1;
        int past = 16 + (set + g + i) % 4;
        for (int j = 0; j < past; j++) sites[x].push_back(8 * g + set);
        for (int j = 0; j < 15; j++) sites[x].push_back(8 * g + (set + 1) % 8);
        cover_hit($sformatf("saturate_%s_shot_group_%0d_at_15", parity, g));
        cover_hit($sformatf("saturate_%s_shot_group_%0d_past_15", parity, g));
      end
      for (int x = 0; x < 2; x++) begin
        sites[x].shuffle();
        foreach (sites[x][q])
          order_tags.push_back(order_tag(x, 0, x == 0 ? sites[x][q] : 63 - sites[x][q],
                                         m + 5000 + longint'(x) * 1000 + longint'(q) * ORDER_SPACING_LSB, markers[x], KIND_IN));
      end
    end
    while (send_queue[0].size() > 0 || send_queue[1].size() > 0) #(100.0);
    #(4000.0);
    order_expect(0);
    order_check("saturate", first_set);
    cover_report();
  endtask

  // Merge beside a released link
  //
  // Link y is silent and then held by LINK_y_RESET, while link x sends at 25
  // Mtag/s and opens the shots. T is LATENCY_BOUND + 1 cycles after the
  // release, and the write that clears the reset bit ends about 1 us before
  // it. Shot s opens at T - 3.5 us and ends at E = T - 0.5 us, and x sends its
  // photons only up to T - 2.5 us and its next marker at E + 100 ns. Link y
  // sends 2 us late, its marker at E - 1.2 us and photons up to E - 200 ns, so
  // its first insert comes before T. y's idle bound holds x's marker back and
  // y's tags count in shot s. If the merge issued x's marker while y was idle,
  // or the frontier closed shot s on it, y's tags would be late.
  //
  // A second hold of y is followed by a marker that is 3 us old, sent well
  // after T. While y is not active, x issues only up to LATENCY_BOUND cycles
  // (4 us here) behind its own reference time. The delays of both links run
  // from 0.3 to 3 us, a spread within LATENCY_BOUND, so the marker must still
  // be merged.
  localparam real WAIT_SHOT_NS = 3500.0;
  localparam real WAIT_RESET_LEAD_NS = 1150.0;

  function automatic longint bench_lsb(real time_ns);
    return ts_base + longint'(time_ns * 100.0);
  endfunction

  function automatic tag_c wait_marker(int x, real time_ns);
    tag_c t = order_tag(x, 1, MARKER_PIXEL, bench_lsb(time_ns) + longint'(x), null, KIND_MARKER);
    order_tags.push_back(t);
    return t;
  endfunction

  function automatic void wait_photons(int x, tag_c marker, real from_ns, real to_ns, real step_ns);
    for (real t = from_ns; t <= to_ns; t += step_ns)
      order_tags.push_back(order_tag(x, 0, rand_range(0, 7), bench_lsb(t) + longint'(x), marker, KIND_IN));
  endfunction

  // Set and clear LINK_y_RESET, with the clearing frame's last SCLK rise near
  // the given time. Returns that rise.
  task automatic wait_reset(int y, real last_rise_ns, output real rise_ns);
    spi_skew_ns = 8.0;
    spi_gap_ns = 40.0;
    #(last_rise_ns - 4510.0 - $realtime);
    reg_write(REG_CONTROL, control_word() | (32'h10 << y));
    reg_write(REG_CONTROL, control_word() & ~(32'h10 << y));
    rise_ns = spi_last_edge_ns;
    spi_skew_ns = -1.0;
    spi_gap_ns = -1.0;
  endtask

  // Earliest capture of a tag of link x that is later than t
  function automatic real wait_passed(int x, tag_c t);
    real first = 1.0e30;
    foreach (capture_log[x][i])
      if (capture_log[x][i].corrected > t.corrected && capture_log[x][i].capture_ns < first)
        first = capture_log[x][i].capture_ns;
    return first;
  endfunction

  task automatic wait_phase(int x, int y);
    string link = y == 0 ? "a" : "b";
    real   wait_ns = real'(cfg_latency_bound + 1) * core_period_ns;
    real   anchor = $realtime + 12000.0;
    real   second;
    real   rise [2];
    real   markers_ns [$];
    tag_c  first_tag;
    tag_c  stale;
    tag_c  marker;

    // The hold clears y's estimate to 0, and from there it gains 1000 LSB a
    // cycle until y's first insert about 147 cycles later. The merge sees y's
    // bound one cycle late, so x's marker is placed where that stale bound
    // would pass it modulo 2^24, which a rule that let it through would show.
    while (((longint'(147000) - bench_lsb(anchor - 400.0)) & 64'hFF_FFFF) < 64'h20_0000 ||
           ((longint'(147000) - bench_lsb(anchor - 400.0)) & 64'hFF_FFFF) > 64'h60_0000)
      anchor += 1000.0;
    second = anchor + 16000.0;

    // Link x: markers every 3.5 us with photons over 2.5 us, except shot s
    markers_ns = '{anchor - 7000.0, anchor - 3500.0, anchor - 400.0};
    while (markers_ns[$] + WAIT_SHOT_NS < second + 8500.0) markers_ns.push_back(markers_ns[$] + WAIT_SHOT_NS);
    frontend_latency_ns[x] = 300.0;
    foreach (markers_ns[i]) begin
      marker = wait_marker(x, markers_ns[i]);
      wait_photons(x, marker, markers_ns[i] + 50.0, markers_ns[i] + (i == 1 ? 1000.0 : 2500.0), 40.0);
    end

    // Link y: 2 us late into the first wait, then a marker 3 us late after the
    // second wait has run out, then on time
    frontend_latency_ns[y] = 2000.0;
    first_tag = wait_marker(y, anchor - 1700.0);
    wait_photons(y, first_tag, anchor - 1650.0, anchor - 700.0, 50.0);
    wait_photons(y, first_tag, anchor - 300.0, anchor + 1250.0, 50.0);
    marker = wait_marker(y, anchor + 3100.0);
    wait_photons(y, marker, anchor + 3150.0, anchor + 5000.0, 50.0);
    frontend_latency_ns[y] = 3000.0;
    stale = order_tag(y, 1, MARKER_PIXEL, bench_lsb(second + 2000.0), null, KIND_MARKER);
    order_tags.push_back(stale);
    frontend_latency_ns[y] = 300.0;
    marker = wait_marker(y, second + 5600.0);
    wait_photons(y, marker, second + 5650.0, second + 7500.0, 50.0);

    wait_reset(y, anchor - WAIT_RESET_LEAD_NS, rise[0]);
    wait_reset(y, second - WAIT_RESET_LEAD_NS, rise[1]);
    while (send_queue[0].size() > 0 || send_queue[1].size() > 0) #(100.0);
    #(12000.0);

    // The cases must have happened as planned. The wait starts a few link and
    // core cycles after the clearing write, so 150 ns after its last rise.
    for (int i = 0; i < 2; i++) begin
      real start = rise[i] + 150.0;
      real planned = (i == 0 ? anchor : second) - 1000.0;
      if (start < planned - 500.0 || start > planned + 500.0)
        bench_error($sformatf("wait %0d of link %s starts near %.1f ns, planned %.1f ns", i, link, start, planned));
    end
    if (first_tag.capture_ns > rise[0] + 300.0 && first_tag.capture_ns < rise[0] + 150.0 + wait_ns - 300.0 &&
        wait_passed(x, first_tag) < first_tag.capture_ns)
      cover_hit($sformatf("merge_wait_%s_taken", link));
    else
      bench_error($sformatf("link %s first tag captured at %.1f ns, outside its wait from %.1f ns", link, first_tag.capture_ns, rise[0]));
    if (stale.capture_ns > rise[1] + 150.0 + wait_ns + 500.0 && wait_passed(x, stale) < stale.capture_ns - 500.0)
      cover_hit($sformatf("merge_wait_%s_expired", link));
    else
      bench_error($sformatf("link %s stale marker captured at %.1f ns, not after its wait from %.1f ns", link, stale.capture_ns, rise[1]));
    order_expect(x);
  endtask

  task automatic test_merge_wait();
    int first_set;
    cover_declare("merge_wait_a_taken");
    cover_declare("merge_wait_b_taken");
    cover_declare("merge_wait_a_expired");
    cover_declare("merge_wait_b_expired");
    order_settings(300000, 400);
    order_map(8, 0);
    for (int s = 0; s < 64; s++) cfg_threshold[s] = 4'(rand_range(1, 3));
    write_thresholds();
    hist_clear();
    order_clear();
    first_set = decision_sets.size();

    // Link B waits while link A opens the shots, then the reverse
    wait_phase(0, 1);
    reg_write(REG_CONTROL, 32'h1);
    wait_phase(1, 0);
    order_check("merge wait", first_set);
    cover_report();
  endtask
