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
  real link_rate [2];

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
      link_rate[x] = 1000.0 * real'(last[x] - first[x]) / (last_ns[x] - first_ns[x]);
      rate += link_rate[x];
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

  // Photons of link B every 40 ns, sent 20 ns after their timestamps
  bit latency_filler_on = 0;

  task automatic latency_filler(int pixel);
    while (latency_filler_on) begin
      tag_c t = make_tag(1, -1, 0, pixel, now_lsb() - 2000 + longint'(map_offset(1, 0, pixel)), KIND_OUT);
      t.due_ns = $realtime;
      send_queue[1].push_back(t);
      #(40.0);
    end
  endtask

  // From the second beat of the tag that takes the merge past the window's
  // end to dec_valid at the pins, after a reset. Link A sends its tags 500 ns
  // after their timestamps. Link B must be active with its bound ahead of A's
  // closing tag, because an inactive link holds the other's tags back by its
  // idle bound (specification, Merge), and the figure would then show that
  // rule instead of the pipeline. B sends no marker, so its photons are all
  // rejected at its buffer's output and never meet A's tags at the merge.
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
    latency_filler_on = 1;
    fork
      latency_filler(photon_pool[1][0]);
    join_none
    for (int trial = 0; trial < 8; trial++) begin
      tag_c   marker = new;
      tag_c   closer = new;
      real    cycles;
      #(rand_real(1500.0, 2500.0));
      marker.link = 0;
      marker.marker = 1;
      marker.pixel = MARKER_PIXEL;
      marker.kind = KIND_MARKER;
      marker.raw = now_lsb() - 50000;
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
      while (now_lsb() < closer.raw + 50000) #(1.0);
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
      if (open_loop != 0 && $realtime < closer.capture_ns + 2000.0) #(closer.capture_ns + 2000.0 - $realtime);
    end
    latency_filler_on = 0;
    #(3000.0);
    receive_enable = 1;
    $display("FIGURE decision_latency_cycles %.2f", worst);
    if (worst > 5.0)
      bench_error($sformatf("decision latency %.2f core cycles exceeds the specification's 5", worst));
    model_call(MODEL_WINDOWS, "", 0, 0, 0.0);
    check_counters("latency");
  endtask

  // Probe tags from the first edge of a restart, so that back in service is
  // measured whatever the traffic. The restarted link is the marker link, and
  // a probe marker is merged or lost, never rejected. Each probe marker opens
  // a shot, so only every fifth probe is a marker and shots close 10 core
  // cycles apart, while the decision port takes 9 to send a set. The four
  // photons between keep the horizon moving, which a disabled pixel would not
  // do, and light PROBE_SITE in their shot's set, which no other set of the
  // run can. Every probe takes the link's least offset, because probe markers
  // that wait at the merge would close shots back to back.
  localparam real PROBE_SPAN_NS = 1000.0;

  // A probe set cannot start at the pins sooner than 7 core cycles after the
  // merge issues the marker that opens its shot. The merge issues one tag a
  // cycle and keeps each link's order, so the four photons behind the marker
  // and the next probe marker, which closes the shot, take the next 5 cycles
  // at least. The shot closes at the earliest in the cycle in which that
  // marker is issued (Shots), and the first word leaves 2 cycles after the
  // close (Decision latency). The set lights PROBE_SITE only if the photons
  // were counted, that is issued inside the shot. Nothing else closes the
  // shot sooner: the other link cannot issue past a waiting probe's time, and
  // the probes lie well inside the window. A set still being sent only starts
  // the set later. So the set's start less 7 cycles bounds the marker's merge
  // from above.
  localparam int SET_AFTER_MERGE_CYCLES = 7;
  localparam real RESTART_MERGE_LIMIT_NS = 1000.0;

  tag_c probe_marker [2];
  int   probe_set_stops = 0;
  int   probe_sets [2];

  // A probe marker carries the time that the other front end sent last, so
  // that it never arrives late at the merge. After a hold it still waits there
  // for the other link's tags that the idle bound held back (specification,
  // Merge). The photons behind it advance by 10 ns a probe from its time and
  // not with the other front end, whose time can jump by most of a window
  // between two probes and would take them out of the marker's window. Equal
  // times would hold the horizon, and the buffer would force its head out.
  function automatic tag_c probe_tag(int x, real now);
    tag_c   t = new;
    bit     marker = probe_count[x] % 5 == 0;
    longint raw = last_sent_raw[x] + 1000;
    if (marker && capture_log[1 - x].size() > 0 && capture_log[1 - x][$].raw > raw) raw = capture_log[1 - x][$].raw;
    t.link = x;
    t.period = -1;
    t.marker = marker;
    t.pixel = PROBE_PIXEL;
    t.kind = marker ? KIND_MARKER : KIND_IN;
    t.own_marker = probe_marker[x];
    if (marker) probe_marker[x] = t;
    t.raw = raw;
    t.corrected = raw + longint'(map_offset(x, 0, t.pixel));
    t.due_ns = now;
    t.epoch = -1;
    all_tags.push_back(t);
    probe_floor[x] = raw;
    probe_count[x]++;
    return t;
  endfunction

  // Start of the first set after a link's first edge that lights PROBE_SITE,
  // at the rise of dec_valid, or -1
  function automatic real probe_set_ns(int x);
    real first = -1.0;
    for (int i = set_bits.size() - 1; i >= 0 && set_rises[i] > first_edge_ns[x]; i--)
      if (set_bits[i][PROBE_SITE]) first = set_rises[i];
    return first;
  endfunction

  // Probes stop at the first probe set, or in an open-loop run after the
  // whole limit, and always after a marker's four photons
  function automatic tag_c probe_next(int x, real now);
    if (probe_count[x] % 5 == 0 &&
        (now > first_edge_ns[x] + PROBE_SPAN_NS || (open_loop == 0 && probe_set_ns(x) >= 0.0))) begin
      if (now <= first_edge_ns[x] + PROBE_SPAN_NS) probe_set_stops++;
      probe_active[x] = 0;
      probe_resume[x] = 1;
      return next_due_tag(x, now);
    end
    return probe_tag(x, now);
  endfunction

  // Every probe marker kept gives one set, closed by the next probe marker
  // or by the resumed traffic's first marker. The model does not hold probe
  // shots, so from the first edge until those sets have come, sets that light
  // PROBE_SITE are not taken, and the others are passed on in order. The last
  // set of the stop's own shot can come after the first edge, because the
  // held link's idle bound keeps that shot open for LATENCY_BOUND cycles. We
  // count the sets rather than end the guard at a set time after the resume,
  // because after a hold the other link can run up to LATENCY_BOUND cycles
  // behind its own traffic at the merge (specification, Merge), and at full
  // load that backlog delays every probe set as much.
  task automatic probe_guard(int x);
    real deadline;
    int  seen = 0;
    probe_sets[x] = -1;
    wait (!restart_pending[x]);
    held_sets.delete();
    receive_hold = 1;
    receive_enable = 0;
    deadline = $realtime + 20000.0;
    while ((resume_ns[x] == 0.0 || probe_sets[x] < 0 || seen < probe_sets[x]) && $realtime < deadline) begin
      #(10.0);
      seen = 0;
      foreach (held_sets[i])
        if (held_sets[i].bits[PROBE_SITE]) seen++;
    end
    receive_hold = 0;
    if (resume_ns[x] == 0.0)
      bench_error($sformatf("link %0d did not resume its traffic after the probes", x));
    else if (probe_sets[x] < 0)
      bench_error($sformatf("link %0d: probe markers kept after the restart were not counted", x));
    else if (seen != probe_sets[x])
      bench_error($sformatf("link %0d: %0d probe sets after the restart for %0d probe markers kept",
                            x, seen, probe_sets[x]));
    foreach (held_sets[i])
      if (!held_sets[i].bits[PROBE_SITE]) decision_sets.push_back(held_sets[i]);
    held_sets.delete();
    receive_enable = 1;
  endtask

  // A ready front end has a probe's first beat on the pins at the first edge
  task automatic probe_restart(int x, bit ready);
    probe_active[x] = 1;
    probe_resume[x] = 0;
    probe_count[x] = 0;
    resume_ns[x] = 0.0;
    probe_marker[x] = null;
    restart_link(x, 0);
    fork
      automatic int link = x;
      probe_guard(link);
    join_none
    if (ready) drive_beat(x, BEAT_FIRST, probe_tag(x, $realtime));
  endtask

  // Moving the marker link to a held link. The write frame waits before its
  // last edge until 350 ns after the stop, when the link's tags have been
  // flushed, so no marker of the new marker link is on its way to the merge.
  // A shot that the old marker link opens before the write then closes as
  // it would have under either value, and later markers of that link open
  // none. A shot whose marker was captured up to the merge's largest wait
  // before the write can meet it on either side, so its set may or may not
  // come. Later shots follow the new marker link.
  localparam real MARKER_MOVE_AFTER_STOP_NS = 350.0;
  localparam real MARKER_MOVE_LEAD_NS = 1900.0;

  task automatic move_marker_link(int x);
    real write_ns;
    real spread_ns;
    spi_hold_edge = 56;
    spi_hold_release = 0;
    reg_write(REG_CONTROL, 32'(x) | 32'({cfg_link_reset, 4'b0000}));
    spi_hold_edge = 0;
    write_ns = spi_last_edge_ns;

    // LATENCY_BOUND cycles of backlog, the entry latency, the marker's offset
    // and the write's 10 cycles, with room to spare
    spread_ns = backlog_ns() + 600.0;
    for (int i = shot_checked; i < shots.size(); i++) begin
      shot_c sh = shots[i];
      tag_c  m = sh.markers[sh.marker_link];
      if (sh.marker_link == x) continue;
      if (m != null && m.received != 0) begin
        if (m.capture_ns >= write_ns - spread_ns) sh.uncertain = 1;
      end else if (sh.nominal_ns >= write_ns - spread_ns) begin
        sh.marker_link = x;
      end
    end
  endtask

  localparam string COVER_BINS [12] = '{
    "link_a_ready", "link_a_idle", "link_b_ready", "link_b_idle", "stop_1us", "stop_long",
    "stop_between_beats", "tag_in_receiver", "probes_lost", "kept_probe",
    "marker_link_moved", "probes_ended_by_a_set"};

  // Three of every four stops are long, and one in five shows STATUS
  function automatic bit short_stop(int episode);
    return episode % 4 == 3 && episode % 5 != 1;
  endfunction

  // The first episodes stop between the two beats of a tag
  task automatic stop_episode(int x, int episode, output real stop_ns, output bit staged);
    if (episode < 4) begin
      wait (first_tag[x] != null);
      link_run[x] = 0;
    end
    stop_link(x, stop_ns, staged);
  endtask

  // Each link clock stopped 20 times at random phases under full load. With
  // +probe=1 every restart is measured, and its link's first merge is held to
  // the limit at the pins, with that link as the marker link. With
  // +restart_link=0 or 1 only that link is stopped, 20 times, and the other
  // keeps its traffic throughout, so the two halves can run side by side.
  task automatic test_restart();
    int  order [$];
    real worst = 0.0;
    int  measured = 0;
    int  stops [2] = '{0, 0};
    int  stops_measured [2] = '{0, 0};
    int  tags_dropped [2] = '{0, 0};
    int  lost_after_release = 0;
    real worst_gap = 0.0;
    int  probe = 0;
    real worst_input = 0.0;
    int  hits [string];
    int  only_link = -1;
    int  expected_stops [2] = '{20, 20};
    bit  unreachable [string];
    real merge_limit = RESTART_MERGE_LIMIT_NS;
    real worst_merged = 0.0;
    int  merged_over = 0;
    int  first_marker_link = cfg_marker_link;
    void'($value$plusargs("probe=%d", probe));
    void'($value$plusargs("restart_link=%d", only_link));

    // A lower merge limit shows that the check bites. It never rises above 1 us.
    void'($value$plusargs("restart_merge_limit_ns=%f", merge_limit));
    if (merge_limit > RESTART_MERGE_LIMIT_NS) begin
      bench_error($sformatf("+restart_merge_limit_ns=%.1f is above the 1 us of the specification", merge_limit));
      merge_limit = RESTART_MERGE_LIMIT_NS;
    end
    foreach (COVER_BINS[i]) hits[COVER_BINS[i]] = 0;
    if (only_link < -1 || only_link > 1) begin
      bench_error($sformatf("+restart_link=%0d names no link", only_link));
      only_link = -1;
    end
    if (only_link >= 0) expected_stops[1 - only_link] = 0;
    load_maps(MAP_SPLIT, -3000, 3000);
    if (probe != 0)
      for (int x = 0; x < 2; x++) map_write(x, 0, PROBE_PIXEL, map_word(PROBE_SITE, cfg_min_offset[x], 1));
    random_thresholds();
    write_thresholds();
    both_links(MODE_FULL);
    traffic_start();
    #(5000.0);
    for (int i = 0; i < 20; i++)
      for (int x = 0; x < 2; x++)
        if (expected_stops[x] != 0) order.push_back(x);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j = rand_range(0, i);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end

    // A stop of about 1 us leaves no time for a MARKER_LINK write beside its
    // LOST read, so with probes each falls on the link restarted just before,
    // which is the marker link already. A short stop on the other link trades
    // links with a long stop, which keeps 20 stops a link.
    if (probe != 0)
      for (int e = 1; e < order.size(); e++)
        if (short_stop(e) && order[e] != order[e - 1]) begin
          int candidates [$];
          int k;
          for (int i = 0; i < order.size(); i++)
            if (!short_stop(i) && !short_stop(i + 1) && order[i] == order[e - 1]) candidates.push_back(i);
          k = candidates[rand_range(0, candidates.size() - 1)];
          order[k] = order[e];
          order[e] = order[e - 1];
        end
    foreach (order[episode]) begin
      int          x = order[episode];
      bit          long_stop = episode % 4 != 3;
      bit          with_status = episode % 5 == 1;
      bit          measure = long_stop || probe != 0;
      bit          ready;
      real         stop_ns;
      real         stop_length;
      bit          staged;
      logic [31:0] lost_stopped;
      logic [31:0] lost_after;
      logic [31:0] other_stopped;
      logic [31:0] other_after;
      logic [31:0] status;
      #(rand_real(500.0, 2000.0));
      if (long_stop) read_counter(1 - x, 2, other_stopped);

      // A stop of about 1 us is too short for a read after it, so with probes
      // the stop falls inside the read, whose counter sample then lands about
      // 550 ns after the stop, once the link is flushed and before it restarts
      if (probe != 0 && short_stop(episode)) begin
        fork
          read_counter(x, 2, lost_stopped);
          begin
            #(400.0);
            stop_episode(x, episode, stop_ns, staged);
            stops[x]++;
            stop_length = rand_real(1000.0, 1300.0);
            #(stop_ns + stop_length - $realtime);
            ready = rand32() % 2;
            probe_restart(x, ready);
            wait (!restart_pending[x]);
          end
        join
      end else begin

        // With probes the stopped link becomes the marker link, by a write
        // that starts ahead of the stop and ends inside the hold
        if (probe != 0 && x != cfg_marker_link) begin
          fork
            move_marker_link(x);
            begin
              #(MARKER_MOVE_LEAD_NS);
              stop_episode(x, episode, stop_ns, staged);
              #(stop_ns + MARKER_MOVE_AFTER_STOP_NS - $realtime);
              spi_hold_release = 1;
            end
          join
          hits["marker_link_moved"]++;
        end else begin
          stop_episode(x, episode, stop_ns, staged);
        end
        stops[x]++;
        stop_length = long_stop ? rand_real(3400.0, 4500.0) : rand_real(1000.0, 1300.0);
        if (with_status) stop_length = 7000.0;
        if (measure) begin
          #(600.0 - ($realtime - stop_ns));
          read_counter(x, 2, lost_stopped);
          if (long_stop && with_status) begin
            reg_read(REG_STATUS, status);
            if (status[2 + x] || !status[8 + x] || !status[3 - x] || status[9 - x])
              bench_error($sformatf("STATUS %03h while link %0d is stopped", status[9:0], x));
          end
        end
        #(stop_ns + stop_length - $realtime);
        ready = rand32() % 2;
        if (probe != 0) probe_restart(x, ready);
        else restart_link(x, ready);
        wait (!restart_pending[x]);
      end
      add_loss_window(x, stop_ns - 1500.0 - backlog_ns(), first_edge_ns[x] + 2500.0);
      if (measure) begin
        tag_c after [$];
        int   dropped;
        int   in_receiver = 0;
        bit   from_edge;
        #(first_edge_ns[x] + 1600.0 - $realtime);
        read_counter(x, 2, lost_after);
        if (long_stop) begin
          read_counter(1 - x, 2, other_after);
          if (other_after != other_stopped)
            bench_error($sformatf("link %0d lost %0d tags while link %0d was stopped and restarted",
                                  1 - x, other_after - other_stopped, x));
        end
        foreach (capture_log[x][i])
          if (capture_log[x][i].capture_ns >= first_edge_ns[x]) after.push_back(capture_log[x][i]);

        // A tag whose second beat came at either of the last two edges before
        // the stop is still in the receiver, paired or staged. The receiver
        // drops and counts it after the restart (specification, Resets), so it
        // is taken off the loss after the restart as well.
        foreach (capture_log[x][i])
          if (capture_log[x][i].capture_ns <= stop_ns && capture_log[x][i].capture_ns > stop_ns - 3.0 * link_half_ns[x])
            in_receiver++;
        dropped = int'(lost_after - lost_stopped) - in_receiver;

        // Tags captured while the link is still held must be counted lost,
        // 60 ns inside the release sequence of the specification. A tag
        // captured more than 90 ns after it must be merged or rejected. Until
        // the restarted link's first insert, its idle bound holds the other
        // link back (specification, Merge), so its first tags cannot be late.
        begin
          int held = 0;
          int open = 0;
          foreach (after[i]) begin
            if (after[i].capture_ns < first_edge_ns[x] + 150.0) held++;
            if (after[i].capture_ns < first_edge_ns[x] + 350.0) open++;
          end
          from_edge = after.size() > 0 && after[0].capture_ns < first_edge_ns[x] + 100.0;
          if (dropped < held)
            bench_error($sformatf("link %0d restart at %.1f ns: %0d tags lost after the restart, %0d captured while held",
                                  x, first_edge_ns[x], dropped, held));
          if (dropped > open) begin
            lost_after_release += dropped - open;
            bench_error($sformatf("link %0d restart at %.1f ns: %0d tags lost after the restart, %0d captured before 350 ns",
                                  x, first_edge_ns[x], dropped, open));
          end
        end
        if (dropped < 0 || dropped >= after.size()) begin
          bench_error($sformatf("link %0d restart at %.1f ns: %0d tags lost after the restart, %0d sent",
                                x, first_edge_ns[x], dropped, after.size()));
        end else if (probe != 0) begin
          // Lost tags come first, so the first tag kept is the first marker
          // from there on. A photon before it is rejected, for want of a marker
          // released since the hold, and one after it cannot be merged earlier.
          int    kept = -1;
          int    markers = 0;
          real   set_ns = -1.0;
          string start = ready ? "ready" : "idle";
          string link = x == 0 ? "A" : "B";
          string source;
          for (int i = dropped; i < after.size(); i++) begin
            if (after[i].marker && kept < 0) kept = i;
            if (after[i].marker && after[i].period < 0) markers++;
          end
          probe_sets[x] = markers;
          measured++;
          stops_measured[x]++;
          tags_dropped[x] += dropped + in_receiver;
          hits[{x == 0 ? "link_a_" : "link_b_", start}]++;
          hits[stop_length < 2000.0 ? "stop_1us" : "stop_long"]++;
          if (episode < 4) hits["stop_between_beats"]++;
          if (in_receiver > 0) hits["tag_in_receiver"]++;
          if (dropped > in_receiver) hits["probes_lost"]++;
          if (kept >= 0 && after[kept].period < 0) hits["kept_probe"]++;

          // Where the first kept tag reaches the merge input: its capture, the
          // entry latency and its offset above MIN_OFFSET_x. It then waits at
          // the merge for the tags that the idle bound held back.
          if (kept < 0) begin
            bench_error($sformatf("link %0d stop %0d: no tag kept within 1.6 us of the first edge at %.1f ns",
                                  x, stops[x], first_edge_ns[x]));
          end else begin
            real captured = after[kept].capture_ns - first_edge_ns[x];
            real input_ns = captured + real'(ENTRY_LATENCY_CYCLES + 1) * core_period_ns +
                            real'(map_offset(x, 0, after[kept].pixel) - cfg_min_offset[x]) / 100.0;
            if (input_ns > worst_input) worst_input = input_ns;
            source = after[kept].period < 0 ? "probe" : "traffic";
            $display("restart link %s stop %0d %s: stop %.1f ns, first edge %.1f ns, %0d lost, first not lost +%.1f ns, first kept +%.1f ns (%s), at the merge input +%.1f ns",
                     link, stops[x], start, stop_ns, first_edge_ns[x], dropped, after[dropped].capture_ns - first_edge_ns[x],
                     captured, source, input_ns);
          end

          // Back in service, seen at the pins. The first probe set comes from
          // the shot that the first kept marker opens, or a later one, so its
          // start less SET_AFTER_MERGE_CYCLES bounds that marker's merge. In an
          // open-loop run the probes go on for the whole limit, and the set is
          // still the chip's own answer.
          set_ns = probe_set_ns(x);
          if (set_ns >= 0.0) set_ns -= first_edge_ns[x];
          if (set_ns < 0.0) begin
            merged_over++;
            bench_error($sformatf("link %0d stop %0d (%s, first edge %.1f ns): no decision set within %.1f ns of the first edge",
                                  x, stops[x], start, first_edge_ns[x], $realtime - first_edge_ns[x]));
          end else begin
            real merged = set_ns - real'(SET_AFTER_MERGE_CYCLES) * core_period_ns;
            if (merged > worst_merged) worst_merged = merged;
            $display("restart link %s stop %0d %s: first probe set +%.1f ns, back in service by +%.1f ns",
                     link, stops[x], start, set_ns, merged);
            if (merged > merge_limit) begin
              merged_over++;
              bench_error($sformatf("link %0d stop %0d (%s, first edge %.1f ns): first probe set +%.1f ns, so its first marker was merged by +%.1f ns, over %.1f ns",
                                    x, stops[x], start, first_edge_ns[x], set_ns, merged, merge_limit));
            end
          end
        end else begin
          // The first tag kept reaches the merge after the entry latency and
          // its own wait in the reorder buffer, which the pins do not show
          tag_c kept = after[dropped];
          real  captured = kept.capture_ns - first_edge_ns[x];
          real  service = captured + real'(ENTRY_LATENCY_CYCLES + 1) * core_period_ns +
                          real'(map_offset(x, 0, kept.pixel) - cfg_min_offset[x]) / 100.0;
          measured++;
          if (from_edge && service > worst) worst = service;
          if (!from_edge && service > worst_gap) worst_gap = service;
          stops_measured[x]++;
          tags_dropped[x] += dropped + in_receiver;
          $display("link %0d stop %.1f..%.1f ns%s: %0d tags dropped after restart, first kept tag captured after %.1f ns, merged by %.1f ns%s",
                   x, stop_ns, first_edge_ns[x], in_receiver > 0 ? " (one in the receiver)" : "", dropped, captured, service,
                   from_edge ? "" : " (front end idle at the first edge)");
        end
        if (long_stop && with_status) begin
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
    for (int x = 0; x < 2; x++)
      $display("link %s: %0d stops, %0d measured, %0d tags lost after those restarts", x == 0 ? "A" : "B",
               stops[x], stops_measured[x], tags_dropped[x]);
    if (stops[0] != expected_stops[0] || stops[1] != expected_stops[1])
      bench_error($sformatf("%0d and %0d stops, expected %s", stops[0], stops[1],
                            only_link < 0 ? "20 per link" : $sformatf("20 on link %s alone", only_link == 0 ? "A" : "B")));
    $display("FIGURE restart_lost_after_release %0d", lost_after_release);
    if (probe != 0) begin
      hits["probes_ended_by_a_set"] = probe_set_stops;

      // Bins of the link that keeps running cannot be hit when one link alone
      // is stopped, nor can a move of the marker link when that link is the
      // marker link from the start
      if (only_link >= 0) begin
        unreachable[only_link == 0 ? "link_b_ready" : "link_a_ready"] = 1;
        unreachable[only_link == 0 ? "link_b_idle" : "link_a_idle"] = 1;
        if (only_link == first_marker_link) unreachable["marker_link_moved"] = 1;
      end
      if (open_loop != 0) unreachable["probes_ended_by_a_set"] = 1;
      foreach (COVER_BINS[i]) begin
        string note = "";
        if (only_link >= 0 && unreachable.exists(COVER_BINS[i])) note = " (not reachable in this run)";
        $display("COVER %s %0d%s", COVER_BINS[i], hits[COVER_BINS[i]], note);
        if (hits[COVER_BINS[i]] == 0 && !unreachable.exists(COVER_BINS[i]))
          bench_error($sformatf("coverage bin %s has no hits", COVER_BINS[i]));
      end
      if (measured != expected_stops[0] + expected_stops[1])
        bench_error($sformatf("%0d restarts measured, expected %0d", measured, expected_stops[0] + expected_stops[1]));
      $display("%0d restarts judged at the merge, %0d back in service later than %.1f ns or not seen",
               measured, merged_over, merge_limit);
      $display("FIGURE restart_merge_input_ns %.1f", worst_input);
      $display("FIGURE restart_merged_ns %.1f", worst_merged);
    end else begin
      $display("FIGURE restart_idle_start_ns %.1f", worst_gap);
      $display("FIGURE restart_ns %.1f", worst);
      if (worst > 1000.0)
        bench_error($sformatf("a restarted link took %.1f ns to return to service", worst));
    end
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
    add_loss_window(x, started - 1500.0 - backlog_ns(), ended + 1500.0);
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
    traffic_start();
    #(rand_real(6000.0, 7000.0));
    reg_write(REG_CONTROL, control_word() | CONTROL_SWAP_ARM);
    armed_ns = spi_last_edge_ns;
    #(10000.0);
    reg_read(REG_STATUS, status);
    if (status[STATUS_SWAP_PENDING] || status[5] != page || status[6] != page)
      bench_error($sformatf("%s: STATUS %03h after the swap, expected pages %0d and no swap pending", label, status[9:0], page));
    quiet(4000.0);
    swap_explain(page, armed_ns, label);
    checkpoint(label);
  endtask

  // At a quiet point after a swap armed at armed_ns, find the link A marker
  // whose swap time explains every decision set, and check that each set
  // lights the sites of one page only (MAP_PAGES)
  task automatic swap_explain(bit page, real armed_ns, string label);
    int   chosen = -1;
    tag_c candidates [$];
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
      swap_raw = candidates[i].raw + longint'(cfg_swap_delay);
      model_call(MODEL_MATCH, "swap", 1, 0, 0.0);
      if (model_result[0] == 0) begin
        chosen = i;
        break;
      end
    end
    if (chosen < 0) begin
      bench_error($sformatf("%s: no marker near the arming explains the decisions as a clean page swap", label));
      if (candidates.size() > 0) swap_raw = candidates[0].raw + longint'(cfg_swap_delay);
    end else begin
      $display("%s: swap latched at the marker captured %.1f ns after arming", label, candidates[chosen].capture_ns - armed_ns);
    end
    check_pages_unmixed(label);
  endtask

  task automatic check_pages_unmixed(string label);
    for (int i = set_checked; i < decision_sets.size(); i++) begin
      logic [63:0] b = decision_sets[i].bits;
      bit a0 = |b[11:0];
      bit a1 = |b[23:12];
      bit b0 = |b[35:24];
      bit b1 = |b[47:36];
      if ((a0 && a1) || (b0 && b1) || ((a0 || b0) && (a1 || b1)))
        bench_error($sformatf("%s: decision set at %.1f ns mixes map pages (A %b%b, B %b%b)", label, decision_sets[i].start_ns, a0, a1, b0, b1));
    end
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

  // Back-to-back ties at full rate
  //
  // Both links send runs of eight tags at the same corrected times, so the
  // merge pops a tie in nearly every cycle. Three kinds of run alternate:
  //   even    A: 8 photons at t                 B: marker, 7 photons at t
  //   marker  A: photon at t, marker at t+1,    B: marker, 4 photons at t,
  //              6 photons at t+2                  2 tie photons at t+1, 1 at t+2
  //   photon  A: 5 photons at t, marker at t+1, B: marker at t, 2 tie photons
  //              2 photons at t+2                  at t+1, 5 photons at t+2
  // In a marker run link B is granted last at t, so A's marker wins the tie at
  // t+1 and both tie photons fall in the new shot. In a photon run link A is
  // granted last at t, so one tie photon goes ahead of the marker into the old
  // shot. The surplus of four at t keeps that outcome whatever the pointer held
  // when the run began and even if one link's first heads reach the merge a
  // few cycles before the other's. The tie photons share one site, so the
  // order within a link never matters.
  localparam int TIE_RUN_LSB = 15980;
  localparam int TIE_LAG_LSB = 1000;
  localparam int TIE_SITE = 50;
  localparam int TIE_RUNS = 108;
  localparam int RUN_EVEN = 0;
  localparam int RUN_MARKER = 1;
  localparam int RUN_PHOTON = 2;

  // Merge order of two per-link lists with every head present. The pointer
  // names the link that wins the next tie.
  function automatic void tie_merge(tag_c a [$], tag_c b [$], int pointer, bit every_grant,
                                    output tag_c order [$], output int last_pointer);
    int i = 0;
    int j = 0;
    order.delete();
    while (i < a.size() || j < b.size()) begin
      int pick;
      if (i == a.size()) pick = 1;
      else if (j == b.size()) pick = 0;
      else if (a[i].corrected < b[j].corrected) pick = 0;
      else if (b[j].corrected < a[i].corrected) pick = 1;
      else begin
        pick = pointer;
        if (!every_grant) pointer = 1 - pick;
      end
      if (every_grant) pointer = 1 - pick;
      if (pick == 0) order.push_back(a[i++]);
      else order.push_back(b[j++]);
    end
    last_pointer = pointer;
  endfunction

  // Sorter and accumulator over an issue order: one decision set per closed
  // shot, and the histogram of the tie site
  function automatic void tie_sorter(tag_c order [$], output logic [63:0] sets [$], output longint hist [32]);
    bit     open = 0;
    longint marker_time = 0;
    int     count [64];
    sets.delete();
    for (int bin = 0; bin < 32; bin++) hist[bin] = 0;
    foreach (order[i]) begin
      tag_c t = order[i];
      if (t.marker) begin
        if (t.link != cfg_marker_link) continue;
        if (open) begin
          logic [63:0] bits;
          for (int s = 0; s < 64; s++) bits[s] = count[s] >= int'(cfg_threshold[s]);
          sets.push_back(bits);
        end
        open = 1;
        marker_time = t.corrected;
        for (int s = 0; s < 64; s++) count[s] = 0;
      end else if (open && t.corrected - marker_time < longint'(cfg_window)) begin
        int site = map_site(t.link, 0, t.pixel);
        longint delta = t.corrected - marker_time;
        int bin = (delta >>> cfg_bin_shift) > 31 ? 31 : int'(delta >>> cfg_bin_shift);
        if (count[site] < 15) count[site]++;
        if (site == TIE_SITE) hist[bin]++;
      end
    end
    if (open) begin
      logic [63:0] bits;
      for (int s = 0; s < 64; s++) bits[s] = count[s] >= int'(cfg_threshold[s]);
      sets.push_back(bits);
    end
  endfunction

  function automatic tag_c tie_tag(int x, bit marker, int pixel, longint corrected, tag_c own);
    tag_c t = make_tag(x, -1, marker, pixel, corrected, marker ? KIND_MARKER : KIND_IN);
    t.own_marker = own;
    send_queue[x].push_back(t);
    return t;
  endfunction

  task automatic test_ties();
    int          kinds [$];
    tag_c        runs [2][$];
    tag_c        listed [2][$];
    tag_c        order [$];
    tag_c        naive [$];
    logic [63:0] expected [$];
    logic [63:0] naive_sets [$];
    longint      hist [32];
    longint      naive_hist [32];
    tag_c        last_marker [2];
    int          offset [2];
    int          first_set;
    int          pointer;
    longint      start;
    real         rate;
    real         start_ns;
    real         end_ns;

    // One offset per link, a fixed lag above its least offset
    offset[0] = rand_range(1000, 4000);
    offset[1] = rand_range(-4000, -1000);
    write_settings();
    for (int x = 0; x < 2; x++) begin
      reg_write(x == 0 ? REG_MIN_OFFSET_A : REG_MIN_OFFSET_B, 32'(offset[x] - TIE_LAG_LSB));
      map_write(x, 0, MARKER_PIXEL, map_word(63, offset[x], 1));
      for (int k = 0; k < 8; k++) map_write(x, 0, 64 + k, map_word(16 * x + k, offset[x], 1));
      for (int k = 0; k < 6; k++) map_write(x, 0, 72 + k, map_word(16 * x + 8 + k, offset[x], 1));
    end
    map_write(1, 0, 80, map_word(TIE_SITE, offset[1], 1));
    map_write(1, 0, 81, map_word(TIE_SITE, offset[1], 1));
    for (int s = 0; s < 64; s++) cfg_threshold[s] = 4'(rand_range(1, 4));
    cfg_threshold[TIE_SITE] = 4'd2;
    write_thresholds();
    hist_clear();
    first_set = decision_sets.size();

    // Marker, even, even, photon, even, even, marker, ...
    for (int r = 0; r < TIE_RUNS; r++)
      kinds.push_back(r % 3 != 2 ? RUN_EVEN : (r % 6 == 2 ? RUN_PHOTON : RUN_MARKER));
    kinds[TIE_RUNS - 1] = RUN_EVEN;

    // Both links open with a marker at the same time
    start = now_lsb() + 60000;
    for (int x = 0; x < 2; x++) begin
      last_marker[x] = tie_tag(x, 1, MARKER_PIXEL, start, null);
      listed[x].push_back(last_marker[x]);
    end
    foreach (kinds[r]) begin
      longint t = start + longint'(r + 1) * TIE_RUN_LSB;
      for (int x = 0; x < 2; x++) runs[x].delete();
      case (kinds[r])
        RUN_MARKER: begin
          runs[0].push_back(tie_tag(0, 0, 64, t, last_marker[0]));
          last_marker[0] = tie_tag(0, 1, MARKER_PIXEL, t + 1, null);
          runs[0].push_back(last_marker[0]);
          for (int k = 0; k < 6; k++) runs[0].push_back(tie_tag(0, 0, 72 + k, t + 2, last_marker[0]));
          last_marker[1] = tie_tag(1, 1, MARKER_PIXEL, t, null);
          runs[1].push_back(last_marker[1]);
          for (int k = 0; k < 4; k++) runs[1].push_back(tie_tag(1, 0, 64 + k, t, last_marker[1]));
          for (int k = 0; k < 2; k++) runs[1].push_back(tie_tag(1, 0, 80 + k, t + 1, last_marker[1]));
          runs[1].push_back(tie_tag(1, 0, 72, t + 2, last_marker[1]));
        end
        RUN_PHOTON: begin
          for (int k = 0; k < 5; k++) runs[0].push_back(tie_tag(0, 0, 64 + k, t, last_marker[0]));
          last_marker[0] = tie_tag(0, 1, MARKER_PIXEL, t + 1, null);
          runs[0].push_back(last_marker[0]);
          for (int k = 0; k < 2; k++) runs[0].push_back(tie_tag(0, 0, 72 + k, t + 2, last_marker[0]));
          last_marker[1] = tie_tag(1, 1, MARKER_PIXEL, t, null);
          runs[1].push_back(last_marker[1]);
          for (int k = 0; k < 2; k++) runs[1].push_back(tie_tag(1, 0, 80 + k, t + 1, last_marker[1]));
          for (int k = 0; k < 5; k++) runs[1].push_back(tie_tag(1, 0, 72 + k, t + 2, last_marker[1]));
        end
        default: begin
          for (int k = 0; k < 8; k++) runs[0].push_back(tie_tag(0, 0, 64 + k, t, last_marker[0]));
          last_marker[1] = tie_tag(1, 1, MARKER_PIXEL, t, null);
          runs[1].push_back(last_marker[1]);
          for (int k = 0; k < 7; k++) runs[1].push_back(tie_tag(1, 0, 64 + k, t, last_marker[1]));
        end
      endcase

      // The tie outcome of a run must not depend on the pointer it starts with
      if (kinds[r] != RUN_EVEN) begin
        tag_c from_a [$];
        tag_c from_b [$];
        int   unused;
        int   ahead_a = 0;
        int   ahead_b = 0;
        tie_merge(runs[0], runs[1], 0, 1, from_a, unused);
        tie_merge(runs[0], runs[1], 1, 1, from_b, unused);
        foreach (from_a[i]) begin
          if (from_a[i].marker && from_a[i].link == 0) break;
          if (!from_a[i].marker && from_a[i].pixel >= 80) ahead_a++;
        end
        foreach (from_b[i]) begin
          if (from_b[i].marker && from_b[i].link == 0) break;
          if (!from_b[i].marker && from_b[i].pixel >= 80) ahead_b++;
        end
        if (ahead_a != ahead_b || ahead_a != (kinds[r] == RUN_PHOTON ? 1 : 0))
          bench_error($sformatf("tie run %0d: model gives %0d and %0d tie photons ahead of the marker", r, ahead_a, ahead_b));
      end
      for (int x = 0; x < 2; x++) foreach (runs[x][i]) listed[x].push_back(runs[x][i]);
    end

    // Reference order, and the order a pointer that moves only on ties gives
    tie_merge(listed[0], listed[1], 0, 1, order, pointer);
    tie_sorter(order, expected, hist);
    tie_merge(listed[0], listed[1], 0, 0, naive, pointer);
    tie_sorter(naive, naive_sets, naive_hist);
    if (naive_hist == hist) bench_error("the tie pattern does not tell the pointer rules apart");
    $display("ties: %0d tags per link, %0d shots, tie site bins 0 and 31 expected %0d and %0d",
             listed[0].size(), expected.size(), hist[0], hist[31]);

    // Both links at full rate through the stretch
    #(2500.0);
    merged_rate(8000.0, rate, start_ns, end_ns);
    $display("FIGURE tie_throughput_mtag_s %.3f", rate);
    quiet(4000.0);
    for (int x = 0; x < 2; x++)
      if (link_rate[x] < 49.5)
        bench_error($sformatf("ties: link %0d merged at %.3f Mtag/s, expected 50", x, link_rate[x]));

    // Decision sets and tie site histogram against the reference order
    if (decision_sets.size() - first_set != expected.size())
      bench_error($sformatf("ties: %0d decision sets, expected %0d", decision_sets.size() - first_set, expected.size()));
    for (int i = 0; i < expected.size() && first_set + i < decision_sets.size(); i++)
      if (decision_sets[first_set + i].bits != expected[i])
        bench_error($sformatf("ties: shot %0d decisions %016h, expected %016h (tie site %0d, expected %0d)", i,
                              decision_sets[first_set + i].bits, expected[i],
                              decision_sets[first_set + i].bits[TIE_SITE], expected[i][TIE_SITE]));
    for (int bin = 0; bin < 32; bin++) begin
      logic [31:0] value;
      reg_read(REG_HIST + 16'(TIE_SITE * 32 + bin), value);
      check_range("ties", $sformatf("hist[%0d][%0d]", TIE_SITE, bin), longint'(value), hist[bin], hist[bin]);
    end
    set_checked = decision_sets.size();
    checkpoint("ties");
  endtask
