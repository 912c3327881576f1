// One ring bank with its grant, write mask and return register.
module bank_slice
  import samoa_roi_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           scan_en,
  input  write_request_t write_lane,
  input  read_request_t  read_request,
  output logic [63:0]    return_data
);

  localparam logic [3:0] BANK_INDEX = 4'(BANK);

  // GRANT
  // The lane and read registers sit at the center of the strip, so only this compare and the
  // address mux may follow them on the way to the SRAM pins.
  logic write_select;
  logic read_named;
  logic read_select;

  assign write_select = write_lane.valid & (write_lane.bank == BANK_INDEX);
  assign read_named = read_request.valid & (read_request.bank == BANK_INDEX);
  assign read_select = read_named & ~write_select;

  // SRAM
  logic [8:0]  address;
  logic [63:0] mask;
  logic [63:0] data_out;

  assign address = write_select ? write_lane.row : read_request.row;
  assign mask = {{32{write_lane.halves[1]}}, {32{write_lane.halves[0]}}};

  ring_ram u_ring_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (write_select | read_named),
    .write     (write_select),
    .address   (address),
    .data_in   (write_lane.data),
    .mask      (mask),
    .data_out  (data_out)
  );

  // RETURN REGISTER
  // The word is taken only at the end of the SRAM access, when read_issued opens the gate. In
  // every other cycle the register holds a stale word, which return_valid keeps off the bus.
  logic        read_issued;
  logic        return_valid;
  logic        return_clock;
  logic [63:0] return_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_issued <= read_select;
      return_valid <= read_issued;
    end
  end

  clock_gate u_return_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (return_clock)
  );

  always_ff @(posedge return_clock) begin
    return_word <= data_out;
  end

  assign return_data = return_word & {64{return_valid}};

  // The gather never reads a bank that a write lane takes in the same cycle.
  always_ff @(posedge clk) begin
    assert (!(write_select && read_named));
  end

endmodule
