// Replay of a recorded bench run on pontedera_chip, in plain Verilog for Icarus
`timescale 1ns/1ps

module replay_tb;

  reg         core_clk = 0, core_rst_n = 1;
  reg         link_a_clk = 0, link_a_frame = 0, link_b_clk = 0, link_b_frame = 0;
  reg  [15:0] link_a_data = 0, link_b_data = 0;
  reg         spi_sclk = 0, spi_cs_n = 1, spi_mosi = 0, test_mode = 0, scan_en = 0;
  reg  [3:0]  scan_in = 0;
  wire        dec_clk, dec_valid, spi_miso;
  wire [7:0]  dec_data;
  wire [3:0]  scan_out;

  pontedera_chip dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .link_a_clk(link_a_clk), .link_a_frame(link_a_frame), .link_a_data(link_a_data),
    .link_b_clk(link_b_clk), .link_b_frame(link_b_frame), .link_b_data(link_b_data),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in),
    .dec_clk(dec_clk), .dec_valid(dec_valid), .dec_data(dec_data), .spi_miso(spi_miso), .scan_out(scan_out)
  );

  // Expected samples, in the order of the record
  // The link clocks are asynchronous to core_clk, so with real delays a
  // synchroniser can resolve a cycle away from the record, and a decision set
  // can leave a cycle early or late. Decision sets are therefore compared by
  // content and order, each within two dec_clk cycles of its recorded place.
  // SPI samples are compared one by one.
  reg [8:0]  dec_expected [0:4194303];
  reg        miso_expected [0:4194303];
  reg [63:0] set_expected [0:524287];
  integer    set_start [0:524287];
  integer    dec_count = 0, miso_count = 0, dec_seen = 0, miso_seen = 0;
  integer    set_count = 0, set_seen = 0, set_words = 0, set_first = 0, set_shift = 0, set_shift_max = 0;
  integer    dec_misses = 0, miso_misses = 0;
  reg [63:0] set_bits;
  reg        released = 0;

  always @(posedge core_rst_n) released = 1;

  task dec_miss(input [8*64-1:0] text);
    begin
      dec_misses = dec_misses + 1;
      if (dec_misses <= 10)
        $display("MISMATCH %.3f ns: decision sample %0d: %0s", $realtime, dec_seen, text);
    end
  endtask

  always @(posedge dec_clk) begin
    if (released && set_seen < set_count) begin
      if (dec_valid === 1'b1) begin
        if (set_words == 0) set_first = dec_seen;
        set_bits[set_words * 8 +: 8] = dec_data;
        set_words = set_words + 1;
        if (set_words == 8) begin
          set_shift = set_first - set_start[set_seen];
          if (set_shift < 0) set_shift = -set_shift;
          if (set_shift > set_shift_max) set_shift_max = set_shift;
          if (set_bits !== set_expected[set_seen])
            $display("MISMATCH %.3f ns: decision set %0d is %h, recorded %h", $realtime, set_seen, set_bits,
                     set_expected[set_seen]);
          if (set_bits !== set_expected[set_seen]) dec_misses = dec_misses + 1;
          else if (set_shift > 2) dec_miss("decision set more than two cycles from its recorded place");
          set_seen = set_seen + 1;
          set_words = 0;
        end
      end else if (dec_valid !== 1'b0) begin
        dec_miss("dec_valid unknown");
      end else if (set_words != 0) begin
        dec_miss("dec_valid fell inside a set");
        set_words = 0;
      end
    end
    dec_seen = dec_seen + 1;
  end

  always @(posedge spi_sclk) begin
    if (miso_seen < miso_count && released && miso_expected[miso_seen] !== spi_miso) begin
      miso_misses = miso_misses + 1;
      if (miso_misses <= 10)
        $display("MISMATCH %.3f ns: spi_miso sample %0d is %b, recorded %b", $realtime, miso_seen, spi_miso,
                 miso_expected[miso_seen]);
    end
    miso_seen = miso_seen + 1;
  end

  integer    file, status, limit_us, stopped;

  // The chip's outputs, at every change, for the bench's judgement of the replay
  // (+outputs=FILE): time in ps, then dec_clk, dec_valid, dec_data, spi_miso and
  // scan_out as 0, 1, x or z
  integer    outputs_file = 0;
  reg [8*256-1:0] outputs_path;
  wire [14:0] chip_outputs = {dec_clk, dec_valid, dec_data, spi_miso, scan_out};

  initial if ($value$plusargs("outputs=%s", outputs_path)) outputs_file = $fopen(outputs_path, "w");
  reg [63:0] outputs_stamp;
  always @(chip_outputs)
    if (outputs_file != 0) begin
      outputs_stamp = $realtime * 1000.0;
      $fwrite(outputs_file, "O %0d %b\n", outputs_stamp, chip_outputs);
    end

  // An unknown level where the bench samples fails the replay, since the bench's
  // judgement reads it as a 0
  integer    unknown = 0;
  always @(posedge dec_clk)
    if (released && (^{dec_valid, dec_data} === 1'bx) && (dec_valid !== 1'b0)) begin
      unknown = unknown + 1;
      if (unknown <= 10) $display("UNKNOWN %.3f ns: dec_valid %b dec_data %b", $realtime, dec_valid, dec_data);
    end
  always @(posedge spi_sclk)
    if (released && spi_cs_n === 1'b0 && spi_miso !== 1'b0 && spi_miso !== 1'b1) begin
      unknown = unknown + 1;
      if (unknown <= 10) $display("UNKNOWN %.3f ns: spi_miso %b", $realtime, spi_miso);
    end

  // Progress, every 50 us of simulated time
  initial forever begin
    #50000;
    $display("PROGRESS %.0f us, decision sets %0d, spi_miso samples %0d", $realtime / 1000.0, set_seen, miso_seen);
  end
  reg [7:0]  kind;
  reg [63:0] stamp;
  reg [63:0] value;
  reg [63:0] last_stamp;
  reg [8:0]  sample;
  reg [8*256-1:0] path;

  initial begin
    if (!$value$plusargs("record=%s", path)) begin
      $display("ERROR no +record file");
      $finish;
    end
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 0;

    // First pass: the expected samples
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %0s", path);
      $finish;
    end
    while (!$feof(file)) begin
      status = $fscanf(file, "%c %d %h\n", kind, stamp, value);
      if (status == 3 && kind == "D") begin
        dec_expected[dec_count] = value[8:0];
        dec_count = dec_count + 1;
      end else if (status == 3 && kind == "M") begin
        miso_expected[miso_count] = value[0];
        miso_count = miso_count + 1;
      end
    end
    $fclose(file);
    for (status = 0; status < dec_count; status = status + 1)
      if (dec_expected[status][8] === 1'b1) begin
        if (set_words == 0) set_first = status;
        set_bits[set_words * 8 +: 8] = dec_expected[status][7:0];
        set_words = set_words + 1;
        if (set_words == 8) begin
          set_expected[set_count] = set_bits;
          set_start[set_count] = set_first;
          set_count = set_count + 1;
          set_words = 0;
        end
      end else begin
        set_words = 0;
      end
    set_words = 0;

    // Second pass: the inputs, at their recorded times
    file = $fopen(path, "r");
    last_stamp = 0;
    stopped = 0;
    while (!$feof(file) && !stopped) begin
      status = $fscanf(file, "%c %d %h\n", kind, stamp, value);
      if (status == 3 && kind == "I") begin
        if (limit_us != 0 && stamp > limit_us * 1000000) begin
          $display("REPLAY stopped at the limit of %0d us", limit_us);
          stopped = 1;
        end else begin
          if (stamp > last_stamp) #((stamp - last_stamp) / 1000.0);
          last_stamp = stamp;
          {core_clk, core_rst_n, link_a_clk, link_a_frame, link_a_data, link_b_clk, link_b_frame, link_b_data,
           spi_sclk, spi_cs_n, spi_mosi, test_mode, scan_en, scan_in} = value[46:0];
        end
      end
    end
    finish_run;
  end

  task finish_run;
    begin
      #100;
      if (outputs_file != 0) $fclose(outputs_file);
      $display("REPLAY unknown samples %0d", unknown);
      $display("REPLAY %.3f ns: decision sets %0d of %0d recorded, %0d mismatched, largest shift %0d cycles; spi_miso samples %0d of %0d, %0d mismatched",
               $realtime, set_seen, set_count, dec_misses, set_shift_max, miso_seen, miso_count, miso_misses);
      $finish;
    end
  endtask

endmodule
