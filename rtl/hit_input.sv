// Hit link registers at the pins (W0).
module hit_input
  import samoa_roi_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LINKS-1:0]       hit_valid,
  input  logic [LINKS-1:0][31:0] hit_data,
  output logic [LINKS-1:0]       link_hit,
  output logic [LINKS-1:0]       link_marker,
  output logic [LINKS-1:0][31:0] link_word
);

  // WORD KIND
  // Hit and marker are decoded in front of the flops, so the writer's order checks and
  // compaction start from a register. One gate fits easily in the 60% of the period that the
  // link input delay leaves.
  logic [LINKS-1:0] pin_hit;
  logic [LINKS-1:0] pin_marker;

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    assign pin_hit[link] = hit_valid[link] & ~hit_data[link][LINK_MARKER];
    assign pin_marker[link] = hit_valid[link] & hit_data[link][LINK_MARKER];
  end

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_hit <= '0;
      link_marker <= '0;
    end else begin
      link_hit <= pin_hit;
      link_marker <= pin_marker;
    end
  end

  always_ff @(posedge clk) begin
    link_word <= hit_data;
  end

endmodule
