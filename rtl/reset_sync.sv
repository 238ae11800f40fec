// Asynchronous assertion, release after two edges of clk.
// In test mode the output follows the chip reset pin directly (reset bypass),
// so scan shift and capture see one timed reset.
module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic test_rst_n,
    output logic rst_n_out
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_n_out = test_mode ? test_rst_n : stage2;

endmodule
