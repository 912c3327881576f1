// One 512x64 ring bank: the kit's single-port SRAM with its test pins tied off.
module ring_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] data_in,
  input  logic [63:0] mask,
  output logic [63:0] data_out
);

  // The array stays idle during scan, so shift patterns never reach the bit cells.
  logic memory_enable;

  assign memory_enable = enable & ~test_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (data_in),
    .A_DLY       (1'b1),
    .A_DOUT      (data_out),
    .A_BM        (mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
