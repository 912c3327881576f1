// Self-checking top-level testbench of the region-of-interest resolver.
module samoa_roi_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import samoa_roi_ref::*;

  localparam real REG_PERIOD_NS = 50.0;
  localparam real RESET_NS = 200.0;
  localparam int SLOT_MARGIN = 40;          // idle link cycles at the end of a workload frame
  localparam int MAX_ERRORS = 20;

  // Idle link cycles between a trigger's last beat and the markers that start a frame, so that
  // the trigger's range check meets the new frame one cycle before the tag registers change.
  localparam int WINDOW_GAP = 3;

  // SHAPES OF A FRAME ON THE LINKS
  localparam int SHAPE_FULL = 0;            // every link busy in every cycle
  localparam int SHAPE_EVERY = 1;           // four hits in every n-th cycle
  localparam int SHAPE_RATE_1_5 = 2;        // two hits and one hit in turn
  localparam int SHAPE_ONE_LINK = 3;        // one link at full rate
  localparam int SHAPE_RANDOM = 4;          // each link busy with some probability

  // WORKLOAD FRAMES
  localparam int WORKLOAD_FULL = 0;         // 4,096 hits at full link rate
  localparam int WORKLOAD_EVERY_SECOND = 1; // 4,096 hits, four every second cycle
  localparam int WORKLOAD_EVERY_THIRD = 2;  // 2,880 hits, four every third cycle
  localparam int WORKLOAD_RATE_1_5 = 3;     // 2,880 hits at 1.5 a cycle
  localparam int WORKLOAD_ONE_LINK = 4;     // 1,920 hits on link 1 alone
  localparam int WORKLOAD_GROUPS_1_64 = 5;  // 4,096 hits in groups of 1 to 62 at full rate

  typedef struct packed {
    logic [LINKS-1:0]       valid;
    logic [LINKS-1:0][31:0] word;
  } link_cycle_t;

  typedef struct packed {
    logic        valid;
    logic        last;
    logic [35:0] data;
  } trigger_cycle_t;

  // CLOCKS
  real period_ns;
  real reg_phase_ns;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.8496;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts at a phase of its own, set from the seed at time 0.
  initial begin
    #1;
    #(reg_phase_ns);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // PINS
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic [LINKS-1:0]       hit_valid = '0;
  logic [LINKS-1:0][31:0] hit_data = '0;
  logic        trg_valid = 1'b0;
  logic        trg_last = 1'b0;
  logic [35:0] trg_data = '0;
  logic        evt_valid;
  logic        evt_last;
  logic [63:0] evt_data;
  logic        evt_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0]  scan_out;
  logic        test_mode = 1'b0;

  samoa_roi dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hit0_valid (hit_valid[0]),
    .hit0_data  (hit_data[0]),
    .hit1_valid (hit_valid[1]),
    .hit1_data  (hit_data[1]),
    .hit2_valid (hit_valid[2]),
    .hit2_data  (hit_data[2]),
    .hit3_valid (hit_valid[3]),
    .hit3_data  (hit_data[3]),
    .trg_valid  (trg_valid),
    .trg_last   (trg_last),
    .trg_data   (trg_data),
    .evt_valid  (evt_valid),
    .evt_last   (evt_last),
    .evt_data   (evt_data),
    .evt_ready  (evt_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // BENCH STATE
  roi_model model;
  roi_random random;                // scenario choices
  roi_random ready_random;          // evt_ready, kept apart so that scenarios do not move it
  string test_name;
  int seed;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int core_edges = 0;               // clk edges since rst_n rose, up to 3
  int port_edges = 0;               // reg_clk edges since reg_rst_n rose, up to 3
  bit core_in_reset = 1'b1;
  int core_resets = 0;
  int errors_shown = 0;
  bit finishing = 1'b0;

  link_cycle_t link_plan[$];
  longint link_cycles_sent = 0;
  trigger_cycle_t trigger_plan[$];
  bit [15:0] next_trigger_number = 16'd1;
  longint trigger_last_cycle[int];
  longint first_data_cycle[int];
  longint trailer_cycle[int];
  int ready_percent = 100;
  longint ready_low_until = 0;
  bit ready_one_event = 1'b0;       // evt_ready falls after the next trailer
  bit registers_busy = 1'b0;
  bit background_registers = 1'b0;

  // Event stream state between cycles
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic        last_last = 1'b0;
  logic [63:0] last_data = '0;
  bit          stream_checked = 1'b0;

  // Frame being built before it goes to the link plan
  link_cycle_t built[$];
  int group_sizes[GROUPS];
  int group_first[GROUPS];          // first cycle of each group within the built frame
  int group_last[GROUPS];           // cycle of its last marker
  int hit_serial = 0;

  // Event stream in capture mode
  bit capture = 1'b0;
  bit capture_hits[bit [31:0]];
  bit capture_open = 1'b0;
  int capture_beats = 0;
  int capture_events = 0;

  // REPORTING
  function automatic void fail(string message);
    model.error(message);
  endfunction

  function automatic void phase(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  always @(negedge clk) begin
    while (errors_shown < model.errors.size()) begin
      if (errors_shown < MAX_ERRORS) $display("ERROR at cycle %0d: %s", cycle, model.errors[errors_shown]);
      errors_shown++;
    end
    if (model.errors.size() >= MAX_ERRORS && !finishing) finish_run();
    if (cycle >= watchdog_cycles && !finishing) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      finish_run();
    end
  end

  task automatic finish_run();
    finishing = 1'b1;
    while (errors_shown < model.errors.size()) begin
      if (errors_shown < MAX_ERRORS) $display("ERROR at cycle %0d: %s", cycle, model.errors[errors_shown]);
      errors_shown++;
    end
    $display("test %s: %0d cycles, %0d events, %0d hits, %0d refusals, %0d register reads checked", test_name,
             cycle, model.events_checked, model.hits_checked, model.refused_checked, model.reads_checked);
    $display("flags: %0d out of range, %0d truncated, %0d link error, %0d overwritten, %0d rectangles dropped",
             model.flag_counts[FLAG_OUT_OF_RANGE], model.flag_counts[FLAG_TRUNCATED],
             model.flag_counts[FLAG_LINK_ERROR], model.flag_counts[FLAG_OVERWRITTEN],
             model.flag_counts[FLAG_DROPPED]);
    if (model.errors.size() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", model.errors.size());
    $finish;
  endtask

  // RESET TRACKING
  // The block leaves reset on the second edge after its pin rises, so it takes inputs from the third.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_edges <= 0;
    else if (core_edges < 3) core_edges <= core_edges + 1;
  end

  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) port_edges <= 0;
    else if (port_edges < 3) port_edges <= port_edges + 1;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // CORE CYCLE: DRIVE, FEED THE MODEL, WATCH THE EVENT STREAM
  always @(negedge clk) begin
    link_cycle_t links;
    trigger_cycle_t beat;
    bit takes;

    if (!rst_n && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_resets++;
      model.drop_event();
      model.core_reset(cycle);
      stream_checked = 1'b0;
    end
    takes = rst_n && core_edges >= 2;
    if (takes) core_in_reset = 1'b0;

    links = '0;
    if (link_plan.size() > 0) begin
      links = link_plan.pop_front();
      link_cycles_sent++;
    end
    beat = trigger_plan.size() > 0 ? trigger_plan.pop_front() : '0;
    hit_valid = links.valid;
    hit_data = links.word;
    trg_valid = beat.valid;
    trg_last = beat.last;
    trg_data = beat.data;
    evt_ready = cycle >= ready_low_until && ready_random.chance(ready_percent);
    if (model.walk != null && !evt_ready) fail($sformatf("evt_ready low during the walk of trigger %0d", model.walk.trigger.number));

    if (takes) begin
      model.link_cycle(cycle, links.valid, links.word);
      if (beat.valid) begin
        model.trigger_beat(cycle, beat.last, beat.data);
        if (beat.last) trigger_last_cycle[int'(model.triggers[model.triggers.size() - 1].number)] = cycle;
      end
    end

    if (capture) watch_capture();
    else watch_stream(takes);
    model.end_cycle(cycle);
  end

  function automatic void watch_stream(bit running);
    if (!running) begin
      if (evt_valid !== 1'b0 && core_edges == 0 && stream_checked)
        fail($sformatf("evt_valid is %b during the core reset", evt_valid));
      stream_checked = 1'b1;
      last_valid = 1'b0;
      return;
    end
    if (evt_valid !== 1'b0 && evt_valid !== 1'b1) fail("evt_valid is unknown");
    if (last_valid && !last_ready) begin
      if (!evt_valid || evt_data !== last_data || evt_last !== last_last)
        fail($sformatf("beat %h changed to %h (valid %b) while evt_ready was low", last_data, evt_data, evt_valid));
    end
    last_valid = evt_valid;
    last_ready = evt_ready;
    last_data = evt_data;
    last_last = evt_last;
    if (!(evt_valid && evt_ready)) return;

    if (!model.event_in_progress()) begin
      if (evt_data[63:62] != 2'b10 || evt_last)
        fail($sformatf("beat %h (last %b) where a header was due", evt_data, evt_last));
      else model.event_header(cycle, evt_data);
    end else if (evt_last) begin
      int number;
      number = int'(evt_data[61:46]);
      if (evt_data[63:62] != 2'b11) fail($sformatf("beat %h with evt_last is not a trailer", evt_data));
      trailer_cycle[number] = cycle;
      model.event_trailer(cycle, evt_data);
      if (ready_one_event) begin
        ready_low_until = NEVER / 2;
        ready_one_event = 1'b0;
      end
    end else begin
      if (evt_data[63]) fail($sformatf("beat %h inside an event is neither data nor trailer", evt_data));
      else begin
        int number;
        number = int'(model.event_trigger.number);
        if (!first_data_cycle.exists(number)) first_data_cycle[number] = cycle;
        model.event_data(cycle, evt_data);
      end
    end
  endfunction

  // The data are stale bank outputs, so only the beats of the event and its hits are judged.
  function automatic void watch_capture();
    if (!(evt_valid && evt_ready)) return;
    if (!capture_open) begin
      if (evt_data[63:62] != 2'b10 || evt_last) fail($sformatf("beat %h where a header was due in capture mode", evt_data));
      capture_open = 1'b1;
      capture_beats = 0;
    end else if (evt_last) begin
      if (evt_data[63:62] != 2'b11) fail($sformatf("beat %h with evt_last is not a trailer", evt_data));
      else if ((int'(evt_data[45:32]) + 1) / 2 != capture_beats)
        fail($sformatf("capture mode trailer %h after %0d data beats", evt_data, capture_beats));
      capture_open = 1'b0;
      capture_events++;
      phase($sformatf("capture mode event: %0d hits in %0d beats", evt_data[45:32], capture_beats));
    end else begin
      capture_beats++;
      if (capture_hits.exists(evt_data[31:0]) || capture_hits.exists(evt_data[63:32]))
        fail($sformatf("beat %h returns a hit sent in capture mode", evt_data));
    end
  endfunction

  // REGISTER PORT PROTOCOL
  // The reset is judged from the second sample on, since the pin may fall on this very edge.
  logic last_ack = 1'b0;
  logic last_req = 1'b0;
  logic last_port_reset = 1'b0;

  always @(negedge reg_clk) begin
    if (!reg_rst_n || port_edges < 2) begin
      if (!reg_rst_n && last_port_reset && (reg_ack !== 1'b0 || reg_rdata !== 32'h0))
        fail($sformatf("reg_ack %b, reg_rdata %h during the register reset", reg_ack, reg_rdata));
    end else if (reg_ack && !last_ack && !last_req) begin
      fail("reg_ack rose with no request");
    end
    last_ack = reg_ack;
    last_req = reg_req;
    last_port_reset = !reg_rst_n;
  end

  // LINK WORDS
  function automatic bit [31:0] hit_word(int row, int column);
    hit_serial++;
    return {1'b0, 10'(row), 8'(column), 13'(hit_serial)};
  endfunction

  function automatic bit [31:0] marker_word(bit [3:0] tag, int group);
    return {1'b1, tag, 8'(group), 19'(random.next())};
  endfunction

  function automatic void built_cycle(int index);
    while (built.size() <= index) built.push_back('0);
  endfunction

  function automatic bit [3:0] link_slots(int shape, int period, int link, int index, int density);
    case (shape)
      SHAPE_FULL: return 4'hF;
      SHAPE_EVERY: return (index % period == 0) ? 4'hF : 4'h0;
      SHAPE_RATE_1_5: return (index % 2 == 0) ? 4'b0011 : 4'b0100;
      SHAPE_ONE_LINK: return 4'(1 << link);
      default: begin
        bit [3:0] slots;
        for (int each = 0; each < LINKS; each++) slots[each] = random.chance(density);
        return slots;
      end
    endcase
  endfunction

  // Lays one frame of group_sizes out on the links, in built[].
  function automatic void build_frame(bit [3:0] tag, int shape, int period = 2, int link = 0, int density = 100,
                                      int group_gap = 0);
    int index;
    index = 0;
    built.delete();
    for (int group = 0; group < GROUPS; group++) begin
      int remaining;
      int last_hit[LINKS];
      int finish;
      remaining = group_sizes[group];
      foreach (last_hit[each]) last_hit[each] = -1;
      group_first[group] = index;
      while (remaining > 0) begin
        bit [3:0] slots;
        slots = link_slots(shape, period, link, index, density);
        built_cycle(index);
        for (int each = 0; each < LINKS && remaining > 0; each++) begin
          if (!slots[each]) continue;
          built[index].valid[each] = 1'b1;
          built[index].word[each] = hit_word(group * 4 + random.below(4), random.below(256));
          last_hit[each] = index;
          remaining--;
        end
        index++;
      end
      finish = group_first[group];
      for (int each = 0; each < LINKS; each++) begin
        int at;
        at = last_hit[each] >= 0 ? last_hit[each] + 1 : group_first[group];
        if (shape == SHAPE_RANDOM) while (random.chance(100 - density)) at++;
        built_cycle(at);
        built[at].valid[each] = 1'b1;
        built[at].word[each] = marker_word(tag, group);
        if (at > finish) finish = at;
      end
      group_last[group] = finish;
      index = finish + 1 + (group_gap > 0 ? random.below(group_gap + 1) : 0);
    end
  endfunction

  // GROUP SIZES
  // Spread evenly, so that every run of groups holds its share and two such frames make a full event.
  function automatic void sizes_even(int total, int step = 1);
    int units;
    units = total / step;
    foreach (group_sizes[group]) group_sizes[group] = step * ((group + 1) * units / GROUPS - group * units / GROUPS);
  endfunction

  function automatic void sizes_random(int mean, int empty_percent, int spread = 100);
    foreach (group_sizes[group]) begin
      if (random.chance(empty_percent)) group_sizes[group] = 0;
      else group_sizes[group] = random.between(mean - mean * spread / 100, mean + mean * spread / 100);
    end
  endfunction

  // Replaces the word of one link in one built cycle by a cycle of its own, after a gap.
  function automatic void inject_alone(int index, int link, bit [31:0] word, bit remove);
    link_cycle_t alone;
    if (remove) built[index].valid[link] = 1'b0;
    alone = '0;
    alone.valid[link] = 1'b1;
    alone.word[link] = word;
    for (int gap = 0; gap < 30; gap++) built.insert(index + 1, '0);
    built.insert(index + 31, alone);
    for (int gap = 0; gap < 30; gap++) built.insert(index + 32, '0);
  endfunction

  // LINK ERRORS IN A BUILT FRAME
  function automatic int marker_cycle(int group, int link);
    int index;
    index = group_last[group];
    while (!(built[index].valid[link] && built[index].word[link][31])) index--;
    return index;
  endfunction

  // The link's marker is lost, and its next word, a hit of the next group, breaks the order.
  function automatic void drop_marker(int group, int link);
    inject_alone(marker_cycle(group, link), link, hit_word((group + 1) * 4, 7), 1'b1);
  endfunction

  function automatic void wrong_tag(bit [3:0] tag, int group, int link);
    inject_alone(marker_cycle(group, link), link, marker_word(tag + 4'd5, group), 1'b1);
  endfunction

  // A hit two groups ahead while the group is still open
  function automatic void wrong_order(int group, int link);
    inject_alone(group_last[group] - 1, link, hit_word((group + 2) * 4 + 1, 9), 1'b0);
  endfunction

  // A second marker, or a hit of the group, from a link that has already ended the group
  function automatic void repeat_marker(bit [3:0] tag, int group, int link);
    inject_alone(marker_cycle(group, link), link, marker_word(tag, group), 1'b0);
  endfunction

  function automatic void late_hit(int group, int link);
    inject_alone(marker_cycle(group, link), link, hit_word(group * 4 + 2, 11), 1'b0);
  endfunction

  // The marker of group 191 is lost, so the next frame's first word damages the frame.
  function automatic void lose_last_marker(int link);
    built[marker_cycle(LAST_GROUP, link)].valid[link] = 1'b0;
  endfunction

  // Index in the link plan at which the next pushed cycle leaves, counted like link_cycles_sent.
  function automatic longint plan_end();
    return link_cycles_sent + link_plan.size();
  endfunction

  function automatic longint send_built(int idle_before = 0);
    longint start;
    repeat (idle_before) link_plan.push_back('0);
    start = plan_end();
    foreach (built[index]) link_plan.push_back(built[index]);
    return start;
  endfunction

  function automatic void send_idle(int count);
    repeat (count) link_plan.push_back('0);
  endfunction

  // Markers of group 191 on every link: the block synchronizes and the next frame takes tag + 1.
  function automatic void send_sync(bit [3:0] tag);
    link_cycle_t markers;
    markers.valid = '1;
    for (int each = 0; each < LINKS; each++) markers.word[each] = marker_word(tag, LAST_GROUP);
    link_plan.push_back(markers);
  endfunction

  function automatic longint send_frame(bit [3:0] tag, int shape, int period = 2, int link = 0,
                                        int density = 100, int idle_before = 0, int group_gap = 0);
    build_frame(tag, shape, period, link, density, group_gap);
    return send_built(idle_before);
  endfunction

  // TRIGGERS
  function automatic bit [35:0] rectangle(int first_row, int last_row, int first_column, int last_column);
    return {10'(first_row), 10'(last_row), 8'(first_column), 8'(last_column)};
  endfunction

  function automatic bit [35:0] random_rectangle();
    int row;
    int column;
    if (random.chance(5)) begin
      row = random.between(1, 767);
      return rectangle(row, row - 1, 0, 255);
    end
    row = random.below(768);
    column = random.below(256);
    return rectangle(row, row + random.below(768 - row), column, column + random.below(256 - column));
  endfunction

  function automatic bit [15:0] send_trigger(bit [3:0] frame, int group, bit [35:0] rectangles[$],
                                              int count_field = -1, int gap_percent = 0);
    trigger_cycle_t beat;
    bit [15:0] number;
    number = next_trigger_number;
    next_trigger_number++;
    if (count_field < 0) count_field = rectangles.size();
    beat.valid = 1'b1;
    beat.last = rectangles.size() == 0;
    beat.data = {number, frame, 8'(group), 6'(count_field), 2'(random.next())};
    trigger_plan.push_back(beat);
    foreach (rectangles[index]) begin
      while (random.chance(gap_percent)) trigger_plan.push_back('0);
      beat.last = index == rectangles.size() - 1;
      beat.data = rectangles[index];
      trigger_plan.push_back(beat);
    end
    return number;
  endfunction

  function automatic void random_rectangles(ref bit [35:0] rectangles[$]);
    int count;
    int pick;
    pick = random.below(100);
    if (pick < 3) count = 0;
    else if (pick < 55) count = random.between(1, 4);
    else if (pick < 93) count = random.between(5, ROI_COUNT);
    else count = random.between(ROI_COUNT + 1, 40);
    rectangles.delete();
    repeat (count) rectangles.push_back(random_rectangle());
  endfunction

  function automatic bit [3:0] writer_tag();
    return model.current != null ? model.current.tag : 4'h0;
  endfunction


  // OUTCOMES THAT A SCENARIO REQUIRES
  function automatic void expect_refused(bit [15:0] number, string why);
    roi_trigger trigger;
    trigger = model.trigger_by_number(number);
    if (trigger == null || trigger.fate != FATE_REFUSED) fail($sformatf("trigger %0d was not refused (%s)", number, why));
  endfunction

  function automatic void expect_flags(bit [15:0] number, bit [4:0] flags, string why);
    roi_trigger trigger;
    trigger = model.trigger_by_number(number);
    if (trigger == null || trigger.fate != FATE_ACCEPTED || trigger.trailer_cycle == NEVER)
      fail($sformatf("trigger %0d has no event (%s)", number, why));
    else if (trigger.flags_out != flags)
      fail($sformatf("trigger %0d has flags %b, expected %b (%s)", number, trigger.flags_out, flags, why));
  endfunction

  // A rectangle around one stored hit, so that an event keeps few hits.
  function automatic bit [35:0] point_rectangle(roi_frame frame, int index);
    bit [31:0] hit;
    hit = frame.hits[index];
    return rectangle(int'(hit[30:21]), int'(hit[30:21]), int'(hit[20:13]), int'(hit[20:13]));
  endfunction

  // Hits stored for an event (N, T) whose frames are both complete
  function automatic int range_hits(longint number, int group);
    roi_frame first;
    roi_frame second;
    first = model.frame_by_number(number);
    second = model.frame_by_number(number + 1);
    if (first == null || second == null) return 0;
    return first.hits.size() - first.group_start(group) + (group > 0 ? second.group_end[group - 1] : 0);
  endfunction

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_links(longint index);
    while (link_cycles_sent < index) @(negedge clk);
  endtask

  task automatic wait_links_idle();
    while (link_plan.size() > 0) @(negedge clk);
  endtask

  task automatic wait_triggers_idle();
    while (trigger_plan.size() > 0) @(negedge clk);
  endtask

  task automatic wait_event(bit [15:0] number);
    while (!trailer_cycle.exists(int'(number))) @(negedge clk);
  endtask

  task automatic wait_quiet(int quiet_cycles);
    int quiet;
    wait_triggers_idle();
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(negedge clk);
      quiet = evt_valid || model.event_in_progress() ? 0 : quiet + 1;
    end
  endtask

  // Until every trigger has its event or may have been refused, with the stream quiet.
  task automatic drain(int quiet_cycles = 400);
    int quiet;
    longint limit;
    ready_percent = 100;
    ready_low_until = 0;
    wait_links_idle();
    wait_triggers_idle();
    quiet = 0;
    limit = cycle + 20000;
    while (quiet < quiet_cycles) begin
      @(negedge clk);
      if (evt_valid || model.event_in_progress()) quiet = 0;
      else quiet++;
      if (cycle > limit) begin
        if (model.event_in_progress())
          fail($sformatf("event of trigger %0d (frame %0d, group %0d, sent at cycle %0d) unfinished 20000 cycles after the traffic ended",
                         model.event_trigger.number, model.event_trigger.frame, model.event_trigger.group,
                         model.event_trigger.header_cycle));
        else fail("event stream still busy 20000 cycles after the traffic ended");
        break;
      end
    end
    model.refuse_open();
  endtask

  // REGISTER ACCESSES
  // One access, four-phase. A register reset ends it with no acknowledge.
  task automatic register_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] value,
                                 output bit acknowledged, output longint requested, output longint answered,
                                 input bit hold_through_reset = 1'b0);
    longint limit;
    acknowledged = 1'b0;
    value = '0;
    while (registers_busy) @(negedge reg_clk);
    registers_busy = 1'b1;
    @(negedge reg_clk);
    while (reg_ack || (!reg_rst_n && !hold_through_reset)) @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    requested = cycle;
    model.request_raised(cycle);
    limit = cycle + 4000;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n && !hold_through_reset) break;
      if (reg_ack && reg_rst_n) begin
        acknowledged = 1'b1;
        break;
      end
      if (cycle > limit) begin
        fail($sformatf("no acknowledge for register %02h in 4000 cycles", address));
        break;
      end
    end
    answered = cycle;
    value = reg_rdata;
    reg_req = 1'b0;
    if (acknowledged) begin
      while (reg_ack && reg_rst_n && cycle < limit + 4000) @(negedge reg_clk);
    end
    registers_busy = 1'b0;
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] value);
    bit acknowledged;
    longint requested;
    longint answered;
    int resets;
    string finding;
    resets = core_resets;
    register_access(1'b0, address, 32'h0, value, acknowledged, requested, answered);
    if (!acknowledged || core_resets != resets || !rst_n) return;
    finding = model.check_read(address, value, requested, answered);
    if (finding != "") fail(finding);
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    bit [31:0] value;
    bit acknowledged;
    longint requested;
    longint answered;
    int resets;
    string finding;
    resets = core_resets;
    register_access(1'b1, address, data, value, acknowledged, requested, answered);
    if (acknowledged && core_resets == resets && rst_n) begin
      finding = model.write_returned(address, value, requested, answered);
      if (finding != "") fail(finding);
      model.register_written(address, data, requested, answered);
    end else model.register_maybe_written(address, data);
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] expected, bit [31:0] mask = '1);
    bit [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %02h read %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  function automatic bit [7:0] random_register();
    int pick;
    pick = random.below(100);
    if (pick < 50) return REG_COUNTERS + 8'(random.below(COUNTERS));
    if (pick < 70) return REG_STATUS;
    if (pick < 85) return REG_ROW_POINTER;
    if (pick < 90) return REG_ID;
    if (pick < 93) return REG_CONTROL;
    if (pick < 95) return REG_SCRATCH;
    if (pick < 97) return REG_EVENT_CYCLES_MAX;
    return random.chance(50) ? 8'(random.between(5, 15)) : 8'(random.between(25, 255));
  endfunction

  // Reads and a few writes on the register port while traffic runs.
  task automatic register_traffic();
    bit [31:0] value;
    while (background_registers) begin
      if (random.chance(8)) write_register(REG_SCRATCH, random.next());
      else if (random.chance(3)) write_register(REG_COUNTERS + 8'(random.below(COUNTERS + 1)), random.next());
      else read_register(random_register(), value);
      repeat (random.between(0, 20)) @(negedge reg_clk);
    end
  endtask

  // RESETS
  task automatic pulse_core_reset(real length_ns = RESET_NS);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_port_reset(real length_ns = RESET_NS);
    reg_rst_n = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  // Synchronizes the block on frame tag - 1 and waits until it has.
  task automatic synchronize(bit [3:0] tag);
    send_sync(tag - 4'd1);
    wait_links_idle();
    wait_cycles(2);
  endtask

  // =========================================================================================
  // WORKLOAD
  // Full frames at full link rate, one frame every 20 us, one trigger a frame right after the
  // burst that completes its second frame, and the worst writer patterns during the reads.
  task automatic test_workload();
    int slot;
    int kinds[$];
    string names[6];
    int groups_t[$];
    bit [15:0] number;
    bit [15:0] numbers[$];
    bit [35:0] rectangles[$];
    longint slot_start;
    int latency;
    int frames;
    int group;
    bit [31:0] value;
    bit [31:0] conflicts;

    slot = int'(20000.0 / period_ns + 0.5);
    kinds = '{WORKLOAD_FULL, WORKLOAD_FULL, WORKLOAD_EVERY_SECOND, WORKLOAD_FULL, WORKLOAD_FULL,
              WORKLOAD_ONE_LINK, WORKLOAD_FULL, WORKLOAD_EVERY_SECOND, WORKLOAD_RATE_1_5, WORKLOAD_FULL,
              WORKLOAD_FULL, WORKLOAD_EVERY_THIRD, WORKLOAD_FULL, WORKLOAD_FULL, WORKLOAD_GROUPS_1_64,
              WORKLOAD_FULL, WORKLOAD_EVERY_SECOND};
    names = '{"full rate", "four every second cycle", "four every third cycle", "1.5 a cycle", "one link",
              "groups of 1 to 62"};
    groups_t = '{96, 0, 191, 1, 50, 150, 120, 10, 180, 64, 2, 100, 33, 140, 77, 190, 0};
    frames = kinds.size();
    watchdog_cycles = longint'(frames + 4) * slot + 20000;

    synchronize(0);
    for (int frame = 0; frame < frames; frame++) begin
      int shape;
      int period;
      slot_start = cycle;
      period = 2;
      case (kinds[frame])
        WORKLOAD_FULL: begin
          shape = SHAPE_FULL;
          sizes_even(FRAME_HITS, 4);
        end
        WORKLOAD_EVERY_SECOND: begin
          shape = SHAPE_EVERY;
          sizes_even(FRAME_HITS, 4);
        end
        WORKLOAD_EVERY_THIRD: begin
          shape = SHAPE_EVERY;
          period = 3;
          sizes_even(2880, 4);
        end
        WORKLOAD_RATE_1_5: begin
          shape = SHAPE_RATE_1_5;
          sizes_even(2880);
        end
        WORKLOAD_ONE_LINK: begin
          shape = SHAPE_ONE_LINK;
          sizes_even(1920);
        end
        default: begin
          // Threes of 64 hits, so that every event still holds at most a frame's worth
          shape = SHAPE_FULL;
          for (int group = 0; group < GROUPS; group += 3) begin
            group_sizes[group] = 1 + (group * 29) % 62;
            group_sizes[group + 1] = 63 - group_sizes[group];
            group_sizes[group + 2] = 1;
          end
        end
      endcase
      build_frame(4'(frame), shape, period, 1);
      if (built.size() > slot - SLOT_MARGIN) fail($sformatf("workload frame %0d takes %0d cycles", frame, built.size()));
      void'(send_built(slot - SLOT_MARGIN - built.size()));
      wait_links_idle();

      if (frame > 0) begin
        rectangles.delete();
        rectangles.push_back(rectangle(0, 767, 0, 255));
        if (frame % 2 == 0) begin
          repeat (ROI_COUNT - 1) rectangles.push_back(random_rectangle());
          rectangles.shuffle();
        end
        // A group at which the event holds no more than a frame's worth of hits
        group = groups_t[frame - 1];
        while (range_hits(model.current.number - 2, group) > FRAME_HITS) group = (group + 1) % GROUPS;
        numbers.push_back(send_trigger(4'(frame - 1), group, rectangles));
      end
      while (cycle < slot_start + slot) @(negedge clk);
    end

    // Quiet window: no link traffic and no event in progress.
    drain(200);
    foreach (numbers[index]) begin
      roi_trigger trigger;
      trigger = model.trigger_by_number(numbers[index]);
      if (trigger == null || trigger.trailer_cycle == NEVER) continue;
      phase($sformatf("event (%0d, %0d): %0d hits in %0d cycles, writer %s", trigger.frame, trigger.group,
                      trigger.hits_out, trigger.trailer_cycle - trigger.last_cycle,
                      index + 2 < kinds.size() ? names[kinds[index + 2]] : "idle"));
    end
    rectangles.delete();
    rectangles.push_back(rectangle(0, 767, 0, 255));
    number = send_trigger(4'(frames - 2), 0, rectangles);
    wait_event(number);
    latency = int'(first_data_cycle[int'(number)] - trigger_last_cycle[int'(number)]) + 1 - FRONT_END_CYCLES;
    drain(100);

    // The longest event over the register port, and the conflicts within their bound
    read_register(REG_EVENT_CYCLES_MAX, value);
    if (value != 32'(model.event_cycles_max))
      fail($sformatf("EVENT_CYCLES_MAX read %0d, longest event %0d", value, model.event_cycles_max));
    read_register(REG_COUNTERS + 8'(GATHER_CONFLICTS), conflicts);
    phase($sformatf("EVENT_CYCLES_MAX %0d, GATHER_CONFLICTS %0d", value, conflicts));
    $display("FIGURE event_cycles %0d", model.event_cycles_max);
    $display("FIGURE read_latency_cycles %0d", latency);
  endtask

  // =========================================================================================
  // RANDOM TRAFFIC
  task automatic test_random();
    int frames;
    int frames_sent;
    bit traffic_done;
    bit triggers_done;
    frames = 18;
    frames_sent = 0;
    void'($value$plusargs("frames=%d", frames));
    watchdog_cycles = longint'(frames) * 6000 + 30000;
    traffic_done = 1'b0;
    triggers_done = 1'b0;
    background_registers = 1'b1;

    synchronize(4'(random.below(16)));
    fork
      // links
      begin
        for (int frame = 0; frame < frames; frame++) begin
          int mean;
          bit [3:0] tag;
          mean = random.chance(20) ? random.between(1, 6) : random.between(8, 24);
          sizes_random(mean, random.between(0, 30));
          if (random.chance(8)) sizes_even(FRAME_HITS + random.between(1, 300));
          tag = writer_tag();
          build_frame(tag, random.chance(70) ? SHAPE_RANDOM : random.below(4), random.between(2, 3),
                      random.below(4), random.between(25, 100));
          // An occasional link error, never in the frames that close the run
          if (frame < frames - 4 && random.chance(6)) begin
            case (random.below(6))
              0: drop_marker(random.between(0, 190), random.below(LINKS));
              1: wrong_tag(tag, random.between(0, 190), random.below(LINKS));
              2: wrong_order(random.between(0, 189), random.below(LINKS));
              3: repeat_marker(tag, random.between(0, 190), random.below(LINKS));
              4: late_hit(random.between(0, 190), random.below(LINKS));
              default: lose_last_marker(random.below(LINKS));
            endcase
          end
          void'(send_built(random.chance(50) ? random.between(0, 800) : 0));
          wait_links_idle();
          frames_sent++;
          // Three frames close the run, so that every trigger finds its frames.
          while (!triggers_done && frame >= frames - 4) @(negedge clk);
        end
        traffic_done = 1'b1;
      end
      // triggers
      begin
        bit [35:0] rectangles[$];
        while (model.current == null) @(negedge clk);
        while (frames_sent < frames - 3) begin
          int distance;
          int group;
          int pick;
          wait_cycles(random.chance(25) ? random.between(5, 100) : random.between(200, 1800));
          pick = random.below(100);
          if (pick < 25) distance = -2;
          else if (pick < 65) distance = -1;
          else if (pick < 85) distance = 0;
          else if (pick < 93) distance = 1;
          else distance = random.chance(50) ? random.between(-8, -3) : random.between(2, 7);
          pick = random.below(100);
          if (pick < 7) group = 0;
          else if (pick < 14) group = 1;
          else if (pick < 21) group = LAST_GROUP;
          else if (pick < 24) group = random.between(GROUPS, 255);
          else group = random.below(GROUPS);
          random_rectangles(rectangles);
          void'(send_trigger(writer_tag() + 4'(distance), group, rectangles,
                             random.chance(10) ? random.below(64) : -1, random.chance(30) ? 20 : 0));
          wait_triggers_idle();
        end
        triggers_done = 1'b1;
      end
      // backpressure
      begin
        while (!traffic_done) begin
          int pick;
          pick = random.below(100);
          if (pick < 40) ready_percent = 100;
          else if (pick < 85) ready_percent = random.between(20, 90);
          else if (pick < 95) ready_low_until = cycle + random.between(50, 600);
          else ready_low_until = cycle + random.between(1000, 4000);
          wait_cycles(random.between(200, 2000));
        end
      end
      register_traffic();
      begin
        while (!traffic_done) @(negedge clk);
        background_registers = 1'b0;
      end
    join
    drain();
  endtask


  // =========================================================================================
  // LIMITS AND ERRORS OF USE
  task automatic test_limits();
    bit [35:0] all[$];
    bit [35:0] rectangles[$];
    bit [15:0] number;
    bit [15:0] held[$];
    bit [15:0] refused[$];
    bit [15:0] overwritten;
    int odd_pairs;
    watchdog_cycles = 170000;
    all.push_back(rectangle(0, 767, 0, 255));

    synchronize(0);
    sizes_random(6, 10);
    void'(send_frame(0, SHAPE_RANDOM, 2, 0, 80));
    sizes_random(6, 10);
    void'(send_frame(1, SHAPE_RANDOM, 2, 0, 80));

    // Frame 2 brings 4,222 hits, so 126 are dropped in its last groups.
    sizes_even(FRAME_HITS);
    for (int group = 150; group < GROUPS; group++) group_sizes[group] += 3;
    void'(send_frame(2, SHAPE_FULL));
    wait_links_idle();
    void'(send_trigger(1, 100, all));
    void'(send_trigger(1, LAST_GROUP, all));
    void'(send_trigger(2, 50, all));
    sizes_random(6, 10);
    void'(send_frame(3, SHAPE_RANDOM, 2, 0, 80));
    wait_links_idle();
    drain(100);

    // More rectangles than ROI_COUNT: only the last eight would keep rows 400 to 767.
    rectangles.delete();
    for (int index = 0; index < ROI_COUNT; index++) rectangles.push_back(rectangle(index * 12, index * 12 + 5, 0, 255));
    repeat (8) rectangles.push_back(rectangle(400, 767, 0, 255));
    void'(send_trigger(2, 10, rectangles));
    // The count field is echoed, not checked against the beats.
    rectangles.delete();
    rectangles.push_back(rectangle(0, 767, 100, 200));
    rectangles.push_back(rectangle(300, 200, 0, 255));
    void'(send_trigger(2, 20, rectangles, 5));
    void'(send_trigger(2, 30, rectangles, 63));
    // T over 191, stale and future frame tags
    void'(send_trigger(3, 192, all));
    void'(send_trigger(3, 255, all));
    void'(send_trigger(writer_tag() - 4'd3, 10, all));
    void'(send_trigger(writer_tag() - 4'd8, 10, all));
    void'(send_trigger(writer_tag() + 4'd2, 10, all));
    void'(send_trigger(writer_tag() + 4'd7, 10, all));
    void'(send_trigger(writer_tag() + 4'd1, 20, all));
    wait_triggers_idle();
    for (int frame = 4; frame < 7; frame++) begin
      sizes_random(6, 10);
      void'(send_frame(4'(frame), SHAPE_RANDOM, 2, 0, 80));
    end
    drain(100);

    // Refusal: three events that cannot finish hold every set, so the next two headers are refused.
    ready_low_until = cycle + 100000;
    held.push_back(send_trigger(5, 0, all));
    held.push_back(send_trigger(5, 100, all));
    held.push_back(send_trigger(6, 0, all));
    wait_triggers_idle();
    wait_cycles(300);
    refused.push_back(send_trigger(5, 50, all));
    refused.push_back(send_trigger(5, 60, all));
    wait_triggers_idle();
    wait_cycles(50);
    ready_low_until = 0;
    drain(100);
    foreach (refused[index]) expect_refused(refused[index], "three sets held");

    // A long low evt_ready: the writer runs a full ring past the event, which must end early.
    overwritten = send_trigger(6, 100, all);
    wait_triggers_idle();
    wait_cycles(100);
    ready_low_until = cycle + 100000;
    for (int frame = 7; frame < 12; frame++) begin
      sizes_even(FRAME_HITS);
      void'(send_frame(4'(frame), SHAPE_FULL));
    end
    wait_links_idle();
    ready_low_until = 0;
    drain(100);
    expect_flags(overwritten, 5'b01000, "writer a full ring ahead");

    // Two events that meet under backpressure, the first with an odd count.
    sizes_random(10, 5);
    void'(send_frame(12, SHAPE_RANDOM, 2, 0, 90));
    sizes_random(10, 5);
    void'(send_frame(13, SHAPE_RANDOM, 2, 0, 90));
    wait_links_idle();
    ready_percent = 30;
    odd_pairs = 0;
    for (int pair = 0; pair < 8; pair++) begin
      roi_frame frame;
      bit [15:0] first;
      frame = model.frame_by_number(model.current.number - 2);
      rectangles.delete();
      for (int index = 0; index <= pair; index++) rectangles.push_back(point_rectangle(frame, random.below(frame.hits.size())));
      first = send_trigger(frame.tag, 0, rectangles);
      void'(send_trigger(frame.tag, random.below(GROUPS), all));
      wait_triggers_idle();
      wait_event(first);
      if (model.trigger_by_number(first).hits_out % 2 == 1) odd_pairs++;
    end
    drain(100);
    if (odd_pairs == 0) fail("no pair of events began with an odd count");

    event_lengths();
  endtask

  // EVENT LENGTHS
  // Events of a header and a trailer (T over 191) held by a low evt_ready and let out one at a
  // time on a chosen cycle, so that each length is exact. The register is read after each and
  // cleared.
  task automatic release_one(bit [15:0] number, longint length);
    longint due;
    due = trigger_last_cycle[int'(number)] + length - 1;
    if (due <= cycle + 1) fail($sformatf("trigger %0d released too late for a length of %0d", number, length));
    ready_percent = 100;
    ready_one_event = 1'b1;
    ready_low_until = due;
    wait_event(number);
    if (trailer_cycle[int'(number)] - trigger_last_cycle[int'(number)] != length)
      fail($sformatf("trigger %0d: event of %0d cycles, expected %0d", number,
                     trailer_cycle[int'(number)] - trigger_last_cycle[int'(number)], length));
    wait_cycles(4);
  endtask

  localparam int SWEEP_STEPS = 12;

  task automatic event_lengths();
    bit [35:0] none[$];
    bit [15:0] numbers[$];
    bit [15:0] queued[$];
    int accepted;
    longint lengths[$];
    longint start;
    longint spacing;
    bit [3:0] tag;
    bit [31:0] value;
    int early;
    phase("event lengths");
    tag = writer_tag() - 4'd2;
    spacing = 400;
    lengths = '{65600, 65534, 65535, 60001, 50000, 40000};

    // The first event saturates, the next two lie at the limit, the last three in the upper half.
    // Triggers go out in the order of their releases, each release spacing cycles after the last.
    ready_low_until = NEVER / 2;
    write_register(REG_EVENT_CYCLES_MAX, 32'h0);
    numbers.push_back(send_trigger(tag, GROUPS, none));
    wait_triggers_idle();
    start = trigger_last_cycle[int'(numbers[0])];
    for (int index = 1; index < lengths.size(); index++) begin
      wait_cycles(int'(start + lengths[0] + spacing * index - lengths[index] - cycle));
      numbers.push_back(send_trigger(tag, GROUPS + index, none));
      wait_triggers_idle();
    end

    // Eight more behind them. Those that find every set held are refused and take no length.
    wait_cycles(200);
    repeat (8) begin
      queued.push_back(send_trigger(tag, GROUPS + 10, none));
      wait_cycles(12);
    end
    wait_triggers_idle();

    foreach (numbers[index]) begin
      release_one(numbers[index], lengths[index]);
      expect_register(REG_EVENT_CYCLES_MAX, lengths[index] > 65535 ? 32'hFFFF : 32'(lengths[index]));
      write_register(REG_EVENT_CYCLES_MAX, 32'h0);
    end

    // The queued events leave two cycles apart, and a write lands among them. The model judges
    // the value over every cycle in which the write may have reached the core.
    value = 32'(cycle - trigger_last_cycle[int'(queued[1])]);
    fork
      write_register(REG_EVENT_CYCLES_MAX, {16'hFFFF, 16'(value)});
      begin
        wait_cycles(14);
        ready_one_event = 1'b0;
        ready_low_until = 0;
      end
    join
    drain(100);
    read_register(REG_EVENT_CYCLES_MAX, value);
    accepted = 0;
    foreach (queued[index]) if (model.trigger_by_number(queued[index]).fate == FATE_ACCEPTED) accepted++;
    if (accepted == 0) fail("no queued trigger was accepted");
    phase($sformatf("%0d events outstanding, EVENT_CYCLES_MAX %0d after the queued events", numbers.size() + accepted, value));

    // A write of 1 swept over the cycle in which a length is taken. The register holds 0 before
    // it, so the returned value tells whether the write came before the length was taken, and the
    // model then knows the value after it exactly. The core cycle of a write moves with the phase
    // of reg_clk, so each offset is tried at three phases one reg_clk cycle apart.
    early = 0;
    for (int step = 0; step < SWEEP_STEPS * 3; step++) begin
      ready_low_until = NEVER / 2;
      write_register(REG_EVENT_CYCLES_MAX, 32'h0);
      numbers[0] = send_trigger(tag, GROUPS + 20, none);
      wait_triggers_idle();
      wait_cycles(30);
      repeat (1 + step % 3) @(negedge reg_clk);
      ready_one_event = 1'b1;
      ready_low_until = cycle + 1 + step / 3;
      write_register(REG_EVENT_CYCLES_MAX, 32'd1);
      wait_event(numbers[0]);
      if (model.longest_writes[$] <= trailer_cycle[int'(numbers[0])] + TAKE_CYCLES) early++;
      read_register(REG_EVENT_CYCLES_MAX, value);
    end
    phase($sformatf("write of 1 made before the length was taken in %0d of %0d steps", early, SWEEP_STEPS * 3));
    if (early == 0 || early == SWEEP_STEPS * 3) fail("the write did not meet the cycle in which the length is taken");
    ready_low_until = 0;
    drain(100);
  endtask

  // =========================================================================================
  // LINK ERRORS
  task automatic link_error_frame(bit [3:0] tag);
    sizes_random(8, 10);
    build_frame(tag, SHAPE_RANDOM, 2, 0, 80);
  endtask

  task automatic test_link_errors();
    bit [35:0] all[$];
    bit [15:0] early;
    bit [15:0] no_table;
    bit [15:0] flagged[$];
    longint start;
    watchdog_cycles = 80000;
    all.push_back(rectangle(0, 767, 0, 255));

    // Before synchronization, and for the frame before the first one stored
    early = send_trigger(3, 5, all);
    wait_triggers_idle();
    wait_cycles(40);
    synchronize(0);
    no_table = send_trigger(15, 100, all);
    for (int frame = 0; frame < 2; frame++) begin
      link_error_frame(4'(frame));
      void'(send_built());
    end

    // Frame 2: link 2 drops its marker of group 60, and its next word breaks the group order.
    link_error_frame(2);
    drop_marker(60, 2);
    start = send_built();
    wait_links(start + group_first[20]);
    flagged.push_back(send_trigger(1, 120, all));
    wait_links_idle();

    // Frame 3: a marker with a wrong tag at group 30, with events waiting on frames 2 and 3.
    link_error_frame(3);
    wrong_tag(3, 30, 1);
    start = send_built();
    wait_links(start + group_first[10]);
    flagged.push_back(send_trigger(2, 10, all));
    flagged.push_back(send_trigger(3, 40, all));
    wait_links_idle();

    // Frame 5: a hit of group 82 while group 80 is open.
    link_error_frame(4);
    void'(send_built());
    link_error_frame(5);
    wrong_order(80, 3);
    start = send_built();
    wait_links(start + group_first[50]);
    flagged.push_back(send_trigger(4, 100, all));
    wait_links_idle();

    // Frame 7: a hit of group 120 from a link that has already ended it.
    link_error_frame(6);
    void'(send_built());
    link_error_frame(7);
    late_hit(120, 1);
    start = send_built();
    wait_links(start + group_first[40]);
    flagged.push_back(send_trigger(6, 150, all));
    wait_links_idle();

    // Frame 10 loses its marker of group 191 on link 2, so frame 11 is missed and frame 12 resumes.
    for (int frame = 8; frame < 10; frame++) begin
      link_error_frame(4'(frame));
      void'(send_built());
    end
    link_error_frame(10);
    lose_last_marker(2);
    start = send_built();
    wait_links(start + group_first[100]);
    void'(send_trigger(9, LAST_GROUP, all));
    void'(send_trigger(9, 100, all));
    flagged.push_back(send_trigger(10, 50, all));
    wait_links_idle();
    send_idle(30);
    link_error_frame(11);
    void'(send_built());

    // Frame 12: link 0 repeats its marker of group 70, with an event waiting on the frame.
    link_error_frame(12);
    repeat_marker(12, 70, 0);
    start = send_built();
    wait_links(start + group_first[10]);
    wait_quiet(100);
    void'(send_trigger(11, 20, all));
    void'(send_trigger(11, 0, all));
    wait_quiet(100);
    flagged.push_back(send_trigger(12, 50, all));
    wait_links_idle();
    link_error_frame(13);
    void'(send_built());
    drain(200);

    expect_flags(early, 5'b00001, "before synchronization");
    expect_flags(no_table, 5'b00001, "frame before the first one stored");
    foreach (flagged[index]) expect_flags(flagged[index], 5'b00100, "frame N or N + 1 damaged");
    for (int address = 0; address < COUNTERS; address++) begin
      bit [31:0] value;
      read_register(REG_COUNTERS + 8'(address), value);
    end
    for (int address = 2; address <= 3; address++) begin
      bit [31:0] value;
      read_register(8'(address), value);
    end
  endtask

  // =========================================================================================
  // RECOVERY AFTER DAMAGE
  task automatic recovery_frame(bit [3:0] tag);
    sizes_random(6, 10);
    build_frame(tag, SHAPE_RANDOM, 2, 0, 80);
  endtask

  // A frame cut after a closed group and damaged, a few cycles later, by a marker with a wrong tag.
  task automatic send_cut_frame(bit [3:0] tag, int closed, int gap = 0);
    link_cycle_t wrong;
    recovery_frame(tag);
    while (built.size() > group_last[closed - 1] + 1) void'(built.pop_back());
    repeat (gap) built.push_back('0);
    wrong = '0;
    wrong.valid[1] = 1'b1;
    wrong.word[1] = marker_word(tag + 4'd5, closed);
    built.push_back(wrong);
    void'(send_built());
    send_idle(40);
  endtask

  task automatic expect_tables(bit [2:0] valid, string why);
    bit [31:0] value;
    read_register(REG_STATUS, value);
    if (value[10:8] != valid) fail($sformatf("table valid bits %b, expected %b (%s)", value[10:8], valid, why));
  endtask

  function automatic bit [2:0] table_bit(longint number);
    roi_frame frame;
    frame = model.frame_by_number(number);
    return frame == null ? 3'b000 : 3'(1 << frame.table_index);
  endfunction

  task automatic test_recovery();
    bit [35:0] all[$];
    bit [15:0] flagged[$];
    bit [15:0] clean[$];
    bit [15:0] missing[$];
    link_cycle_t withheld[$];
    longint start;
    longint damaged;
    bit [3:0] tag;
    bit [15:0] window;
    watchdog_cycles = 60000;
    all.push_back(rectangle(0, 767, 0, 255));

    synchronize(2);
    for (int frame = 2; frame < 5; frame++) begin
      recovery_frame(4'(frame));
      void'(send_built());
    end

    // Frame 5 is damaged at group 80 while the event (4, 30) holds its E and waits on evt_ready.
    recovery_frame(5);
    drop_marker(80, 3);
    start = send_built();
    wait_links(start + group_first[10]);
    ready_low_until = cycle + 100000;
    clean.push_back(send_trigger(4, 30, all));
    wait_links_idle();
    wait_cycles(50);
    ready_low_until = 0;
    wait_quiet(50);

    // Triggers on frame 4 while the row pointer still stands in frame 5, then after frame 6 has
    // closed its group 0, so that the gather takes the end of frame 5 from its copy. Frame 6
    // pauses after its group 5 to keep frame 4 in range.
    flagged.push_back(send_trigger(4, 110, all));
    clean.push_back(send_trigger(4, 50, all));
    wait_quiet(50);
    recovery_frame(6);
    while (built.size() > group_last[5] + 1) withheld.push_front(built.pop_back());
    void'(send_built());
    wait_links_idle();
    flagged.push_back(send_trigger(4, 120, all));
    clean.push_back(send_trigger(4, 40, all));
    flagged.push_back(send_trigger(4, 81, all));
    wait_quiet(50);
    void'(send_trigger(4, 0, all));
    flagged.push_back(send_trigger(5, 10, all));
    wait_quiet(50);
    foreach (withheld[index]) link_plan.push_back(withheld[index]);
    withheld.delete();
    wait_links_idle();

    // Frame 8 is damaged before its group 0 closes, so an event on frame 7 ends with frame 7.
    recovery_frame(7);
    void'(send_built());
    recovery_frame(8);
    wrong_tag(8, 0, 2);
    void'(send_built());
    recovery_frame(9);
    start = send_built();
    wait_links(start + group_first[3]);
    flagged.push_back(send_trigger(7, 50, all));
    void'(send_trigger(7, 0, all));
    wait_links_idle();
    drain(100);

    // Frame 10 is damaged and the links recover one frame later. Frame 11 is damaged too, and the
    // links recover 15 frames later, so the new frame takes tag 10 again.
    recovery_frame(10);
    drop_marker(40, 0);
    start = send_built();
    wait_links(start + group_first[20]);
    flagged.push_back(send_trigger(9, 100, all));
    wait_links_idle();
    send_cut_frame(11, 30);
    wait_links_idle();
    flagged.push_back(send_trigger(10, 50, all));
    wait_quiet(50);
    damaged = model.current.number;
    expect_tables(table_bit(damaged - 2) | table_bit(damaged - 1) | table_bit(damaged), "frames 9 to 11");
    send_sync(9);
    wait_links_idle();
    wait_cycles(10);
    expect_tables(table_bit(model.current.number), "tag 10 repeated");
    missing.push_back(send_trigger(9, 10, all));
    missing.push_back(send_trigger(8, 10, all));
    wait_quiet(50);
    clean.push_back(send_trigger(10, 60, all));
    clean.push_back(send_trigger(11, 20, all));
    for (int frame = 10; frame < 13; frame++) begin
      recovery_frame(4'(frame));
      void'(send_built(30));
    end
    drain(100);

    // Recoveries of 14 and 2 frames: the second damaged frame is two behind and keeps its table.
    recovery_frame(13);
    void'(send_built());
    send_cut_frame(14, 100);
    send_sync(11);
    send_cut_frame(12, 12);
    send_sync(13);
    wait_links_idle();
    wait_cycles(10);
    expect_tables(table_bit(model.current.number) | table_bit(model.current.number - 2), "tag 14 repeated");
    flagged.push_back(send_trigger(12, 20, all));
    missing.push_back(send_trigger(13, 20, all));
    wait_quiet(50);
    clean.push_back(send_trigger(14, 20, all));
    for (int frame = 14; frame < 17; frame++) begin
      recovery_frame(4'(frame));
      void'(send_built(30));
    end
    drain(100);

    // Frame N + 1 damaged 0 to 3 cycles after group T - 1 closes: no flag, and every hit.
    for (int gap = 0; gap < 4; gap++) begin
      tag = writer_tag();
      sizes_random(3, 10);
      void'(send_frame(tag, SHAPE_RANDOM, 2, 0, 80));
      wait_links_idle();
      clean.push_back(send_trigger(tag, 20, all));
      send_cut_frame(tag + 4'd1, 20, gap);
      send_sync(tag + 4'd1);
      recovery_frame(tag + 4'd2);
      void'(send_built());
      drain(100);
    end

    // An outage of 16 frames, so the new frame takes the damaged frame's tag. The trigger for the
    // frame before it is timed so that its range check falls in the two cycles in which the
    // writer is on the new frame while the damaged table of that tag is still valid. The event
    // takes that table as N + 1, and the open clears it before E is read.
    tag = writer_tag();
    for (int frame = 0; frame < 2; frame++) begin
      recovery_frame(tag + 4'(frame));
      void'(send_built());
    end
    send_cut_frame(tag + 4'd2, 60);
    wait_links_idle();
    wait_quiet(50);
    window = send_trigger(tag + 4'd1, 30, all);
    send_idle(WINDOW_GAP);
    send_sync(tag + 4'd1);
    for (int frame = 2; frame < 4; frame++) begin
      recovery_frame(tag + 4'(frame));
      void'(send_built(30));
    end
    drain(100);

    // Frame N + 1 damaged before group T - 1 closes, with the event held by a low evt_ready until
    // the second frame after the damaged one has closed its group 0. E stays at the end of
    // N + 1's last closed group.
    tag = writer_tag();
    recovery_frame(tag);
    void'(send_built());
    wait_links_idle();
    ready_low_until = cycle + 100000;
    flagged.push_back(send_trigger(tag, 100, all));
    send_cut_frame(tag + 4'd1, 50);
    send_sync(tag + 4'd1);
    for (int frame = 2; frame < 4; frame++) begin
      recovery_frame(tag + 4'(frame));
      void'(send_built());
    end
    wait_links_idle();
    wait_cycles(50);
    ready_low_until = 0;
    drain(100);

    expect_flags(window, 5'b01000, "N + 1 taken in the open's window and cleared");
    if (model.trigger_by_number(window) != null && model.trigger_by_number(window).hits_out > 0)
      fail($sformatf("event in the open's window returned %0d hits", model.trigger_by_number(window).hits_out));
    foreach (flagged[index]) expect_flags(flagged[index], 5'b00100, "frame N or N + 1 damaged");
    foreach (clean[index]) expect_flags(clean[index], 5'b00000, "range stored in full");
    foreach (missing[index]) expect_flags(missing[index], 5'b00001, "frame has no table");
  endtask

  // =========================================================================================
  // HALF WORDS
  // Groups of 3, 2, 1 and 0 hits from odd and even addresses, while the gather waits on the writer.
  task automatic test_halfword();
    bit [35:0] all[$];
    int pattern[$];
    int shapes[$];
    watchdog_cycles = 60000;
    all.push_back(rectangle(0, 767, 0, 255));
    pattern = '{3, 2, 1, 0, 1, 3, 0, 2, 2, 1, 1, 3, 3, 0, 0, 1};
    shapes = '{SHAPE_FULL, SHAPE_ONE_LINK, SHAPE_RANDOM, SHAPE_RATE_1_5, SHAPE_FULL};

    synchronize(0);
    for (int frame = 0; frame < shapes.size(); frame++) begin
      longint start;
      foreach (group_sizes[group]) group_sizes[group] = pattern[(group + frame * 5) % pattern.size()];
      build_frame(4'(frame), shapes[frame], 2, frame % 4, 60, 12);
      start = send_built(20);
      if (frame > 0) begin
        void'(send_trigger(4'(frame - 1), 150, all));
        wait_links(start + group_first[30]);
        void'(send_trigger(4'(frame - 1), 1, all));
        wait_links(start + group_first[100]);
        void'(send_trigger(4'(frame - 1), LAST_GROUP, all));
      end
      wait_links_idle();
    end
    drain(100);
  endtask

  // =========================================================================================
  // REAL TIME AND TAG WRAP
  task automatic test_realtime();
    bit [35:0] all[$];
    bit [35:0] rectangles[$];
    bit [15:0] sets[$];
    bit [15:0] late;
    link_cycle_t withheld[$];
    longint start;
    int slot;
    watchdog_cycles = 140000;
    slot = int'(20000.0 / period_ns + 0.5);
    all.push_back(rectangle(0, 767, 0, 255));

    // More than 16 frames, each with triggers that reach into the frame being written.
    synchronize(14);
    for (int frame = 0; frame < 20; frame++) begin
      bit [3:0] tag;
      tag = 4'(14 + frame);
      sizes_random(6, 15);
      if (frame % 4 == 1) begin
        group_sizes[38] = 0;
        group_sizes[39] = 0;
        group_sizes[40] = 0;
      end
      build_frame(tag, frame % 3 == 0 ? SHAPE_FULL : SHAPE_RANDOM, 2, 0, 70, 4);
      start = send_built();
      if (frame % 2 == 1) begin
        // back to back, T(k + 1) = T(k) - 1, with rectangle sets of their own
        rectangles.delete();
        repeat (3) rectangles.push_back(random_rectangle());
        void'(send_trigger(tag - 4'd1, 40, rectangles));
        rectangles.delete();
        repeat (3) rectangles.push_back(random_rectangle());
        void'(send_trigger(tag, 39, rectangles));
      end else if (frame > 0) begin
        wait_links(start + group_first[60]);
        void'(send_trigger(tag - 4'd1, 150, all));
        wait_links(start + group_first[120]);
        void'(send_trigger(tag - 4'd1, 121, all));
      end
      wait_links_idle();
    end
    drain(100);

    // Three triggers, one a frame, all held while frame N + 1 arrives as a burst at the end of its slot.
    begin
      bit [3:0] tag;
      tag = writer_tag();
      sizes_random(8, 10);
      build_frame(tag, SHAPE_RANDOM, 2, 0, 60);
      start = send_built();
      wait_links(start + group_first[100]);
      sets.push_back(send_trigger(tag, LAST_GROUP, all));
      wait_links_idle();
      sets.push_back(send_trigger(tag + 4'd1, 100, all));
      sets.push_back(send_trigger(tag + 4'd2, 40, all));
      sizes_even(FRAME_HITS);
      build_frame(tag + 4'd1, SHAPE_FULL);
      void'(send_built(slot - SLOT_MARGIN - built.size()));
      for (int frame = 2; frame < 4; frame++) begin
        sizes_even(FRAME_HITS);
        void'(send_frame(tag + 4'(frame), SHAPE_FULL, 2, 0, 100, slot - 1400));
      end
      drain(100);
      foreach (sets[index]) expect_flags(sets[index], 5'b0, "three sets, one event a frame");
    end

    // Three events with disjoint row bands, held by a low evt_ready and then served back to back
    begin
      bit [35:0] bands[3][$];
      bit [3:0] tag;
      bit [15:0] banded[$];
      bands[0].push_back(rectangle(0, 255, 0, 255));
      bands[1].push_back(rectangle(256, 511, 0, 255));
      bands[2].push_back(rectangle(512, 767, 0, 127));
      tag = writer_tag();
      for (int frame = 0; frame < 3; frame++) begin
        sizes_random(6, 20);
        void'(send_frame(tag + 4'(frame), SHAPE_RANDOM, 2, 0, 80));
      end
      wait_links_idle();
      for (int pass = 0; pass < 3; pass++) begin
        ready_low_until = cycle + 100000;
        for (int index = 0; index < SETS; index++)
          banded.push_back(send_trigger(tag + 4'd1, pass == 0 ? 0 : 37 * index + pass, bands[(index + pass) % 3]));
        wait_triggers_idle();
        wait_cycles(200);
        ready_low_until = 0;
        ready_percent = pass == 2 ? 50 : 100;
        drain(100);
      end
      foreach (banded[index]) expect_flags(banded[index], 5'b0, "three sets served back to back");
    end

    // A full ring: three frames of 4,096 hits, the third left open, and a late trigger for the first.
    begin
      bit [3:0] tag;
      tag = writer_tag();
      for (int frame = 0; frame < 3; frame++) begin
        sizes_even(FRAME_HITS);
        if (frame == 2) begin
          group_sizes[0] += group_sizes[LAST_GROUP];
          group_sizes[LAST_GROUP] = 0;
        end
        build_frame(tag + 4'(frame), SHAPE_FULL);
        if (frame == 2) begin
          while (built.size() > group_first[LAST_GROUP]) withheld.push_front(built.pop_back());
        end
        void'(send_built());
      end
      wait_links_idle();
      wait_cycles(50);
      late = send_trigger(tag, 0, all);
      wait_event(late);
      foreach (withheld[index]) link_plan.push_back(withheld[index]);
      sizes_random(4, 10);
      void'(send_frame(tag + 4'd3, SHAPE_RANDOM, 2, 0, 80));
      drain(100);
      expect_flags(late, 5'b0, "full ring, late trigger");
      if (model.trigger_by_number(late).hits_out != FRAME_HITS)
        fail($sformatf("late trigger on a full ring returned %0d hits", model.trigger_by_number(late).hits_out));
    end
  endtask

  // =========================================================================================
  // REGISTERS
  task automatic test_registers();
    bit [35:0] all[$];
    bit [31:0] value;
    bit [7:0] unmapped[$];
    bit [15:0] number;
    longint start;
    watchdog_cycles = 80000;
    all.push_back(rectangle(0, 767, 0, 255));
    unmapped = '{8'h05, 8'h0F, 8'h1B, 8'h20, 8'h7F, 8'h80, 8'hFF};

    // Reset values
    for (int address = 0; address <= 4; address++) read_register(8'(address), value);
    for (int address = 0; address < COUNTERS; address++) read_register(REG_COUNTERS + 8'(address), value);
    foreach (unmapped[index]) read_register(unmapped[index], value);
    expect_register(REG_ID, 32'h5352_0212);
    expect_register(REG_COUNTERS + 8'(GATHER_CONFLICTS), 32'h0);
    expect_register(REG_EVENT_CYCLES_MAX, 32'h0);

    // Read-write registers, read-only and unmapped addresses
    foreach (unmapped[index]) begin
      write_register(REG_SCRATCH, random.next());
      read_register(REG_SCRATCH, value);
    end
    write_register(REG_SCRATCH, 32'hFFFF_FFFF);
    expect_register(REG_SCRATCH, 32'hFFFF_FFFF);
    write_register(REG_SCRATCH, 32'h0);
    expect_register(REG_SCRATCH, 32'h0);
    write_register(REG_CONTROL, 32'hFFFF_FFFE);
    expect_register(REG_CONTROL, 32'h0);
    write_register(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, 32'h1);
    write_register(REG_ID, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_ROW_POINTER, 32'hFFFF_FFFF);
    foreach (unmapped[index]) write_register(unmapped[index], 32'h1234_5678);
    for (int address = 0; address <= 4; address++) read_register(8'(address), value);
    foreach (unmapped[index]) read_register(unmapped[index], value);

    // Status and counters against the traffic, in quiet windows
    synchronize(3);
    for (int address = 2; address <= 3; address++) read_register(8'(address), value);
    sizes_random(5, 10);
    void'(send_frame(3, SHAPE_RANDOM, 2, 0, 80));
    wait_links_idle();
    for (int address = 2; address <= 3; address++) read_register(8'(address), value);
    for (int address = 0; address < COUNTERS; address++) read_register(REG_COUNTERS + 8'(address), value);
    sizes_random(5, 10);
    build_frame(4, SHAPE_RANDOM, 2, 0, 80);
    start = send_built();
    foreach (group_first[group]) begin
      if (group % 37 != 5) continue;
      wait_links(start + group_first[group]);
      read_register(REG_ROW_POINTER, value);
      read_register(REG_STATUS, value);
    end
    wait_links_idle();
    read_register(REG_ROW_POINTER, value);

    // Events and their counters, a refusal while disabled, and a set held by a waiting event
    void'(send_trigger(3, 17, all));
    void'(send_trigger(3, 200, all));
    void'(send_trigger(4, 0, all));
    wait_triggers_idle();
    sizes_random(5, 10);
    void'(send_frame(5, SHAPE_RANDOM, 2, 0, 80));
    drain(100);
    for (int address = 0; address < COUNTERS; address++) read_register(REG_COUNTERS + 8'(address), value);
    write_register(REG_CONTROL, 32'h0);
    number = send_trigger(5, 3, all);
    wait_triggers_idle();
    wait_cycles(40);
    write_register(REG_CONTROL, 32'h1);
    void'(send_trigger(writer_tag() + 4'd1, 10, all));
    wait_triggers_idle();
    wait_cycles(100);
    read_register(REG_STATUS, value);
    if (value[7:5] == 3'b000) fail("no rectangle set held by a waiting event");
    for (int frame = 0; frame < 3; frame++) begin
      sizes_random(5, 10);
      void'(send_frame(writer_tag(), SHAPE_RANDOM, 2, 0, 80));
      wait_links_idle();
    end
    drain(100);
    expect_refused(number, "trigger enable 0");
    for (int address = 0; address < COUNTERS; address++) read_register(REG_COUNTERS + 8'(address), value);
    read_register(REG_STATUS, value);

    // Counter writes: quiet, across the wrap, and meeting increments under full traffic
    for (int address = 0; address < COUNTERS; address++) write_register(REG_COUNTERS + 8'(address), 32'd1000 * (address + 1));
    for (int address = 0; address < COUNTERS; address++) read_register(REG_COUNTERS + 8'(address), value);
    write_register(REG_COUNTERS + 8'(HITS_WRITTEN), 32'hFFFF_FF00);
    write_register(REG_COUNTERS + 8'(HITS_SENT), 32'hFFFF_FFF0);
    sizes_even(600);
    void'(send_frame(writer_tag(), SHAPE_FULL));
    wait_links_idle();
    void'(send_trigger(writer_tag() - 4'd1, 0, all));
    drain(100);
    for (int address = 0; address < COUNTERS; address++) read_register(REG_COUNTERS + 8'(address), value);
    sizes_even(FRAME_HITS);
    start = send_frame(writer_tag(), SHAPE_FULL);
    void'(send_trigger(writer_tag() - 4'd1, 0, all));
    wait_links(start + 200);
    write_register(REG_COUNTERS + 8'(HITS_WRITTEN), 32'h1000_0000);
    write_register(REG_COUNTERS + 8'(HITS_SENT), 32'h2000_0000);
    write_register(REG_COUNTERS + 8'(EVENTS_SENT), 32'h3000_0000);
    for (int address = 0; address < COUNTERS; address++) read_register(REG_COUNTERS + 8'(address), value);
    drain(100);
    for (int address = 0; address < COUNTERS; address++) read_register(REG_COUNTERS + 8'(address), value);
    for (int address = 0; address <= 4; address++) read_register(8'(address), value);

    phase("gather conflicts");
    test_conflicts();
  endtask

  // =========================================================================================
  // GATHER CONFLICTS
  // Two sparse frames in whole words, then a frame that opens with one long group at full link
  // rate. Events (N, 0) on either sparse frame are sent one at a time while that group runs, so
  // the writer takes two banks in every cycle of their walks and writes no table entry. With T of
  // 0 both ends come from the tag registers, which is the front end of the specification's 10
  // cycles (the workload's latency trigger has T of 0 too).
  localparam int WALK_BURST_HITS = 4000;
  localparam int WALK_MARGIN = 80;           // link cycles kept between the last walk and the group's markers

  longint walk_burst_end = 0;
  bit [3:0] walk_tag;

  task automatic walk_frames();
    longint start;
    walk_tag = writer_tag();
    for (int frame = 0; frame < 2; frame++) begin
      foreach (group_sizes[group]) group_sizes[group] = 0;
      repeat (3) group_sizes[random.between(1, LAST_GROUP)] += 4 * random.between(1, 3);
      void'(send_frame(walk_tag + 4'(frame), SHAPE_FULL));
    end
    foreach (group_sizes[group]) group_sizes[group] = 0;
    group_sizes[0] = WALK_BURST_HITS;
    build_frame(walk_tag + 4'd2, SHAPE_FULL);
    start = send_built(20);
    walk_burst_end = start + group_last[0] - WALK_MARGIN;
    wait_links(start + 30);
  endtask

  task automatic walk_burst_running();
    if (link_cycles_sent >= walk_burst_end) begin
      wait_links_idle();
      walk_frames();
    end
  endtask

  // One followed walk, and a register write during it when asked.
  task automatic walk_event(bit write = 1'b0, bit [31:0] data = '0);
    bit [35:0] all[$];
    bit [15:0] number;
    all.push_back(rectangle(0, 767, 0, 255));
    walk_burst_running();
    model.walks_followed = 1'b1;
    number = send_trigger(walk_tag + 4'(random.below(2)), 0, all);
    wait_triggers_idle();
    model.walks_followed = 1'b0;
    if (write) write_register(REG_COUNTERS + 8'(GATHER_CONFLICTS), data);
    wait_event(number);
    wait_cycles(4);
  endtask

  // Walks until the model has counted at least the given number of conflicts.
  task automatic walk_conflicts(int least, output longint counted);
    longint start;
    int walks;
    start = model.conflicts_known;
    walks = 0;
    while (model.conflicts_known - start < least) begin
      walk_event();
      walks++;
      if (walks > 400) begin
        fail($sformatf("%0d conflicts in %0d walks", model.conflicts_known - start, walks));
        break;
      end
    end
    counted = model.conflicts_known - start;
  endtask

  task automatic test_conflicts();
    longint counted;
    longint known;
    longint walks;
    bit [31:0] value;
    int met;
    ready_percent = 100;
    ready_low_until = 0;
    drain(100);
    walk_frames();

    // Exact count from zero
    walks = model.walks_done;
    known = model.conflicts_known;
    write_register(REG_COUNTERS + 8'(GATHER_CONFLICTS), 32'h0);
    while (link_cycles_sent < walk_burst_end) walk_event();
    counted = model.conflicts_known - known;
    read_register(REG_COUNTERS + 8'(GATHER_CONFLICTS), value);
    phase($sformatf("GATHER_CONFLICTS %0d after %0d walks, model %0d", value, model.walks_done - walks, counted));
    if (counted == 0) fail("no conflict in the walks");
    if (value != 32'(counted)) fail($sformatf("GATHER_CONFLICTS read %0d, model %0d", value, counted));

    // Carry out of the low half, and the wrap
    write_register(REG_COUNTERS + 8'(GATHER_CONFLICTS), 32'h0000_FFFE);
    walk_conflicts(3, counted);
    expect_register(REG_COUNTERS + 8'(GATHER_CONFLICTS), 32'h0000_FFFE + 32'(counted));
    write_register(REG_COUNTERS + 8'(GATHER_CONFLICTS), 32'hFFFF_FFFE);
    walk_conflicts(3, counted);
    expect_register(REG_COUNTERS + 8'(GATHER_CONFLICTS), 32'hFFFF_FFFE + 32'(counted));
    phase($sformatf("GATHER_CONFLICTS across the carry and the wrap, %0d walks followed", model.walks_done - walks));

    // Writes during walks, each judged over every cycle that the write may have reached the core
    met = 0;
    for (int index = 0; index < 12; index++) begin
      walk_event(1'b1, 32'h00A0_0000 + 32'(index) * 32'h100);
      if (model.write_conflicts > 0) met++;
      read_register(REG_COUNTERS + 8'(GATHER_CONFLICTS), value);
    end
    phase($sformatf("%0d walks followed, %0d conflicts, %0d of 12 writes in a window with conflicts",
                    model.walks_done - walks, model.conflicts_known, met));
    wait_links_idle();
    drain(100);
  endtask

  // =========================================================================================
  // RESETS
  // Random traffic in the background, closed by two frames so that every event can finish.
  task automatic background_traffic(ref bit running);
    bit [35:0] rectangles[$];
    while (running) begin
      sizes_random(random.between(3, 12), 10);
      void'(send_frame(writer_tag(), SHAPE_RANDOM, 2, 0, random.between(40, 100)));
      if (model.current != null && random.chance(70)) begin
        random_rectangles(rectangles);
        void'(send_trigger(writer_tag() - 4'(random.below(2)), random.below(GROUPS), rectangles));
      end
      wait_links_idle();
    end
    repeat (2) begin
      sizes_random(4, 10);
      void'(send_frame(writer_tag(), SHAPE_RANDOM, 2, 0, 80));
      wait_links_idle();
    end
  endtask

  task automatic reset_in_traffic(bit core, bit port, real stagger_ns);
    bit running;
    running = 1'b1;
    background_registers = 1'b1;
    ready_percent = 60;
    fork
      background_traffic(running);
      register_traffic();
      begin
        wait_cycles(random.between(1500, 4000));
        if (core && port) begin
          fork
            pulse_core_reset();
            begin
              #(stagger_ns);
              pulse_port_reset();
            end
          join
        end else if (core) pulse_core_reset();
        else pulse_port_reset();
        if (core != port) read_new_registers(core ? "after the core reset" : "after the register reset");
        wait_cycles(200);
        running = 1'b0;
        background_registers = 1'b0;
      end
    join
    drain(200);
    if (core != port) read_new_registers("after the traffic");
  endtask

  task automatic read_new_registers(string when);
    bit [31:0] conflicts;
    bit [31:0] longest;
    read_register(REG_COUNTERS + 8'(GATHER_CONFLICTS), conflicts);
    read_register(REG_EVENT_CYCLES_MAX, longest);
    phase($sformatf("GATHER_CONFLICTS %h, EVENT_CYCLES_MAX %0d %s", conflicts, longest, when));
  endtask

  // The first cycle after each reset ends
  task automatic first_cycle_after_reset();
    bit [35:0] all[$];
    bit [35:0] none[$];
    bit [31:0] value;
    bit [15:0] ignored;
    bit [15:0] first;
    bit acknowledged;
    longint requested;
    longint answered;
    all.push_back(rectangle(0, 767, 0, 255));

    // A trigger sampled on the second edge is still in reset; one on the third is taken.
    pulse_core_reset();
    @(posedge clk);
    #0.1;
    ignored = send_trigger(1, 5, none);
    first = send_trigger(2, 6, all);
    drain(100);
    if (model.trigger_by_number(ignored) != null) fail("trigger on the second edge after the reset was taken");
    expect_flags(first, 5'b00001, "first cycle after the core reset, not synchronized");

    // Markers of group 191 on the third edge synchronize the block.
    pulse_core_reset();
    @(posedge clk);
    #0.1;
    send_idle(1);
    send_sync(6);
    wait_links_idle();
    if (model.current == null || model.current.tag != 7) fail("markers on the first cycle after the reset not taken");
    sizes_random(4, 10);
    void'(send_frame(7, SHAPE_RANDOM, 2, 0, 80));
    wait_links_idle();
    void'(send_trigger(7, 0, all));
    sizes_random(4, 10);
    void'(send_frame(8, SHAPE_RANDOM, 2, 0, 80));
    drain(100);

    // A register request in the first cycle after each reset
    pulse_core_reset();
    @(negedge reg_clk);
    register_access(1'b0, REG_CONTROL, 0, value, acknowledged, requested, answered);
    if (!acknowledged || value != 32'h1) fail($sformatf("CONTROL read %h right after the core reset", value));
    pulse_port_reset();
    while (port_edges != 2) @(negedge reg_clk);
    register_access(1'b0, REG_ID, 0, value, acknowledged, requested, answered);
    if (!acknowledged || value != ID_VALUE) fail($sformatf("ID read %h right after the register reset", value));
    // A request raised while the register reset is low waits for it.
    fork
      pulse_port_reset();
      begin
        #30.0;
        register_access(1'b1, REG_SCRATCH, 32'hC0DE_0001, value, acknowledged, requested, answered, 1'b1);
      end
    join
    if (!acknowledged) fail("request made during the register reset was not carried out");
    model.register_written(REG_SCRATCH, 32'hC0DE_0001, requested, answered);
    expect_register(REG_SCRATCH, 32'hC0DE_0001);
  endtask

  // A reset asserted in each register clock cycle of a read and of a write
  task automatic reset_in_transfer(bit core, bit write, int offset);
    bit [31:0] old;
    bit [31:0] data;
    bit [31:0] value;
    bit acknowledged;
    longint requested;
    longint answered;
    realtime fall;
    realtime acknowledge_time;
    old = {16'hA000, 8'(offset), 8'(write)};
    data = {16'hB000, 8'(offset), 8'(write)};
    write_register(REG_SCRATCH, old);
    fork
      begin
        register_access(write, REG_SCRATCH, data, value, acknowledged, requested, answered, core);
        acknowledge_time = $realtime;
      end
      begin
        @(posedge reg_req);
        repeat (offset) @(negedge reg_clk);
        fall = $realtime;
        if (core) pulse_core_reset();
        else pulse_port_reset();
      end
    join
    while (!reg_rst_n || port_edges < 2 || !rst_n || core_edges < 2) @(negedge reg_clk);

    if (core) begin
      // The access completes once the core runs. A core reset clears SCRATCH to 0.
      bit early;
      bit late;
      if (!acknowledged) begin
        fail("access not acknowledged across a core reset");
        return;
      end
      early = acknowledge_time < fall;
      late = acknowledge_time > fall + 3.0 * REG_PERIOD_NS;
      if (!write) begin
        if ((early && value != old) || (late && value != 0) || (value != old && value != 0))
          fail($sformatf("read across a core reset at offset %0d returned %h", offset, value));
        model.scratch_values.delete();
        model.scratch_values.push_back(0);
      end else begin
        model.scratch_values.delete();
        if (!late) model.scratch_values.push_back(0);
        if (!early) model.scratch_values.push_back(data);
      end
    end else begin
      if (write) begin
        if (acknowledged) model.register_written(REG_SCRATCH, data, requested, answered);
        else model.register_maybe_written(REG_SCRATCH, data);
      end else if (acknowledged && value != old) begin
        fail($sformatf("read at offset %0d of a register reset returned %h", offset, value));
      end
    end
    read_register(REG_SCRATCH, value);
  endtask

  // CAPTURE MODE
  // The SRAMs are disabled in test mode, so an event read in capture mode must return none of the
  // hits sent in that mode. Each bank output then still holds its last functional read.
  task automatic capture_mode();
    bit [35:0] all[$];
    bit [15:0] number;
    bit [3:0] tag;
    longint limit;
    all.push_back(rectangle(0, 767, 0, 255));

    pulse_core_reset();
    wait_cycles(4);
    synchronize(5);
    for (int frame = 5; frame < 7; frame++) begin
      sizes_random(4, 10);
      void'(send_frame(4'(frame), SHAPE_RANDOM, 2, 0, 80));
    end
    wait_links_idle();
    void'(send_trigger(5, 0, all));
    drain(100);

    @(negedge clk);
    test_mode = 1'b1;
    capture = 1'b1;
    capture_hits.delete();
    capture_events = 0;
    tag = writer_tag();
    for (int frame = 0; frame < 2; frame++) begin
      sizes_random(4, 10);
      build_frame(tag + 4'(frame), SHAPE_RANDOM, 2, 0, 80);
      foreach (built[index])
        for (int link = 0; link < LINKS; link++)
          if (built[index].valid[link] && !built[index].word[link][31]) capture_hits[built[index].word[link]] = 1'b1;
      void'(send_built());
    end
    wait_links_idle();
    number = send_trigger(tag, 0, all);
    limit = cycle + 4000;
    while (capture_events == 0 && cycle < limit) @(negedge clk);
    wait_cycles(20);
    if (capture_events != 1) fail($sformatf("%0d events in capture mode, expected 1", capture_events));

    // A reset is required after test mode.
    @(negedge clk);
    test_mode = 1'b0;
    capture = 1'b0;
    pulse_core_reset();
    wait_cycles(4);
    synchronize(9);
    for (int frame = 9; frame < 11; frame++) begin
      sizes_random(4, 10);
      void'(send_frame(4'(frame), SHAPE_RANDOM, 2, 0, 80));
    end
    wait_links_idle();
    number = send_trigger(9, 0, all);
    drain(100);
    expect_flags(number, 5'b0, "first event after test mode");
  endtask

  // Each reset alone among followed walks, so that GATHER_CONFLICTS is known exactly on both sides.
  task automatic resets_among_walks();
    bit [35:0] all[$];
    bit [15:0] number;
    longint counted;
    longint known;
    all.push_back(rectangle(0, 767, 0, 255));
    ready_percent = 100;
    ready_low_until = 0;
    drain(100);
    write_register(REG_COUNTERS + 8'(GATHER_CONFLICTS), 32'h0000_0100);
    write_register(REG_EVENT_CYCLES_MAX, 32'h0);
    known = model.conflicts_known;

    // The register reset leaves the core domain counting.
    walk_frames();
    fork
      walk_conflicts(2, counted);
      begin
        wait_cycles(300);
        pulse_port_reset();
      end
    join
    read_new_registers("after the register reset among walks");
    expect_register(REG_COUNTERS + 8'(GATHER_CONFLICTS), 32'h0000_0100 + 32'(model.conflicts_known - known));
    walk_conflicts(1, counted);
    expect_register(REG_COUNTERS + 8'(GATHER_CONFLICTS), 32'h0000_0100 + 32'(model.conflicts_known - known));
    read_new_registers("after more walks");

    // The core reset in the middle of a walk clears both, and both count again from 0.
    walk_burst_running();
    model.walks_followed = 1'b1;
    number = send_trigger(walk_tag, 0, all);
    wait_triggers_idle();
    model.walks_followed = 1'b0;
    while (!first_data_cycle.exists(int'(number))) @(negedge clk);
    pulse_core_reset();
    expect_register(REG_COUNTERS + 8'(GATHER_CONFLICTS), 32'h0);
    expect_register(REG_EVENT_CYCLES_MAX, 32'h0);
    wait_links_idle();
    walk_frames();
    walk_conflicts(2, counted);
    expect_register(REG_COUNTERS + 8'(GATHER_CONFLICTS), 32'(model.conflicts_known));
    read_new_registers("after walks that follow the core reset");
    wait_links_idle();
    drain(100);
  endtask

  task automatic test_resets();
    bit [31:0] value;
    watchdog_cycles = 120000;
    synchronize(0);

    // Each reset alone in mid-traffic, then both, and both staggered
    phase("core reset in traffic");
    reset_in_traffic(1'b1, 1'b0, 0.0);
    phase("register reset in traffic");
    write_register(REG_COUNTERS + 8'(GATHER_CONFLICTS), 32'h5A5A_0000);
    write_register(REG_EVENT_CYCLES_MAX, 32'd3);
    reset_in_traffic(1'b0, 1'b1, 0.0);
    phase("both resets in traffic");
    reset_in_traffic(1'b1, 1'b1, 0.0);
    reset_in_traffic(1'b1, 1'b1, 73.0);
    for (int address = 0; address < COUNTERS; address++) read_register(REG_COUNTERS + 8'(address), value);
    phase("each reset alone among walks");
    resets_among_walks();
    phase("first cycle after each reset");
    first_cycle_after_reset();
    phase("resets in each cycle of a register transfer");
    for (int offset = 0; offset < 9; offset++) begin
      reset_in_transfer(1'b1, 1'b0, offset);
      reset_in_transfer(1'b1, 1'b1, offset);
      reset_in_transfer(1'b0, 1'b0, offset);
      reset_in_transfer(1'b0, 1'b1, offset);
    end
    for (int address = 0; address <= 4; address++) read_register(8'(address), value);
    phase("capture mode");
    capture_mode();
  endtask

  // =========================================================================================
  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "limits": test_limits();
      "link_errors": test_link_errors();
      "recovery": test_recovery();
      "halfword": test_halfword();
      "realtime": test_realtime();
      "registers": test_registers();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(64'(seed));
    ready_random = new(64'(seed) + 64'd1000);
    reg_phase_ns = 3.0 + real'(random.below(4000)) / 100.0;
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS + 21.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_cycles(4);
    run_test();
    drain(50);
    if (model.event_in_progress()) fail("an event was left without its trailer");
    finish_run();
  end

endmodule
