// Checks at quiet points, over SPI

  // The model's larger functions run in this one process, so that each is
  // compiled once rather than at every call.
  localparam int MODEL_WINDOWS = 0;
  localparam int MODEL_MATCH = 1;
  localparam int MODEL_COUNTS = 2;
  localparam int MODEL_HIST = 3;
  localparam int MODEL_HIST_BOUNDS = 4;

  bit     model_request = 0;
  int     model_command;
  string  model_label;
  int     model_first;
  int     model_second;
  real    model_time;
  longint model_result [8];

  task automatic model_call(int command, string label, int first, int second, real time_ns);
    while (model_request) wait (!model_request);
    model_command = command;
    model_label = label;
    model_first = first;
    model_second = second;
    model_time = time_ns;
    model_request = 1;
    wait (!model_request);
  endtask

  initial begin
    forever begin
      wait (model_request);
      case (model_command)
        MODEL_WINDOWS: apply_windows();
        MODEL_MATCH: model_result[0] = longint'(match_sets(model_label, model_first != 0, 1));
        MODEL_COUNTS: expected_counts(model_first, model_result[0], model_result[1], model_result[2], model_result[3],
                                      model_result[4], model_result[5], model_result[6], model_result[7]);
        MODEL_HIST: expected_hist(model_first);
        MODEL_HIST_BOUNDS: hist_bounds(model_first, model_second, model_time, model_result[0], model_result[1]);
        default: ;
      endcase
      model_request = 0;
    end
  end

  localparam string COUNTER_NAME [4] = '{"RECEIVED", "MERGED", "LOST", "REJECTED"};

  task automatic check_range(string label, string name, longint value, longint low, longint high);
    if (value < low || value > high)
      bench_error($sformatf("%s: %s is %0d, expected %0d..%0d", label, name, value, low, high));
  endtask

  task automatic check_counters(string label);
    check_link_counters(label);
    check_shot_counters(label);
  endtask

  task automatic check_link_counters(string label);
    for (int x = 0; x < 2; x++) begin
      logic [31:0] value [4];
      longint      low [4];
      longint      high [4];
      string       link = x == 0 ? "A" : "B";
      model_call(MODEL_COUNTS, "", x, 0, 0.0);
      low[0] = model_result[0];
      high[0] = model_result[1];
      low[1] = model_result[2];
      high[1] = model_result[3];
      low[3] = model_result[4];
      high[3] = model_result[5];
      low[2] = model_result[6];
      high[2] = model_result[7];
      for (int c = 0; c < 4; c++) begin
        reg_read((x == 0 ? REG_COUNTERS_A : REG_COUNTERS_B) + 16'(c), value[c]);
        check_range(label, {COUNTER_NAME[c], "_", link}, longint'(value[c]), low[c], high[c]);
      end
      if (value[2] != value[0] - value[1] - value[3])
        bench_error($sformatf("%s: LOST_%s %0d is not RECEIVED %0d - MERGED %0d - REJECTED %0d",
                              label, link, value[2], value[0], value[1], value[3]));
      $display("%s: link %s received %0d merged %0d lost %0d rejected %0d", label, link,
               value[0], value[1], value[2], value[3]);
    end
  endtask

  task automatic check_shot_counters(string label);
    logic [31:0] shots_read;
    logic [31:0] dropped;
    longint      sets = 0;
    foreach (set_times[i])
      if (set_times[i] > epoch_start_ns) sets++;
    reg_read(REG_SHOTS, shots_read);
    reg_read(REG_DECISIONS_DROPPED, dropped);
    $display("%s: SHOTS %0d, %0d decision sets seen, DECISIONS_DROPPED %0d", label, shots_read, sets, dropped);
    check_range(label, "SHOTS", longint'(shots_read), epoch_fuzzy ? sets - 1 : sets, epoch_fuzzy ? sets + 1 : sets);
    check_range(label, "DECISIONS_DROPPED", longint'(dropped), 0, 0);
  endtask

  // Quiet point: every tag sent has left the chip and every shot has closed
  task automatic checkpoint(string label);
    model_call(MODEL_WINDOWS, "", 0, 0, 0.0);
    check_counters(label);
    model_call(MODEL_MATCH, label, 0, 0, 0.0);
    shot_checked = shots.size();
    set_checked = decision_sets.size();
  endtask

  task automatic quiet(real settle_ns);
    traffic_stop();
    #(settle_ns);
  endtask

  task automatic check_hist_site(int site, string label);
    model_call(MODEL_HIST, "", site, 0, 0.0);
    for (int bin = 0; bin < 32; bin++) begin
      longint      low = hist_low[bin];
      longint      high = hist_high[bin];
      logic [31:0] value;
      reg_read(REG_HIST + 16'(site * 32 + bin), value);
      check_range(label, $sformatf("hist[%0d][%0d]", site, bin), longint'(value), low, high);
    end
  endtask

  task automatic hist_clear();
    logic [31:0] status;
    reg_write(REG_CONTROL, 32'(cfg_marker_link) | 32'({cfg_link_reset, 4'b0000}) | CONTROL_HIST_CLEAR);

    // Open loop: one read once the 1024-cycle sweep must have ended
    if (open_loop != 0) begin
      #(1100.0 * core_period_ns);
      reg_read(REG_STATUS, status);
      if (status[STATUS_CLEAR_BUSY]) bench_error("CLEAR_BUSY still set 1100 core cycles after HIST_CLEAR");
    end else begin
      do begin
        reg_read(REG_STATUS, status);
      end while (status[STATUS_CLEAR_BUSY]);
    end
    hist_epoch_ns = $realtime;
  endtask

  task automatic counters_clear();
    reg_write(REG_CONTROL, 32'(cfg_marker_link) | 32'({cfg_link_reset, 4'b0000}) | CONTROL_COUNTERS_CLEAR);
    #(200.0);
    new_epoch($realtime, 0);
  endtask

  function automatic logic [31:0] control_word();
    return 32'(cfg_marker_link) | 32'({cfg_link_reset, 4'b0000});
  endfunction

  // Registers and map words read back as the model holds them
  task automatic check_config(string label, int map_samples);
    expect_reg(REG_CONTROL, 32'h0000_003F, control_word(), label);
    expect_reg(REG_WINDOW, 32'h00FF_FFFF, 32'(cfg_window), label);
    expect_reg(REG_BIN_SHIFT, 32'h0000_001F, 32'(cfg_bin_shift), label);
    expect_reg(REG_LATENCY_BOUND, 32'h0000_FFFF, 32'(cfg_latency_bound), label);
    expect_reg(REG_MIN_OFFSET_A, 32'h0001_FFFF, 32'(cfg_min_offset[0]), label);
    expect_reg(REG_MIN_OFFSET_B, 32'h0001_FFFF, 32'(cfg_min_offset[1]), label);
    expect_reg(REG_SWAP_DELAY, 32'h00FF_FFFF, 32'(cfg_swap_delay), label);
    for (int k = 0; k < 8; k++) begin
      logic [31:0] word;
      for (int j = 0; j < 8; j++) word[4 * j +: 4] = cfg_threshold[8 * k + j];
      expect_reg(REG_THRESHOLD + 16'(k), 32'hFFFF_FFFF, word, label);
    end
    for (int i = 0; i < map_samples; i++) begin
      int x = rand_range(0, 1);
      int address;
      do address = rand_range(0, 255); while (!map_written[x][address]);
      expect_reg((x == 0 ? REG_MAP_A : REG_MAP_B) + 16'(address), 32'hFFFF_FFFF, map_model[x][address], label);
    end
  endtask

  task automatic check_defaults(string label);
    expect_reg(REG_CONTROL, 32'h0000_003F, 32'h0, label);
    expect_reg(REG_WINDOW, 32'h00FF_FFFF, 32'd50000, label);
    expect_reg(REG_BIN_SHIFT, 32'h0000_001F, 32'd10, label);
    expect_reg(REG_LATENCY_BOUND, 32'h0000_FFFF, 32'd100, label);
    expect_reg(REG_MIN_OFFSET_A, 32'h0001_FFFF, 32'h0, label);
    expect_reg(REG_MIN_OFFSET_B, 32'h0001_FFFF, 32'h0, label);
    expect_reg(REG_SWAP_DELAY, 32'h00FF_FFFF, 32'd300000, label);
    for (int k = 0; k < 8; k++) expect_reg(REG_THRESHOLD + 16'(k), 32'hFFFF_FFFF, 32'h1111_1111, label);
  endtask

  // Map set-up. Random photon pixels 0..43 use sites 0..47, pixels 44..47
  // are disabled, signature pixels 112..119 light sites 56..63 and pixel
  // 127 carries the markers.
  localparam int MAP_SHARED = 0;
  localparam int MAP_SPLIT = 1;
  localparam int MAP_PAGES = 2;

  int offset_pixel_min [2];

  function automatic logic [31:0] map_word(int site, int offset, bit enable);
    return {8'(rand32()), enable, 17'(offset), 6'(site)};
  endfunction

  task automatic map_write(int x, int page, int pixel, logic [31:0] word);
    reg_write((x == 0 ? REG_MAP_A : REG_MAP_B) + 16'(page * 128 + pixel), word);
  endtask

  function automatic int random_site(int style, int x, int page);
    case (style)
      MAP_SPLIT: return rand_range(24 * x, 24 * x + 23);
      MAP_PAGES: return rand_range(24 * x + 12 * page, 24 * x + 12 * page + 11);
      default: return rand_range(0, 47);
    endcase
  endfunction

  // The host writes every setting, defaults included
  task automatic write_settings();
    reg_write(REG_WINDOW, 32'(cfg_window));
    reg_write(REG_BIN_SHIFT, 32'(cfg_bin_shift));
    reg_write(REG_LATENCY_BOUND, 32'(cfg_latency_bound));
    reg_write(REG_SWAP_DELAY, 32'(cfg_swap_delay));
  endtask

  task automatic load_maps(int style, int offset_low, int offset_high);
    write_settings();
    for (int x = 0; x < 2; x++) begin
      int lowest = 1 << 20;
      photon_pool[x].delete();
      disabled_pool[x].delete();
      for (int pixel = 0; pixel < 128; pixel++) begin
        int  offset;
        bit  used = pixel < 48 || (pixel >= SIGNATURE_PIXEL && pixel < SIGNATURE_PIXEL + 8) || pixel == MARKER_PIXEL;
        bit  enable = pixel < 44 || pixel >= 48;
        if (!used) continue;
        offset = rand_range(offset_low, offset_high);
        if (pixel == MARKER_PIXEL) enable = rand32() % 2;
        for (int page = 0; page < (style == MAP_PAGES ? 2 : 1); page++) begin
          int site;
          if (pixel >= SIGNATURE_PIXEL && pixel < SIGNATURE_PIXEL + 8) site = 56 + pixel - SIGNATURE_PIXEL;
          else if (pixel == MARKER_PIXEL) site = rand_range(0, 63);
          else site = random_site(style, x, page);
          map_write(x, page, pixel, map_word(site, offset, enable));
        end
        if (pixel < 44) photon_pool[x].push_back(pixel);
        else if (pixel < 48) disabled_pool[x].push_back(pixel);
        if (offset < lowest) begin
          lowest = offset;
          offset_pixel_min[x] = pixel;
        end
      end
      reg_write(x == 0 ? REG_MIN_OFFSET_A : REG_MIN_OFFSET_B, 32'(lowest));
    end
  endtask

  // Give a pixel its own site and offset, outside the random pool
  task automatic special_pixel(int x, int pixel, int site, int offset, int pages);
    for (int page = 0; page < pages; page++)
      map_write(x, page, pixel, map_word(site, offset, 1));
    foreach (photon_pool[x][i])
      if (photon_pool[x][i] == pixel) begin
        photon_pool[x].delete(i);
        break;
      end
    if (offset < cfg_min_offset[x])
      reg_write(x == 0 ? REG_MIN_OFFSET_A : REG_MIN_OFFSET_B, 32'(offset));
  endtask

  task automatic write_thresholds();
    for (int k = 0; k < 8; k++) begin
      logic [31:0] word;
      for (int j = 0; j < 8; j++) word[4 * j +: 4] = cfg_threshold[8 * k + j];
      reg_write(REG_THRESHOLD + 16'(k), word);
    end
  endtask

  // Sites 0..47 random 1..3; 52 always bright, 53 needs 15 photons
  function automatic void random_thresholds();
    for (int s = 0; s < 48; s++) cfg_threshold[s] = 4'(rand_range(1, 3));
    for (int s = 48; s < 56; s++) cfg_threshold[s] = 4'(rand_range(1, 3));
    cfg_threshold[52] = 4'd0;
    cfg_threshold[53] = 4'd15;
    for (int s = 56; s < 64; s++) cfg_threshold[s] = 4'd1;
  endfunction

  task automatic read_counter(int x, int index, output logic [31:0] value);
    reg_read((x == 0 ? REG_COUNTERS_A : REG_COUNTERS_B) + 16'(index), value);
  endtask
