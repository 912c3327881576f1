// One 256x32 pointer table: the kit's single-port SRAM with its test pins tied off.
module table_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] data_in,
  output logic [31:0] data_out
);

  logic memory_enable;

  assign memory_enable = enable & ~test_mode;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (data_in),
    .A_DLY       (1'b1),
    .A_DOUT      (data_out),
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
