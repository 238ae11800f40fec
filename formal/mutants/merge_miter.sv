// tag_merge against its mutant copy, both on the same inputs
module merge_miter (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        head_valid_a,
    input  logic [23:0] head_time_a,
    input  logic [5:0]  head_site_a,
    input  logic        head_marker_a,
    input  logic        head_forced_a,
    input  logic        active_a,
    input  logic        waiting_a,
    input  logic [23:0] earliest_a,

    input  logic        head_valid_b,
    input  logic [23:0] head_time_b,
    input  logic [5:0]  head_site_b,
    input  logic        head_marker_b,
    input  logic        head_forced_b,
    input  logic        active_b,
    input  logic        waiting_b,
    input  logic [23:0] earliest_b,

    input  logic        issue_stall,
    input  logic [23:0] closed_end,
    input  logic        closed_end_set
);

    localparam int OUT_WIDTH = 2 + 1 + 24 + 6 + 1 + 1 + 24 + 1 + 1 + 4;

    logic [OUT_WIDTH-1:0] original_out;
    logic [OUT_WIDTH-1:0] mutant_out;

    tag_merge u_original (
        .clk            (clk),
        .rst_n          (rst_n),
        .head_valid_a   (head_valid_a),
        .head_time_a    (head_time_a),
        .head_site_a    (head_site_a),
        .head_marker_a  (head_marker_a),
        .head_forced_a  (head_forced_a),
        .head_pop_a     (original_out[0]),
        .active_a       (active_a),
        .waiting_a      (waiting_a),
        .earliest_a     (earliest_a),
        .head_valid_b   (head_valid_b),
        .head_time_b    (head_time_b),
        .head_site_b    (head_site_b),
        .head_marker_b  (head_marker_b),
        .head_forced_b  (head_forced_b),
        .head_pop_b     (original_out[1]),
        .active_b       (active_b),
        .waiting_b      (waiting_b),
        .earliest_b     (earliest_b),
        .issue_stall    (issue_stall),
        .closed_end     (closed_end),
        .closed_end_set (closed_end_set),
        .issue_valid    (original_out[2]),
        .issue_time     (original_out[26:3]),
        .issue_site     (original_out[32:27]),
        .issue_marker   (original_out[33]),
        .issue_link     (original_out[34]),
        .frontier       (original_out[58:35]),
        .frontier_valid (original_out[59]),
        .any_active     (original_out[60]),
        .merged_inc_a   (original_out[61]),
        .merged_inc_b   (original_out[62]),
        .late_inc_a     (original_out[63]),
        .late_inc_b     (original_out[64])
    );

    tag_merge_mutant u_mutant (
        .clk            (clk),
        .rst_n          (rst_n),
        .head_valid_a   (head_valid_a),
        .head_time_a    (head_time_a),
        .head_site_a    (head_site_a),
        .head_marker_a  (head_marker_a),
        .head_forced_a  (head_forced_a),
        .head_pop_a     (mutant_out[0]),
        .active_a       (active_a),
        .waiting_a      (waiting_a),
        .earliest_a     (earliest_a),
        .head_valid_b   (head_valid_b),
        .head_time_b    (head_time_b),
        .head_site_b    (head_site_b),
        .head_marker_b  (head_marker_b),
        .head_forced_b  (head_forced_b),
        .head_pop_b     (mutant_out[1]),
        .active_b       (active_b),
        .waiting_b      (waiting_b),
        .earliest_b     (earliest_b),
        .issue_stall    (issue_stall),
        .closed_end     (closed_end),
        .closed_end_set (closed_end_set),
        .issue_valid    (mutant_out[2]),
        .issue_time     (mutant_out[26:3]),
        .issue_site     (mutant_out[32:27]),
        .issue_marker   (mutant_out[33]),
        .issue_link     (mutant_out[34]),
        .frontier       (mutant_out[58:35]),
        .frontier_valid (mutant_out[59]),
        .any_active     (mutant_out[60]),
        .merged_inc_a   (mutant_out[61]),
        .merged_inc_b   (mutant_out[62]),
        .late_inc_a     (mutant_out[63]),
        .late_inc_b     (mutant_out[64])
    );

    // Reset in the first cycle
    logic started;
    logic active_a_last;
    logic active_b_last;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        active_a_last <= active_a;
        active_b_last <= active_b;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end

        // A link that leaves the active state has entered a hold, and it waits
        // only after the hold ends (the specification, Time order, Horizon, and
        // Resets, link hold of at least 8 core cycles). So in the first cycle
        // after active falls the link is not waiting.
        if (active_a_last && !active_a) begin
            assume (!waiting_a);
        end
        if (active_b_last && !active_b) begin
            assume (!waiting_b);
        end
    end

    // Outputs
    always_comb begin
        assert (original_out == mutant_out);
    end

    // Every register equal in both copies, so that induction closes at a
    // short depth instead of running the 4096-cycle expiry counters
    always_comb begin
        assert (u_original.tie_to_b == u_mutant.tie_to_b);
        assert (u_original.held_time_a == u_mutant.held_time_a);
        assert (u_original.held_site_a == u_mutant.held_site_a);
        assert (u_original.held_marker_a == u_mutant.held_marker_a);
        assert (u_original.held_time_b == u_mutant.held_time_b);
        assert (u_original.held_site_b == u_mutant.held_site_b);
        assert (u_original.held_marker_b == u_mutant.held_marker_b);
        assert (u_original.last_valid == u_mutant.last_valid);
        assert (u_original.last_age == u_mutant.last_age);
        assert (u_original.last_time == u_mutant.last_time);
        assert (u_original.end_valid == u_mutant.end_valid);
        assert (u_original.end_age == u_mutant.end_age);
        assert (u_original.end_time == u_mutant.end_time);
        assert (u_original.active_a_seen == u_mutant.active_a_seen);
        assert (u_original.active_b_seen == u_mutant.active_b_seen);

        // active_a_seen is the registered active_a, cleared by reset
        assert (!u_original.active_a_seen || active_a_last);
        assert (!u_original.active_b_seen || active_b_last);
    end

endmodule
