// Pixel map: one port on the core clock, two pages of 128 words
module sram_1p_256x32 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write_en,
    input  logic [7:0]  addr,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    // BIST tied off; A_DLY high as the datasheet asks
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write_en),
        .A_REN       (enable & ~write_en),
        .A_ADDR      (addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

endmodule
