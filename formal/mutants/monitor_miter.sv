// link_monitor against its mutant copy, both on the same inputs
module monitor_miter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       activity,
    input  logic [7:0] received_gray,
    input  logic [7:0] dropped_gray,
    input  logic       link_released,
    input  logic       link_reset,
    input  logic [2:0] corrector_count,
    input  logic [4:0] rob_count,
    input  logic [9:0] fifo_count
);

    logic original_link_hold_n;
    logic mutant_link_hold_n;
    logic original_link_hold_core;
    logic mutant_link_hold_core;
    logic original_frame_clear;
    logic mutant_frame_clear;
    logic original_fifo_flush;
    logic mutant_fifo_flush;
    logic [7:0] original_received_add;
    logic [7:0] mutant_received_add;
    logic [9:0] original_lost_add;
    logic [9:0] mutant_lost_add;
    logic original_clock_ok;
    logic mutant_clock_ok;
    logic original_held;
    logic mutant_held;

    link_monitor u_original (
        .clk             (clk),
        .rst_n           (rst_n),
        .activity        (activity),
        .received_gray   (received_gray),
        .dropped_gray    (dropped_gray),
        .link_released   (link_released),
        .link_reset      (link_reset),
        .corrector_count (corrector_count),
        .rob_count       (rob_count),
        .fifo_count      (fifo_count),
        .link_hold_n     (original_link_hold_n),
        .link_hold_core  (original_link_hold_core),
        .frame_clear     (original_frame_clear),
        .fifo_flush      (original_fifo_flush),
        .received_add    (original_received_add),
        .lost_add        (original_lost_add),
        .clock_ok        (original_clock_ok),
        .held            (original_held)
    );

    link_monitor_mutant u_mutant (
        .clk             (clk),
        .rst_n           (rst_n),
        .activity        (activity),
        .received_gray   (received_gray),
        .dropped_gray    (dropped_gray),
        .link_released   (link_released),
        .link_reset      (link_reset),
        .corrector_count (corrector_count),
        .rob_count       (rob_count),
        .fifo_count      (fifo_count),
        .link_hold_n     (mutant_link_hold_n),
        .link_hold_core  (mutant_link_hold_core),
        .frame_clear     (mutant_frame_clear),
        .fifo_flush      (mutant_fifo_flush),
        .received_add    (mutant_received_add),
        .lost_add        (mutant_lost_add),
        .clock_ok        (mutant_clock_ok),
        .held            (mutant_held)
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
    end

    // Outputs
    always_comb begin
        assert (original_link_hold_n == mutant_link_hold_n);
        assert (original_link_hold_core == mutant_link_hold_core);
        assert (original_frame_clear == mutant_frame_clear);
        assert (original_fifo_flush == mutant_fifo_flush);
        assert (original_received_add == mutant_received_add);
        assert (original_lost_add == mutant_lost_add);
        assert (original_clock_ok == mutant_clock_ok);
        assert (original_held == mutant_held);
    end

endmodule
