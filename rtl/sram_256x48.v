// Single-port 256 x 48 SRAM with bit mask, used for the control grid.
module sram_256x48 (
  input  wire        clk,
  input  wire        en,       // memory enable, read when wen is low
  input  wire        wen,
  input  wire [7:0]  addr,
  input  wire [47:0] din,
  input  wire [47:0] bmask,    // write bit mask, 1 writes the bit
  output wire [47:0] dout
);

  RM_IHPSG13_1P_256x48_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (wen),
    .A_REN       (~wen),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

endmodule
