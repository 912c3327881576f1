// Counts the cycles in which a clock gate's enable is high, bound to every clock gate.
module gate_duty_monitor (
  input logic clk,
  input logic enable
);

  longint cycles = 0;
  longint enabled = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable) enabled++;
  end

  final begin
    $display("GATE_DUTY %m %0d %0d", enabled, cycles);
  end

endmodule

bind clock_gate gate_duty_monitor u_duty (
  .clk    (clk),
  .enable (enable)
);
