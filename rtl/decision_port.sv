// Sends one 64-site decision set as eight words, sites 0 to 7 first, with every output straight from a flop
module decision_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        decision_valid,
    input  logic [63:0] decision_bits,
    output logic        decision_ready,

    output logic        dec_valid,
    output logic [7:0]  dec_data
);

    logic [55:0] pending;
    logic [2:0]  word_count;

    // A new set is taken only when idle, so dec_valid drops for at least one cycle between sets
    assign decision_ready = !dec_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            dec_data <= '0;
            word_count <= '0;
        end else if (decision_valid && decision_ready) begin
            dec_valid <= 1'b1;
            dec_data <= decision_bits[7:0];
            word_count <= 3'd0;
        end else if (dec_valid) begin
            word_count <= word_count + 3'd1;
            if (word_count == 3'd7) begin
                dec_valid <= 1'b0;
                dec_data <= '0;
            end else begin
                dec_data <= pending[7:0];
            end
        end
    end

    // Pending words
    logic pending_enable;
    logic pending_clk;

    assign pending_enable = (decision_valid && decision_ready) || dec_valid;

    clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (pending_enable),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        if (decision_valid && decision_ready) begin
            pending <= decision_bits[63:8];
        end else begin
            pending <= {8'd0, pending[55:8]};
        end
    end

endmodule
