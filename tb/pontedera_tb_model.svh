// Reference model of what Pontedera-TTP shows at its pins

  // Tag kinds, as the generator intends them
  localparam int KIND_MARKER = 0;
  localparam int KIND_IN     = 1;   // photon inside its shot window
  localparam int KIND_OUT    = 2;   // photon outside every window, rejected
  localparam int KIND_OFF    = 3;   // photon of a disabled pixel, rejected
  localparam int KIND_LATE   = 4;   // photon or marker older than the merge frontier

  // Possible fates of one tag
  localparam int FATE_MERGED   = 1;
  localparam int FATE_REJECTED = 2;
  localparam int FATE_LOST     = 4;
  localparam int FATE_UNSEEN   = 8;

  class tag_c;
    int     link;
    int     period;
    bit     marker;
    int     pixel;
    int     kind;
    longint raw;          // absolute time, 10 ps per LSB
    longint corrected;
    real    due_ns;
    int     received;     // 0 never, 1 maybe, 2 certainly
    real    capture_ns;   // second beat at the pins
    bit     maybe_lost;
    bit     lost;
    int     epoch;
    tag_c   own_marker;
  endclass

  class shot_c;
    int       index;
    real      nominal_ns;
    int       marker_link;
    int       window;
    int       bin_shift;
    bit [3:0] threshold [64];
    tag_c     markers [2];
    tag_c     photons [$];
    bit       uncertain;
    int       presence;   // 0 absent, 1 maybe, 2 certain
    int       count_min [64];
    int       count_max [64];
    logic [63:0] expect_value;
    logic [63:0] expect_known;
    bit          matched;
    logic [63:0] received_bits;
  endclass

  class decision_set_c;
    real         start_ns;
    logic [63:0] bits;
    bit          tolerant;
  endclass

  // Model state
  logic [31:0] map_model [2][256];
  bit          map_written [2][256];
  int          cfg_marker_link;
  int          cfg_window;
  int          cfg_bin_shift;
  int          cfg_latency_bound;
  int          cfg_min_offset [2];
  int          cfg_swap_delay;
  bit [3:0]    cfg_threshold [64];
  bit [1:0]    cfg_link_reset;
  bit          swap_valid;
  longint      swap_raw;
  bit          swap_page;

  tag_c          all_tags [$];
  tag_c          capture_log [2][$];
  shot_c         shots [$];
  decision_set_c decision_sets [$];
  int            shot_checked;
  int            set_checked;
  int            epoch;
  real           epoch_start_ns;
  bit            epoch_fuzzy;
  real           hist_epoch_ns;

  // Loss windows (link 2 means both) and shot windows
  real loss_from [$];
  real loss_to [$];
  int  loss_link [$];
  real shot_from [$];
  real shot_to [$];

  function automatic void config_defaults();
    cfg_marker_link = 0;
    cfg_window = 50000;
    cfg_bin_shift = 10;
    cfg_latency_bound = 100;
    cfg_min_offset[0] = 0;
    cfg_min_offset[1] = 0;
    cfg_swap_delay = 300000;
    for (int s = 0; s < 64; s++) cfg_threshold[s] = 4'd1;
    cfg_link_reset = 2'b00;
    swap_valid = 0;
    swap_page = 1;
  endfunction

  function automatic int map_offset(int link, int page, int pixel);
    logic [16:0] field;
    field = map_model[link][page * 128 + pixel][22:6];
    return int'(signed'({{15{field[16]}}, field}));
  endfunction

  function automatic int map_site(int link, int page, int pixel);
    return int'(map_model[link][page * 128 + pixel][5:0]);
  endfunction

  function automatic bit map_enable(int link, int page, int pixel);
    return map_model[link][page * 128 + pixel][23];
  endfunction

  function automatic int tag_site(tag_c t);
    int page;
    page = (swap_valid && t.raw >= swap_raw) ? int'(swap_page) : int'(!swap_page);
    return map_site(t.link, page, t.pixel);
  endfunction

  function automatic void add_loss_window(int link, real from_ns, real to_ns);
    loss_link.push_back(link);
    loss_from.push_back(from_ns);
    loss_to.push_back(to_ns);
  endfunction

  function automatic void add_shot_window(real from_ns, real to_ns);
    shot_from.push_back(from_ns);
    shot_to.push_back(to_ns);
  endfunction

  function automatic bit in_shot_window(real t);
    foreach (shot_from[i])
      if (t >= shot_from[i] && t <= shot_to[i]) return 1;
    return 0;
  endfunction

  function automatic void apply_windows();
    foreach (all_tags[i]) begin
      tag_c t = all_tags[i];
      if (t.received == 0) continue;
      foreach (loss_from[w])
        if ((loss_link[w] == 2 || loss_link[w] == t.link) &&
            t.capture_ns >= loss_from[w] && t.capture_ns <= loss_to[w])
          t.maybe_lost = 1;
    end
  endfunction

  // Fates a tag can have, given what is known about it and its own-link marker
  function automatic int tag_fate(tag_c t);
    int fate;
    if (t.received == 0) return FATE_UNSEEN;
    case (t.kind)
      KIND_MARKER: fate = FATE_MERGED;
      KIND_IN: begin
        tag_c m = t.own_marker;
        if (m == null || m.received == 0 || m.lost)
          fate = FATE_REJECTED;
        else if (m.received == 2 && !m.maybe_lost)
          fate = FATE_MERGED;
        else
          fate = FATE_MERGED | FATE_REJECTED;
      end
      KIND_LATE: fate = FATE_LOST;
      default: fate = FATE_REJECTED;
    endcase
    if (t.lost)
      fate = FATE_LOST;
    else if (t.maybe_lost)
      fate = fate | FATE_LOST;
    if (t.received == 1)
      fate = fate | FATE_UNSEEN;
    return fate;
  endfunction

  function automatic void evaluate_shot(shot_c sh);
    tag_c m = sh.markers[sh.marker_link];
    if (m == null || m.received == 0 || m.lost)
      sh.presence = 0;
    else if (m.received == 2 && !m.maybe_lost && !sh.uncertain)
      sh.presence = 2;
    else
      sh.presence = 1;
    for (int s = 0; s < 64; s++) begin
      sh.count_min[s] = 0;
      sh.count_max[s] = 0;
    end
    foreach (sh.photons[i]) begin
      tag_c p = sh.photons[i];
      int fate = tag_fate(p);
      int site = tag_site(p);
      if (fate == FATE_MERGED) begin
        sh.count_min[site]++;
        sh.count_max[site]++;
      end else if ((fate & FATE_MERGED) != 0) begin
        sh.count_max[site]++;
      end
    end
    for (int s = 0; s < 64; s++) begin
      if (sh.uncertain || site_unchecked[s]) begin
        sh.expect_known[s] = 0;
        sh.expect_value[s] = 0;
      end else if (sh.count_min[s] >= int'(sh.threshold[s])) begin
        sh.expect_known[s] = 1;
        sh.expect_value[s] = 1;
      end else if (sh.count_max[s] < int'(sh.threshold[s])) begin
        sh.expect_known[s] = 1;
        sh.expect_value[s] = 0;
      end else begin
        sh.expect_known[s] = 0;
        sh.expect_value[s] = 0;
      end
    end
  endfunction

  // A signature site can only be bright in a shot that may have counted one
  // of its photons, so an uncertain shot still rejects a later shot's set.
  function automatic bit signature_matches(shot_c sh, logic [63:0] bits);
    for (int s = 56; s < 64; s++) begin
      if (sh.expect_known[s] && sh.expect_value[s] != bits[s]) return 0;
      if (bits[s] && sh.count_max[s] < int'(sh.threshold[s])) return 0;
    end
    return 1;
  endfunction

  // Pair received decision sets with model shots, in order, by the signature
  // sites 56..63. Returns the number of mismatches; reports them unless quiet.
  function automatic int match_sets(string label, bit quiet, bit final_check);
    int faults = 0;
    int next_shot = shot_checked;
    for (int i = shot_checked; i < shots.size(); i++) begin
      shot_c sh = shots[i];
      if (sh.markers[sh.marker_link] != null) begin
        tag_c m = sh.markers[sh.marker_link];
        if (m.received != 0 && in_shot_window(m.capture_ns)) sh.uncertain = 1;
      end
      if (in_shot_window(sh.nominal_ns)) sh.uncertain = 1;
      evaluate_shot(sh);
    end
    for (int r = set_checked; r < decision_sets.size(); r++) begin
      decision_set_c ds = decision_sets[r];
      bit found = 0;
      while (next_shot < shots.size()) begin
        shot_c sh = shots[next_shot];
        if (sh.presence != 0 && signature_matches(sh, ds.bits)) begin
          found = 1;
          break;
        end
        if (sh.presence == 2) begin
          faults++;
          if (!quiet)
            bench_error($sformatf("%s: no decision set for shot %0d (marker at %.1f ns); next set at %.1f ns has signature %02h",
                                  label, sh.index, sh.markers[sh.marker_link].capture_ns, ds.start_ns, ds.bits[63:56]));
        end
        next_shot++;
      end
      if (!found) begin
        if (!ds.tolerant) begin
          faults++;
          if (!quiet)
            bench_error($sformatf("%s: decision set at %.1f ns (signature %02h) matches no shot",
                                  label, ds.start_ns, ds.bits[63:56]));
        end
        continue;
      end
      begin
        shot_c sh = shots[next_shot];
        logic [63:0] wrong = (ds.bits ^ sh.expect_value) & sh.expect_known;
        sh.matched = 1;
        sh.received_bits = ds.bits;
        if (wrong != 0) begin
          faults++;
          if (!quiet)
            for (int s = 0; s < 64; s++)
              if (wrong[s])
                bench_error($sformatf("%s: shot %0d set at %.1f ns site %0d is %0d, expected %0d (count %0d..%0d, threshold %0d)",
                                      label, sh.index, ds.start_ns, s, ds.bits[s], sh.expect_value[s],
                                      sh.count_min[s], sh.count_max[s], sh.threshold[s]));
        end
        next_shot++;
      end
    end
    if (final_check)
      for (int i = next_shot; i < shots.size(); i++)
        if (shots[i].presence == 2) begin
          faults++;
          if (!quiet)
            bench_error($sformatf("%s: shot %0d produced no decision set", label, shots[i].index));
        end
    return faults;
  endfunction

  // Range of each counter over the tags of the current epoch
  function automatic void expected_counts(int link, output longint received_min, output longint received_max,
                                          output longint merged_min, output longint merged_max,
                                          output longint rejected_min, output longint rejected_max,
                                          output longint lost_min, output longint lost_max);
    received_min = 0;
    received_max = 0;
    merged_min = 0;
    merged_max = 0;
    rejected_min = 0;
    rejected_max = 0;
    lost_min = 0;
    lost_max = 0;
    foreach (all_tags[i]) begin
      tag_c t = all_tags[i];
      int fate;
      if (t.link != link || t.received == 0 || t.epoch != epoch) continue;
      fate = tag_fate(t);
      if (t.received == 2) received_min++;
      received_max++;
      if (fate == FATE_MERGED) merged_min++;
      if ((fate & FATE_MERGED) != 0) merged_max++;
      if (fate == FATE_REJECTED) rejected_min++;
      if ((fate & FATE_REJECTED) != 0) rejected_max++;
      if (fate == FATE_LOST) lost_min++;
      if ((fate & FATE_LOST) != 0) lost_max++;
    end
  endfunction

  // Histogram range of every bin of one site over shots since the last clear
  longint hist_low [32];
  longint hist_high [32];

  function automatic void expected_hist(int site);
    for (int bin = 0; bin < 32; bin++) begin
      hist_low[bin] = 0;
      hist_high[bin] = 0;
    end
    for (int i = 0; i < shots.size(); i++) begin
      shot_c sh = shots[i];
      tag_c m = sh.markers[sh.marker_link];
      if (m == null || m.received == 0 || m.capture_ns < hist_epoch_ns) continue;
      evaluate_shot(sh);
      if (sh.presence == 0) continue;
      foreach (sh.photons[j]) begin
        tag_c   p = sh.photons[j];
        int     fate;
        int     shift;
        longint delta;
        int     bin;
        if (tag_site(p) != site) continue;
        fate = tag_fate(p);
        if ((fate & FATE_MERGED) == 0) continue;
        shift = sh.bin_shift > 19 ? 19 : sh.bin_shift;
        delta = p.corrected - m.corrected;
        bin = (delta >>> shift) > 31 ? 31 : int'(delta >>> shift);
        if (fate == FATE_MERGED && sh.presence == 2 && !sh.uncertain) hist_low[bin]++;
        hist_high[bin]++;
      end
    end
  endfunction

  // Histogram read bounds while traffic runs
  function automatic void hist_bounds(int site, int bin, real request_ns, output longint low, output longint high);
    low = 0;
    high = 0;
    foreach (shots[i]) begin
      shot_c sh = shots[i];
      tag_c  m = sh.markers[sh.marker_link];
      if (m == null || m.received == 0 || m.capture_ns < hist_epoch_ns) continue;
      if (m.capture_ns > request_ns + 500.0) continue;
      evaluate_shot(sh);
      foreach (sh.photons[j]) begin
        tag_c   p = sh.photons[j];
        longint delta = p.corrected - m.corrected;
        int     shift = sh.bin_shift > 19 ? 19 : sh.bin_shift;
        int     photon_bin = (delta >>> shift) > 31 ? 31 : int'(delta >>> shift);
        int     fate = tag_fate(p);
        if (tag_site(p) != site || photon_bin != bin || (fate & FATE_MERGED) == 0) continue;
        if (fate == FATE_MERGED && sh.presence == 2 && m.capture_ns < request_ns - 4000.0) low++;
        high++;
      end
    end
  endfunction

