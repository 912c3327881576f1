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

  // PIN REGISTERS
  // Nothing sits in front of these flops, since the link input delay takes 40% of the period.
  logic [LINKS-1:0] link_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= '0;
    end else begin
      link_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_word <= hit_data;
  end

  // WORD KIND
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    assign link_hit[link] = link_valid[link] & ~link_word[link][LINK_MARKER];
    assign link_marker[link] = link_valid[link] & link_word[link][LINK_MARKER];
  end

endmodule
