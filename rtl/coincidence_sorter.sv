// Groups issued photons into shots and counts them per site.
// A marker issued from the marker link opens a shot, and photons inside the window after it add to their site's
// 4-bit saturating count in one of two banks that alternate by shot. The shot closes once the merge has passed
// the window end, and its bank goes to the accumulator while the next shot fills the other bank.
//
// Decision latency, counted from the cycle in which the merge pops the tag that passes the window end:
//   cycle 0  merge pops the head
//   cycle 1  issue register at the sorter input, close condition decoded
//   cycle 2  close_valid and close_counts at the accumulator, thresholds compared
//   cycle 3  decision_valid at the decision port, first word loaded
//   cycle 4  first word on dec_data and dec_valid at the pins
// A frontier or idle close starts at cycle 1 with the frontier register, so every path takes 3 cycles from the
// close condition and 4 from the pop, within the budget of 5.
module coincidence_sorter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         marker_link,
    input  logic [23:0]  window_length,
    input  logic [4:0]   bin_shift,

    input  logic         issue_valid,
    input  logic [23:0]  issue_time,
    input  logic [5:0]   issue_site,
    input  logic         issue_marker,
    input  logic         issue_link,
    input  logic [23:0]  frontier,
    input  logic         frontier_valid,
    input  logic         any_active,

    output logic [23:0]  closed_end,
    output logic         closed_end_set,

    output logic         hist_valid,
    output logic [5:0]   hist_site,
    output logic [4:0]   hist_bin,

    output logic         close_valid,
    output logic [255:0] close_counts,
    input  logic         close_ready
);

    // Timestamps wrap at 2^24, so a is no later than b when b - a is below 2^23
    function automatic logic no_later(input logic [23:0] a, input logic [23:0] b);
        return 24'(b - a) < 24'h80_0000;
    endfunction

    logic         shot_open;
    logic [23:0]  shot_start;
    logic [23:0]  shot_end;
    logic [23:0]  shot_length;
    logic         bank;
    logic         closed_bank;
    logic [255:0] counts_0;
    logic [255:0] counts_1;

    logic [23:0]  offset;
    logic         in_window;
    logic         opens;
    logic         closes;
    logic [4:0]   shift;
    logic [23:0]  shifted;
    logic [4:0]   bin;

    // Shot events
    assign offset = issue_time - shot_start;
    assign in_window = issue_valid && !issue_marker && shot_open && (offset < shot_length);
    assign opens = issue_valid && issue_marker && (issue_link == marker_link);
    assign closes = shot_open && (opens || !any_active || (issue_valid && no_later(shot_end, issue_time)) || (frontier_valid && no_later(shot_end, frontier)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shot_open <= 1'b0;
            bank <= 1'b0;
        end else if (opens) begin
            shot_open <= 1'b1;
            bank <= !bank;
        end else if (closes) begin
            shot_open <= 1'b0;
        end
    end

    // Shot registers
    logic shot_clk;

    clock_gate u_shot_gate (
        .clk         (clk),
        .enable      (opens),
        .test_enable (scan_en),
        .gated_clk   (shot_clk)
    );

    always_ff @(posedge shot_clk) begin
        shot_start <= issue_time;
        shot_end <= issue_time + window_length;
        shot_length <= window_length;
    end

    // Count banks, cleared when a shot opens on them
    // One gate covers eight sites of one bank and opens for that bank's clear or for an in-window photon on one
    // of its sites, so a shot clocks only the groups that its photons reach.
    logic clear_0;
    logic clear_1;
    logic count_0;
    logic count_1;

    assign clear_0 = opens && bank;
    assign clear_1 = opens && !bank;
    assign count_0 = in_window && !bank;
    assign count_1 = in_window && bank;

    for (genvar group = 0; group < 8; group++) begin : count_group
        logic        hit;
        logic        enable_0;
        logic        enable_1;
        logic        count_clk_0;
        logic        count_clk_1;
        logic [31:0] group_counts_0;
        logic [31:0] group_counts_1;

        assign hit = issue_site[5:3] == 3'(group);
        assign enable_0 = clear_0 || (count_0 && hit);
        assign enable_1 = clear_1 || (count_1 && hit);

        clock_gate u_gate_0 (
            .clk         (clk),
            .enable      (enable_0),
            .test_enable (scan_en),
            .gated_clk   (count_clk_0)
        );

        clock_gate u_gate_1 (
            .clk         (clk),
            .enable      (enable_1),
            .test_enable (scan_en),
            .gated_clk   (count_clk_1)
        );

        always_ff @(posedge count_clk_0) begin
            for (int s = 0; s < 8; s++) begin
                if (clear_0) begin
                    group_counts_0[4*s +: 4] <= 4'd0;
                end else if (issue_site[2:0] == 3'(s) && group_counts_0[4*s +: 4] != 4'hf) begin
                    group_counts_0[4*s +: 4] <= group_counts_0[4*s +: 4] + 4'd1;
                end
            end
        end

        always_ff @(posedge count_clk_1) begin
            for (int s = 0; s < 8; s++) begin
                if (clear_1) begin
                    group_counts_1[4*s +: 4] <= 4'd0;
                end else if (issue_site[2:0] == 3'(s) && group_counts_1[4*s +: 4] != 4'hf) begin
                    group_counts_1[4*s +: 4] <= group_counts_1[4*s +: 4] + 4'd1;
                end
            end
        end

        assign counts_0[32*group +: 32] = group_counts_0;
        assign counts_1[32*group +: 32] = group_counts_1;
    end

    // Close hand-over. The accumulator takes the counts in the close_valid cycle. A closed bank is only cleared
    // when the shot after next opens on it, which can be the very next cycle when markers come back to back.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_valid <= 1'b0;
            closed_bank <= 1'b0;
            closed_end_set <= 1'b0;
            closed_end <= '0;
        end else begin
            close_valid <= closes || (close_valid && !close_ready);
            closed_end_set <= closes;
            if (closes) begin
                closed_bank <= bank;
                // A marker inside the open window ends that window at itself, or the
                // new shot's first photons would count as late
                closed_end <= (opens && no_later(issue_time, shot_end)) ? issue_time : shot_end;
            end
        end
    end

    assign close_counts = closed_bank ? counts_1 : counts_0;

    // Histogram update, bin = min(31, offset >> shift) with shifts above 19 acting as 19
    assign shift = (bin_shift > 5'd19) ? 5'd19 : bin_shift;
    assign shifted = offset >> shift;
    assign bin = (shifted > 24'd31) ? 5'd31 : shifted[4:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_valid <= 1'b0;
        end else begin
            hist_valid <= in_window;
        end
    end

    always_ff @(posedge clk) begin
        if (in_window) begin
            hist_site <= issue_site;
            hist_bin <= bin;
        end
    end

endmodule
