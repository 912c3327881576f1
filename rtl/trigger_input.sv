// Trigger beats registered at the west pins and carried to the center of the strip.
module trigger_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trg_valid,
  input  logic        trg_last,
  input  logic [35:0] trg_data,
  output logic        beat_valid,
  output logic        beat_last,
  output logic [35:0] beat_data
);

  // PIN REGISTERS
  logic        pin_valid;
  logic        pin_last;
  logic [35:0] pin_data;

  // These flops take the pins directly, because the trigger interface leaves only 45% of the
  // period for the path from the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= trg_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_last <= trg_last;
    pin_data <= trg_data;
  end

  // TRANSPORT TO THE CENTER
  logic        middle_valid;
  logic        middle_last;
  logic [35:0] middle_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      middle_valid <= pin_valid;
      beat_valid <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    middle_last <= pin_last;
    middle_data <= pin_data;
    beat_last <= middle_last;
    beat_data <= middle_data;
  end

endmodule
