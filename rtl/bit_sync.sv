// Two-register synchroniser for one level signal
module bit_sync #(
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic in,
    output logic out
);

    logic stage1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= RESET_VALUE;
            out <= RESET_VALUE;
        end else begin
            stage1 <= in;
            out <= stage1;
        end
    end

endmodule
