// Pointer table SRAM for the cone check: one memory a data bit, so each bit of A_DOUT depends only on its own bit of A_DIN.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
    logic column [256];

    always_ff @(posedge A_CLK) begin
      if (A_MEN && A_WEN && A_BM[bit_index]) column[A_ADDR] <= A_DIN[bit_index];
      if (A_MEN && !A_WEN && A_REN) A_DOUT[bit_index] <= column[A_ADDR];
    end
  end

endmodule

(* blackbox *)
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
endmodule

(* blackbox *)
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);
endmodule
