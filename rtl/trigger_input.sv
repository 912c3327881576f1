// Trigger beats registered at the west pins and carried to the center of the strip.
module trigger_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  // A beat's last bit and data move on only with the beat, and the set store reads them only
  // with beat_valid.
  logic        middle_valid;
  logic        middle_last;
  logic [35:0] middle_data;
  logic        middle_clock;
  logic        beat_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      middle_valid <= pin_valid;
      beat_valid <= middle_valid;
    end
  end

  clock_gate u_middle_gate (
    .clk       (clk),
    .enable    (pin_valid),
    .scan_en   (scan_en),
    .gated_clk (middle_clock)
  );

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (middle_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clock)
  );

  always_ff @(posedge middle_clock) begin
    middle_last <= pin_last;
    middle_data <= pin_data;
  end

  always_ff @(posedge beat_clock) begin
    beat_last <= middle_last;
    beat_data <= middle_data;
  end

endmodule
