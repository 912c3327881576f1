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
  input  logic [1:0]                count_hits_sent,
  input  logic                      count_gather_conflict,

  // EVENT LENGTH
  input  logic                      trigger_queued
);

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_ROW_POINTER = 8'h03;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h04;
  localparam logic [7:0] ADDRESS_COUNTERS = 8'h10;   // HITS_WRITTEN, then one a counter
  localparam int COUNTERS = 9;
  localparam logic [7:0] ADDRESS_GATHER_CONFLICTS = 8'h19;
  localparam logic [7:0] ADDRESS_EVENT_CYCLES_MAX = 8'h1a;

  localparam logic [31:0] ID = {16'h5352, 8'h02, 8'(ROI_COUNT)};

  // ACCESS
  // The access is decoded in the first cycle of a synchronized request and made in the next,
  // and the acknowledge rises with the read data at the end of it. Every rising edge of the
  // request makes exactly one access. The command stays in its holding registers until the
  // acknowledge is seen, so the decode needs no copy of it.
  localparam int SELECTS = COUNTERS + 4;
  localparam int SELECT_CONTROL = COUNTERS;
  localparam int SELECT_SCRATCH = COUNTERS + 1;
  localparam int SELECT_CONFLICTS = COUNTERS + 2;
  localparam int SELECT_EVENT_MAX = COUNTERS + 3;

  logic               request_synced;
  logic               request_seen;       // request_synced one cycle late
  logic               access;             // first cycle of a request
  logic [SELECTS-1:0] write_decode;
  logic               access_made;
  logic [SELECTS-1:0] write_select;       // counters, CONTROL, SCRATCH, then the release 1.1 registers

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (command_request),
    .q     (request_synced)
  );

  assign access = request_synced & ~request_seen;

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      write_decode[index] = command_address == ADDRESS_COUNTERS + 8'(index);
    end
    write_decode[SELECT_CONTROL] = command_address == ADDRESS_CONTROL;
    write_decode[SELECT_SCRATCH] = command_address == ADDRESS_SCRATCH;
    write_decode[SELECT_CONFLICTS] = command_address == ADDRESS_GATHER_CONFLICTS;
    write_decode[SELECT_EVENT_MAX] = command_address == ADDRESS_EVENT_CYCLES_MAX;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access_made <= 1'b0;
      write_select <= '0;
      core_ack <= 1'b0;
      core_running <= 1'b0;
    end else begin
      request_seen <= request_synced;
      access_made <= access;
      write_select <= (access && command_write) ? write_decode : '0;
      core_ack <= request_seen;
      core_running <= 1'b1;
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_enable <= 1'b1;
    end else if (write_select[SELECT_CONTROL]) begin
      trigger_enable <= command_wdata[0];
    end
  end

  // SCRATCH
  logic        scratch_clk;
  logic [31:0] scratch;

  clock_gate u_scratch_gate (
    .clk       (clk),
    .enable    (write_select[SELECT_SCRATCH]),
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
  // A write replaces the old count, and the increment of the same cycle is still added. The
  // carry out of the low half is registered and added to the high half in the next cycle, so
  // no carry chain is longer than 16 bits. A count is therefore its high half plus the pending
  // carry, and the read adds it in. Each half is clocked only in a cycle that can change it.
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0]       carry;      // pending carry into the high half
  logic [COUNTERS-1:0][31:0] counter_next;
  logic [COUNTERS-1:0]       carry_next;

  assign increment[0] = count_hits_written;
  assign increment[1] = count_hits_truncated;
  assign increment[2] = {2'd0, count_frame_written};
  assign increment[3] = {2'd0, count_frame_damaged};
  assign increment[4] = {2'd0, count_trigger_accepted};
  assign increment[5] = {2'd0, count_trigger_refused};
  assign increment[6] = {2'd0, count_event_sent};
  assign increment[7] = {2'd0, count_event_flagged};
  assign increment[8] = {1'd0, count_hits_sent};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [31:0] count;
    logic [15:0] low_base;
    logic [16:0] low_sum;
    logic [15:0] high_next;
    logic        low_clock;
    logic        high_clock;
    logic [15:0] low_count;
    logic [15:0] high_count;

    assign count = {high_count, low_count};
    assign low_base = write_select[index] ? command_wdata[15:0] : count[15:0];
    assign low_sum = {1'b0, low_base} + 17'(increment[index]);
    assign high_next = write_select[index] ? command_wdata[31:16] : count[31:16] + 16'(carry[index]);
    assign counter_next[index] = {high_next, low_sum[15:0]};
    assign carry_next[index] = low_sum[16];

    clock_gate u_low_gate (
      .clk       (clk),
      .enable    (write_select[index] | (increment[index] != 3'd0)),
      .scan_en   (scan_en),
      .gated_clk (low_clock)
    );

    clock_gate u_high_gate (
      .clk       (clk),
      .enable    (write_select[index] | carry[index]),
      .scan_en   (scan_en),
      .gated_clk (high_clock)
    );

    always_ff @(posedge low_clock or negedge rst_n) begin
      if (!rst_n) begin
        low_count <= '0;
      end else begin
        low_count <= counter_next[index][15:0];
      end
    end

    always_ff @(posedge high_clock or negedge rst_n) begin
      if (!rst_n) begin
        high_count <= '0;
      end else begin
        high_count <= counter_next[index][31:16];
      end
    end

    assign counter[index] = count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry <= '0;
    end else begin
      carry <= carry_next;
    end
  end

  // GATHER CONFLICTS
  // The same write rule and split carry as the counters above.
  logic [31:0] conflict_count;
  logic        conflict_carry;
  logic [15:0] conflict_low_base;
  logic [16:0] conflict_low_sum;
  logic [15:0] conflict_high_next;

  assign conflict_low_base = write_select[SELECT_CONFLICTS] ? command_wdata[15:0] : conflict_count[15:0];
  assign conflict_low_sum = {1'b0, conflict_low_base} + 17'(count_gather_conflict);
  assign conflict_high_next = write_select[SELECT_CONFLICTS] ? command_wdata[31:16]
                                                             : conflict_count[31:16] + 16'(conflict_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conflict_count <= '0;
      conflict_carry <= 1'b0;
    end else begin
      conflict_count <= {conflict_high_next, conflict_low_sum[15:0]};
      conflict_carry <= conflict_low_sum[16];
    end
  end

  // EVENT LENGTH
  logic [15:0] event_cycles_max;

  event_timer u_event_timer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .trigger_queued (trigger_queued),
    .event_sent     (count_event_sent),
    .write          (write_select[SELECT_EVENT_MAX]),
    .wdata          (command_wdata[15:0]),
    .longest        (event_cycles_max)
  );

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
  logic        read_carry;
  logic        read_clk;

  always_comb begin
    case (command_address)
      ADDRESS_ID:          read_value = ID;
      ADDRESS_CONTROL:     read_value = {31'd0, trigger_enable};
      ADDRESS_STATUS:      read_value = status;
      ADDRESS_ROW_POINTER: read_value = row_pointer_word;
      ADDRESS_SCRATCH:     read_value = scratch;
      ADDRESS_EVENT_CYCLES_MAX: read_value = {16'd0, event_cycles_max};
      default:             read_value = '0;
    endcase
    read_carry = 1'b0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (command_address == ADDRESS_COUNTERS + 8'(index)) begin
        read_value = counter[index];
        read_carry = carry[index];
      end
    end
    if (command_address == ADDRESS_GATHER_CONFLICTS) begin
      read_value = conflict_count;
      read_carry = conflict_carry;
    end
  end

  // Every access loads the read data, so a write returns the register as it was before it.
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access_made),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_rdata <= {read_value[31:16] + 16'(read_carry), read_value[15:0]};
  end

endmodule
