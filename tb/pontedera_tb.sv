// Pontedera-TTP top-level testbench, driven and checked at the chip pins only
module pontedera_tb;

  // Link pins to the merge, in core cycles (specification, Latency). The
  // decision latency figure is the pin-to-pin time less this entry latency.
  localparam int ENTRY_LATENCY_CYCLES = 16;

  localparam logic [31:0] CHIP_ID = 32'h5054_5450;
  localparam real    SPI_PERIOD_NS = 40.0;
  localparam real    SHOT_PERIOD_NS = 1000.0;
  localparam longint SHOT_PERIOD_LSB = 100000;
  localparam real    LOOKAHEAD_NS = 1500.0;
  localparam int     MARKER_PIXEL = 127;
  localparam int     SIGNATURE_PIXEL = 112;
  localparam int     DENSE_PIXEL = 48;

  // Restart probes use a pixel and a site that no other tag of that run uses
  localparam int     PROBE_PIXEL = 120;
  localparam int     PROBE_SITE = 55;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_WINDOW = 16'h0003;
  localparam logic [15:0] REG_BIN_SHIFT = 16'h0004;
  localparam logic [15:0] REG_LATENCY_BOUND = 16'h0005;
  localparam logic [15:0] REG_MIN_OFFSET_A = 16'h0006;
  localparam logic [15:0] REG_MIN_OFFSET_B = 16'h0007;
  localparam logic [15:0] REG_SWAP_DELAY = 16'h0008;
  localparam logic [15:0] REG_THRESHOLD = 16'h0010;
  localparam logic [15:0] REG_COUNTERS_A = 16'h0020;
  localparam logic [15:0] REG_COUNTERS_B = 16'h0028;
  localparam logic [15:0] REG_SHOTS = 16'h0030;
  localparam logic [15:0] REG_DECISIONS_DROPPED = 16'h0031;
  localparam logic [15:0] REG_MAP_A = 16'h1000;
  localparam logic [15:0] REG_MAP_B = 16'h1100;
  localparam logic [15:0] REG_HIST = 16'h2000;

  localparam int CONTROL_SWAP_ARM = 2;
  localparam int CONTROL_HIST_CLEAR = 4;
  localparam int CONTROL_COUNTERS_CLEAR = 8;
  localparam int STATUS_SWAP_PENDING = 4;
  localparam int STATUS_CLEAR_BUSY = 7;

  // Pins
  logic        core_clk = 0;
  logic        core_rst_n = 1;
  logic        link_clk [2];
  logic        link_frame [2];
  logic [15:0] link_data [2];
  logic        spi_sclk = 0;
  logic        spi_cs_n = 1;
  logic        spi_mosi = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [3:0]  scan_in = 4'h0;
  wire         dec_clk;
  wire         dec_valid;
  wire [7:0]   dec_data;
  wire         spi_miso;
  wire [3:0]   scan_out;

  pontedera_chip dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .link_a_clk   (link_clk[0]),
    .link_a_frame (link_frame[0]),
    .link_a_data  (link_data[0]),
    .link_b_clk   (link_clk[1]),
    .link_b_frame (link_frame[1]),
    .link_b_data  (link_data[1]),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .dec_clk      (dec_clk),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .spi_miso     (spi_miso),
    .scan_out     (scan_out)
  );

  // Run control
  string  test_name;
  int     seed;
  real    core_period_ns;
  real    watchdog_ns;
  int     error_count;
  longint unsigned random_state;

  // With +open_loop=1 the stimulus never waits on the chip's answers, so that a
  // run recorded on one netlist can be replayed on another (the SDF check)
  int     open_loop = 0;

  function automatic void bench_error(string text);
    if (error_count >= 30) return;
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
    if (error_count >= 30) begin
      $display("BENCH FAIL (%0d errors, stopped)", error_count);
      $finish;
    end
  endfunction

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic real rand_real(real low, real high);
    return low + (high - low) * (real'(rand32()) / 4294967296.0);
  endfunction

  `include "pontedera_tb_model.svh"

  // Clocks
  real link_half_ns [2];
  real link_slip_ns [2];
  bit  link_run [2];
  bit  restart_pending [2];
  real first_edge_ns [2];

  initial begin
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  for (genvar x = 0; x < 2; x++) begin : g_link
    initial begin
      link_clk[x] = 0;
      link_frame[x] = 0;
      link_data[x] = 16'h0000;
      #(rand_real(0.1, 2.0 * link_half_ns[x]));
      forever begin
        if (!link_run[x]) wait (link_run[x]);
        #(link_half_ns[x]);

        // A slip stretches one half period, which sets a new phase
        if (link_slip_ns[x] > 0.0) begin
          #(link_slip_ns[x]);
          link_slip_ns[x] = 0.0;
        end
        if (link_run[x]) begin
          link_clk[x] = ~link_clk[x];
          if (link_clk[x] && restart_pending[x]) begin
            restart_pending[x] = 0;
            first_edge_ns[x] = $realtime;
          end
        end
      end
    end

    always @(posedge link_clk[x]) link_edge(x);
  end

  // In test mode the link domains run on core_clk, so the front ends follow it
  bit link_follow_core = 0;

  always @(core_clk)
    if (link_follow_core) begin
      link_clk[0] = core_clk;
      link_clk[1] = core_clk;
    end

  // Link transmitters
  localparam int BEAT_IDLE = 0;
  localparam int BEAT_FIRST = 1;
  localparam int BEAT_SECOND = 2;

  int   pin_beat [2];
  tag_c pin_tag [2];
  tag_c first_tag [2];
  int   first_count [2];
  int   edges_since_release [2];
  real  last_edge_ns [2];
  bit   last_edge_completed [2];
  tag_c send_queue [2][$];
  bit   frontend_on [2];
  real  frontend_on_ns [2];

  // Probe tags after a restart (restart run with +probe=1)
  bit     probe_active [2];
  bit     probe_resume [2];
  int     probe_count [2];
  longint probe_floor [2];
  real    resume_ns [2];
  longint last_sent_raw [2];

  function automatic logic [31:0] tag_word(tag_c t);
    return {t.pixel[6:0], t.marker, t.raw[23:0]};
  endfunction

  function automatic void drive_beat(int x, int beat, tag_c t);
    pin_beat[x] = beat;
    pin_tag[x] = t;
    if (beat == BEAT_FIRST && t != null) last_sent_raw[x] = t.raw;
    case (beat)
      BEAT_FIRST: begin
        link_frame[x] = 1;
        link_data[x] = tag_word(t)[31:16];
      end
      BEAT_SECOND: begin
        link_frame[x] = 0;
        link_data[x] = tag_word(t)[15:0];
      end
      default: begin
        link_frame[x] = 0;
        link_data[x] = rand32();
      end
    endcase
  endfunction

  function automatic tag_c next_due_tag(int x, real now);
    while (send_queue[x].size() > 0) begin
      tag_c t = send_queue[x][0];
      if (real'(t.raw - ts_base) / 100.0 < frontend_on_ns[x]) begin
        void'(send_queue[x].pop_front());
        continue;
      end

      // After probe tags the traffic resumes at the next marker that keeps
      // the raw order, so no photon is judged against a probe marker
      if (probe_resume[x] && (t.raw < probe_floor[x] || !t.marker)) begin
        void'(send_queue[x].pop_front());
        continue;
      end
      if (t.due_ns <= now) begin
        if (probe_resume[x]) begin
          probe_resume[x] = 0;
          resume_ns[x] = now;
        end
        return send_queue[x].pop_front();
      end
      return null;
    end
    return null;
  endfunction

  // A tag counts as received once its second beat is captured while the
  // link domain is surely out of chip reset. The first four edges after a
  // release are left open because the reset synchroniser's depth is the
  // design's choice.
  function automatic void complete_tag(int x, tag_c t, real now, int count);
    t.capture_ns = now;
    if (count == 0 || !core_rst_n)
      t.received = 0;
    else if (count <= 4)
      t.received = 1;
    else
      t.received = 2;
    t.epoch = epoch;
    if (t.received != 0) capture_log[x].push_back(t);
  endfunction

  task automatic link_edge(int x);
    real  now = $realtime;
    int   beat;
    tag_c next;
    if (!core_rst_n) edges_since_release[x] = 0;
    else edges_since_release[x]++;
    last_edge_ns[x] = now;
    last_edge_completed[x] = 0;

    // Capture
    case (pin_beat[x])
      BEAT_FIRST: begin
        first_tag[x] = pin_tag[x];
        first_count[x] = core_rst_n ? edges_since_release[x] : 0;
      end
      BEAT_SECOND: begin
        if (pin_tag[x] != null && first_tag[x] == pin_tag[x]) begin
          complete_tag(x, pin_tag[x], now, first_count[x]);
          last_edge_completed[x] = pin_tag[x].received != 0;
        end
        first_tag[x] = null;
      end
      default: first_tag[x] = null;
    endcase

    // Launch the next beat
    if (pin_beat[x] == BEAT_FIRST) begin
      beat = BEAT_SECOND;
      next = pin_tag[x];
    end else begin
      next = probe_active[x] ? probe_next(x, now) : next_due_tag(x, now);
      beat = next != null ? BEAT_FIRST : BEAT_IDLE;
    end
    #(rand_real(0.5, 5.0));
    drive_beat(x, beat, next);
  endtask

  // Stop a link clock where it stands; the front end powers down with it
  task automatic stop_link(int x, output real stop_ns, output bit staged);
    link_run[x] = 0;
    #(link_half_ns[x] + 0.01);
    stop_ns = last_edge_ns[x];
    staged = last_edge_completed[x];
    frontend_on[x] = 0;
    send_queue[x].delete();
    first_tag[x] = null;
    #(100.0);
    drive_beat(x, BEAT_IDLE, null);
  endtask

  // With ready set, the front end has tags waiting and puts a first beat on
  // the pins before the first edge.
  task automatic restart_link(int x, bit ready);
    tag_c t;
    frontend_on_ns[x] = ready ? $realtime - frontend_latency_ns[x] - 100.0 : $realtime;
    frontend_on[x] = 1;
    if (ready) begin
      t = next_due_tag(x, $realtime);
      if (t != null) drive_beat(x, BEAT_FIRST, t);
    end
    restart_pending[x] = 1;
    link_run[x] = 1;
  endtask

  // Traffic generator
  localparam int MODE_OFF = 0;
  localparam int MODE_FULL = 1;
  localparam int MODE_SPARSE = 2;
  localparam int MODE_TRICKLE = 3;
  localparam int MODE_LIGHT = 4;
  localparam int MODE_STALE = 5;

  longint ts_base;
  bit     generator_on;
  int     next_period;
  int     traffic_mode [2];
  real    frontend_latency_ns [2];
  real    frontend_jitter_ns [2];
  int     light_photons [2];
  int     photons_out [2];
  int     photons_off [2];
  longint marker_shift [2];
  int     photon_pool [2][$];
  int     disabled_pool [2][$];
  bit     site_unchecked [64];

  // Extras of single tests
  int     tail_pixel = -1;
  int     past_marker_pixel = -1;
  int     tie_pixel = -1;
  int     trickle_pixel = -1;
  int     burst_period = -1;
  int     burst_pixels [$];

  // Photons per link and site for chosen shots, on pixel DENSE_PIXEL + site
  class dense_plan_c;
    int count [2][64];
  endclass

  dense_plan_c dense_plan [int];

  // Each tag leaves the front end its latency after its timestamp, plus up to
  // the jitter, drawn per tag
  function automatic real frontend_delay_ns(int x);
    if (frontend_jitter_ns[x] > 0.0) return frontend_latency_ns[x] + rand_real(0.0, frontend_jitter_ns[x]);
    return frontend_latency_ns[x];
  endfunction

  function automatic tag_c make_tag(int x, int period, bit marker, int pixel, longint corrected, int kind);
    tag_c t = new;
    t.link = x;
    t.period = period;
    t.marker = marker;
    t.pixel = pixel;
    t.kind = kind;
    t.corrected = corrected;
    t.raw = corrected - longint'(map_offset(x, 0, pixel));
    t.due_ns = real'(t.raw - ts_base) / 100.0 + frontend_delay_ns(x);
    t.epoch = -1;
    all_tags.push_back(t);
    return t;
  endfunction

  function automatic void place_tag(tag_c t, longint corrected);
    t.corrected = corrected;
    t.raw = corrected - longint'(map_offset(t.link, 0, t.pixel));
    t.due_ns = real'(t.raw - ts_base) / 100.0 + frontend_delay_ns(t.link);
  endfunction

  function automatic longint in_window(int x, longint m, int low, int high);
    longint t = m + longint'(rand_range(low, high));
    return (t & ~longint'(1)) | longint'(x);
  endfunction

  function automatic void generate_period(int s);
    shot_c  sh = new;
    longint m = ts_base + longint'(s) * SHOT_PERIOD_LSB;
    sh.index = s;
    sh.nominal_ns = real'(s) * SHOT_PERIOD_NS;
    sh.marker_link = cfg_marker_link;
    sh.window = cfg_window;
    sh.bin_shift = cfg_bin_shift;
    sh.threshold = cfg_threshold;
    for (int x = 0; x < 2; x++) begin
      tag_c list [$];
      tag_c spread [$];
      tag_c marker = null;
      int   budget;
      int   edge_low = 500;
      int   edge_high = cfg_window - 500;
      sh.markers[x] = null;
      if (traffic_mode[x] == MODE_OFF) continue;

      // A link whose marker comes late keeps its photons inside its own window
      if (marker_shift[x] > 0) edge_low += int'(marker_shift[x]);

      case (traffic_mode[x])
        MODE_FULL, MODE_LIGHT, MODE_STALE: begin
          budget = traffic_mode[x] == MODE_FULL ? 49 : light_photons[x];

          // Marker, signature photons for the shot number, then extras
          marker = make_tag(x, s, 1, MARKER_PIXEL, m + marker_shift[x], traffic_mode[x] == MODE_STALE ? KIND_LATE : KIND_MARKER);
          list.push_back(marker);
          for (int j = 0; j < 8; j++)
            if (((s % 256) >> j) & 1) begin
              spread.push_back(make_tag(x, s, 0, SIGNATURE_PIXEL + j, 0, KIND_IN));
              budget--;
            end
          if (dense_plan.exists(s))
            for (int site = 0; site < 64; site++)
              for (int j = 0; j < dense_plan[s].count[x][site]; j++) begin
                spread.push_back(make_tag(x, s, 0, DENSE_PIXEL + site, 0, KIND_IN));
                budget--;
              end
          if (x == 0 && tail_pixel >= 0) begin
            int tails = rand_range(2, 4);
            for (int j = 0; j < tails; j++)
              list.push_back(make_tag(x, s, 0, tail_pixel, in_window(x, m, cfg_window - 13000, cfg_window - 1000), KIND_IN));
            budget -= tails;
          end
          if (x == 0 && past_marker_pixel >= 0 && s % 2 == 0) begin
            list.push_back(make_tag(x, s, 0, past_marker_pixel, m + 2000, KIND_IN));
            budget--;
          end
          if (x == 1 && tie_pixel >= 0)
            for (int j = 0; j < 4; j++) begin
              list.push_back(make_tag(x, s, 0, tie_pixel + j, m, KIND_IN));
              budget--;
            end
          if (x == 1 && s == burst_period) begin
            longint start = m + 5000;
            foreach (burst_pixels[j]) begin
              tag_c b = make_tag(x, s, 0, burst_pixels[j], 0, KIND_IN);
              b.raw = start + longint'(rand_range(0, 500));
              b.corrected = b.raw + longint'(map_offset(x, 0, burst_pixels[j]));
              b.due_ns = real'(b.raw - ts_base) / 100.0 + frontend_delay_ns(x);
              b.maybe_lost = 1;
              if (b.corrected - m >= longint'(cfg_window)) b.kind = KIND_OUT;
              list.push_back(b);
            end
            budget -= burst_pixels.size();
          end
          for (int j = 0; j < photons_out[x]; j++)
            list.push_back(make_tag(x, s, 0, photon_pool[x][rand_range(0, photon_pool[x].size() - 1)],
                                    in_window(x, m, cfg_window + 500, int'(SHOT_PERIOD_LSB) - 9000), KIND_OUT));
          for (int j = 0; j < photons_off[x]; j++)
            spread.push_back(make_tag(x, s, 0, disabled_pool[x][rand_range(0, disabled_pool[x].size() - 1)], 0, KIND_OFF));
          budget -= photons_out[x] + photons_off[x];
          for (int j = 0; j < budget; j++)
            spread.push_back(make_tag(x, s, 0, photon_pool[x][rand_range(0, photon_pool[x].size() - 1)], 0, KIND_IN));

          // Random photons go on a jittered grid, one per slot in random order.
          // Uniform times can crowd more tags into one offset spread than the
          // least legal REORDER_DEPTH holds, and the buffer would then force
          // its head out and make the other link's tags late.
          if (spread.size() > 0) begin
            int step = (edge_high - edge_low) / spread.size();
            int slots [$];
            for (int k = 0; k < spread.size(); k++) slots.push_back(k);
            foreach (spread[i]) begin
              int     pick = rand_range(0, slots.size() - 1);
              longint t = m + longint'(edge_low + slots[pick] * step + rand_range(0, step / 4));
              slots.delete(pick);
              place_tag(spread[i], (t & ~longint'(1)) | longint'(x));
              list.push_back(spread[i]);
            end
          end
        end
        MODE_SPARSE: begin
          marker = make_tag(x, s, 1, MARKER_PIXEL, m + marker_shift[x], KIND_MARKER);
          list.push_back(marker);
          for (int j = 1; j < 5; j++) begin
            longint t = m + longint'(j) * 20000 + longint'(x);
            list.push_back(make_tag(x, s, 0, photon_pool[x][rand_range(0, photon_pool[x].size() - 1)], t,
                                    t - m < longint'(cfg_window) ? KIND_IN : KIND_OUT));
          end
        end
        MODE_TRICKLE: begin
          if (s % 20 == 0) begin
            marker = make_tag(x, s, 1, MARKER_PIXEL, m + marker_shift[x], KIND_MARKER);
            list.push_back(marker);
            list.push_back(make_tag(x, s, 0, trickle_pixel, m + 20001, KIND_IN));
          end
        end
        default: ;
      endcase

      // Stale front end: every tag is sent three microseconds late
      if (traffic_mode[x] == MODE_STALE)
        foreach (list[i]) begin
          list[i].kind = KIND_LATE;
          list[i].due_ns = list[i].due_ns + 3000.0;
        end

      // Raw order on the link
      for (int i = 1; i < list.size(); i++)
        for (int j = i; j > 0 && list[j].raw < list[j - 1].raw; j--) begin
          tag_c swap = list[j];
          list[j] = list[j - 1];
          list[j - 1] = swap;
        end

      sh.markers[x] = marker;
      foreach (list[i]) begin
        if (!list[i].marker) list[i].own_marker = marker;
        if (list[i].kind == KIND_IN && !site_unchecked[map_site(x, 0, list[i].pixel)]) sh.photons.push_back(list[i]);
        send_queue[x].push_back(list[i]);
      end
    end
    shots.push_back(sh);
  endfunction

  initial begin
    generator_on = 0;
    next_period = 0;
    forever begin
      real next_ns;
      wait (generator_on);
      next_ns = real'(next_period) * SHOT_PERIOD_NS - LOOKAHEAD_NS;
      if ($realtime >= next_ns) begin
        generate_period(next_period);
        next_period++;
      end else begin
        #(next_ns - $realtime);
      end
    end
  end

  // Links are inactive after a chip reset until their first tag. While one
  // link is inactive the merge holds the other link's tags LATENCY_BOUND
  // cycles behind that link's reference time, so the first tags of the slower
  // link can be late only when the latencies differ by more than that.
  bit links_inactive = 1;

  // The same rule leaves a link about LATENCY_BOUND cycles behind its own
  // traffic at the merge after the other link was inactive, and at full load
  // that backlog stays, so a later hold can flush tags captured that much
  // earlier
  function automatic real backlog_ns();
    return real'(cfg_latency_bound) * core_period_ns;
  endfunction

  task automatic traffic_start();
    int  first = int'($realtime / SHOT_PERIOD_NS) + 2;
    real skew = frontend_latency_ns[0] > frontend_latency_ns[1] ? frontend_latency_ns[0] - frontend_latency_ns[1]
                                                                 : frontend_latency_ns[1] - frontend_latency_ns[0];
    if (next_period < first) next_period = first;
    if (links_inactive && skew > backlog_ns()) begin
      add_loss_window(2, $realtime, real'(next_period) * SHOT_PERIOD_NS + skew + 3000.0);
      add_shot_window($realtime, real'(next_period) * SHOT_PERIOD_NS + skew + 3000.0);
    end
    links_inactive = 0;
    generator_on = 1;
  endtask

  // Stop generating and let the queued tags go out
  task automatic traffic_stop();
    generator_on = 0;
    wait (send_queue[0].size() == 0 && send_queue[1].size() == 0);
  endtask

  // SPI host, mode 0
  real spi_skew_ns = -1.0;
  real spi_gap_ns = -1.0;
  bit  spi_align = 0;
  real spi_align_ns = 3.0;
  real spi_edge24_ns;
  real spi_last_edge_ns;
  bit  spi_busy = 0;

  // A frame can wait before one rising edge until the bench releases it, so
  // that a write takes effect at a time of the bench's choosing. SCLK's low
  // time has no upper limit.
  int  spi_hold_edge = 0;
  bit  spi_hold_release = 0;

  bit          spi_request = 0;
  bit          request_read;
  logic [15:0] request_addr;
  logic [31:0] request_data;
  int          request_cut;
  logic [31:0] answer_data;

  // One process drives every frame, so the frame code exists once
  task automatic spi_frame(input bit is_read, input logic [15:0] addr, input logic [31:0] write_data,
                           output logic [31:0] read_data, input int cut_after);
    while (spi_busy) wait (!spi_busy);
    spi_busy = 1;
    request_read = is_read;
    request_addr = addr;
    request_data = write_data;
    request_cut = cut_after;
    spi_request = 1;
    wait (!spi_request);
    read_data = answer_data;
    spi_busy = 0;
  endtask

  initial begin
    forever begin
      int          edges;
      logic [63:0] stream;
      real         skew;
      real         gap;
      wait (spi_request);
      edges = request_read ? 64 : 56;
      skew = spi_skew_ns >= 0.0 ? spi_skew_ns : rand_real(0.0, 16.0);
      gap = spi_gap_ns >= 0.0 ? spi_gap_ns : rand_real(40.0, 80.0);
      stream = request_read ? {1'b1, 7'(rand32()), request_addr, 8'(rand32()), rand32()}
                            : {1'b0, 7'(rand32()), request_addr, request_data, 8'h00};
      answer_data = 32'h0;
      if (spi_align) begin
        @(posedge core_clk);
        #(spi_align_ns);
      end
      #(skew);
      spi_cs_n = 0;
      spi_mosi = stream[63];
      #(SPI_PERIOD_NS / 2.0 - skew);
      for (int e = 1; e <= edges; e++) begin
        if (e == spi_hold_edge) wait (spi_hold_release);
        spi_sclk = 1;
        if (e == 24) spi_edge24_ns = $realtime;
        spi_last_edge_ns = $realtime;
        if (request_read && e >= 33)
          answer_data[64 - e] = spi_miso;
        else if (spi_miso !== 1'b0)
          bench_error($sformatf("spi_miso is %b at rising edge %0d outside the data phase", spi_miso, e));
        #(SPI_PERIOD_NS / 2.0);
        spi_sclk = 0;
        if (e == edges || e == request_cut) break;
        #(skew);
        spi_mosi = stream[63 - e];
        #(SPI_PERIOD_NS / 2.0 - skew);
      end
      #(skew);
      spi_cs_n = 1;
      spi_mosi = 0;
      #(gap);
      spi_request = 0;
    end
  end

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    spi_frame(1, addr, 32'h0, data, 0);
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    spi_frame(0, addr, data, unused, 0);
    model_write(addr, data);
  endtask

  function automatic void model_write(logic [15:0] addr, logic [31:0] data);
    if (addr == REG_CONTROL) begin
      cfg_marker_link = int'(data[0]);
      cfg_link_reset = data[5:4];
    end else if (addr == REG_WINDOW) cfg_window = int'(data[23:0]);
    else if (addr == REG_BIN_SHIFT) cfg_bin_shift = int'(data[4:0]);
    else if (addr == REG_LATENCY_BOUND) cfg_latency_bound = int'(data[15:0]);
    else if (addr == REG_MIN_OFFSET_A) cfg_min_offset[0] = int'(signed'({{15{data[16]}}, data[16:0]}));
    else if (addr == REG_MIN_OFFSET_B) cfg_min_offset[1] = int'(signed'({{15{data[16]}}, data[16:0]}));
    else if (addr == REG_SWAP_DELAY) cfg_swap_delay = int'(data[23:0]);
    else if (addr >= REG_THRESHOLD && addr < REG_THRESHOLD + 8)
      for (int j = 0; j < 8; j++) cfg_threshold[(addr - REG_THRESHOLD) * 8 + j] = data[4 * j +: 4];
    else if (addr >= REG_MAP_A && addr < REG_MAP_A + 16'h200) begin
      map_model[(addr - REG_MAP_A) / 256][(addr - REG_MAP_A) % 256] = data;
      map_written[(addr - REG_MAP_A) / 256][(addr - REG_MAP_A) % 256] = 1;
    end
  endfunction

  task automatic expect_reg(logic [15:0] addr, logic [31:0] mask, logic [31:0] expected, string label);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) != (expected & mask))
      bench_error($sformatf("%s: register %04h reads %08h, expected %08h (mask %08h)", label, addr, value, expected, mask));
  endtask

  // Decision receiver, sampling as the controller does on dec_clk rising
  logic [63:0] receive_bits;
  int          receive_words;
  real         receive_start_ns;
  real         valid_rise_ns;
  real         valid_rises [$];
  bit          receive_enable = 1;
  bit          receive_hold = 0;
  real         set_times [$];
  real         set_rises [$];
  logic [63:0] set_bits [$];

  // Sets kept aside while the receiver is disabled, for a probe guard
  decision_set_c held_sets [$];

  // Nothing is judged before the power-up reset has acted, since the
  // decision registers start in any state.
  bit          reset_seen = 0;

  always @(negedge core_rst_n) reset_seen = 1;

  always @(posedge dec_clk) begin
    if (!core_rst_n || !reset_seen) begin
      receive_words = 0;
    end else if (dec_valid === 1'b1) begin
      if (receive_words == 0) receive_start_ns = $realtime;
      receive_bits[receive_words * 8 +: 8] = dec_data;
      receive_words++;
      if (receive_words == 8) begin
        decision_set_c ds;
        ds = new;
        ds.start_ns = receive_start_ns;
        ds.bits = receive_bits;
        ds.tolerant = in_shot_window(receive_start_ns);
        set_times.push_back(receive_start_ns);
        set_rises.push_back(valid_rise_ns);
        set_bits.push_back(receive_bits);
        if (receive_enable) decision_sets.push_back(ds);
        else if (receive_hold) held_sets.push_back(ds);
        receive_words = 0;
      end
    end else begin
      if (receive_words != 0)
        bench_error($sformatf("dec_valid fell after %0d words", receive_words));
      receive_words = 0;
    end
  end

  always @(posedge dec_valid) begin
    valid_rise_ns = $realtime;
    valid_rises.push_back($realtime);
  end

  // Chip reset
  real chip_reset_ns;
  real chip_release_ns;

  function automatic real min_reset_ns();
    real longest = core_period_ns;
    if (2.0 * link_half_ns[0] > longest) longest = 2.0 * link_half_ns[0];
    if (2.0 * link_half_ns[1] > longest) longest = 2.0 * link_half_ns[1];
    return 4.0 * longest + 0.5;
  endfunction

  task automatic chip_reset(real hold_ns, bit in_traffic);
    chip_reset_ns = $realtime;
    core_rst_n = 0;
    #(hold_ns);
    core_rst_n = 1;
    chip_release_ns = $realtime;
    new_epoch(chip_reset_ns, in_traffic);
    config_defaults();
    links_inactive = !in_traffic;
    if (in_traffic) begin
      add_loss_window(2, chip_reset_ns - 3000.0, chip_release_ns + 3000.0);
      add_shot_window(chip_reset_ns - 3000.0, chip_release_ns + 5000.0);
    end
  endtask

  function automatic void new_epoch(real start_ns, bit fuzzy);
    epoch++;
    epoch_start_ns = start_ns;
    epoch_fuzzy = fuzzy;
  endfunction

  `include "pontedera_tb_checks.svh"
  `include "pontedera_tb_tests.svh"
  `include "pontedera_tb_order.svh"
  `include "pontedera_tb_limits.svh"
  `include "pontedera_tb_loss.svh"

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 10.0;
    void'($value$plusargs("open_loop=%d", open_loop));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'hD1B5_4A32_D192_ED03;
    if (random_state == 0) random_state = 1;
    for (int i = 0; i < 4; i++) void'(rand32());
    ts_base = longint'(rand32() % 32'h0100_0000) + 64'h1_0000_0000;

    // Link clocks run a little fast of nominal, each at its own rate
    for (int x = 0; x < 2; x++) begin
      link_half_ns[x] = core_period_ns * (1.0 - real'(rand_range(50, 300)) * 1.0e-6) / 2.0;
      link_slip_ns[x] = 0.0;
      link_run[x] = 1;
      frontend_on[x] = 1;
      frontend_on_ns[x] = 0.0;
      pin_beat[x] = BEAT_IDLE;
      frontend_latency_ns[x] = 300.0;
      frontend_jitter_ns[x] = 0.0;
      marker_shift[x] = 0;
      traffic_mode[x] = MODE_OFF;
    end
    config_defaults();
    epoch = 0;
    hist_epoch_ns = 1.0e30;

    $display("test %s seed %0d core period %.3f ns, link periods %.4f and %.4f ns",
             test_name, seed, core_period_ns, 2.0 * link_half_ns[0], 2.0 * link_half_ns[1]);

    // Power-up reset, then the first access on the first cycle after it.
    // The pin starts high for a few clock periods so that each reset
    // synchroniser's output rises first. Asynchronous resets then see a falling
    // edge, which an event-driven simulator needs and silicon does not.
    #(4.0 * core_period_ns + 1.0);
    core_rst_n = 0;
    #(5.0 * core_period_ns + 0.3);
    core_rst_n = 1;
    chip_release_ns = $realtime;
    new_epoch($realtime, 0);
    spi_skew_ns = 16.0;
    expect_reg(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "first access after power-up reset");
    spi_skew_ns = -1.0;

    case (test_name)
      "workload":     test_workload();
      "restart":      test_restart();
      "resets":       test_resets();
      "reset_spi":    test_reset_spi();
      "reset_link":   test_reset_link();
      "sparse":       test_sparse();
      "hist_map":     test_hist_map();
      "burst":        test_burst();
      "swap":         test_swap();
      "marker_b":     test_marker_b();
      "test_mode":    test_test_mode();
      "ties":         test_ties();
      "reorder":      test_reorder();
      "saturate":     test_saturate();
      "merge_wait":   test_merge_wait();
      "spi_limits":   test_spi_limits();
      "hold_edge":    test_hold_edge();
      "spread":       test_spread();
      "swap_idle":    test_swap_idle();
      "lag":          test_lag();
      "backlog":      test_backlog();
      default:        bench_error($sformatf("unknown test %s", test_name));
    endcase

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  end

  // Watchdog
  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 4.0e6;
    #(watchdog_ns);
    $display("ERROR %0.1f ns: watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
