// ============================================================================
// dcmp_sram_2p_256x32.sv : two-port 256x32 SRAM wrapper
// ============================================================================

module dcmp_sram_2p_256x32 (
  input  logic        clk,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_data,
  input  logic [31:0] a_mask,
  output logic [31:0] a_q,
  input  logic        b_enable,
  input  logic [7:0]  b_address,
  output logic [31:0] b_q
);

  // BIST inputs held off, delay pins tied high as the datasheet asks
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_address),
    .A_DIN       (a_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_q),
    .A_BM        (a_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_q),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
