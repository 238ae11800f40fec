// Unit test of the two reorder buffers and the merge (rtl/reorder_buffer.sv, rtl/tag_merge.sv): a tag that enters
// a buffer after that link's head has left it for the merge input register, and lies below that head.
//
// The late link L sends a tag h that its horizon passes only through the quiet advance of its estimate, as for a
// front end that has fallen behind its latency bound. Once h is L's merge head, L sends t, earlier than h, with a
// raw time below L's estimate, so t goes into L's buffer behind h. The other link O then releases a head between t
// and h, with a second tag below h in its output queue, so O's earliest bound stays below h. The test checks that:
//   * the merge never leaves two unforced heads waiting on each other for more than 4 cycles,
//   * t is popped and counted as late on L, once, and every other tag is merged once, so O loses nothing,
//   * the issued times never go back, and both buffers drain.
// It runs with link A and with link B as the late link, at the chip's reorder depth (11) and at the largest legal
// depth (24), with the configuration of the specification's example of this case. It ends with MERGE STOP PASS, or
// MERGE STOP FAIL after every error.
`timescale 1ns/1ps

// Two reorder buffers and the merge, with the checks of one depth
module merge_stop_pair #(
    parameter int DEPTH = 11
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] latency_bound,
    input  logic [16:0] min_offset [2],
    input  logic [23:0] window_length,
    input  logic        tag_valid [2],
    output logic        tag_ready [2],
    input  logic [23:0] tag_raw [2],
    input  logic [23:0] tag_time [2],
    input  logic        tag_marker [2],
    output int          merged [2],
    output int          late [2],
    output int          late_time [2],
    output int          longest_wait,
    output int          order_errors,
    output logic        drained
);

    logic        head_valid [2];
    logic [23:0] head_time [2];
    logic [5:0]  head_site [2];
    logic        head_marker [2];
    logic        head_forced [2];
    logic        head_pop [2];
    logic [23:0] horizon [2];
    logic [23:0] reference_time [2];
    logic        active [2];
    logic [23:0] earliest [2];
    logic [4:0]  rob_count [2];
    logic        rejected_window_inc [2];

    logic        issue_valid;
    logic [23:0] issue_time;
    logic [5:0]  issue_site;
    logic        issue_marker;
    logic        issue_link;
    logic [23:0] frontier;
    logic        frontier_valid;
    logic        any_active;
    logic        merged_inc [2];
    logic        late_inc [2];

    for (genvar x = 0; x < 2; x++) begin : g_link
        reorder_buffer #(.REORDER_DEPTH(DEPTH)) u_buffer (
            .clk                 (clk),
            .rst_n               (rst_n),
            .scan_en             (1'b0),
            .link_hold_core      (1'b0),
            .latency_bound       (latency_bound),
            .min_offset          (min_offset[x]),
            .window_length       (window_length),
            .tag_valid           (tag_valid[x]),
            .tag_ready           (tag_ready[x]),
            .tag_raw             (tag_raw[x]),
            .tag_time            (tag_time[x]),
            .tag_site            (6'(x)),
            .tag_marker          (tag_marker[x]),
            .head_valid          (head_valid[x]),
            .head_time           (head_time[x]),
            .head_site           (head_site[x]),
            .head_marker         (head_marker[x]),
            .head_forced         (head_forced[x]),
            .head_pop            (head_pop[x]),
            .horizon             (horizon[x]),
            .reference_time      (reference_time[x]),
            .active              (active[x]),
            .earliest            (earliest[x]),
            .rob_count           (rob_count[x]),
            .rejected_window_inc (rejected_window_inc[x])
        );
    end

    tag_merge u_merge (
        .clk              (clk),
        .rst_n            (rst_n),
        .head_valid_a     (head_valid[0]),
        .head_time_a      (head_time[0]),
        .head_site_a      (head_site[0]),
        .head_marker_a    (head_marker[0]),
        .head_forced_a    (head_forced[0]),
        .head_pop_a       (head_pop[0]),
        .active_a         (active[0]),
        .earliest_a       (earliest[0]),
        .reference_time_a (reference_time[0]),
        .min_offset_a     (min_offset[0]),
        .head_valid_b     (head_valid[1]),
        .head_time_b      (head_time[1]),
        .head_site_b      (head_site[1]),
        .head_marker_b    (head_marker[1]),
        .head_forced_b    (head_forced[1]),
        .head_pop_b       (head_pop[1]),
        .active_b         (active[1]),
        .earliest_b       (earliest[1]),
        .reference_time_b (reference_time[1]),
        .min_offset_b     (min_offset[1]),
        .latency_bound    (latency_bound),
        .issue_stall      (1'b0),
        .closed_end       (24'd0),
        .closed_end_set   (1'b0),
        .issue_valid      (issue_valid),
        .issue_time       (issue_time),
        .issue_site       (issue_site),
        .issue_marker     (issue_marker),
        .issue_link       (issue_link),
        .frontier         (frontier),
        .frontier_valid   (frontier_valid),
        .any_active       (any_active),
        .merged_inc_a     (merged_inc[0]),
        .merged_inc_b     (merged_inc[1]),
        .late_inc_a       (late_inc[0]),
        .late_inc_b       (late_inc[1])
    );

    // Counts, the longest wait of two unforced heads, and the order of the issued times
    int          wait_cycles;
    logic [23:0] last_issue;
    logic        last_issue_valid;
    logic [23:0] popped_time [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merged <= '{0, 0};
            late <= '{0, 0};
            late_time <= '{-1, -1};
            wait_cycles <= 0;
            longest_wait <= 0;
            order_errors <= 0;
            last_issue_valid <= 1'b0;
            last_issue <= '0;
        end else begin
            for (int x = 0; x < 2; x++) begin
                if (head_pop[x]) popped_time[x] <= head_time[x];
                if (merged_inc[x]) merged[x] <= merged[x] + 1;
                if (late_inc[x]) begin
                    late[x] <= late[x] + 1;
                    late_time[x] <= int'(popped_time[x]);
                end
            end
            if (head_valid[0] && head_valid[1] && !head_forced[0] && !head_forced[1] && !head_pop[0] && !head_pop[1]) begin
                wait_cycles <= wait_cycles + 1;
                if (wait_cycles + 1 > longest_wait) longest_wait <= wait_cycles + 1;
            end else begin
                wait_cycles <= 0;
            end
            if (issue_valid) begin
                if (last_issue_valid && 24'(issue_time - last_issue) >= 24'h80_0000) order_errors <= order_errors + 1;
                last_issue <= issue_time;
                last_issue_valid <= 1'b1;
            end
        end
    end

    assign drained = !head_valid[0] && !head_valid[1] && rob_count[0] == 0 && rob_count[1] == 0;

endmodule

module merge_stop_tb;

    localparam int LATENCY_BOUND = 78;
    localparam int WINDOW_LENGTH = 167374;
    localparam int MIN_OFFSET [2] = '{17535, -63415};
    localparam int RUN_CYCLES = 2000;
    localparam int WAIT_LIMIT = 4;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [16:0] min_offset [2];
    logic        tag_valid [2];
    logic        tag_ready_11 [2];
    logic        tag_ready_24 [2];
    logic [23:0] tag_raw [2];
    logic [23:0] tag_time [2];
    logic        tag_marker [2];

    int          merged_11 [2];
    int          late_11 [2];
    int          late_time_11 [2];
    int          wait_11;
    int          order_11;
    logic        drained_11;
    int          merged_24 [2];
    int          late_24 [2];
    int          late_time_24 [2];
    int          wait_24;
    int          order_24;
    logic        drained_24;

    int          errors = 0;
    int          cycle;

    always #5 clk = !clk;

    assign min_offset[0] = 17'(MIN_OFFSET[0]);
    assign min_offset[1] = 17'(MIN_OFFSET[1]);

    merge_stop_pair #(.DEPTH(11)) u_depth_11 (
        .clk (clk), .rst_n (rst_n), .latency_bound (16'(LATENCY_BOUND)), .min_offset (min_offset),
        .window_length (24'(WINDOW_LENGTH)), .tag_valid (tag_valid), .tag_ready (tag_ready_11), .tag_raw (tag_raw),
        .tag_time (tag_time), .tag_marker (tag_marker), .merged (merged_11), .late (late_11),
        .late_time (late_time_11), .longest_wait (wait_11), .order_errors (order_11), .drained (drained_11)
    );

    merge_stop_pair #(.DEPTH(24)) u_depth_24 (
        .clk (clk), .rst_n (rst_n), .latency_bound (16'(LATENCY_BOUND)), .min_offset (min_offset),
        .window_length (24'(WINDOW_LENGTH)), .tag_valid (tag_valid), .tag_ready (tag_ready_24), .tag_raw (tag_raw),
        .tag_time (tag_time), .tag_marker (tag_marker), .merged (merged_24), .late (late_24),
        .late_time (late_time_24), .longest_wait (wait_24), .order_errors (order_24), .drained (drained_24)
    );

    // One tag of the schedule: sent in its cycle, raw time from its corrected time and its offset above the least
    typedef struct {
        int cycle;
        int link;
        int time_lsb;
        int above_least;
        bit marker;
    } send_t;

    send_t schedule [$];

    function automatic void add(int cycle_at, int link, int time_lsb, int above_least, bit marker);
        schedule.push_back('{cycle_at, link, time_lsb, above_least, marker});
    endfunction

    function automatic void fail(string what);
        $display("MERGE STOP ERROR: %s", what);
        errors++;
    endfunction

    function automatic void judge(string name, int depth, int late_link, int merged_n [2], int late_n [2],
                                  int late_at [2], int longest, int order, bit drained, int t_time);
        int other = 1 - late_link;
        string run = $sformatf("%s, depth %0d", name, depth);
        $display("merge_stop: %s: merged %0d/%0d, late %0d/%0d, late time %0d, longest wait of both heads %0d cycles",
                 run, merged_n[0], merged_n[1], late_n[0], late_n[1], late_at[late_link], longest);
        if (longest > WAIT_LIMIT)
            fail($sformatf("%s: both unforced heads waited %0d cycles (limit %0d): the merge stopped", run, longest, WAIT_LIMIT));
        if (late_n[late_link] != 1 || late_at[late_link] != t_time)
            fail($sformatf("%s: the tag below the head (%0d) was not counted late once on its link (late %0d, time %0d)",
                           run, t_time, late_n[late_link], late_at[late_link]));
        if (merged_n[late_link] != 2)
            fail($sformatf("%s: the late link merged %0d of its 2 tags in time", run, merged_n[late_link]));
        if (late_n[other] != 0 || merged_n[other] != 4)
            fail($sformatf("%s: the other link lost %0d and merged %0d of its 4 tags", run, late_n[other], merged_n[other]));
        if (order != 0)
            fail($sformatf("%s: %0d issued times went back", run, order));
        if (!drained)
            fail($sformatf("%s: the buffers did not drain in %0d cycles", run, RUN_CYCLES));
    endfunction

    task automatic scenario(string name, int late_link);
        int other = 1 - late_link;
        int h = 5_000_000;
        int m = h - 40_000;
        int t = h - 18_535;
        int hb = h - 12_535;
        int hb2 = h - 7_535;
        schedule.delete();
        // Both markers open their windows and are merged
        add(-10, late_link, m, 0, 1'b1);
        add(-10, other, m, 0, 1'b1);
        // L: h 20,000 LSB above its least offset, so L's horizon passes it only by the quiet advance
        add(0, late_link, h, 20_000, 1'b0);
        // O: two tags between t and h, held back by O's horizon
        add(60, other, hb, 18_000, 1'b0);
        add(62, other, hb2, 18_000, 1'b0);
        // L: t below h, raw 1,000 LSB after h's and below L's estimate, once h is L's merge head
        add(106, late_link, t, 20_000 - 18_535 - 1_000, 1'b0);
        // O: a tag above h whose raw time lifts O's horizon past both held tags but not to h
        add(110, other, h + 3_465, 10_000, 1'b0);

        tag_valid = '{1'b0, 1'b0};
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
        for (cycle = -20; cycle < RUN_CYCLES; cycle++) begin
            send_t sending [2];
            bit    found [2];
            found = '{1'b0, 1'b0};
            foreach (schedule[i]) begin
                if (schedule[i].cycle == cycle) begin
                    sending[schedule[i].link] = schedule[i];
                    found[schedule[i].link] = 1'b1;
                end
            end
            for (int x = 0; x < 2; x++) begin
                tag_valid[x] = found[x];
                if (found[x]) begin
                    tag_time[x] = 24'(sending[x].time_lsb);
                    tag_raw[x] = 24'(sending[x].time_lsb - MIN_OFFSET[x] - sending[x].above_least);
                    tag_marker[x] = sending[x].marker;
                end
            end
            // Inputs change 1 ns after the clock edge, clear of the buffers' gated clocks, and readiness is
            // judged at the falling edge
            @(negedge clk);
            for (int x = 0; x < 2; x++) begin
                if (tag_valid[x] && !(tag_ready_11[x] && tag_ready_24[x]))
                    fail($sformatf("%s: link %0d was not ready at cycle %0d", name, x, cycle));
            end
            @(posedge clk);
            #1;
        end
        judge(name, 11, late_link, merged_11, late_11, late_time_11, wait_11, order_11, drained_11, t);
        judge(name, 24, late_link, merged_24, late_24, late_time_24, wait_24, order_24, drained_24, t);
    endtask

    initial begin
        scenario("late link A", 0);
        scenario("late link B", 1);
        if (errors == 0) begin
            $display("MERGE STOP PASS");
        end else begin
            $display("MERGE STOP FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #100us;
        $display("MERGE STOP FAIL (watchdog)");
        $finish;
    end

endmodule
