// Reset synchronizer: asserts at once, releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan drives the flop resets from the pin, so the synchronizer is bypassed in test mode.
  assign rst_n_out = test_mode ? rst_n : second_stage;

endmodule
