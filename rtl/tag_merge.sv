// Two-way merge of the reorder buffer heads into one time-ordered stream.
// Every cycle it pops at most one eligible head, the earlier one, with ties granted round-robin. A head is
// eligible when forced, or when it is no later than the other active link's horizon and every tag that link
// still holds, or than that link's unforced head, or than a bound on the first tags of the other link while that
// link is idle. A popped head earlier than the last issued tag or the last closed window end is dropped as late,
// otherwise it goes to the sorter. The pop drives only a few control registers, because the issue data comes from
// copies of both heads taken in every cycle and the last issued time is read from those copies.
module tag_merge (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        head_valid_a,
    input  logic [23:0] head_time_a,
    input  logic [5:0]  head_site_a,
    input  logic        head_marker_a,
    input  logic        head_forced_a,
    output logic        head_pop_a,
    input  logic        active_a,
    input  logic [23:0] earliest_a,
    input  logic [23:0] reference_time_a,
    input  logic [16:0] min_offset_a,

    input  logic        head_valid_b,
    input  logic [23:0] head_time_b,
    input  logic [5:0]  head_site_b,
    input  logic        head_marker_b,
    input  logic        head_forced_b,
    output logic        head_pop_b,
    input  logic        active_b,
    input  logic [23:0] earliest_b,
    input  logic [23:0] reference_time_b,
    input  logic [16:0] min_offset_b,

    input  logic [15:0] latency_bound,

    input  logic        issue_stall,
    input  logic [23:0] closed_end,
    input  logic        closed_end_set,

    output logic        issue_valid,
    output logic [23:0] issue_time,
    output logic [5:0]  issue_site,
    output logic        issue_marker,
    output logic        issue_link,
    output logic [23:0] frontier,
    output logic        frontier_valid,
    output logic        any_active,

    output logic        merged_inc_a,
    output logic        merged_inc_b,
    output logic        late_inc_a,
    output logic        late_inc_b
);

    // Timestamps wrap at 2^24, so a is no later than b when b - a is below 2^23
    function automatic logic no_later(input logic [23:0] a, input logic [23:0] b);
        return 24'(b - a) < 24'h80_0000;
    endfunction

    logic        settled_a;
    logic        settled_b;
    logic [23:0] limit_for_a;
    logic [23:0] limit_for_b;
    logic        head_bound_a;
    logic        head_bound_b;
    logic        eligible_a;
    logic        eligible_b;
    logic        a_before_b;
    logic        tie;
    logic        pick_a;
    logic        pick_b;
    logic        late_a;
    logic        late_b;
    logic        popped_late;
    logic        tie_to_b;

    logic [23:0] held_time_a;
    logic [5:0]  held_site_a;
    logic        held_marker_a;
    logic [23:0] held_time_b;
    logic [5:0]  held_site_b;
    logic        held_marker_b;

    logic [23:0] last_issued;
    logic        last_issued_valid;
    logic [23:0] last_time;
    logic        last_valid;
    logic [11:0] last_age;
    logic [23:0] end_time;
    logic        end_valid;
    logic [11:0] end_age;

    logic [23:0] floor_a;
    logic [23:0] floor_b;
    logic [23:0] lowest_a;
    logic [23:0] lowest_b;
    logic [23:0] frontier_next;
    logic        active_a_seen;
    logic        active_b_seen;

    logic [23:0] idle_lag;
    logic [23:0] idle_shift_a;
    logic [23:0] idle_shift_b;
    logic [23:0] idle_bound_a;
    logic [23:0] idle_bound_b;

    // Idle bounds
    // A link that is not active can still send. The delays of both links together spread by at most the latency
    // bound, so none of its tags is earlier than the other link's reference time less that bound, plus its own
    // least offset. We add a shift to the other link's reference time, derived in two register stages from
    // configuration that changes only while the links are held. The bound is a cycle old, which only lowers it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_lag <= '0;
            idle_shift_a <= '0;
            idle_shift_b <= '0;
            idle_bound_a <= '0;
            idle_bound_b <= '0;
        end else begin
            idle_lag <= 24'(latency_bound) * 24'd1000;
            idle_shift_a <= {{7{min_offset_a[16]}}, min_offset_a} - idle_lag;
            idle_shift_b <= {{7{min_offset_b[16]}}, min_offset_b} - idle_lag;
            idle_bound_a <= reference_time_b + idle_shift_a;
            idle_bound_b <= reference_time_a + idle_shift_b;
        end
    end

    // Pop decision
    // The other link's bound is its earliest held tag or horizon, not the horizon alone. A tag that has passed
    // the horizon but is still on its way to the merge input register would otherwise be overtaken.
    // In the cycle in which the other link turns active its earliest bound still comes from its inactive state,
    // which has nothing to do with its first tag, so its idle bound holds for that cycle too.
    // A settled link's unforced head also bounds the other head. Every tag that link still sends to the merge comes
    // after its head, so one earlier than the head is late whenever it comes. A tag that entered the link's buffer
    // after the head had left it can lie below the head and hold the link's earliest bound below it, and without
    // this the two heads could wait on each other for good. A forced head is eligible itself, so no such wait forms
    // on it, and it bounds nothing: it overtakes the other link's earlier heads, which then turn late.
    assign settled_a = active_a && active_a_seen;
    assign settled_b = active_b && active_b_seen;
    assign limit_for_a = settled_b ? earliest_b : idle_bound_b;
    assign limit_for_b = settled_a ? earliest_a : idle_bound_a;
    assign head_bound_a = settled_a && head_valid_a && !head_forced_a;
    assign head_bound_b = settled_b && head_valid_b && !head_forced_b;
    assign eligible_a = head_valid_a && (head_forced_a || no_later(head_time_a, limit_for_a)
                                         || (head_bound_b && no_later(head_time_a, head_time_b)));
    assign eligible_b = head_valid_b && (head_forced_b || no_later(head_time_b, limit_for_b)
                                         || (head_bound_a && no_later(head_time_b, head_time_a)));
    assign a_before_b = !no_later(head_time_b, head_time_a);
    assign tie = (head_time_a == head_time_b);
    assign pick_a = !issue_stall && eligible_a && (!eligible_b || a_before_b || (tie && !tie_to_b));
    assign pick_b = !issue_stall && eligible_b && !pick_a;
    assign head_pop_a = pick_a;
    assign head_pop_b = pick_b;

    // Lateness
    assign late_a = (last_issued_valid && !no_later(last_issued, head_time_a)) || (end_valid && !no_later(end_time, head_time_a));
    assign late_b = (last_issued_valid && !no_later(last_issued, head_time_b)) || (end_valid && !no_later(end_time, head_time_b));
    assign popped_late = pick_a ? late_a : late_b;

    // Tie pointer, moved past every grant
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tie_to_b <= 1'b0;
        end else if (pick_a || pick_b) begin
            tie_to_b <= pick_a;
        end
    end

    // Issue register and counter pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            merged_inc_a <= 1'b0;
            merged_inc_b <= 1'b0;
            late_inc_a <= 1'b0;
            late_inc_b <= 1'b0;
        end else begin
            issue_valid <= (pick_a || pick_b) && !popped_late;
            merged_inc_a <= pick_a && !late_a;
            merged_inc_b <= pick_b && !late_b;
            late_inc_a <= pick_a && late_a;
            late_inc_b <= pick_b && late_b;
        end
    end

    // Issue data, valid with issue_valid
    always_ff @(posedge clk) begin
        held_time_a <= head_time_a;
        held_site_a <= head_site_a;
        held_marker_a <= head_marker_a;
        held_time_b <= head_time_b;
        held_site_b <= head_site_b;
        held_marker_b <= head_marker_b;
        issue_link <= pick_b;
    end

    assign issue_time = issue_link ? held_time_b : held_time_a;
    assign issue_site = issue_link ? held_site_b : held_site_a;
    assign issue_marker = issue_link ? held_marker_b : held_marker_a;

    // Last issued time, dropped 4096 cycles after the last issue
    // The stored copy lags the issue register by a cycle, so its age starts at one.
    assign last_issued = issue_valid ? issue_time : last_time;
    assign last_issued_valid = issue_valid || last_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_valid <= 1'b0;
            last_age <= '0;
            last_time <= '0;
        end else if (issue_valid) begin
            last_valid <= 1'b1;
            last_age <= 12'd1;
            last_time <= issue_time;
        end else if (last_valid) begin
            last_age <= last_age + 1'b1;
            if (last_age == 12'hfff) begin
                last_valid <= 1'b0;
            end
        end
    end

    // Last closed window end, dropped 4096 cycles after it was set
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_valid <= 1'b0;
            end_age <= '0;
            end_time <= '0;
        end else if (closed_end_set) begin
            end_valid <= 1'b1;
            end_age <= '0;
            end_time <= closed_end;
        end else if (end_valid) begin
            end_age <= end_age + 1'b1;
            if (end_age == 12'hfff) begin
                end_valid <= 1'b0;
            end
        end
    end

    // Frontier
    assign floor_a = (head_valid_a && no_later(head_time_a, earliest_a)) ? head_time_a : earliest_a;
    assign floor_b = (head_valid_b && no_later(head_time_b, earliest_b)) ? head_time_b : earliest_b;
    assign lowest_a = settled_a ? floor_a : idle_bound_a;
    assign lowest_b = settled_b ? floor_b : idle_bound_b;
    assign frontier_next = no_later(lowest_a, lowest_b) ? lowest_a : lowest_b;

    // A link's idle bound comes from the other link's reference time, so the frontier is valid while at least one
    // link has been active for a cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_a_seen <= 1'b0;
            active_b_seen <= 1'b0;
            any_active <= 1'b0;
            frontier_valid <= 1'b0;
            frontier <= '0;
        end else begin
            active_a_seen <= active_a;
            active_b_seen <= active_b;
            any_active <= active_a || active_b;
            frontier_valid <= settled_a || settled_b;
            frontier <= frontier_next;
        end
    end

endmodule
