// Pontedera-TTP core: two link paths, merge, sorter, accumulator and SPI registers
module pontedera_core #(
    parameter int REORDER_DEPTH = 11
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        link_a_clk,
    input  logic        link_a_frame,
    input  logic [15:0] link_a_data,
    input  logic        link_b_clk,
    input  logic        link_b_frame,
    input  logic [15:0] link_b_data,
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic        dec_clk,
    output logic        dec_valid,
    output logic [7:0]  dec_data,
    output logic        spi_miso,
    output logic [3:0]  scan_out
);

    // Core reset

    logic core_rst_n_sync;

    reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .test_rst_n (core_rst_n),
        .rst_n_out  (core_rst_n_sync)
    );

    // Forwarded decision clock
    // The inversion puts the controller's sampling edge half a period after launch.
    // The layout adds the rest of the delay that centres the data window.

    decision_clock u_decision_clock (
        .clk     (core_clk),
        .dec_clk (dec_clk)
    );

    // Scan chains are stitched in the layout

    assign scan_out = 4'b0000;

    // Configuration

    logic         marker_link;
    logic [23:0]  window_length;
    logic [4:0]   bin_shift;
    logic [15:0]  latency_bound;
    logic [16:0]  min_offset_a;
    logic [16:0]  min_offset_b;
    logic [23:0]  swap_delay;
    logic [255:0] thresholds;
    logic         link_a_reset;
    logic         link_b_reset;
    logic         swap_arm;
    logic         hist_clear;
    logic         counters_clear;
    logic         swap_armed;
    logic [23:0]  swap_time;
    logic         swap_time_valid;

    // Link A: clock, resets and receiver

    logic        link_a_clk_int;
    logic        link_a_rst_n;
    logic        link_a_hold_n;
    logic        link_a_hold_core;
    logic        link_a_frame_clear;
    logic        link_a_released;
    logic        link_a_fifo_flush;
    logic        link_a_wr_en;
    logic [8:0]  link_a_wr_addr;
    logic [31:0] link_a_wr_data;
    logic [9:0]  link_a_wr_ptr_gray;
    logic [9:0]  link_a_rd_ptr_gray;
    logic [7:0]  link_a_received_gray;
    logic [7:0]  link_a_dropped_gray;
    logic        link_a_activity;

    clock_mux u_link_a_clock_mux (
        .func_clk (link_a_clk),
        .test_clk (core_clk),
        .select   (test_mode),
        .clk_out  (link_a_clk_int)
    );

    reset_sync u_link_a_reset_sync (
        .clk        (link_a_clk_int),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .test_rst_n (core_rst_n),
        .rst_n_out  (link_a_rst_n)
    );

    link_receiver u_link_a_receiver (
        .link_clk      (link_a_clk_int),
        .link_rst_n    (link_a_rst_n),
        .test_mode     (test_mode),
        .frame         (link_a_frame),
        .data          (link_a_data),
        .hold_n        (link_a_hold_n),
        .frame_clear   (link_a_frame_clear),
        .link_released (link_a_released),
        .wr_en         (link_a_wr_en),
        .wr_addr       (link_a_wr_addr),
        .wr_data       (link_a_wr_data),
        .wr_ptr_gray   (link_a_wr_ptr_gray),
        .rd_ptr_gray   (link_a_rd_ptr_gray),
        .received_gray (link_a_received_gray),
        .dropped_gray  (link_a_dropped_gray),
        .activity      (link_a_activity)
    );

    // Link A: FIFO, corrector and reorder buffer

    logic [9:0]  fifo_a_count;
    logic        fifo_a_valid;
    logic        fifo_a_ready;
    logic [31:0] fifo_a_data;
    logic        tag_a_valid;
    logic        tag_a_ready;
    logic [23:0] tag_a_raw;
    logic [23:0] tag_a_time;
    logic [5:0]  tag_a_site;
    logic        tag_a_marker;
    logic        rejected_map_inc_a;
    logic [2:0]  corrector_a_count;
    logic        map_req_a;
    logic        map_write_a;
    logic [7:0]  map_addr_a;
    logic [31:0] map_wdata_a;
    logic        map_ack_a;
    logic [31:0] map_rdata_a;
    logic        marker_seen_a;
    logic [23:0] marker_raw_a;
    logic        page_a;
    logic        switched_a;
    logic        head_valid_a;
    logic [23:0] head_time_a;
    logic [5:0]  head_site_a;
    logic        head_marker_a;
    logic        head_forced_a;
    logic        head_pop_a;
    logic [23:0] horizon_a;
    logic [23:0] reference_time_a;
    logic        active_a;
    logic [23:0] earliest_a;
    logic [4:0]  rob_a_count;
    logic        rejected_window_inc_a;
    logic [7:0]  received_add_a;
    logic [9:0]  lost_add_a;
    logic        clock_ok_a;
    logic        held_a;

    link_fifo u_link_a_fifo (
        .link_clk         (link_a_clk_int),
        .link_rst_n       (link_a_rst_n),
        .wr_en            (link_a_wr_en),
        .wr_addr          (link_a_wr_addr),
        .wr_data          (link_a_wr_data),
        .wr_ptr_gray      (link_a_wr_ptr_gray),
        .rd_ptr_gray_sync (link_a_rd_ptr_gray),
        .clk              (core_clk),
        .rst_n            (core_rst_n_sync),
        .link_hold_core   (link_a_hold_core),
        .fifo_flush       (link_a_fifo_flush),
        .fifo_count       (fifo_a_count),
        .rd_valid         (fifo_a_valid),
        .rd_ready         (fifo_a_ready),
        .rd_data          (fifo_a_data)
    );

    tag_corrector u_link_a_corrector (
        .clk              (core_clk),
        .rst_n            (core_rst_n_sync),
        .link_hold_core   (link_a_hold_core),
        .in_valid         (fifo_a_valid),
        .in_ready         (fifo_a_ready),
        .in_tag           (fifo_a_data),
        .tag_valid        (tag_a_valid),
        .tag_ready        (tag_a_ready),
        .tag_raw          (tag_a_raw),
        .tag_time         (tag_a_time),
        .tag_site         (tag_a_site),
        .tag_marker       (tag_a_marker),
        .rejected_map_inc (rejected_map_inc_a),
        .corrector_count  (corrector_a_count),
        .map_req          (map_req_a),
        .map_write        (map_write_a),
        .map_addr         (map_addr_a),
        .map_wdata        (map_wdata_a),
        .map_ack          (map_ack_a),
        .map_rdata        (map_rdata_a),
        .swap_time        (swap_time),
        .swap_time_valid  (swap_time_valid),
        .marker_seen      (marker_seen_a),
        .marker_raw       (marker_raw_a),
        .page             (page_a),
        .switched         (switched_a)
    );

    reorder_buffer #(
        .REORDER_DEPTH (REORDER_DEPTH)
    ) u_link_a_reorder (
        .clk                 (core_clk),
        .rst_n               (core_rst_n_sync),
        .scan_en             (scan_en),
        .link_hold_core      (link_a_hold_core),
        .latency_bound       (latency_bound),
        .min_offset          (min_offset_a),
        .window_length       (window_length),
        .tag_valid           (tag_a_valid),
        .tag_ready           (tag_a_ready),
        .tag_raw             (tag_a_raw),
        .tag_time            (tag_a_time),
        .tag_site            (tag_a_site),
        .tag_marker          (tag_a_marker),
        .head_valid          (head_valid_a),
        .head_time           (head_time_a),
        .head_site           (head_site_a),
        .head_marker         (head_marker_a),
        .head_forced         (head_forced_a),
        .head_pop            (head_pop_a),
        .horizon             (horizon_a),
        .reference_time      (reference_time_a),
        .active              (active_a),
        .earliest            (earliest_a),
        .rob_count           (rob_a_count),
        .rejected_window_inc (rejected_window_inc_a)
    );

    link_monitor u_link_a_monitor (
        .clk             (core_clk),
        .rst_n           (core_rst_n_sync),
        .activity        (link_a_activity),
        .received_gray   (link_a_received_gray),
        .dropped_gray    (link_a_dropped_gray),
        .link_released   (link_a_released),
        .link_reset      (link_a_reset),
        .link_hold_n     (link_a_hold_n),
        .link_hold_core  (link_a_hold_core),
        .frame_clear     (link_a_frame_clear),
        .fifo_flush      (link_a_fifo_flush),
        .corrector_count (corrector_a_count),
        .rob_count       (rob_a_count),
        .fifo_count      (fifo_a_count),
        .received_add    (received_add_a),
        .lost_add        (lost_add_a),
        .clock_ok        (clock_ok_a),
        .held            (held_a)
    );

    // Link B: clock, resets and receiver

    logic        link_b_clk_int;
    logic        link_b_rst_n;
    logic        link_b_hold_n;
    logic        link_b_hold_core;
    logic        link_b_frame_clear;
    logic        link_b_released;
    logic        link_b_fifo_flush;
    logic        link_b_wr_en;
    logic [8:0]  link_b_wr_addr;
    logic [31:0] link_b_wr_data;
    logic [9:0]  link_b_wr_ptr_gray;
    logic [9:0]  link_b_rd_ptr_gray;
    logic [7:0]  link_b_received_gray;
    logic [7:0]  link_b_dropped_gray;
    logic        link_b_activity;

    clock_mux u_link_b_clock_mux (
        .func_clk (link_b_clk),
        .test_clk (core_clk),
        .select   (test_mode),
        .clk_out  (link_b_clk_int)
    );

    reset_sync u_link_b_reset_sync (
        .clk        (link_b_clk_int),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .test_rst_n (core_rst_n),
        .rst_n_out  (link_b_rst_n)
    );

    link_receiver u_link_b_receiver (
        .link_clk      (link_b_clk_int),
        .link_rst_n    (link_b_rst_n),
        .test_mode     (test_mode),
        .frame         (link_b_frame),
        .data          (link_b_data),
        .hold_n        (link_b_hold_n),
        .frame_clear   (link_b_frame_clear),
        .link_released (link_b_released),
        .wr_en         (link_b_wr_en),
        .wr_addr       (link_b_wr_addr),
        .wr_data       (link_b_wr_data),
        .wr_ptr_gray   (link_b_wr_ptr_gray),
        .rd_ptr_gray   (link_b_rd_ptr_gray),
        .received_gray (link_b_received_gray),
        .dropped_gray  (link_b_dropped_gray),
        .activity      (link_b_activity)
    );

    // Link B: FIFO, corrector and reorder buffer

    logic [9:0]  fifo_b_count;
    logic        fifo_b_valid;
    logic        fifo_b_ready;
    logic [31:0] fifo_b_data;
    logic        tag_b_valid;
    logic        tag_b_ready;
    logic [23:0] tag_b_raw;
    logic [23:0] tag_b_time;
    logic [5:0]  tag_b_site;
    logic        tag_b_marker;
    logic        rejected_map_inc_b;
    logic [2:0]  corrector_b_count;
    logic        map_req_b;
    logic        map_write_b;
    logic [7:0]  map_addr_b;
    logic [31:0] map_wdata_b;
    logic        map_ack_b;
    logic [31:0] map_rdata_b;
    logic        marker_seen_b;
    logic [23:0] marker_raw_b;
    logic        page_b;
    logic        switched_b;
    logic        head_valid_b;
    logic [23:0] head_time_b;
    logic [5:0]  head_site_b;
    logic        head_marker_b;
    logic        head_forced_b;
    logic        head_pop_b;
    logic [23:0] horizon_b;
    logic [23:0] reference_time_b;
    logic        active_b;
    logic [23:0] earliest_b;
    logic [4:0]  rob_b_count;
    logic        rejected_window_inc_b;
    logic [7:0]  received_add_b;
    logic [9:0]  lost_add_b;
    logic        clock_ok_b;
    logic        held_b;

    link_fifo u_link_b_fifo (
        .link_clk         (link_b_clk_int),
        .link_rst_n       (link_b_rst_n),
        .wr_en            (link_b_wr_en),
        .wr_addr          (link_b_wr_addr),
        .wr_data          (link_b_wr_data),
        .wr_ptr_gray      (link_b_wr_ptr_gray),
        .rd_ptr_gray_sync (link_b_rd_ptr_gray),
        .clk              (core_clk),
        .rst_n            (core_rst_n_sync),
        .link_hold_core   (link_b_hold_core),
        .fifo_flush       (link_b_fifo_flush),
        .fifo_count       (fifo_b_count),
        .rd_valid         (fifo_b_valid),
        .rd_ready         (fifo_b_ready),
        .rd_data          (fifo_b_data)
    );

    tag_corrector u_link_b_corrector (
        .clk              (core_clk),
        .rst_n            (core_rst_n_sync),
        .link_hold_core   (link_b_hold_core),
        .in_valid         (fifo_b_valid),
        .in_ready         (fifo_b_ready),
        .in_tag           (fifo_b_data),
        .tag_valid        (tag_b_valid),
        .tag_ready        (tag_b_ready),
        .tag_raw          (tag_b_raw),
        .tag_time         (tag_b_time),
        .tag_site         (tag_b_site),
        .tag_marker       (tag_b_marker),
        .rejected_map_inc (rejected_map_inc_b),
        .corrector_count  (corrector_b_count),
        .map_req          (map_req_b),
        .map_write        (map_write_b),
        .map_addr         (map_addr_b),
        .map_wdata        (map_wdata_b),
        .map_ack          (map_ack_b),
        .map_rdata        (map_rdata_b),
        .swap_time        (swap_time),
        .swap_time_valid  (swap_time_valid),
        .marker_seen      (marker_seen_b),
        .marker_raw       (marker_raw_b),
        .page             (page_b),
        .switched         (switched_b)
    );

    reorder_buffer #(
        .REORDER_DEPTH (REORDER_DEPTH)
    ) u_link_b_reorder (
        .clk                 (core_clk),
        .rst_n               (core_rst_n_sync),
        .scan_en             (scan_en),
        .link_hold_core      (link_b_hold_core),
        .latency_bound       (latency_bound),
        .min_offset          (min_offset_b),
        .window_length       (window_length),
        .tag_valid           (tag_b_valid),
        .tag_ready           (tag_b_ready),
        .tag_raw             (tag_b_raw),
        .tag_time            (tag_b_time),
        .tag_site            (tag_b_site),
        .tag_marker          (tag_b_marker),
        .head_valid          (head_valid_b),
        .head_time           (head_time_b),
        .head_site           (head_site_b),
        .head_marker         (head_marker_b),
        .head_forced         (head_forced_b),
        .head_pop            (head_pop_b),
        .horizon             (horizon_b),
        .reference_time      (reference_time_b),
        .active              (active_b),
        .earliest            (earliest_b),
        .rob_count           (rob_b_count),
        .rejected_window_inc (rejected_window_inc_b)
    );

    link_monitor u_link_b_monitor (
        .clk             (core_clk),
        .rst_n           (core_rst_n_sync),
        .activity        (link_b_activity),
        .received_gray   (link_b_received_gray),
        .dropped_gray    (link_b_dropped_gray),
        .link_released   (link_b_released),
        .link_reset      (link_b_reset),
        .link_hold_n     (link_b_hold_n),
        .link_hold_core  (link_b_hold_core),
        .frame_clear     (link_b_frame_clear),
        .fifo_flush      (link_b_fifo_flush),
        .corrector_count (corrector_b_count),
        .rob_count       (rob_b_count),
        .fifo_count      (fifo_b_count),
        .received_add    (received_add_b),
        .lost_add        (lost_add_b),
        .clock_ok        (clock_ok_b),
        .held            (held_b)
    );

    // Merge

    logic        issue_stall;
    logic [23:0] closed_end;
    logic        closed_end_set;
    logic        issue_valid;
    logic [23:0] issue_time;
    logic [5:0]  issue_site;
    logic        issue_marker;
    logic        issue_link;
    logic [23:0] frontier;
    logic        frontier_valid;
    logic        any_active;
    logic        merged_inc_a;
    logic        merged_inc_b;
    logic        late_inc_a;
    logic        late_inc_b;

    tag_merge u_merge (
        .clk            (core_clk),
        .rst_n          (core_rst_n_sync),
        .head_valid_a   (head_valid_a),
        .head_time_a    (head_time_a),
        .head_site_a    (head_site_a),
        .head_marker_a  (head_marker_a),
        .head_forced_a  (head_forced_a),
        .head_pop_a     (head_pop_a),
        .active_a       (active_a),
        .earliest_a     (earliest_a),
        .reference_time_a (reference_time_a),
        .min_offset_a   (min_offset_a),
        .head_valid_b   (head_valid_b),
        .head_time_b    (head_time_b),
        .head_site_b    (head_site_b),
        .head_marker_b  (head_marker_b),
        .head_forced_b  (head_forced_b),
        .head_pop_b     (head_pop_b),
        .active_b       (active_b),
        .earliest_b     (earliest_b),
        .reference_time_b (reference_time_b),
        .min_offset_b   (min_offset_b),
        .latency_bound  (latency_bound),
        .issue_stall    (issue_stall),
        .closed_end     (closed_end),
        .closed_end_set (closed_end_set),
        .issue_valid    (issue_valid),
        .issue_time     (issue_time),
        .issue_site     (issue_site),
        .issue_marker   (issue_marker),
        .issue_link     (issue_link),
        .frontier       (frontier),
        .frontier_valid (frontier_valid),
        .any_active     (any_active),
        .merged_inc_a   (merged_inc_a),
        .merged_inc_b   (merged_inc_b),
        .late_inc_a     (late_inc_a),
        .late_inc_b     (late_inc_b)
    );

    // Coincidence sorter

    logic         hist_valid;
    logic [5:0]   hist_site;
    logic [4:0]   hist_bin;
    logic         close_valid;
    logic [255:0] close_counts;
    logic         close_ready;

    coincidence_sorter u_sorter (
        .clk            (core_clk),
        .rst_n          (core_rst_n_sync),
        .scan_en        (scan_en),
        .marker_link    (marker_link),
        .window_length  (window_length),
        .bin_shift      (bin_shift),
        .issue_valid    (issue_valid),
        .issue_time     (issue_time),
        .issue_site     (issue_site),
        .issue_marker   (issue_marker),
        .issue_link     (issue_link),
        .frontier       (frontier),
        .frontier_valid (frontier_valid),
        .any_active     (any_active),
        .closed_end     (closed_end),
        .closed_end_set (closed_end_set),
        .hist_valid     (hist_valid),
        .hist_site      (hist_site),
        .hist_bin       (hist_bin),
        .close_valid    (close_valid),
        .close_counts   (close_counts),
        .close_ready    (close_ready)
    );

    // Accumulator and decision port

    logic        hist_req;
    logic [10:0] hist_addr;
    logic        hist_ack;
    logic [31:0] hist_rdata;
    logic        decision_valid;
    logic [63:0] decision_bits;
    logic        decision_ready;
    logic        decisions_dropped_inc;
    logic        shots_inc;
    logic        clear_busy;

    accumulator u_accumulator (
        .clk                   (core_clk),
        .rst_n                 (core_rst_n_sync),
        .scan_en               (scan_en),
        .thresholds            (thresholds),
        .hist_clear            (hist_clear),
        .close_valid           (close_valid),
        .close_counts          (close_counts),
        .close_ready           (close_ready),
        .hist_valid            (hist_valid),
        .hist_site             (hist_site),
        .hist_bin              (hist_bin),
        .issue_stall           (issue_stall),
        .hist_req              (hist_req),
        .hist_addr             (hist_addr),
        .hist_ack              (hist_ack),
        .hist_rdata            (hist_rdata),
        .decision_valid        (decision_valid),
        .decision_bits         (decision_bits),
        .decision_ready        (decision_ready),
        .decisions_dropped_inc (decisions_dropped_inc),
        .shots_inc             (shots_inc),
        .clear_busy            (clear_busy)
    );

    decision_port u_decision_port (
        .clk            (core_clk),
        .rst_n          (core_rst_n_sync),
        .scan_en        (scan_en),
        .decision_valid (decision_valid),
        .decision_bits  (decision_bits),
        .decision_ready (decision_ready),
        .dec_valid      (dec_valid),
        .dec_data       (dec_data)
    );

    // SPI target and registers

    logic        spi_sclk_int;
    logic        request_toggle;
    logic        request_write;
    logic [15:0] request_address;
    logic [31:0] request_data;
    logic        ack_toggle;
    logic [31:0] response_data;

    clock_mux u_spi_clock_mux (
        .func_clk (spi_sclk),
        .test_clk (core_clk),
        .select   (test_mode),
        .clk_out  (spi_sclk_int)
    );

    spi_target u_spi_target (
        .sclk            (spi_sclk_int),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .test_rst_n      (core_rst_n),
        .request_toggle  (request_toggle),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .ack_toggle      (ack_toggle),
        .response_data   (response_data)
    );

    register_file u_registers (
        .clk                   (core_clk),
        .rst_n                 (core_rst_n_sync),
        .scan_en               (scan_en),
        .request_toggle        (request_toggle),
        .request_write         (request_write),
        .request_address       (request_address),
        .request_data          (request_data),
        .ack_toggle            (ack_toggle),
        .response_data         (response_data),
        .marker_link           (marker_link),
        .window_length         (window_length),
        .bin_shift             (bin_shift),
        .latency_bound         (latency_bound),
        .min_offset_a          (min_offset_a),
        .min_offset_b          (min_offset_b),
        .swap_delay            (swap_delay),
        .thresholds            (thresholds),
        .link_a_reset          (link_a_reset),
        .link_b_reset          (link_b_reset),
        .swap_arm              (swap_arm),
        .hist_clear            (hist_clear),
        .counters_clear        (counters_clear),
        .marker_seen_a         (marker_seen_a),
        .marker_raw_a          (marker_raw_a),
        .marker_seen_b         (marker_seen_b),
        .marker_raw_b          (marker_raw_b),
        .page_a                (page_a),
        .page_b                (page_b),
        .swap_armed            (swap_armed),
        .swap_time             (swap_time),
        .swap_time_valid       (swap_time_valid),
        .link_a_active         (active_a),
        .link_b_active         (active_b),
        .link_a_clock_ok       (clock_ok_a),
        .link_b_clock_ok       (clock_ok_b),
        .link_a_held           (held_a),
        .link_b_held           (held_b),
        .clear_busy            (clear_busy),
        .received_add_a        (received_add_a),
        .lost_add_a            (lost_add_a),
        .merged_inc_a          (merged_inc_a),
        .late_inc_a            (late_inc_a),
        .rejected_map_inc_a    (rejected_map_inc_a),
        .rejected_window_inc_a (rejected_window_inc_a),
        .received_add_b        (received_add_b),
        .lost_add_b            (lost_add_b),
        .merged_inc_b          (merged_inc_b),
        .late_inc_b            (late_inc_b),
        .rejected_map_inc_b    (rejected_map_inc_b),
        .rejected_window_inc_b (rejected_window_inc_b),
        .shots_inc             (shots_inc),
        .decisions_dropped_inc (decisions_dropped_inc),
        .map_req_a             (map_req_a),
        .map_write_a           (map_write_a),
        .map_addr_a            (map_addr_a),
        .map_wdata_a           (map_wdata_a),
        .map_ack_a             (map_ack_a),
        .map_rdata_a           (map_rdata_a),
        .map_req_b             (map_req_b),
        .map_write_b           (map_write_b),
        .map_addr_b            (map_addr_b),
        .map_wdata_b           (map_wdata_b),
        .map_ack_b             (map_ack_b),
        .map_rdata_b           (map_rdata_b),
        .hist_req              (hist_req),
        .hist_addr             (hist_addr),
        .hist_ack              (hist_ack),
        .hist_rdata            (hist_rdata)
    );

endmodule
