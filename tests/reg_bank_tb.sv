// Directed test of the register block, driven at its core-side ports cycle by cycle.
module reg_bank_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 8.8496;
  localparam int  ROI_COUNT = 18;
  localparam int  HORIZON = 1 << 18;        // core cycles that a plan may look ahead
  localparam int  MAX_REPORTS = 40;
  localparam int  ACK_CYCLES = 16;          // longest wait for the acknowledge to fall

  // REGISTER MAP
  localparam logic [7:0]  ADDRESS_ID = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0]  ADDRESS_STATUS = 8'h02;
  localparam logic [7:0]  ADDRESS_ROW_POINTER = 8'h03;
  localparam logic [7:0]  ADDRESS_SCRATCH = 8'h04;
  localparam logic [7:0]  ADDRESS_COUNTERS = 8'h10;
  localparam int          COUNTERS = 9;
  localparam logic [7:0]  ADDRESS_GATHER_CONFLICTS = 8'h19;
  localparam logic [7:0]  ADDRESS_EVENT_CYCLES_MAX = 8'h1a;
  localparam logic [31:0] ID = {16'h5352, 8'h02, 8'(ROI_COUNT)};
  localparam int          EVENTS_SENT = 6;  // counter index of EVENTS_SENT

  // CLOCK
  logic clk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  // CORE-SIDE PORTS
  logic        rst_n = 1'b1;
  logic        command_request = 1'b0;
  logic        command_write = 1'b0;
  logic [7:0]  command_address = '0;
  logic [31:0] command_wdata = '0;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_running;
  logic        trigger_enable;
  logic        count_gather_conflict = 1'b0;
  logic        count_event_sent = 1'b0;
  logic        trigger_queued = 1'b0;

  reg_bank #(
    .ROI_COUNT (ROI_COUNT)
  ) u_dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .command_request        (command_request),
    .command_write          (command_write),
    .command_address        (command_address),
    .command_wdata          (command_wdata),
    .core_ack               (core_ack),
    .core_rdata             (core_rdata),
    .core_running           (core_running),
    .trigger_enable         (trigger_enable),
    .writer_synced          (1'b0),
    .writer_frame           (4'd0),
    .row_pointer            ('0),
    .table_state            ('0),
    .sets_busy              ('0),
    .count_hits_written     (3'd0),
    .count_hits_truncated   (3'd0),
    .count_frame_written    (1'b0),
    .count_frame_damaged    (1'b0),
    .count_trigger_accepted (1'b0),
    .count_trigger_refused  (1'b0),
    .count_event_sent       (count_event_sent),
    .count_event_flagged    (1'b0),
    .count_hits_sent        (2'd0),
    .count_gather_conflict  (count_gather_conflict),
    .trigger_queued         (trigger_queued)
  );

  // CYCLE COUNT AND PLANS
  // Core cycle n runs from rising edge n to rising edge n + 1. The planned pulses of a cycle are
  // driven at its falling edge, so the design takes them at the rising edge that ends it.
  int cycle = 0;
  bit conflict_plan [HORIZON];
  bit queued_plan [HORIZON];
  bit sent_plan [HORIZON];

  always @(negedge clk) begin
    count_gather_conflict <= conflict_plan[cycle % HORIZON];
    trigger_queued <= queued_plan[cycle % HORIZON];
    count_event_sent <= sent_plan[cycle % HORIZON];
    conflict_plan[cycle % HORIZON] = 1'b0;
    queued_plan[cycle % HORIZON] = 1'b0;
    sent_plan[cycle % HORIZON] = 1'b0;
  end

  // RESULTS
  int mismatches = 0;
  int bench_errors = 0;
  int accesses = 0;
  int checks_gather = 0;
  int checks_event = 0;
  int lengths_taken = 0;
  int conflict_pulses = 0;

  function automatic string register_name(input logic [7:0] address);
    case (address)
      ADDRESS_ID:               return "ID";
      ADDRESS_CONTROL:          return "CONTROL";
      ADDRESS_STATUS:           return "STATUS";
      ADDRESS_ROW_POINTER:      return "ROW_POINTER";
      ADDRESS_SCRATCH:          return "SCRATCH";
      8'h10:                    return "HITS_WRITTEN";
      8'h11:                    return "HITS_TRUNCATED";
      8'h12:                    return "FRAMES_WRITTEN";
      8'h13:                    return "FRAMES_DAMAGED";
      8'h14:                    return "TRIGGERS_ACCEPTED";
      8'h15:                    return "TRIGGERS_REFUSED";
      8'h16:                    return "EVENTS_SENT";
      8'h17:                    return "EVENTS_FLAGGED";
      8'h18:                    return "HITS_SENT";
      ADDRESS_GATHER_CONFLICTS: return "GATHER_CONFLICTS";
      ADDRESS_EVENT_CYCLES_MAX: return "EVENT_CYCLES_MAX";
      default:                  return $sformatf("UNLISTED_%02h", address);
    endcase
  endfunction

  function automatic void bench_error(input string message);
    bench_errors++;
    $display("BENCH ERROR at core cycle %0d: %s", cycle, message);
  endfunction

  // REFERENCE
  // The registers as the interface note states them. A write in core cycle a loads the written
  // value at the end of a, an increment of cycle a is added to it, and the access returns the
  // value that the register held in a. An event whose trailer is transferred in cycle t reaches
  // the block as count_event_sent in t + 1, and its trigger as trigger_queued five cycles after
  // the last beat, so its length is four more than the cycles between the two. The length is
  // taken in t + 3.
  logic [31:0] model_counter [COUNTERS];
  logic [31:0] model_conflicts;
  logic [15:0] model_longest;
  logic        model_control;
  logic [31:0] model_scratch;
  int          started [$];                // trigger_queued cycles of events in progress
  int          take_cycle [$];
  logic [15:0] take_length [$];

  bit          access_open = 1'b0;
  int          access_cycle;
  logic [31:0] access_expected;
  logic        access_take;                // a length was taken in the access cycle
  logic [15:0] access_length;

  function automatic void model_reset();
    for (int index = 0; index < COUNTERS; index++) model_counter[index] = '0;
    model_conflicts = '0;
    model_longest = '0;
    model_control = 1'b1;
    model_scratch = '0;
    started.delete();
    take_cycle.delete();
    take_length.delete();
  endfunction

  function automatic logic [31:0] model_read(input logic [7:0] address);
    if (address == ADDRESS_ID) return ID;
    if (address == ADDRESS_CONTROL) return {31'd0, model_control};
    if (address == ADDRESS_SCRATCH) return model_scratch;
    if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + 8'(COUNTERS)) begin
      return model_counter[address - ADDRESS_COUNTERS];
    end
    if (address == ADDRESS_GATHER_CONFLICTS) return model_conflicts;
    if (address == ADDRESS_EVENT_CYCLES_MAX) return {16'd0, model_longest};
    return '0;                             // STATUS and ROW_POINTER inputs are held at 0
  endfunction

  always @(posedge clk) begin : reference
    logic        write;
    logic        take;
    logic [15:0] length;
    int          age;

    if (!rst_n) begin
      model_reset();
    end else begin
      take = take_cycle.size() != 0 && take_cycle[0] == cycle;
      length = '0;
      if (take) begin
        void'(take_cycle.pop_front());
        length = take_length.pop_front();
        lengths_taken++;
      end

      write = 1'b0;
      if (access_open && cycle == access_cycle) begin
        access_expected = model_read(command_address);
        access_take = take;
        access_length = length;
        write = command_write;
      end
      conflict_pulses += count_gather_conflict;

      if (write && command_address == ADDRESS_CONTROL) model_control = command_wdata[0];
      if (write && command_address == ADDRESS_SCRATCH) model_scratch = command_wdata;
      for (int index = 0; index < COUNTERS; index++) begin
        if (write && command_address == ADDRESS_COUNTERS + 8'(index)) model_counter[index] = command_wdata;
      end
      model_counter[EVENTS_SENT] = model_counter[EVENTS_SENT] + 32'(count_event_sent);

      model_conflicts = ((write && command_address == ADDRESS_GATHER_CONFLICTS) ? command_wdata : model_conflicts)
                        + 32'(count_gather_conflict);

      if (write && command_address == ADDRESS_EVENT_CYCLES_MAX) begin
        model_longest = (take && length > command_wdata[15:0]) ? length : command_wdata[15:0];
      end else if (take && length > model_longest) begin
        model_longest = length;
      end

      if (count_event_sent) begin
        if (started.size() == 0) begin
          bench_error("count_event_sent without an event in progress");
        end else begin
          age = cycle - started.pop_front();
          take_cycle.push_back(cycle + 2);
          take_length.push_back((age + 4 >= 65535) ? 16'hffff : 16'(age + 4));
        end
      end
      if (trigger_queued) started.push_back(cycle);
    end
    cycle++;
  end

  // After a read that differs, the reference takes the value that the block returned, so that
  // each fault is reported where it first shows.
  function automatic void model_adopt(input logic [7:0] address, input logic [31:0] value);
    if (address == ADDRESS_CONTROL) model_control = value[0];
    if (address == ADDRESS_SCRATCH) model_scratch = value;
    if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + 8'(COUNTERS)) begin
      model_counter[address - ADDRESS_COUNTERS] += value - access_expected;
    end
    if (address == ADDRESS_GATHER_CONFLICTS) model_conflicts += value - access_expected;
    if (address == ADDRESS_EVENT_CYCLES_MAX) begin
      model_longest = (access_take && access_length > value[15:0]) ? access_length : value[15:0];
    end
  endfunction

  // PLANNING
  int last_sent = -1000;

  function automatic void plan_conflict(input int at);
    if (at <= cycle || at >= cycle + HORIZON) bench_error($sformatf("conflict planned for cycle %0d", at));
    else conflict_plan[at % HORIZON] = 1'b1;
  endfunction

  // One event: trigger_queued in cycle queued, count_event_sent in cycle sent. Events must be
  // planned in trigger order, and their trailers at least two cycles apart.
  function automatic void plan_event(input int queued, input int sent);
    if (queued <= cycle || sent <= queued || sent >= cycle + HORIZON || sent < last_sent + 2) begin
      bench_error($sformatf("event planned from cycle %0d to %0d", queued, sent));
    end else begin
      queued_plan[queued % HORIZON] = 1'b1;
      sent_plan[sent % HORIZON] = 1'b1;
      last_sent = sent;
    end
  endfunction

  // ACCESS
  // The request is raised at the falling edge of cycle at - 3. It passes the two-flop
  // synchronizer, is decoded in at - 1 and made in cycle at, and the acknowledge rises with the
  // read data at the end of at. The acknowledge is checked on both sides of that edge, so every
  // expected value below refers to the cycle in which the access was actually made.
  task automatic access_at(input int at, input logic write, input logic [7:0] address,
                           input logic [31:0] wdata, input string label);
    string kind;
    int    waited;

    do @(negedge clk); while (cycle < at - 3);
    if (cycle != at - 3 || core_ack !== 1'b0) begin
      bench_error($sformatf("access %s for cycle %0d cannot start", label, at));
      return;
    end
    command_write = write;
    command_address = address;
    command_wdata = wdata;
    command_request = 1'b1;
    access_cycle = at;
    access_open = 1'b1;

    while (cycle < at) @(negedge clk);
    if (core_ack !== 1'b0) begin
      mismatches++;
      $display("MISMATCH ACKNOWLEDGE %s: acknowledge before the end of core cycle %0d", label, at);
    end
    @(negedge clk);
    access_open = 1'b0;
    accesses++;
    if (address == ADDRESS_GATHER_CONFLICTS) checks_gather++;
    if (address == ADDRESS_EVENT_CYCLES_MAX) checks_event++;
    if (core_ack !== 1'b1) begin
      mismatches++;
      $display("MISMATCH ACKNOWLEDGE %s: no acknowledge at the end of core cycle %0d", label, at);
    end else if (core_rdata !== access_expected) begin
      mismatches++;
      kind = "read";
      if (write) kind = $sformatf("write of 0x%08h", wdata);
      if (mismatches <= MAX_REPORTS) begin
        $display("MISMATCH %s %s: %s in core cycle %0d returned 0x%08h, expected 0x%08h",
                 register_name(address), label, kind, at, core_rdata, access_expected);
      end
      if (!write) model_adopt(address, core_rdata);
    end
    command_request = 1'b0;

    waited = 0;
    while (core_ack !== 1'b0 && waited < ACK_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (core_ack !== 1'b0) bench_error($sformatf("acknowledge of %s did not fall", label));
  endtask

  // The earliest access that can be planned from here, and plain reads and writes at it.
  function automatic int next_access();
    return cycle + 4;
  endfunction

  task automatic read(input logic [7:0] address, input string label);
    access_at(next_access(), 1'b0, address, '0, label);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data, input string label);
    access_at(next_access(), 1'b1, address, data, label);
  endtask

  task automatic wait_until(input int at);
    while (cycle < at) @(negedge clk);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // RESET VALUES
  task automatic check_reset_values(input string label);
    for (int address = 0; address <= 8'h1b; address++) begin
      read(8'(address), label);
    end
    read(8'h1f, label);
    read(8'hff, label);
  endtask

  task automatic write_every_register(input string label);
    write(ADDRESS_CONTROL, 32'h0, label);
    write(ADDRESS_SCRATCH, 32'hdead_beef, label);
    for (int index = 0; index < COUNTERS; index++) begin
      write(ADDRESS_COUNTERS + 8'(index), 32'h0101_0000 * (index + 1) + 32'h0000_fffe, label);
    end
    write(ADDRESS_GATHER_CONFLICTS, 32'h7fff_fffe, label);
    write(ADDRESS_EVENT_CYCLES_MAX, 32'hffff_8421, label);
    for (int address = 0; address <= 8'h1b; address++) begin
      read(8'(address), label);
    end
  endtask

  // GATHER_CONFLICTS
  // A conflict pulse in a cycle near the write, at offset from -2 to +2. Only a pulse in the
  // write's own cycle or later adds to the written value.
  task automatic conflict_near_write(input int offset, input logic [31:0] preset, input logic [31:0] data);
    int at;

    write(ADDRESS_GATHER_CONFLICTS, preset, "preset");
    at = next_access();
    plan_conflict(at + offset);
    access_at(at, 1'b1, ADDRESS_GATHER_CONFLICTS, data, $sformatf("write with a conflict at %+0d", offset));
    read(ADDRESS_GATHER_CONFLICTS, $sformatf("after a write with a conflict at %+0d", offset));
  endtask

  // A conflict in the cycles before a read, so that the carry into the high half is pending or
  // just added when the read is made.
  task automatic conflict_near_read(input int offset, input logic [31:0] preset);
    int at;

    write(ADDRESS_GATHER_CONFLICTS, preset, "preset");
    at = next_access();
    plan_conflict(at + offset);
    access_at(at, 1'b0, ADDRESS_GATHER_CONFLICTS, '0, $sformatf("read with a conflict at %+0d", offset));
    read(ADDRESS_GATHER_CONFLICTS, $sformatf("after a read with a conflict at %+0d", offset));
  endtask

  task automatic test_gather_conflicts();
    int at;

    for (int offset = -2; offset <= 2; offset++) begin
      conflict_near_write(offset, 32'h0000_0100, 32'h0000_5000);
    end

    // carry out of the low half
    for (int offset = -2; offset <= 2; offset++) begin
      conflict_near_write(offset, 32'h0000_fffe, 32'h1234_ffff);
    end
    for (int offset = -2; offset <= 2; offset++) begin
      conflict_near_write(offset, 32'h0006_ffff, 32'habcd_0000);
    end
    for (int offset = -3; offset <= 0; offset++) begin
      conflict_near_read(offset, 32'h0007_ffff);
    end
    for (int offset = -2; offset <= 2; offset++) begin
      conflict_near_write(offset, 32'h0000_0000, 32'hffff_ffff);
    end

    // a conflict in every cycle around the write
    write(ADDRESS_GATHER_CONFLICTS, 32'h0000_fffc, "preset");
    at = next_access() + 4;
    for (int offset = -6; offset <= 4; offset++) plan_conflict(at + offset);
    access_at(at, 1'b1, ADDRESS_GATHER_CONFLICTS, 32'h0001_fffd, "write within a run of conflicts");
    read(ADDRESS_GATHER_CONFLICTS, "after a write within a run of conflicts");
  endtask

  // EVENT_CYCLES_MAX
  // One event of the given length whose trailer reaches the block in cycle sent, with the
  // register cleared before it.
  task automatic event_with_access(input int length, input int offset, input logic write,
                                   input logic [15:0] data, input string label);
    int sent;

    write(ADDRESS_EVENT_CYCLES_MAX, 32'h0, "clear");
    sent = cycle + length + 10;
    plan_event(sent - length + 4, sent);
    access_at(sent + offset, write, ADDRESS_EVENT_CYCLES_MAX, {16'h0, data},
              $sformatf("%s, length %0d, access at t%+0d", label, length, offset + 1));
    read(ADDRESS_EVENT_CYCLES_MAX, $sformatf("after %s, length %0d, access at t%+0d", label, length, offset + 1));
  endtask

  task automatic test_event_cycles_max();
    int start;
    int sent;

    // lengths of single events
    event_with_access(12, 4, 1'b0, '0, "single event");
    event_with_access(13, 4, 1'b0, '0, "single event");
    event_with_access(100, 4, 1'b0, '0, "single event");
    event_with_access(101, 4, 1'b0, '0, "single event");
    event_with_access(2067, 4, 1'b0, '0, "single event");

    // reads and writes around the cycle in which the length is taken (t + 3)
    for (int offset = 0; offset <= 4; offset++) begin
      event_with_access(300 + offset, offset, 1'b0, '0, "read");
    end
    for (int offset = 0; offset <= 4; offset++) begin
      event_with_access(400 + offset, offset, 1'b1, 16'd390, "write of a shorter length");
    end
    for (int offset = 0; offset <= 4; offset++) begin
      event_with_access(500 + offset, offset, 1'b1, 16'd600, "write of a longer length");
    end

    // trailers two cycles apart
    write(ADDRESS_EVENT_CYCLES_MAX, 32'h0, "clear");
    sent = cycle + 750;
    plan_event(sent - 700, sent);
    plan_event(sent - 690, sent + 2);
    access_at(sent + 3, 1'b0, ADDRESS_EVENT_CYCLES_MAX, '0, "between two trailers, first longer");
    read(ADDRESS_EVENT_CYCLES_MAX, "after two trailers, first longer");
    write(ADDRESS_EVENT_CYCLES_MAX, 32'h0, "clear");
    sent = cycle + 750;
    plan_event(sent - 700, sent);
    plan_event(sent - 699, sent + 2);
    access_at(sent + 3, 1'b0, ADDRESS_EVENT_CYCLES_MAX, '0, "between two trailers, second longer");
    read(ADDRESS_EVENT_CYCLES_MAX, "after two trailers, second longer");
    write(ADDRESS_EVENT_CYCLES_MAX, 32'h0, "clear");
    sent = cycle + 750;
    plan_event(sent - 700, sent);
    plan_event(sent - 699, sent + 2);
    access_at(sent + 4, 1'b1, ADDRESS_EVENT_CYCLES_MAX, 32'd600, "write in the take of the second trailer");
    read(ADDRESS_EVENT_CYCLES_MAX, "after a write in the take of the second trailer");

    // twelve events in progress
    write(ADDRESS_EVENT_CYCLES_MAX, 32'h0, "clear");
    start = next_access() + 10;
    for (int index = 0; index < 12; index++) begin
      plan_event(start + 3 * index, start + 500 + 60 * index - (index % 3) * 20);
    end
    for (int index = 0; index < 12; index++) begin
      access_at(start + 503 + 60 * index - (index % 3) * 20, 1'b0, ADDRESS_EVENT_CYCLES_MAX, '0,
                $sformatf("queued event %0d of 12", index));
    end
  endtask

  // SATURATION
  // Twelve events in progress at once, from short ones to lengths past two turns of bit 15 of a
  // 16-bit count. Each is read just before and just after its length is taken, then cleared.
  localparam int LONG_EVENTS = 12;

  task automatic test_saturation();
    int lengths [LONG_EVENTS];
    int start;
    int sent;

    lengths = '{1000, 40000, 65000, 65530, 65534, 65535, 65536, 65537, 65540, 65636, 98307, 131076};
    write(ADDRESS_EVENT_CYCLES_MAX, 32'h0, "clear");
    start = next_access() + 10;
    for (int index = 0; index < LONG_EVENTS; index++) begin
      plan_event(start + 100 * index, start + 100 * index + lengths[index] - 4);
    end
    for (int index = 0; index < LONG_EVENTS; index++) begin
      sent = start + 100 * index + lengths[index] - 4;
      wait_until(sent - 10);
      access_at(sent + 2, 1'b0, ADDRESS_EVENT_CYCLES_MAX, '0, $sformatf("length %0d, read at t+3", lengths[index]));
      read(ADDRESS_EVENT_CYCLES_MAX, $sformatf("length %0d, read after t+3", lengths[index]));
      write(ADDRESS_EVENT_CYCLES_MAX, 32'h0, "clear");
    end
  endtask

  // RANDOM TRAFFIC
  // Conflicts, events and accesses of both registers at random, with written values close to the
  // carry out of the low half.
  int seed;                                 // $random needs a static seed in Icarus

  task automatic test_random(input int cycles, input int seed_value);
    int finish;
    int in_progress;

    seed = seed_value;
    finish = cycle + cycles;
    fork
      begin
        in_progress = 0;
        while (cycle < finish) begin
          @(negedge clk);
          if ($unsigned($random(seed)) % 3 == 0) plan_conflict(cycle + 1);
          if (in_progress > 0 && cycle + 1 >= last_sent + 2 && $unsigned($random(seed)) % 23 == 0) begin
            sent_plan[(cycle + 1) % HORIZON] = 1'b1;
            last_sent = cycle + 1;
            in_progress--;
          end else if (in_progress < 8 && $unsigned($random(seed)) % 19 == 0) begin
            queued_plan[(cycle + 1) % HORIZON] = 1'b1;
            in_progress++;
          end
        end
        while (in_progress > 0) begin
          @(negedge clk);
          if (cycle + 1 >= last_sent + 2) begin
            sent_plan[(cycle + 1) % HORIZON] = 1'b1;
            last_sent = cycle + 1;
            in_progress--;
          end
        end
      end
      begin
        int pick;
        while (cycle < finish) begin
          pick = $unsigned($random(seed)) % 6;
          case (pick)
            0: write(ADDRESS_GATHER_CONFLICTS, {$random(seed)} & 32'hffff_0000 | 32'h0000_fff0
                     | ($unsigned($random(seed)) % 16), "random write");
            1, 2: read(ADDRESS_GATHER_CONFLICTS, "random read");
            3: write(ADDRESS_EVENT_CYCLES_MAX, $unsigned($random(seed)) % 200, "random write");
            default: read(ADDRESS_EVENT_CYCLES_MAX, "random read");
          endcase
          repeat ($unsigned($random(seed)) % 4) @(negedge clk);
        end
      end
    join
    repeat (8) @(negedge clk);
  endtask

  // RESET IN THE MIDDLE OF EVENTS
  // Three events are in progress and a carry into the high half is pending when the reset
  // falls, in turn in each cycle from t + 1 to t + 3 of the first event's trailer, so that the
  // reset meets its length in every stage. The registers must read their reset values, and the
  // next event is measured from its own trigger alone.
  task automatic test_reset();
    int start;
    string label;

    for (int stage = 1; stage <= 3; stage++) begin
      label = $sformatf("after a reset in t+%0d of a trailer", stage);
      write_every_register("before a reset");
      start = next_access() + 10;
      plan_event(start, start + 300);
      plan_event(start + 5, start + 5000);
      plan_event(start + 8, start + 6000);
      write(ADDRESS_GATHER_CONFLICTS, 32'h0000_ffff, "before a reset");
      wait_until(start + 297 + stage);
      plan_conflict(cycle + 1);
      repeat (2) @(negedge clk);
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      sent_plan[(start + 5000) % HORIZON] = 1'b0;
      sent_plan[(start + 6000) % HORIZON] = 1'b0;
      last_sent = -1000;
      rst_n = 1'b1;
      repeat (2) @(negedge clk);
      check_reset_values(label);
      start = next_access() + 10;
      plan_event(start, start + 250);
      access_at(start + 253, 1'b0, ADDRESS_EVENT_CYCLES_MAX, '0, {"first event ", label});
    end
  endtask

  // SEQUENCE
  initial begin
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check_reset_values("reset value");
    write_every_register("write and read back");
    core_reset(4);
    check_reset_values("reset value after writes");

    test_gather_conflicts();
    $display("GATHER_CONFLICTS write rule and carry: %0d accesses by core cycle %0d", checks_gather, cycle);
    test_event_cycles_max();
    $display("EVENT_CYCLES_MAX lengths and take cycle: %0d accesses by core cycle %0d", checks_event, cycle);
    test_random(20000, 7);
    $display("random traffic: %0d accesses by core cycle %0d", accesses, cycle);
    test_saturation();
    $display("EVENT_CYCLES_MAX saturation: %0d accesses by core cycle %0d", checks_event, cycle);
    test_reset();
    $display("reset in the middle of events: %0d accesses by core cycle %0d", accesses, cycle);

    if (mismatches == 0 && bench_errors == 0) begin
      $display("REG_BANK PASS: %0d accesses (%0d GATHER_CONFLICTS, %0d EVENT_CYCLES_MAX), %0d conflict pulses, %0d event lengths, %0d core cycles",
               accesses, checks_gather, checks_event, conflict_pulses, lengths_taken, cycle);
      $finish;
    end
    $display("REG_BANK FAIL: %0d mismatches, %0d bench errors in %0d accesses", mismatches, bench_errors, accesses);
    $fatal(1, "reg_bank_tb failed");
  end

endmodule
