// The reorder buffer's side of the merge proof: a link is never waiting in the
// cycle in which its active flag falls
module waiting_check #(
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

    logic active;
    logic waiting;

    reorder_buffer #(
        .REORDER_DEPTH (REORDER_DEPTH)
    ) u_buffer (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .link_hold_core      (link_hold_core),
        .latency_bound       (latency_bound),
        .min_offset          (min_offset),
        .window_length       (window_length),
        .tag_valid           (tag_valid),
        .tag_ready           (),
        .tag_raw             (tag_raw),
        .tag_time            (tag_time),
        .tag_site            (tag_site),
        .tag_marker          (tag_marker),
        .head_valid          (),
        .head_time           (),
        .head_site           (),
        .head_marker         (),
        .head_forced         (),
        .head_pop            (head_pop),
        .horizon             (),
        .active              (active),
        .waiting             (waiting),
        .earliest            (),
        .rob_count           (),
        .rejected_window_inc ()
    );

    // Reset in the first cycle
    logic started;
    logic active_last;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        active_last <= active;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end

        assert (!(active_last && !active && waiting));
    end

endmodule
