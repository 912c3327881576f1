`timescale 1ns/1ps
// Directed cases of event data at the top-level ports, one case a run chosen by +case.
module event_cases_tb;

  localparam real CORE_PERIOD_NS = 8.8496;
  localparam real REG_PERIOD_NS = 50.0;
  localparam real RESET_NS = 200.0;
  localparam int  LINKS = 4;
  localparam int  GROUPS = 192;
  localparam int  LAST_GROUP = GROUPS - 1;
  localparam int  RING_HITS = 12288;
  localparam int  MAX_FRAMES = 40;
  localparam int  MAX_REPORTS = 16;
  localparam int  MAX_HIT_REPORTS = 6;      // hit lines a comparison prints
  localparam int  WAIT_MARGIN = 3000;       // core cycles after the last link word
  localparam int  ROI_COUNT = 18;

  // TRAILER FLAGS
  localparam logic [4:0] NO_FLAG = 5'b00000;
  localparam logic [4:0] OUT_OF_RANGE = 5'b00001;
  localparam logic [4:0] OVERWRITTEN = 5'b01000;

  // GROUP STYLES
  localparam int STYLE_FULL = 0;            // one or two hits per link
  localparam int STYLE_SPARSE = 1;          // none or one hit per link
  localparam int STYLE_EMPTY = 2;           // markers only
  localparam int STYLE_SINGLE = 3;          // one hit on link 2 in group 100, markers elsewhere
  localparam int SINGLE_GROUP = 100;

  // Link cycle: valid bits [131:128], the word of link n at [32n+31:32n]. Trigger beat: valid
  // [37], last [36], data [35:0]. Both are plain vectors, because Icarus has no queues of structures.
  localparam int VALID_LSB = LINKS * 32;

  typedef logic [VALID_LSB+LINKS-1:0] link_cycle_t;
  typedef logic [37:0]                trigger_beat_t;

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.7;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // PINS
  logic                   rst_n = 1'b1;
  logic                   reg_rst_n = 1'b1;
  logic [LINKS-1:0]       hit_valid = '0;
  logic [LINKS-1:0][31:0] hit_data = '0;
  logic                   trg_valid = 1'b0;
  logic                   trg_last = 1'b0;
  logic [35:0]            trg_data = '0;
  logic                   evt_valid;
  logic                   evt_last;
  logic [63:0]            evt_data;
  logic                   evt_ready = 1'b0;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic [8:0]             scan_out;

  samoa_roi u_dut (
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
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // BENCH STATE
  string case_name;
  int    cycle = 0;
  bit    running = 1'b0;
  bit    ready_level = 1'b1;
  int    mismatches = 0;
  int    bench_errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void mismatch(input string message);
    mismatches++;
    if (mismatches <= MAX_REPORTS) $display("MISMATCH %s", message);
  endfunction

  function automatic void bench_error(input string message);
    bench_errors++;
    $display("BENCH ERROR at core cycle %0d: %s", cycle, message);
  endfunction

  // RANDOM CHOICES
  // A fixed xorshift sequence, so that every simulator builds the same frames.
  logic [31:0] random_state = 32'h2545_f491;

  function automatic int below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(limit));
  endfunction

  // LINK AND TRIGGER PLANS
  // Core cycle n runs from rising edge n to rising edge n + 1. A cycle's link words and trigger
  // beat are driven at its falling edge, so the block takes them at the edge that ends it.
  link_cycle_t   link_plan [$];
  int            plan_length = 0;           // link cycles planned
  int            pin_cycle [$];             // core cycle in which each planned link cycle was driven
  trigger_beat_t trigger_plan [$];
  int            trigger_plan_number [$];   // trigger of each planned beat

  function automatic void push_cycle(input link_cycle_t links);
    link_plan.push_back(links);
    plan_length++;
  endfunction

  function automatic int links_sent();
    return pin_cycle.size();
  endfunction

  // HITS AND FRAMES AS SENT
  // Hit n of the case carries n in its payload and bit 13 of n in column bit 7, so each hit word
  // is unique and leads back to its entry. Hits are recorded in the order in which they are sent,
  // which is the order in which the block stores them.
  logic [31:0] hit_word [$];
  int          hit_frame [$];
  int          hit_group [$];
  int          hit_link [$];
  int          hit_address [$];              // ring address, -1 when the hit is not stored
  int          serial = 0;
  int          ring_next = 0;               // next ring address, counted from the synchronization

  int          frames = 0;
  logic [3:0]  frame_tag [MAX_FRAMES];
  string       frame_name [MAX_FRAMES];
  int          frame_address [MAX_FRAMES];   // ring address of its first hit
  int          frame_hits [MAX_FRAMES];
  int          group_first [MAX_FRAMES][GROUPS];   // plan index of the group's first cycle
  int          group_last [MAX_FRAMES][GROUPS];    // plan index of its last marker
  int          group_counts [LINKS];

  function automatic int new_frame(input logic [3:0] tag, input string name);
    if (frames == MAX_FRAMES) begin
      bench_error("too many frames");
      return MAX_FRAMES - 1;
    end
    frame_tag[frames] = tag;
    frame_name[frames] = name;
    frame_address[frames] = ring_next;
    frame_hits[frames] = 0;
    frames++;
    return frames - 1;
  endfunction

  function automatic logic [31:0] marker_word(input logic [3:0] tag, input int group);
    return {1'b1, tag, 8'(group), 19'(below(1 << 19))};
  endfunction

  function automatic logic [31:0] new_hit(input int group);
    serial++;
    return {1'b0, 10'(group * 4 + below(4)), serial[13], 7'(below(128)), serial[12:0]};
  endfunction

  // One group as the links send it: each link sends its hits in consecutive cycles and then its
  // marker, and the next group starts in the cycle after the last marker. The hits of a stored
  // group take ring addresses in the order in which the block stores them.
  function automatic void push_group(input int frame, input int group, input logic [3:0] tag,
                                     input int wrong_link, input bit stored);
    int          length;
    link_cycle_t links;
    logic [31:0] word;

    length = 0;
    for (int link = 0; link < LINKS; link++) begin
      if (group_counts[link] + 1 > length) length = group_counts[link] + 1;
    end
    group_first[frame][group] = plan_length;
    for (int step = 0; step < length; step++) begin
      links = '0;
      for (int link = 0; link < LINKS; link++) begin
        if (step < group_counts[link]) begin
          word = new_hit(group);
          links[VALID_LSB + link] = 1'b1;
          links[link * 32 +: 32] = word;
          hit_word.push_back(word);
          hit_frame.push_back(frame);
          hit_group.push_back(group);
          hit_link.push_back(link);
          hit_address.push_back(stored ? ring_next : -1);
          if (stored) begin
            ring_next++;
            frame_hits[frame]++;
          end
        end else if (step == group_counts[link]) begin
          links[VALID_LSB + link] = 1'b1;
          links[link * 32 +: 32] = marker_word(link == wrong_link ? tag + 4'd5 : tag, group);
        end
      end
      push_cycle(links);
    end
    group_last[frame][group] = plan_length - 1;
  endfunction

  function automatic void style_counts(input int style, input int group);
    for (int link = 0; link < LINKS; link++) begin
      case (style)
        STYLE_FULL:   group_counts[link] = 1 + below(2);
        STYLE_SPARSE: group_counts[link] = below(2);
        STYLE_SINGLE: group_counts[link] = (group == SINGLE_GROUP && link == 2) ? 1 : 0;
        default:      group_counts[link] = 0;
      endcase
    end
  endfunction

  // A frame stored in full. An end parity of 0 or 1 makes the next frame start on an even or odd
  // ring address, by one hit more or less on link 0 in group 191.
  function automatic void push_frame(input int frame, input int style, input int end_parity = -1);
    int total;

    for (int group = 0; group < GROUPS; group++) begin
      style_counts(style, group);
      if (group == LAST_GROUP && end_parity >= 0) begin
        total = ring_next;
        foreach (group_counts[link]) total += group_counts[link];
        if (total % 2 != end_parity) group_counts[0] = (group_counts[0] == 2) ? 1 : 2;
      end
      push_group(frame, group, frame_tag[frame], -1, 1'b1);
    end
  endfunction

  // A frame damaged by a wrong marker tag on link 1 in group damage_group. The links finish the
  // frame and send their group 191 markers with resume_tag, so the next frame takes
  // resume_tag + 1 and starts at the end of the last closed group.
  function automatic void push_damaged_frame(input int frame, input int damage_group, input logic [3:0] resume_tag);
    for (int group = 0; group < GROUPS; group++) begin
      style_counts(STYLE_FULL, group);
      push_group(frame, group, group == LAST_GROUP ? resume_tag : frame_tag[frame],
                 group == damage_group ? 1 : -1, group < damage_group);
    end
  endfunction

  // Group 191 markers on every link: the next frame takes tag + 1.
  function automatic void push_sync(input logic [3:0] tag);
    link_cycle_t links;
    repeat (8) push_cycle('0);
    links = '0;
    for (int link = 0; link < LINKS; link++) begin
      links[VALID_LSB + link] = 1'b1;
      links[link * 32 +: 32] = marker_word(tag, LAST_GROUP);
    end
    push_cycle(links);
  endfunction

  // TRIGGERS
  // Every rectangle covers the whole sensor, so an event returns every hit of its range.
  localparam logic [35:0] WHOLE_SENSOR = {10'd0, 10'd767, 8'd0, 8'd255};

  int         triggers = 0;
  logic [3:0] trigger_frame [8];
  int         trigger_group [8];
  int         trigger_rectangles [8];
  int         trigger_cycle [8];            // core cycle of the trigger's last beat at the pins

  function automatic int push_trigger(input logic [3:0] frame, input int group, input int rectangles = 1);
    triggers++;
    trigger_frame[triggers - 1] = frame;
    trigger_group[triggers - 1] = group;
    trigger_rectangles[triggers - 1] = rectangles;
    trigger_plan.push_back({2'b10, 16'(triggers), frame, 8'(group), 6'(rectangles), 2'b00});
    trigger_plan_number.push_back(triggers);
    for (int index = 1; index <= rectangles; index++) begin
      trigger_plan.push_back({1'b1, index == rectangles, WHOLE_SENSOR});
      trigger_plan_number.push_back(triggers);
    end
    return triggers;
  endfunction

  // EVENT STREAM
  // Beats are taken at the falling edge, after evt_ready has been driven for the cycle.
  bit          event_open = 1'b0;
  logic [63:0] open_header;
  int          open_cycle;
  logic [63:0] open_beats [$];
  logic [63:0] event_header [$];
  logic [63:0] event_trailer [$];
  int          event_header_cycle [$];
  int          event_trailer_cycle [$];
  int          event_first [$];              // index of the event's first hit in returned
  int          event_count [$];              // hits received
  logic [31:0] returned [$];

  function automatic void close_event(input logic [63:0] trailer);
    int          count;
    logic [63:0] beat;
    logic [31:0] high;

    count = int'(trailer[45:32]);
    if (trailer[61:46] != open_header[59:44]) begin
      mismatch($sformatf("trailer %h of trigger %0d follows the header of trigger %0d", trailer,
                         trailer[61:46], open_header[59:44]));
    end
    if (trailer[31:5] != '0) mismatch($sformatf("trailer %h has bits [31:5] set", trailer));
    if (open_beats.size() != (count + 1) / 2) begin
      mismatch($sformatf("trigger %0d: %0d data beats for a trailer count of %0d", trailer[61:46],
                         open_beats.size(), count));
    end
    event_first.push_back(returned.size());
    foreach (open_beats[index]) begin
      beat = open_beats[index];
      returned.push_back(beat[31:0]);
      high = beat[63:32];
      if (index == open_beats.size() - 1 && count % 2 == 1) begin
        if (high != '0) mismatch($sformatf("trigger %0d: last beat %h of an odd count has a high half", trailer[61:46], beat));
      end else begin
        returned.push_back(high);
      end
    end
    event_count.push_back(returned.size() - event_first[event_first.size() - 1]);
    if (event_count[event_count.size() - 1] != count) begin
      mismatch($sformatf("trigger %0d: trailer counts %0d hits, its beats carry %0d", trailer[61:46],
                         count, event_count[event_count.size() - 1]));
    end
    event_header.push_back(open_header);
    event_header_cycle.push_back(open_cycle);
    event_trailer.push_back(trailer);
    event_trailer_cycle.push_back(cycle);
    event_open = 1'b0;
  endfunction

  function automatic void watch_stream();
    if (evt_valid !== 1'b0 && evt_valid !== 1'b1) begin
      mismatch($sformatf("evt_valid is %b in core cycle %0d", evt_valid, cycle));
      return;
    end
    if (!(evt_valid && evt_ready)) return;
    if (!event_open) begin
      if (evt_data[63:62] != 2'b10 || evt_last) begin
        mismatch($sformatf("beat %h (last %b) in core cycle %0d where a header was due", evt_data, evt_last, cycle));
      end else begin
        event_open = 1'b1;
        open_header = evt_data;
        open_cycle = cycle;
        open_beats.delete();
      end
    end else if (evt_last) begin
      if (evt_data[63:62] != 2'b11) mismatch($sformatf("beat %h with evt_last is not a trailer", evt_data));
      close_event(evt_data);
    end else if (evt_data[63] || evt_data[31]) begin
      mismatch($sformatf("beat %h in core cycle %0d is neither a data beat nor a trailer", evt_data, cycle));
    end else begin
      open_beats.push_back(evt_data);
    end
  endfunction

  // CORE CYCLE
  always @(negedge clk) begin
    link_cycle_t   links;
    trigger_beat_t beat;

    links = '0;
    beat = '0;
    if (running && link_plan.size() > 0) begin
      links = link_plan.pop_front();
      pin_cycle.push_back(cycle);
    end
    if (running && trigger_plan.size() > 0) begin
      beat = trigger_plan.pop_front();
      if (beat[36]) trigger_cycle[trigger_plan_number[0] - 1] = cycle;
      void'(trigger_plan_number.pop_front());
    end
    hit_valid = links[VALID_LSB +: LINKS];
    hit_data = links[VALID_LSB-1:0];
    trg_valid = beat[37];
    trg_last = beat[36];
    trg_data = beat[35:0];
    evt_ready = ready_level;
    if (running) watch_stream();
  end

  // WAITING
  // Plans are extended at a rising edge, so the falling edge after it drives the new beats.
  task automatic wait_links(input int index);
    while (links_sent() <= index) @(posedge clk);
  endtask

  // Events leave in trigger order, and every accepted trigger has one.
  task automatic wait_events(input int number);
    int limit;
    limit = cycle + (plan_length - links_sent()) + WAIT_MARGIN;
    while (event_trailer.size() < number && cycle < limit) @(posedge clk);
    repeat (50) @(posedge clk);
  endtask

  // EXPECTED HITS
  // The hits that the block stored for frame `first` from group `group` on and for frame
  // `second` before it, in ring order. Frame -1 stands for no frame.
  int expected [$];

  function automatic void expect_range(input int first, input int second, input int group);
    expected.delete();
    foreach (hit_word[index]) begin
      if (hit_address[index] >= 0 && ((hit_frame[index] == first && hit_group[index] >= group)
                                      || (hit_frame[index] == second && hit_group[index] < group))) begin
        expected.push_back(index);
      end
    end
  endfunction

  // Entry of a hit word in the record, from the serial in its payload and column, or -1
  function automatic int hit_index(input logic [31:0] word);
    int index;
    index = int'({word[20], word[12:0]}) - 1;
    if (index >= 0 && index < hit_word.size()) begin
      if (hit_word[index] == word) return index;
    end
    return -1;
  endfunction

  function automatic string hit_text(input logic [31:0] word);
    int index;
    index = hit_index(word);
    if (index < 0) return "never sent";
    if (hit_address[index] < 0) begin
      return $sformatf("frame %s, group %0d, link %0d, not stored", frame_name[hit_frame[index]],
                       hit_group[index], hit_link[index]);
    end
    return $sformatf("frame %s, group %0d, link %0d, address %0d", frame_name[hit_frame[index]],
                     hit_group[index], hit_link[index], hit_address[index] % RING_HITS);
  endfunction

  // CHECKS
  function automatic string event_name(input int number);
    return $sformatf("trigger %0d (N %0d, T %0d)", number, trigger_frame[number - 1], trigger_group[number - 1]);
  endfunction

  function automatic int event_of(input int number);
    logic [63:0] trailer;
    foreach (event_trailer[index]) begin
      trailer = event_trailer[index];
      if (int'(trailer[61:46]) == number) return index;
    end
    return -1;
  endfunction

  function automatic void check_header(input int which, input int number);
    logic [63:0] header;
    logic [63:0] wanted;
    header = event_header[which];
    wanted = {2'b10, 2'b00, 16'(number), trigger_frame[number - 1], 8'(trigger_group[number - 1]),
              6'(trigger_rectangles[number - 1]), 26'd0};
    if (header != wanted) mismatch($sformatf("%s: header %h, expected %h", event_name(number), header, wanted));
  endfunction

  // Differences between an event and the expected hits with the given flags. With prefix set, a
  // ring-order prefix of the expected hits is enough.
  function automatic int event_errors(input int which, input logic [4:0] flags, input bit prefix, input bit report);
    int          errors;
    int          shown;
    int          first;
    int          count;
    int          number;
    logic [4:0]  received;
    logic [63:0] trailer;

    trailer = event_trailer[which];
    errors = 0;
    shown = 0;
    first = event_first[which];
    count = event_count[which];
    number = int'(trailer[61:46]);
    received = trailer[4:0];
    if (received != flags) begin
      errors++;
      if (report) mismatch($sformatf("%s: flags %05b, expected %05b", event_name(number), received, flags));
    end
    if (count > expected.size() || (!prefix && count != expected.size())) begin
      errors++;
      if (report) begin
        if (prefix) mismatch($sformatf("%s: %s, expected at most %0d", event_name(number), hits_text(count), expected.size()));
        else mismatch($sformatf("%s: %s, expected %0d", event_name(number), hits_text(count), expected.size()));
      end
    end
    for (int index = 0; index < count; index++) begin
      if (index >= expected.size()) begin
        errors++;
        if (report && shown < MAX_HIT_REPORTS) begin
          mismatch($sformatf("%s: hit %0d is %h (%s), past the end of the range", event_name(number), index,
                             returned[first + index], hit_text(returned[first + index])));
          shown++;
        end
      end else if (returned[first + index] != hit_word[expected[index]]) begin
        errors++;
        if (report && shown < MAX_HIT_REPORTS) begin
          mismatch($sformatf("%s: hit %0d is %h (%s), expected %h (%s)", event_name(number), index,
                             returned[first + index], hit_text(returned[first + index]),
                             hit_word[expected[index]], hit_text(hit_word[expected[index]])));
          shown++;
        end
      end
    end
    if (report && !prefix && count < expected.size()) begin
      mismatch($sformatf("%s: first hit missing is hit %0d, %h (%s)", event_name(number), count,
                         hit_word[expected[count]], hit_text(hit_word[expected[count]])));
    end
    return errors;
  endfunction

  function automatic string hits_text(input int count);
    if (count == 1) return "1 hit";
    return $sformatf("%0d hits", count);
  endfunction

  // The hits of an event as runs of one frame, with their groups
  function automatic void report_runs(input int which);
    int    first;
    int    count;
    int    run_start;
    int    frame;
    int    low;
    int    high;
    int    this_frame;
    int    this_group;
    int    hit;
    string line;

    first = event_first[which];
    count = event_count[which];
    run_start = 0;
    for (int index = 0; index <= count; index++) begin
      this_frame = -2;
      this_group = -1;
      if (index < count) begin
        hit = hit_index(returned[first + index]);
        this_frame = hit < 0 ? -1 : hit_frame[hit];
        this_group = hit < 0 ? -1 : hit_group[hit];
      end
      if (index > 0 && this_frame != frame) begin
        if (frame < 0) line = "hits never sent";
        else if (low == high) line = $sformatf("frame %s, group %0d", frame_name[frame], low);
        else line = $sformatf("frame %s, groups %0d to %0d", frame_name[frame], low, high);
        $display("  hits %0d to %0d: %s", run_start, index - 1, line);
        run_start = index;
      end
      if (index == 0 || this_frame != frame) begin
        frame = this_frame;
        low = this_group;
      end
      high = this_group;
    end
  endfunction

  function automatic string event_figures(input int which);
    logic [63:0] trailer;
    trailer = event_trailer[which];
    return $sformatf("%s, flags %05b, header in core cycle %0d, trailer in core cycle %0d",
                     hits_text(event_count[which]), trailer[4:0], event_header_cycle[which],
                     event_trailer_cycle[which]);
  endfunction

  string result_text;
  bit    result_pass;

  // The event of trigger `number` must hold exactly the expected hits with the given flags.
  function automatic void check_exact(input int number, input logic [4:0] flags);
    int which;
    which = event_of(number);
    if (which < 0) begin
      mismatch($sformatf("%s: no trailer by core cycle %0d", event_name(number), cycle));
      result_text = $sformatf("%s has no event by core cycle %0d, expected %s with flags %05b",
                              event_name(number), cycle, hits_text(expected.size()), flags);
      result_pass = 1'b0;
      return;
    end
    check_header(which, number);
    result_pass = event_errors(which, flags, 1'b0, 1'b1) == 0;
    result_text = $sformatf("%s: %s, expected %s with flags %05b", event_name(number),
                            event_figures(which), hits_text(expected.size()), flags);
  endfunction

  function automatic void report_event(input int number);
    int which;
    which = event_of(number);
    if (which >= 0) begin
      $display("%s: %s", event_name(number), event_figures(which));
      report_runs(which);
    end
  endfunction

  // Frames whose words had reached the pins by the end of the case
  function automatic void report_frames();
    for (int frame = 0; frame < frames; frame++) begin
      if (group_first[frame][0] < pin_cycle.size()) begin
        $display("frame %s: tag %0d, %0d hits stored from ring address %0d, first word at the pins in core cycle %0d",
                 frame_name[frame], frame_tag[frame], frame_hits[frame], frame_address[frame] % RING_HITS,
                 pin_cycle[group_first[frame][0]]);
      end
    end
  endfunction

  function automatic int group_end_cycle(input int frame, input int group);
    return group_last[frame][group] < pin_cycle.size() ? pin_cycle[group_last[frame][group]] : -1;
  endfunction

  // CASE 1
  // Frame N ends in the same word in which frame N + 1 starts: its one hit lies at an even ring
  // address (or, empty, it starts at an even address), and a trigger (N, 0) comes while frame
  // N + 1 is written. The event must hold exactly frame N's hits.
  task automatic case_stitch_word(input bit empty);
    int frame_n;
    int frame_next;
    int number;

    push_sync(4'd2);
    push_frame(new_frame(4'd3, "3"), STYLE_FULL);
    push_frame(new_frame(4'd4, "4"), STYLE_FULL, 0);
    frame_n = new_frame(4'd5, "5");
    push_frame(frame_n, empty ? STYLE_EMPTY : STYLE_SINGLE);
    frame_next = new_frame(4'd6, "6");
    push_frame(frame_next, STYLE_FULL);
    push_frame(new_frame(4'd7, "7"), STYLE_FULL);

    wait_links(group_last[frame_next][75]);
    number = push_trigger(4'd5, 0);
    expect_range(frame_n, frame_next, 0);
    wait_events(number);

    report_frames();
    $display("frame 6 group 75 markers at the pins in core cycle %0d, trigger's last beat in core cycle %0d",
             group_end_cycle(frame_next, 75), trigger_cycle[number - 1]);
    report_event(number);
    check_exact(number, NO_FLAG);
  endtask

  // CASE 2
  // A frame is damaged, and the links resume with a tag whose frame the row pointer copies
  // still name. A trigger (N, 20) on the resumed frame waits for frame N + 1, which must close
  // its group 19 before the event ends.
  task automatic case_recent_tag(input bit early_damage);
    int frame_n;
    int frame_next;
    int number;

    if (!early_damage) begin
      // tags 3 to 7, 7 damaged in group 150, resumption onto 6 with 14 frames skipped
      push_sync(4'd2);
      for (int tag = 3; tag <= 6; tag++) push_frame(new_frame(4'(tag), $sformatf("%0d", tag)), STYLE_FULL);
      push_damaged_frame(new_frame(4'd7, "7 (damaged)"), 150, 4'd5);
      frame_n = new_frame(4'd6, "6 (resumed)");
      push_frame(frame_n, STYLE_FULL);
      frame_next = new_frame(4'd7, "7 (after the resumption)");
      push_frame(frame_next, STYLE_FULL);
    end else begin
      // tags 14 to 1, 2 damaged in group 0, resumption onto 0 with 13 frames skipped
      push_sync(4'd13);
      for (int tag = 14; tag <= 17; tag++) push_frame(new_frame(4'(tag), $sformatf("%0d", tag % 16)), STYLE_FULL);
      push_damaged_frame(new_frame(4'd2, "2 (damaged)"), 0, 4'd15);
      frame_n = new_frame(4'd0, "0 (resumed)");
      push_frame(frame_n, STYLE_FULL);
      frame_next = new_frame(4'd1, "1 (after the resumption)");
      push_frame(frame_next, STYLE_FULL);
    end
    push_frame(new_frame(frame_tag[frame_next] + 4'd1, "after"), STYLE_FULL);

    wait_links(group_last[frame_n][40]);
    number = push_trigger(frame_tag[frame_n], 20);
    expect_range(frame_n, frame_next, 20);
    wait_events(number);

    report_frames();
    $display("trigger's last beat in core cycle %0d, frame %s group 19 markers at the pins in core cycle %0d",
             trigger_cycle[number - 1], frame_name[frame_next], group_end_cycle(frame_next, 19));
    report_event(number);
    check_exact(number, NO_FLAG);
  endtask

  // CASE 3
  // The links resume onto the damaged frame's own tag, 15 frames skipped. The frame with the tag
  // below it is a skipped frame, so a trigger on that tag is out of range.
  task automatic case_own_tag();
    int frame_resumed;
    int number;

    push_sync(4'd4);
    for (int tag = 5; tag <= 8; tag++) push_frame(new_frame(4'(tag), $sformatf("%0d", tag)), STYLE_FULL);
    push_damaged_frame(new_frame(4'd9, "9 (damaged)"), 40, 4'd8);
    frame_resumed = new_frame(4'd9, "9 (resumed)");
    push_frame(frame_resumed, STYLE_FULL);
    push_frame(new_frame(4'd10, "10"), STYLE_FULL);

    wait_links(group_last[frame_resumed][99]);
    number = push_trigger(4'd8, 100);
    expect_range(-1, -1, 100);
    wait_events(number);

    report_frames();
    $display("frame 9 (resumed) group 99 markers at the pins in core cycle %0d, trigger's last beat in core cycle %0d",
             group_end_cycle(frame_resumed, 99), trigger_cycle[number - 1]);
    report_event(number);
    check_exact(number, OUT_OF_RANGE);
  endtask

  // CASE 4
  // Two triggers on frame 6 while the writer stores frame 7, with evt_ready low. The first
  // starts and stops for want of credits, the second waits in the queue while 16 more frames
  // open, until the tag of its frame names a younger frame again.
  localparam int LATER_FRAMES = 16;

  task automatic case_waiting_trigger();
    int frame_six;
    int frame_seven;
    int last_frame;
    int first;
    int second;
    int which;
    int outcome_first;
    int outcome_second;

    ready_level = 1'b0;
    push_sync(4'd3);
    push_frame(new_frame(4'd4, "4"), STYLE_SPARSE);
    push_frame(new_frame(4'd5, "5"), STYLE_SPARSE);
    frame_six = new_frame(4'd6, "6");
    push_frame(frame_six, STYLE_SPARSE);
    frame_seven = new_frame(4'd7, "7");
    push_frame(frame_seven, STYLE_SPARSE);
    for (int later = 1; later <= LATER_FRAMES; later++) begin
      last_frame = new_frame(4'(7 + later), $sformatf("%0d (%0d later)", (7 + later) % 16, later));
      push_frame(last_frame, STYLE_SPARSE);
    end
    for (int tag = 8; tag <= 10; tag++) push_frame(new_frame(4'(tag), $sformatf("%0d (%0d later)", tag, tag - 7 + LATER_FRAMES)), STYLE_SPARSE);

    wait_links(group_last[frame_seven][100]);
    first = push_trigger(4'd6, 0);
    second = push_trigger(4'd6, 50);
    wait_links(group_last[last_frame][100]);
    ready_level = 1'b1;
    $display("evt_ready high from core cycle %0d", cycle + 1);
    wait_events(second);

    report_frames();
    $display("triggers' last beats in core cycles %0d and %0d, with frame 7 at group 101", trigger_cycle[first - 1], trigger_cycle[second - 1]);
    report_event(first);
    report_event(second);

    // The ring still holds every hit of frame 6 when the first event goes on, so the event is
    // complete, or a prefix of it with the overwritten flag if the block ends it when the table
    // of frame 6 is reused.
    outcome_first = 0;
    which = event_of(first);
    expect_range(frame_six, frame_seven, 0);
    if (which < 0) begin
      mismatch($sformatf("%s: no trailer by core cycle %0d", event_name(first), cycle));
    end else begin
      check_header(which, first);
      if (event_errors(which, NO_FLAG, 1'b0, 1'b0) == 0) outcome_first = 1;
      else if (event_errors(which, OVERWRITTEN, 1'b1, 1'b0) == 0) outcome_first = 2;
      else begin
        mismatch($sformatf("%s: expected all %0d hits of frame 6 with no flag, or a prefix of them with flags %05b",
                           event_name(first), expected.size(), OVERWRITTEN));
        void'(event_errors(which, NO_FLAG, 1'b0, 1'b1));
      end
    end

    // The second names frame 6, whose table was reused long before the event starts, so it is
    // out of range or overwritten, with no hit in either case.
    outcome_second = 0;
    which = event_of(second);
    expect_range(-1, -1, 50);
    if (which < 0) begin
      mismatch($sformatf("%s: no trailer by core cycle %0d", event_name(second), cycle));
      result_text = $sformatf("%s has no event by core cycle %0d", event_name(second), cycle);
    end else begin
      check_header(which, second);
      if (event_errors(which, OUT_OF_RANGE, 1'b0, 1'b0) == 0) outcome_second = 1;
      else if (event_errors(which, OVERWRITTEN, 1'b0, 1'b0) == 0) outcome_second = 2;
      else begin
        mismatch($sformatf("%s: expected no hits with flags %05b or %05b", event_name(second), OUT_OF_RANGE, OVERWRITTEN));
        void'(event_errors(which, OUT_OF_RANGE, 1'b0, 1'b1));
      end
      result_text = $sformatf("%s: %s, expected no hits with flags %05b or %05b", event_name(second),
                              event_figures(which), OUT_OF_RANGE, OVERWRITTEN);
    end
    if (event_of(first) >= 0 && outcome_first != 0) begin
      result_text = $sformatf("%s; %s: %s", result_text, event_name(first), event_figures(event_of(first)));
    end else if (event_of(first) >= 0) begin
      result_text = $sformatf("%s; %s: %s, wrong", result_text, event_name(first), event_figures(event_of(first)));
    end
    result_pass = outcome_first != 0 && outcome_second != 0;
  endtask

  // A trigger for a frame that the open clears in its window may start on the old table and end
  // with the overwritten flag, or find no table. Either has no hits.
  function automatic void check_no_hits(input int number);
    int which;

    which = event_of(number);
    if (which < 0) begin
      mismatch($sformatf("%s: no trailer by core cycle %0d", event_name(number), cycle));
      result_text = $sformatf("%s has no event by core cycle %0d", event_name(number), cycle);
      result_pass = 1'b0;
    end else begin
      check_header(which, number);
      result_pass = event_errors(which, OUT_OF_RANGE, 1'b0, 1'b0) == 0 || event_errors(which, OVERWRITTEN, 1'b0, 1'b0) == 0;
      if (!result_pass) begin
        mismatch($sformatf("%s: expected no hits with flags %05b or %05b", event_name(number), OUT_OF_RANGE, OVERWRITTEN));
        void'(event_errors(which, OUT_OF_RANGE, 1'b0, 1'b1));
      end
      result_text = $sformatf("%s: %s, expected no hits with flags %05b or %05b", event_name(number),
                              event_figures(which), OUT_OF_RANGE, OVERWRITTEN);
    end
  endfunction

  // CASE 5
  // A resumption of 15 or 16 frames, and a trigger whose last beat reaches the pins four cycles
  // before the last group-191 marker, so that it enters the gather's queue in the first cycle
  // of the resumed frame, while the tag registers still hold the frames before the open. The
  // trigger names the resumed frame (5), a skipped frame (5b), or the frame after a resumption
  // of 15 frames (5c).
  localparam int SETTLING_OFFSET = -4;

  task automatic case_settling(input int variant);
    int damaged;
    int frame_resumed;
    int frame_after;
    int number;

    push_sync(4'd4);
    for (int tag = 5; tag <= 8; tag++) push_frame(new_frame(4'(tag), $sformatf("%0d", tag)), STYLE_FULL);
    damaged = new_frame(4'd9, "9 (damaged)");
    push_damaged_frame(damaged, 40, variant == 2 ? 4'd7 : 4'd8);
    frame_resumed = new_frame(variant == 2 ? 4'd8 : 4'd9, "resumed");
    push_frame(frame_resumed, STYLE_FULL);
    frame_after = new_frame(frame_tag[frame_resumed] + 4'd1, "after the resumed one");
    push_frame(frame_after, STYLE_FULL);
    push_frame(new_frame(frame_tag[frame_after] + 4'd1, "after"), STYLE_FULL);

    wait_links(group_last[damaged][LAST_GROUP] + SETTLING_OFFSET);
    if (variant == 0) begin
      number = push_trigger(frame_tag[frame_resumed], 0);
      expect_range(frame_resumed, frame_after, 0);
    end else if (variant == 1) begin
      number = push_trigger(frame_tag[frame_resumed] - 4'd1, 100);
      expect_range(-1, -1, 100);
    end else begin
      number = push_trigger(frame_tag[frame_after], 0);
      expect_range(frame_after, frame_after + 1, 0);
    end
    wait_events(number);

    report_frames();
    $display("last group-191 marker of the damaged frame at the pins in core cycle %0d, trigger's last beat in core cycle %0d",
             group_end_cycle(damaged, LAST_GROUP), trigger_cycle[number - 1]);
    report_event(number);
    if (variant == 1) check_no_hits(number);
    else check_exact(number, NO_FLAG);
  endtask

  // SEQUENCE
  initial begin
    int number;

    if (!$value$plusargs("case=%s", case_name)) case_name = "1";
    result_pass = 1'b0;
    result_text = "no result";
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS + 21.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    running = 1'b1;

    // The rectangle entries have no reset, and the filter asserts that a word's rectangles do
    // not change between data words, unused entries included. A first trigger with ROI_COUNT
    // rectangles, out of range before the synchronization, fills the load array, so that no
    // unknown entry reaches a set copy.
    number = push_trigger(4'd0, 0, ROI_COUNT);
    expect_range(-1, -1, 0);
    wait_events(number);
    check_exact(number, OUT_OF_RANGE);
    if (!result_pass) bench_error("the first trigger has no out-of-range event");

    if (case_name == "1") case_stitch_word(1'b0);
    else if (case_name == "1b") case_stitch_word(1'b1);
    else if (case_name == "2") case_recent_tag(1'b0);
    else if (case_name == "2b") case_recent_tag(1'b1);
    else if (case_name == "3") case_own_tag();
    else if (case_name == "4") case_waiting_trigger();
    else if (case_name == "5") case_settling(0);
    else if (case_name == "5b") case_settling(1);
    else if (case_name == "5c") case_settling(2);
    else bench_error($sformatf("unknown case %s", case_name));

    if (event_open) mismatch($sformatf("an event of trigger %0d has no trailer", open_header[59:44]));
    if (event_trailer.size() != triggers) mismatch($sformatf("%0d events for %0d triggers", event_trailer.size(), triggers));
    if (result_pass && mismatches == 0 && bench_errors == 0) begin
      $display("EVENT_CASE %s PASS: %s, %0d core cycles", case_name, result_text, cycle);
      $finish;
    end
    $display("EVENT_CASE %s FAIL: %s, %0d mismatches, %0d bench errors, %0d core cycles", case_name, result_text,
             mismatches, bench_errors, cycle);
    $fatal(1, "event_cases_tb failed");
  end

endmodule
