// Two-way merge of the reorder buffer heads into one time-ordered stream.
// Every cycle it pops at most one eligible head, the earlier one, with ties granted round-robin. A head is
// eligible when forced, or when it is no later than the other active link's horizon and every tag that link
// still holds. A popped head earlier than the last issued tag or the last closed window end is dropped as
// late, otherwise it goes to the sorter. The pop drives only a few control registers, because the issue data
// comes from copies of both heads taken in every cycle and the last issued time is read from those copies.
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
    input  logic        waiting_a,
    input  logic [23:0] earliest_a,

    input  logic        head_valid_b,
    input  logic [23:0] head_time_b,
    input  logic [5:0]  head_site_b,
    input  logic        head_marker_b,
    input  logic        head_forced_b,
    output logic        head_pop_b,
    input  logic        active_b,
    input  logic        waiting_b,
    input  logic [23:0] earliest_b,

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
    logic [23:0] frontier_next;
    logic        active_a_seen;
    logic        active_b_seen;

    // Pop decision
    // The other link's bound is its earliest held tag or horizon, not the horizon alone. A tag that has passed
    // the horizon but is still on its way to the merge input register would otherwise be overtaken.
    // In the cycle in which the other link turns active its bound is still the one of its wait, which has
    // nothing to do with its first tag, so the link counts as waiting for that cycle.
    assign eligible_a = head_valid_a && (head_forced_a || (!active_b && !waiting_b) ||
                                         (active_b && active_b_seen && no_later(head_time_a, earliest_b)));
    assign eligible_b = head_valid_b && (head_forced_b || (!active_a && !waiting_a) ||
                                         (active_a && active_a_seen && no_later(head_time_b, earliest_a)));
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

    always_comb begin
        if (active_a && active_b) begin
            frontier_next = no_later(floor_a, floor_b) ? floor_a : floor_b;
        end else if (active_a) begin
            frontier_next = floor_a;
        end else begin
            frontier_next = floor_b;
        end
    end

    // A link's earliest bound is one cycle old, so the frontier is withheld for the cycle in which a link
    // turns active, when that bound still comes from its inactive state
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
            frontier_valid <= (active_a || active_b) && (active_a_seen || !active_a) && (active_b_seen || !active_b) && !waiting_a && !waiting_b;
            frontier <= frontier_next;
        end
    end

endmodule
