// reorder_buffer at the core's depth against its mutant copy, both on the same inputs
module reorder_miter #(
    parameter int REORDER_DEPTH = 11
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        link_hold_core,
    input  logic [15:0] latency_bound,
    input  logic [16:0] min_offset,
    input  logic [23:0] window_length,
    input  logic        tag_valid,
    input  logic [23:0] tag_raw,
    input  logic [23:0] tag_time,
    input  logic [5:0]  tag_site,
    input  logic        tag_marker,
    input  logic        head_pop
);

    localparam int OUT_WIDTH = 1 + 1 + 24 + 6 + 1 + 1 + 24 + 1 + 1 + 24 + 5 + 1;

    logic [OUT_WIDTH-1:0] original_out;
    logic [OUT_WIDTH-1:0] mutant_out;

    reorder_buffer #(
        .REORDER_DEPTH (REORDER_DEPTH)
    ) u_original (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .link_hold_core      (link_hold_core),
        .latency_bound       (latency_bound),
        .min_offset          (min_offset),
        .window_length       (window_length),
        .tag_valid           (tag_valid),
        .tag_ready           (original_out[0]),
        .tag_raw             (tag_raw),
        .tag_time            (tag_time),
        .tag_site            (tag_site),
        .tag_marker          (tag_marker),
        .head_valid          (original_out[1]),
        .head_time           (original_out[25:2]),
        .head_site           (original_out[31:26]),
        .head_marker         (original_out[32]),
        .head_forced         (original_out[33]),
        .head_pop            (head_pop),
        .horizon             (original_out[57:34]),
        .active              (original_out[58]),
        .waiting             (original_out[59]),
        .earliest            (original_out[83:60]),
        .rob_count           (original_out[88:84]),
        .rejected_window_inc (original_out[89])
    );

    reorder_buffer_mutant #(
        .REORDER_DEPTH (REORDER_DEPTH)
    ) u_mutant (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .link_hold_core      (link_hold_core),
        .latency_bound       (latency_bound),
        .min_offset          (min_offset),
        .window_length       (window_length),
        .tag_valid           (tag_valid),
        .tag_ready           (mutant_out[0]),
        .tag_raw             (tag_raw),
        .tag_time            (tag_time),
        .tag_site            (tag_site),
        .tag_marker          (tag_marker),
        .head_valid          (mutant_out[1]),
        .head_time           (mutant_out[25:2]),
        .head_site           (mutant_out[31:26]),
        .head_marker         (mutant_out[32]),
        .head_forced         (mutant_out[33]),
        .head_pop            (head_pop),
        .horizon             (mutant_out[57:34]),
        .active              (mutant_out[58]),
        .waiting             (mutant_out[59]),
        .earliest            (mutant_out[83:60]),
        .rob_count           (mutant_out[88:84]),
        .rejected_window_inc (mutant_out[89])
    );

    // Reset in the first cycle
    logic started;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end

        // Functional mode holds scan_en at 0 (the specification, Modes). In
        // shift mode every flop is a scan cell, so the RTL function does not apply.
        assume (!scan_en);
    end

    // Outputs
    always_comb begin
        assert (original_out == mutant_out);
    end

    // Every register equal in both copies, so that induction closes at a
    // short depth
    logic [REORDER_DEPTH-1:0] entries_equal;
    logic [1:0]               slots_equal;
    logic                     registers_equal;

    for (genvar i = 0; i < REORDER_DEPTH; i++) begin : g_entry
        assign entries_equal[i] = u_original.g_entry[i].stored == u_mutant.g_entry[i].stored;
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        assign slots_equal[slot] = u_original.queue_slot[slot].slot_entry == u_mutant.queue_slot[slot].slot_entry
            && u_original.queue_slot[slot].slot_forced == u_mutant.queue_slot[slot].slot_forced;
    end

    assign registers_equal = u_original.entry_valid == u_mutant.entry_valid
        && u_original.array_count == u_mutant.array_count
        && u_original.head_ready == u_mutant.head_ready
        && u_original.out_valid == u_mutant.out_valid
        && u_original.skid_valid == u_mutant.skid_valid
        && u_original.read_slot == u_mutant.read_slot
        && u_original.second_slot == u_mutant.second_slot
        && u_original.write_slot == u_mutant.write_slot
        && u_original.marker_valid == u_mutant.marker_valid
        && u_original.marker_age == u_mutant.marker_age
        && u_original.marker_time == u_mutant.marker_time
        && u_original.estimate == u_mutant.estimate
        && u_original.hold_count == u_mutant.hold_count
        && u_original.hold_last == u_mutant.hold_last
        && u_original.wait_count == u_mutant.wait_count;

    // A control run checks the outputs alone, so that its trace ends where an
    // output differs
`ifndef OUTPUTS_ONLY
    always_comb begin
        assert (registers_equal && &entries_equal && &slots_equal);
    end
`endif

endmodule
