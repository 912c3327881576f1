// The kit's integrated clock gate for the proofs: a latch open while the clock is low, and an AND.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic open;

  always_latch begin
    if (!CLK) open = GATE | SCE;
  end

  assign GCLK = CLK & open;

endmodule
