// Configuration, status and counter registers in the core clock domain.
module reg_bank
  import samoa_roi_pkg::*;
#(
  parameter int ROI_COUNT = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // COMMAND FROM THE REGISTER PORT
  input  logic                      command_request,
  input  logic                      command_write,
  input  logic [7:0]                command_address,
  input  logic [31:0]               command_wdata,
  output logic                      core_ack,
  output logic [31:0]               core_rdata,
  output logic                      core_running,

  // CONFIGURATION
  output logic                      trigger_enable,

  // STATUS
  input  logic                      writer_synced,
  input  logic [3:0]                writer_frame,
  input  row_pointer_t              row_pointer,
  input  table_state_t [TABLES-1:0] table_state,
  input  logic [ROI_SETS-1:0]       sets_busy,

  // COUNTER INCREMENTS
  input  logic [2:0]                count_hits_written,
  input  logic [2:0]                count_hits_truncated,
  input  logic                      count_frame_written,
  input  logic                      count_frame_damaged,
  input  logic                      count_trigger_accepted,
  input  logic                      count_trigger_refused,
  input  logic                      count_event_sent,
  input  logic                      count_event_flagged,
  input  logic [1:0]                count_hits_sent
);

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_ROW_POINTER = 8'h03;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h04;
  localparam logic [7:0] ADDRESS_COUNTERS = 8'h10;   // HITS_WRITTEN, then one a counter
  localparam int COUNTERS = 9;

  localparam logic [31:0] ID = {16'h5352, 8'h01, 8'(ROI_COUNT)};

  // ACCESS
  // The acknowledge is the synchronized request one cycle late, so every rising edge of the
  // request makes exactly one access.
  logic request_synced;
  logic access;
  logic write_access;

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (command_request),
    .q     (request_synced)
  );

  assign access = request_synced & ~core_ack;
  assign write_access = access & command_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
      core_running <= 1'b0;
    end else begin
      core_ack <= request_synced;
      core_running <= 1'b1;
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_enable <= 1'b1;
    end else if (write_access && command_address == ADDRESS_CONTROL) begin
      trigger_enable <= command_wdata[0];
    end
  end

  // SCRATCH
  logic        scratch_write;
  logic        scratch_clk;
  logic [31:0] scratch;

  assign scratch_write = write_access & (command_address == ADDRESS_SCRATCH);

  clock_gate u_scratch_gate (
    .clk       (clk),
    .enable    (scratch_write),
    .scan_en   (scan_en),
    .gated_clk (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= command_wdata;
    end
  end

  // COUNTERS
  // A write replaces the old count, and the increment of the same cycle is still added.
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][31:0] counter_base;

  assign increment[0] = count_hits_written;
  assign increment[1] = count_hits_truncated;
  assign increment[2] = {2'd0, count_frame_written};
  assign increment[3] = {2'd0, count_frame_damaged};
  assign increment[4] = {2'd0, count_trigger_accepted};
  assign increment[5] = {2'd0, count_trigger_refused};
  assign increment[6] = {2'd0, count_event_sent};
  assign increment[7] = {2'd0, count_event_flagged};
  assign increment[8] = {1'd0, count_hits_sent};

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (write_access && command_address == ADDRESS_COUNTERS + 8'(index)) begin
        counter_base[index] = command_wdata;
      end else begin
        counter_base[index] = counter[index];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] <= counter_base[index] + 32'(increment[index]);
      end
    end
  end

  // STATUS WORDS
  logic [31:0] status;
  logic [31:0] row_pointer_word;

  always_comb begin
    status = '0;
    status[0] = writer_synced;
    status[4:1] = writer_frame;
    status[7:5] = sets_busy;
    for (int index = 0; index < TABLES; index++) begin
      status[8 + index] = table_state[index].valid;
      status[11 + index] = table_state[index].damaged;
      status[14 + index] = table_state[index].truncated;
    end
  end

  assign row_pointer_word = {4'd0, row_pointer.end_address, row_pointer.group, row_pointer.frame, row_pointer.valid};

  // READ
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (command_address)
      ADDRESS_ID:          read_value = ID;
      ADDRESS_CONTROL:     read_value = {31'd0, trigger_enable};
      ADDRESS_STATUS:      read_value = status;
      ADDRESS_ROW_POINTER: read_value = row_pointer_word;
      ADDRESS_SCRATCH:     read_value = scratch;
      default:             read_value = '0;
    endcase
    for (int index = 0; index < COUNTERS; index++) begin
      if (command_address == ADDRESS_COUNTERS + 8'(index)) begin
        read_value = counter[index];
      end
    end
  end

  // Every access loads the read data, so a write returns the register as it was before it.
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_rdata <= read_value;
  end

endmodule
