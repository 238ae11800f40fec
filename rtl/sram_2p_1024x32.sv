// Histogram bank: port A reads, port B writes, both on the core clock
module sram_2p_1024x32 (
    input  logic        clk,
    input  logic        read_en,
    input  logic [9:0]  read_addr,
    output logic [31:0] read_data,
    input  logic        write_en,
    input  logic [9:0]  write_addr,
    input  logic [31:0] write_data
);

    logic [31:0] unused_b_dout;

    // BIST tied off; A_DLY and B_DLY high as the datasheet asks
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_en),
        .A_WEN       (1'b0),
        .A_REN       (read_en),
        .A_ADDR      (read_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (write_en),
        .B_WEN       (write_en),
        .B_REN       (1'b0),
        .B_ADDR      (write_addr),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (10'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
