// Two-port 512 x 32 SRAM macro used as write port A and read port B.

module rwc_sram_tp512x32 (
    input         clk_a,
    input         men_a,
    input         wen_a,
    input  [8:0]  addr_a,
    input  [31:0] din_a,
    input         clk_b,
    input         men_b,
    input         ren_b,
    input  [8:0]  addr_b,
    output [31:0] dout_b
);

    // Port A never reads, so its data output stays open.
    RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
        .A_CLK       (clk_a),
        .A_MEN       (men_a),
        .A_WEN       (wen_a),
        .A_REN       (1'b0),
        .A_ADDR      (addr_a),
        .A_DIN       (din_a),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk_b),
        .B_MEN       (men_b),
        .B_WEN       (1'b0),
        .B_REN       (ren_b),
        .B_ADDR      (addr_b),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (dout_b),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
