// Transaction-level reference model of the resolver, as seen at its ports and registers.
package samoa_roi_ref;

  // SIZES
  localparam int GROUPS = 192;
  localparam int LAST_GROUP = GROUPS - 1;
  localparam int LINKS = 4;
  localparam int FRAME_HITS = 4096;
  localparam int RING_HITS = 12288;
  localparam int ROI_COUNT = 18;
  localparam int SETS = 3;
  localparam int TABLES = 3;

  // TRAILER FLAGS
  localparam int FLAG_OUT_OF_RANGE = 0;
  localparam int FLAG_TRUNCATED = 1;
  localparam int FLAG_LINK_ERROR = 2;
  localparam int FLAG_OVERWRITTEN = 3;
  localparam int FLAG_DROPPED = 4;

  // REGISTERS
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_STATUS = 8'h02;
  localparam bit [7:0] REG_ROW_POINTER = 8'h03;
  localparam bit [7:0] REG_SCRATCH = 8'h04;
  localparam bit [7:0] REG_COUNTERS = 8'h10;
  localparam int COUNTERS = 9;
  localparam bit [31:0] ID_VALUE = 32'h5352_0112;

  localparam int HITS_WRITTEN = 0;
  localparam int HITS_TRUNCATED = 1;
  localparam int FRAMES_WRITTEN = 2;
  localparam int FRAMES_DAMAGED = 3;
  localparam int TRIGGERS_ACCEPTED = 4;
  localparam int TRIGGERS_REFUSED = 5;
  localparam int EVENTS_SENT = 6;
  localparam int EVENTS_FLAGGED = 7;
  localparam int HITS_SENT = 8;

  // The block sees the pins a few cycles late (link registers, writer stages, trigger pipeline,
  // status registers), so every window that compares the model with the block reaches this far back.
  localparam int LAG = 24;
  localparam int HISTORY = 64;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // FATES OF A TRIGGER
  localparam int FATE_OPEN = 0;
  localparam int FATE_ACCEPTED = 1;
  localparam int FATE_REFUSED = 2;

  // ADDRESS RECORD (lap, row, bank, half) OF A RING ADDRESS COUNTED FROM RESET
  function automatic bit [14:0] address_record(longint address);
    longint place;
    longint word;
    bit lap;
    lap = ((address / RING_HITS) % 2) != 0;
    place = address % RING_HITS;
    word = place / 2;
    return {lap, 9'(word / 12), 4'(word % 12), 1'(place % 2)};
  endfunction

  function automatic bit hit_in_rectangle(bit [31:0] hit, bit [35:0] rectangle);
    int row;
    int column;
    row = int'(hit[30:21]);
    column = int'(hit[20:13]);
    return row >= int'(rectangle[35:26]) && row <= int'(rectangle[25:16])
        && column >= int'(rectangle[15:8]) && column <= int'(rectangle[7:0]);
  endfunction

  // Signed distance of two 4-bit frame tags, -8 to 7.
  function automatic int tag_distance(bit [3:0] to, bit [3:0] from);
    int difference;
    difference = (int'(to) - int'(from)) & 15;
    return difference >= 8 ? difference - 16 : difference;
  endfunction

  function automatic bit [31:0] flag_mask(int flag);
    return 32'(1) << flag;
  endfunction

  // PSEUDO-RANDOM NUMBERS
  // A generator of its own keeps every run the same from one simulator to another.
  class roi_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ONE STORED FRAME
  class roi_frame;
    longint number;                // frame count from the first synchronization, without wrap
    bit [3:0] tag;
    int table_index;
    longint start;                 // ring address of its first hit, counted from reset
    bit [31:0] hits[$];
    int group_end[GROUPS];         // hits stored up to the end of each closed group
    longint close_cycle[GROUPS];
    int closed;                    // groups closed
    bit damaged;
    longint damage_cycle;
    bit truncated;
    int first_drop;                // first group that dropped a hit, GROUPS if none
    longint open_cycle;
    longint cleared_cycle;         // table cleared at a later open, NEVER if not

    function new(longint number, bit [3:0] tag, int table_index, longint start, longint cycle);
      this.number = number;
      this.tag = tag;
      this.table_index = table_index;
      this.start = start;
      this.open_cycle = cycle;
      closed = 0;
      damaged = 0;
      damage_cycle = NEVER;
      truncated = 0;
      first_drop = GROUPS;
      cleared_cycle = NEVER;
      foreach (close_cycle[group]) close_cycle[group] = NEVER;
    endfunction

    function int group_start(int group);
      return group == 0 ? 0 : group_end[group - 1];
    endfunction
  endclass

  // ONE TRIGGER AS SENT
  class roi_trigger;
    int index;                     // order in which the bench sent it
    bit [15:0] number;
    bit [3:0] frame;
    bit [7:0] group;
    bit [5:0] count_field;
    bit [35:0] rectangles[$];      // every rectangle beat received
    bit dropped;
    longint header_cycle;
    longint last_cycle;
    bit complete;
    bit synced;                    // writer synchronized when the header arrived
    longint frame_number;          // frame N counted like roi_frame.number
    bit must_accept;               // refusal would break the rules at its arrival
    int fate;
    longint header_out_cycle;
    longint trailer_cycle;
    int hits_out;                  // count in its trailer
    bit [4:0] flags_out;

    function new(int index, bit [35:0] header, longint cycle);
      this.index = index;
      number = header[35:20];
      frame = header[19:16];
      group = header[15:8];
      count_field = header[7:2];
      header_cycle = cycle;
      last_cycle = cycle;
      complete = 0;
      dropped = 0;
      fate = FATE_OPEN;
      header_out_cycle = NEVER;
      trailer_cycle = NEVER;
      hits_out = -1;
      flags_out = '0;
    endfunction

    function bit keeps(bit [31:0] hit);
      for (int index = 0; index < rectangles.size() && index < ROI_COUNT; index++) begin
        if (hit_in_rectangle(hit, rectangles[index])) return 1;
      end
      return 0;
    endfunction
  endclass

  // HISTORY OF A STATE WORD (status, row pointer)
  class roi_history;
    longint cycles[$];
    bit [31:0] values[$];

    function void clear(longint cycle, bit [31:0] value);
      cycles.delete();
      values.delete();
      cycles.push_back(cycle);
      values.push_back(value);
    endfunction

    function void record(longint cycle, bit [31:0] value);
      if (values.size() > 0 && values[values.size() - 1] == value) return;
      cycles.push_back(cycle);
      values.push_back(value);
      while (cycles.size() > 2 && cycles[1] < cycle - 8192) begin
        void'(cycles.pop_front());
        void'(values.pop_front());
      end
    endfunction

    function string window(longint first, longint last);
      string text;
      text = "";
      for (int index = 0; index < values.size(); index++) begin
        longint ending;
        ending = index + 1 < values.size() ? cycles[index + 1] : NEVER;
        if (ending <= first || cycles[index] > last) continue;
        text = {text, $sformatf(" %h from %0d", values[index], cycles[index])};
      end
      return text;
    endfunction

    // True when the value was held at some time in the window.
    function bit held(bit [31:0] value, bit [31:0] mask, longint first, longint last);
      for (int index = 0; index < values.size(); index++) begin
        longint ending;
        ending = index + 1 < values.size() ? cycles[index + 1] : NEVER;
        if (ending <= first || cycles[index] > last) continue;
        if ((values[index] & mask) == (value & mask)) return 1;
      end
      return 0;
    endfunction
  endclass

  // REFERENCE MODEL
  class roi_model;

    // WRITER
    bit synced;
    bit frame_open;
    int open_group;
    bit [LINKS-1:0] ended;
    bit [LINKS-1:0] seen_last_marker;
    bit [3:0] link0_last_tag;
    longint address;               // next ring address, counted from reset
    bit held_hit;                  // a hit may wait in the writer for its partner
    roi_frame frames[$];           // every frame opened since reset, in order
    roi_frame current;
    roi_frame tables[TABLES];
    int next_table;
    longint sync_cycle;
    bit [31:0] row_pointer;

    // TRIGGERS AND EVENTS
    roi_trigger triggers[$];       // every trigger since reset, in order
    roi_trigger open_triggers[$];  // sent, no header seen yet
    roi_trigger assembling;
    int trigger_count;
    roi_trigger event_trigger;
    bit [31:0] event_hits[$];
    int event_beats;

    // REGISTERS
    longint counts[COUNTERS];      // increments seen at the pins since reset
    longint low_history[COUNTERS][HISTORY];
    longint high_history[COUNTERS][HISTORY];
    bit written[COUNTERS];
    bit [31:0] written_value[COUNTERS];
    longint anchor_low[COUNTERS];
    longint anchor_high[COUNTERS];
    bit unknown[COUNTERS];
    bit [31:0] control_values[$];  // values CONTROL may hold
    bit [31:0] scratch_values[$];
    longint enable_first[$];       // windows in which the trigger enable may change
    longint enable_last[$];
    bit enable_old[$];
    bit enable_new[$];
    bit enable_value;
    longint request_low[COUNTERS]; // least counts the block can show for the access in flight
    roi_history status_history;
    roi_history pointer_history;
    longint reset_cycle;
    longint last_cycle;

    // LOG OF FINDINGS
    string errors[$];
    int events_checked;
    int hits_checked;
    int refused_checked;
    int reads_checked;
    int flag_counts[5];
    longint event_cycles_max;

    function new();
      status_history = new();
      pointer_history = new();
      trigger_count = 0;
      events_checked = 0;
      hits_checked = 0;
      refused_checked = 0;
      reads_checked = 0;
      foreach (flag_counts[flag]) flag_counts[flag] = 0;
      event_cycles_max = 0;
      core_reset(0);
      scratch_values.delete();
      scratch_values.push_back(32'h0);
    endfunction

    function void error(string message);
      errors.push_back(message);
    endfunction

    // CORE RESET
    // Everything in the core domain starts over. Triggers waiting lose their events.
    function void core_reset(longint cycle);
      synced = 0;
      frame_open = 0;
      open_group = 0;
      ended = '0;
      seen_last_marker = '0;
      link0_last_tag = '0;
      address = 0;
      held_hit = 0;
      frames.delete();
      current = null;
      foreach (tables[index]) tables[index] = null;
      next_table = 0;
      sync_cycle = NEVER;
      row_pointer = '0;
      triggers.delete();
      open_triggers.delete();
      assembling = null;
      event_trigger = null;
      event_hits.delete();
      event_beats = 0;
      foreach (counts[counter]) begin
        counts[counter] = 0;
        written[counter] = 0;
        unknown[counter] = 0;
        for (int slot = 0; slot < HISTORY; slot++) begin
          low_history[counter][slot] = 0;
          high_history[counter][slot] = 0;
        end
      end
      control_values.delete();
      control_values.push_back(32'h1);
      scratch_values.delete();
      scratch_values.push_back(32'h0);
      enable_first.delete();
      enable_last.delete();
      enable_old.delete();
      enable_new.delete();
      enable_value = 1;
      reset_cycle = cycle;
      last_cycle = cycle;
      status_history.clear(cycle, 32'h0);
      pointer_history.clear(cycle, 32'h0);
    endfunction

    // STATE WORDS
    function bit [31:0] status_word();
      bit [31:0] value;
      value = '0;
      value[0] = synced;
      value[4:1] = current != null ? current.tag : 4'h0;
      for (int index = 0; index < TABLES; index++) begin
        if (tables[index] != null) begin
          value[8 + index] = 1;
          value[11 + index] = tables[index].damaged;
          value[14 + index] = tables[index].truncated;
        end
      end
      return value;
    endfunction

    function void record_state(longint cycle);
      status_history.record(cycle, status_word());
      pointer_history.record(cycle, row_pointer);
    endfunction

    function roi_trigger trigger_by_number(bit [15:0] number);
      foreach (triggers[index]) if (triggers[index].number == number) return triggers[index];
      return null;
    endfunction

    function roi_frame frame_by_number(longint number);
      foreach (frames[index]) if (frames[index].number == number) return frames[index];
      return null;
    endfunction

    // Frame number being written at a past cycle, or -1 before synchronization.
    function longint writer_number_at(longint cycle);
      longint number;
      number = -1;
      foreach (frames[index]) if (frames[index].open_cycle <= cycle) number = frames[index].number;
      return number;
    endfunction

    // LINKS
    // The table handed to the writer is invalidated before it is opened, so a read at the boundary
    // may find it not valid, with its damaged and truncated bits cleared.
    function void open_frame(bit [3:0] tag, longint cycle);
      longint number;
      bit [31:0] passing;
      passing = status_word();
      passing[8 + next_table] = 0;
      passing[11 + next_table] = 0;
      passing[14 + next_table] = 0;
      status_history.record(cycle, passing);
      passing[4:1] = tag;
      passing[0] = 1;
      status_history.record(cycle, passing);
      if (current == null) number = 1000;
      else begin
        number = current.number + ((int'(tag) - int'(current.tag)) & 15);
        if (number == current.number) number += 16;
      end
      current = new(number, tag, next_table, address, cycle);
      tables[next_table] = current;
      next_table = (next_table + 1) % TABLES;

      // Every other table whose tag is not one or two below the new tag is cleared, so that no tag
      // names two tables after resynchronizations that add up to 16 frames.
      foreach (tables[index]) begin
        if (tables[index] == null || index == current.table_index) continue;
        if (((int'(tag) - int'(tables[index].tag)) & 15) inside {1, 2}) continue;
        tables[index].cleared_cycle = cycle;
        tables[index] = null;
        passing[8 + index] = 0;
        passing[11 + index] = 0;
        passing[14 + index] = 0;
      end
      status_history.record(cycle, passing);
      frames.push_back(current);
      frame_open = 1;
      open_group = 0;
      ended = '0;
      if (!synced) sync_cycle = cycle;
      synced = 1;
    endfunction

    // The next stored frame starts at the end of the last closed group, so the places of the hits in the
    // open group are used again. Those hits still count as written.
    function void damage(longint cycle);
      current.damaged = 1;
      current.damage_cycle = cycle;
      address = current.start + current.group_start(current.closed);
      counts[FRAMES_DAMAGED]++;
      frame_open = 0;
      seen_last_marker = '0;
    endfunction

    function void close_group(longint cycle);
      current.group_end[open_group] = current.hits.size();
      current.close_cycle[open_group] = cycle;
      current.closed = open_group + 1;
      held_hit = 0;
      row_pointer = {4'b0, address_record(address), 8'(open_group), current.tag, 1'b1};
      ended = '0;
      if (open_group == LAST_GROUP) begin
        counts[FRAMES_WRITTEN]++;
        open_frame(current.tag + 4'd1, cycle);
      end else begin
        open_group++;
      end
    endfunction

    function void store_hit(bit [31:0] word);
      if (current.hits.size() < FRAME_HITS) begin
        current.hits.push_back(word);
        address++;
        held_hit = (address % 2) != 0;
        counts[HITS_WRITTEN]++;
      end else begin
        counts[HITS_TRUNCATED]++;
        current.truncated = 1;
        if (current.first_drop > open_group) current.first_drop = open_group;
      end
    endfunction

    // Words sampled by the block at the end of one cycle, links in order 0 to 3.
    function void link_cycle(longint cycle, bit [LINKS-1:0] valid, bit [LINKS-1:0][31:0] word);
      for (int link = 0; link < LINKS; link++) begin
        if (!valid[link]) continue;
        if (frame_open) begin
          if (!word[link][31]) begin
            if (ended[link] || int'(word[link][30:21]) / 4 != open_group) damage(cycle);
            else store_hit(word[link]);
          end else begin
            if (ended[link] || word[link][30:27] != current.tag || int'(word[link][26:19]) != open_group)
              damage(cycle);
            else ended[link] = 1;
          end
        end else if (word[link][31] && int'(word[link][26:19]) == LAST_GROUP) begin
          seen_last_marker[link] = 1;
          if (link == 0) link0_last_tag = word[link][30:27];
        end
      end
      if (frame_open && ended == '1) close_group(cycle);
      else if (!frame_open && seen_last_marker == '1) begin
        seen_last_marker = '0;
        open_frame(link0_last_tag + 4'd1, cycle);
      end
      record_state(cycle);
    endfunction

    // TRIGGERS
    function bit enable_may_be(bit value, longint cycle);
      bit settled;
      settled = 1;
      for (int index = 0; index < enable_first.size(); index++) begin
        if (cycle >= enable_first[index] - LAG && cycle <= enable_last[index] + LAG)
          return enable_old[index] == value || enable_new[index] == value;
        if (cycle > enable_last[index] + LAG) settled = enable_new[index];
      end
      return settled == value;
    endfunction

    function void enable_change(longint first, longint last, bit value);
      enable_first.push_back(first);
      enable_last.push_back(last);
      enable_old.push_back(enable_value);
      enable_new.push_back(value);
      enable_value = value;
    endfunction

    // Earlier triggers that may still hold a set when a header arrives at this cycle.
    function int outstanding(roi_trigger trigger, bit accepted_only);
      int count;
      count = 0;
      foreach (triggers[index]) begin
        roi_trigger earlier;
        earlier = triggers[index];
        if (earlier.index >= trigger.index) break;
        if (earlier.fate == FATE_REFUSED) continue;
        if (accepted_only && earlier.fate != FATE_ACCEPTED) continue;
        if (earlier.trailer_cycle >= trigger.header_cycle) count++;
      end
      return count;
    endfunction

    function void trigger_beat(longint cycle, bit last, bit [35:0] data);
      if (assembling == null) begin
        assembling = new(trigger_count, data, cycle);
        trigger_count++;
        assembling.synced = synced;
        if (synced) assembling.frame_number = current.number + tag_distance(assembling.frame, current.tag);
        else assembling.frame_number = -1;
        assembling.must_accept = outstanding(assembling, 0) < SETS && !enable_may_be(0, cycle);
        triggers.push_back(assembling);
        open_triggers.push_back(assembling);
      end else begin
        assembling.rectangles.push_back(data);
        if (assembling.rectangles.size() > ROI_COUNT) assembling.dropped = 1;
      end
      assembling.last_cycle = cycle;
      if (last) begin
        assembling.complete = 1;
        assembling = null;
      end
    endfunction

    // A trigger left without an event: check that a refusal was allowed.
    function void refuse(roi_trigger trigger);
      trigger.fate = FATE_REFUSED;
      refused_checked++;
      if (outstanding(trigger, 1) < SETS && !enable_may_be(0, trigger.header_cycle))
        error($sformatf("trigger %0d refused with %0d events outstanding and triggers enabled",
                        trigger.number, outstanding(trigger, 1)));
    endfunction

    // Triggers whose events have not appeared, once the stream has been quiet long enough.
    function void refuse_open();
      while (open_triggers.size() > 0) refuse(open_triggers.pop_front());
    endfunction

    // EXPECTED EVENT
    // Hits of the range, its flags, and how far it may end early. The verdict is "wait" while its
    // frames are still to come and "no table" when frame N was never stored.
    function void expected_range(roi_trigger trigger, output string verdict, output bit [31:0] hits[$],
                                 output int minimum, output bit link_error, output bit link_error_either,
                                 output bit truncated, output bit overwrite_allowed);
      roi_frame first;
      roi_frame second;
      longint writer_now;
      int group;
      int upper_second;
      int lower_second;
      bit [31:0] range[$];
      int lower_count;
      int later;
      longint start;

      verdict = "";
      hits.delete();
      minimum = 0;
      link_error = 0;
      link_error_either = 0;
      truncated = 0;
      overwrite_allowed = 0;
      group = int'(trigger.group);
      writer_now = current != null ? current.number : -1;

      first = frame_by_number(trigger.frame_number);
      if (first == null) begin
        verdict = trigger.frame_number > writer_now ? "wait" : "no table";
        return;
      end

      // A cleared table ends the event as a reused one does. In the two cycles before an open
      // clears a table, a new trigger for its tag can still take it.
      second = frame_by_number(trigger.frame_number + 1);
      if (first.cleared_cycle != NEVER) overwrite_allowed = 1;
      if (second != null) begin
        if (second.cleared_cycle != NEVER) overwrite_allowed = 1;
      end
      foreach (frames[index]) begin
        if (frames[index].tag == trigger.frame && frames[index].cleared_cycle != NEVER
            && frames[index].cleared_cycle + LAG >= trigger.header_cycle) overwrite_allowed = 1;
      end

      // A damaged frame N ends the event with no hits, whether or not N + 1 has started.
      if (first.damaged) begin
        link_error = 1;
        truncated = first.truncated;
        return;
      end
      if (first.closed < GROUPS) begin
        verdict = "wait";
        return;
      end

      upper_second = 0;
      lower_second = 0;
      if (second == null) begin
        if (writer_now <= trigger.frame_number) begin
          verdict = "wait";
          return;
        end
        // Frame N + 1 missed. With T = 0 nothing of it is needed, and either outcome is taken.
        link_error = group != 0;
        link_error_either = group == 0;
      end else if (group > 0) begin
        if (second.damaged && second.closed < group) begin
          link_error = 1;
          upper_second = second.group_start(second.closed);
          for (int closed = 0; closed < second.closed; closed++) begin
            if (second.close_cycle[closed] <= second.damage_cycle - LAG) lower_second = second.group_end[closed];
          end
        end else if (second.closed < group) begin
          verdict = "wait";
          return;
        end else begin
          upper_second = second.group_end[group - 1];
          lower_second = upper_second;
        end
        if (second.first_drop <= group - 1) truncated = 1;
      end else if (second.damaged) begin
        link_error_either = 1;
      end
      if (first.truncated) truncated = 1;

      for (int index = first.group_start(group); index < first.hits.size(); index++)
        range.push_back(first.hits[index]);
      lower_count = range.size() + lower_second;
      for (int index = 0; index < upper_second; index++) range.push_back(second.hits[index]);

      foreach (range[index]) begin
        if (trigger.keeps(range[index])) begin
          hits.push_back(range[index]);
          if (index < lower_count) minimum++;
        end
      end
      if (!link_error) minimum = hits.size();

      // Overwriting starts when the writer stores the hit a full ring past the event's start, or
      // when the table of frame N is opened again for the third frame after it.
      start = first.start + first.group_start(group);
      if (address > start + RING_HITS) overwrite_allowed = 1;
      later = 0;
      foreach (frames[index]) if (frames[index].number > first.number) later++;
      if (later >= TABLES) overwrite_allowed = 1;
    endfunction

    // An event that starts after its table was cleared finds no table.
    function bit table_cleared(roi_trigger trigger);
      roi_frame first;
      first = frame_by_number(trigger.frame_number);
      if (first == null) return 0;
      return first.cleared_cycle != NEVER;
    endfunction

    // Whether the frame distance or synchronization may make the event out of range.
    function void range_outcomes(roi_trigger trigger, output bit may_be_out, output bit may_be_in);
      longint first;
      longint last;
      longint writer_first;
      longint writer_last;
      may_be_out = 0;
      may_be_in = 0;
      if (int'(trigger.group) > LAST_GROUP) begin
        may_be_out = 1;
        return;
      end
      first = trigger.header_cycle - LAG;
      last = trigger.header_out_cycle;
      if (sync_cycle > first) may_be_out = 1;
      if (sync_cycle > last || !trigger.synced) begin
        may_be_out = 1;
        return;
      end
      writer_first = writer_number_at(first);
      writer_last = writer_number_at(last);
      for (longint writer = writer_first; writer <= writer_last; writer++) begin
        if (writer < 0) continue;
        if (trigger.frame_number - writer < -2 || trigger.frame_number - writer > 1) may_be_out = 1;
        else may_be_in = 1;
      end
    endfunction

    // EVENT STREAM
    function void event_header(longint cycle, bit [63:0] beat);
      bit [15:0] number;
      number = beat[59:44];
      if (event_trigger != null) error($sformatf("header of trigger %0d inside the event of trigger %0d",
                                                 number, event_trigger.number));
      event_trigger = null;
      while (open_triggers.size() > 0) begin
        roi_trigger trigger;
        trigger = open_triggers.pop_front();
        if (trigger.number == number) begin
          event_trigger = trigger;
          break;
        end
        refuse(trigger);
      end
      if (event_trigger == null) begin
        error($sformatf("header of trigger %0d, which is not waiting for an event", number));
        return;
      end
      event_trigger.fate = FATE_ACCEPTED;
      event_trigger.header_out_cycle = cycle;
      if (!enable_may_be(1, event_trigger.header_cycle))
        error($sformatf("trigger %0d accepted while triggers were disabled", number));
      event_hits.delete();
      event_beats = 0;
      if (beat[61:60] != 2'b00 || beat[25:0] != '0)
        error($sformatf("trigger %0d: header %h has reserved bits set", number, beat));
      if (beat[43:40] != event_trigger.frame || beat[39:32] != event_trigger.group
          || beat[31:26] != event_trigger.count_field)
        error($sformatf("trigger %0d: header %h, expected frame %0d, group %0d, count %0d", number, beat,
                        event_trigger.frame, event_trigger.group, event_trigger.count_field));
    endfunction

    function void event_data(longint cycle, bit [63:0] beat);
      if (event_trigger == null) begin
        error($sformatf("data beat %h outside an event", beat));
        return;
      end
      event_hits.push_back(beat[31:0]);
      event_hits.push_back(beat[63:32]);
      event_beats++;
      counts[HITS_SENT] += 2;
    endfunction

    function void event_trailer(longint cycle, bit [63:0] beat);
      roi_trigger trigger;
      bit [13:0] count;
      bit [4:0] flags;
      string prefix;
      string verdict;
      bit [31:0] expected[$];
      int minimum;
      bit link_error;
      bit link_error_either;
      bit truncated;
      bit overwrite_allowed;
      bit may_be_out;
      bit may_be_in;

      trigger = event_trigger;
      event_trigger = null;
      if (trigger == null) begin
        error($sformatf("trailer %h outside an event", beat));
        return;
      end
      trigger.trailer_cycle = cycle;
      trigger.hits_out = int'(beat[45:32]);
      trigger.flags_out = beat[4:0];
      if (cycle - trigger.last_cycle > event_cycles_max) event_cycles_max = cycle - trigger.last_cycle;
      count = beat[45:32];
      flags = beat[4:0];
      counts[EVENTS_SENT]++;
      if (flags != 0) counts[EVENTS_FLAGGED]++;
      prefix = $sformatf("trigger %0d (frame %0d, group %0d)", trigger.number, trigger.frame, trigger.group);
      events_checked++;
      foreach (flag_counts[flag]) if (flags[flag]) flag_counts[flag]++;

      // Trailer format and hit count against the data beats
      if (beat[63:62] != 2'b11 || beat[61:46] != trigger.number || beat[31:5] != '0)
        error($sformatf("%s: trailer %h malformed", prefix, beat));
      if (event_beats != (int'(count) + 1) / 2) begin
        error($sformatf("%s: %0d data beats for a count of %0d", prefix, event_beats, count));
        return;
      end
      if (count[0]) begin
        if (event_hits[event_hits.size() - 1] != 0)
          error($sformatf("%s: odd count %0d, high half of the last beat is %h", prefix, count,
                          event_hits[event_hits.size() - 1]));
        void'(event_hits.pop_back());
        counts[HITS_SENT]--;
      end
      hits_checked += event_hits.size();

      if (flags[FLAG_DROPPED] != trigger.dropped)
        error($sformatf("%s: rectangles-dropped flag %0d, expected %0d", prefix, flags[FLAG_DROPPED],
                        trigger.dropped));

      range_outcomes(trigger, may_be_out, may_be_in);
      expected_range(trigger, verdict, expected, minimum, link_error, link_error_either, truncated,
                     overwrite_allowed);
      if (flags[FLAG_OUT_OF_RANGE]) begin
        if (!may_be_out && verdict != "no table" && !table_cleared(trigger))
          error($sformatf("%s: out of range, but the frame was in range and had a table", prefix));
        if (count != 0 || flags[FLAG_TRUNCATED] || flags[FLAG_LINK_ERROR] || flags[FLAG_OVERWRITTEN])
          error($sformatf("%s: out-of-range event with %0d hits and flags %b", prefix, count, flags));
        return;
      end
      if (!may_be_in) begin
        error($sformatf("%s: expected out of range, flags %b", prefix, flags));
        return;
      end
      if (verdict == "wait") begin
        error($sformatf("%s: trailer at cycle %0d before its range was stored", prefix, cycle));
        return;
      end
      if (verdict == "no table") begin
        error($sformatf("%s: expected out of range (frame has no table), flags %b", prefix, flags));
        return;
      end

      if (flags[FLAG_LINK_ERROR] != link_error && !link_error_either)
        error($sformatf("%s: link-error flag %0d, expected %0d", prefix, flags[FLAG_LINK_ERROR], link_error));
      if (flags[FLAG_OVERWRITTEN] && !overwrite_allowed)
        error($sformatf("%s: overwritten flag, but the writer never reached the event's hits", prefix));
      if (!flags[FLAG_LINK_ERROR] && !flags[FLAG_OVERWRITTEN] && flags[FLAG_TRUNCATED] != truncated)
        error($sformatf("%s: truncated flag %0d, expected %0d", prefix, flags[FLAG_TRUNCATED], truncated));
      else if (!truncated && flags[FLAG_TRUNCATED])
        error($sformatf("%s: truncated flag, but no hit of the range was dropped", prefix));

      // Hits in ring order, complete or a prefix where a flag allows it
      for (int index = 0; index < event_hits.size(); index++) begin
        if (index >= expected.size()) begin
          error($sformatf("%s: %0d hits, expected %0d", prefix, event_hits.size(), expected.size()));
          return;
        end
        if (event_hits[index] != expected[index]) begin
          error($sformatf("%s: hit %0d is %h, expected %h", prefix, index, event_hits[index], expected[index]));
          return;
        end
      end
      if (!flags[FLAG_OVERWRITTEN] && event_hits.size() < minimum)
        error($sformatf("%s: %0d hits, expected %0d to %0d", prefix, event_hits.size(), minimum,
                        expected.size()));
    endfunction

    // Beats lost at a core reset.
    function void drop_event();
      if (event_trigger != null) event_trigger.fate = FATE_ACCEPTED;
      event_trigger = null;
      event_hits.delete();
    endfunction

    function bit event_in_progress();
      return event_trigger != null;
    endfunction

    // True while some trigger may still have an event to come.
    function bit events_pending();
      return open_triggers.size() > 0 || event_trigger != null;
    endfunction

    // A trigger that must get an event and cannot finish yet, because its frames are still to come.
    function bit waiting(roi_trigger trigger);
      string verdict;
      bit [31:0] hits[$];
      int minimum;
      bit link_error;
      bit link_error_either;
      bit truncated;
      bit overwrite_allowed;
      bit may_be_out;
      bit may_be_in;
      if (current == null || trigger.fate == FATE_REFUSED || trigger.trailer_cycle != NEVER) return 0;
      if (trigger.fate != FATE_ACCEPTED && !trigger.must_accept) return 0;
      range_outcomes(trigger, may_be_out, may_be_in);
      if (may_be_out) return 0;
      expected_range(trigger, verdict, hits, minimum, link_error, link_error_either, truncated,
                     overwrite_allowed);
      return verdict == "wait";
    endfunction

    // REGISTERS
    // Per-cycle bookkeeping, after every pin event of the cycle.
    function void end_cycle(longint cycle);
      int slot;
      slot = int'(cycle % HISTORY);
      foreach (counts[counter]) begin
        high_history[counter][slot] = counts[counter];
        low_history[counter][slot] = counts[counter];
      end
      if (held_hit) low_history[HITS_WRITTEN][slot] = counts[HITS_WRITTEN] - 1;
      if (event_trigger != null && event_beats > 0) low_history[HITS_SENT][slot] = counts[HITS_SENT] - 1;
      last_cycle = cycle;
    endfunction

    function longint trigger_total(bit accepted, bit low, longint cycle);
      longint total;
      total = 0;
      foreach (triggers[index]) begin
        roi_trigger trigger;
        trigger = triggers[index];
        if (trigger.header_cycle > cycle) break;
        if (accepted) begin
          if (trigger.fate == FATE_ACCEPTED || (!low && trigger.fate == FATE_OPEN)) total++;
        end else begin
          if (trigger.fate == FATE_REFUSED || (!low && trigger.fate == FATE_OPEN)) total++;
        end
      end
      return total;
    endfunction

    // Least count the block can show for an access made after this cycle.
    function longint count_low(int counter, longint cycle);
      longint past;
      past = cycle - LAG;
      if (past < reset_cycle) return 0;
      if (counter == TRIGGERS_ACCEPTED) return trigger_total(1, 1, past);
      if (counter == TRIGGERS_REFUSED) return trigger_total(0, 1, past);
      if (past <= last_cycle - HISTORY) return 0;
      return low_history[counter][int'(past % HISTORY)];
    endfunction

    // Greatest count the block can show for an access made before this cycle.
    function longint count_high(int counter, longint cycle);
      if (counter == TRIGGERS_ACCEPTED) return trigger_total(1, 0, cycle);
      if (counter == TRIGGERS_REFUSED) return trigger_total(0, 0, cycle);
      return counts[counter];
    endfunction

    // Low counts are read from a short history, so they are taken when the request is raised.
    function void request_raised(longint cycle);
      foreach (request_low[counter]) request_low[counter] = count_low(counter, cycle);
    endfunction

    // A write that the block took somewhere between request and acknowledge.
    function void register_written(bit [7:0] register_address, bit [31:0] value, longint requested,
                                   longint acknowledged);
      int counter;
      if (register_address == REG_CONTROL) begin
        control_values.delete();
        control_values.push_back({31'b0, value[0]});
        enable_change(requested, acknowledged + 1, value[0]);
      end else if (register_address == REG_SCRATCH) begin
        scratch_values.delete();
        scratch_values.push_back(value);
      end else if (register_address >= REG_COUNTERS && register_address < REG_COUNTERS + COUNTERS) begin
        counter = int'(register_address - REG_COUNTERS);
        written[counter] = 1;
        unknown[counter] = 0;
        written_value[counter] = value;
        anchor_low[counter] = request_low[counter];
        anchor_high[counter] = count_high(counter, acknowledged);
      end
    endfunction

    // A write that a register_address-port reset may or may not have let through.
    function void register_maybe_written(bit [7:0] register_address, bit [31:0] value);
      if (register_address == REG_CONTROL) begin
        control_values.push_back({31'b0, value[0]});
        enable_change(last_cycle - LAG, NEVER / 2, value[0]);
      end else if (register_address == REG_SCRATCH) scratch_values.push_back(value);
      else if (register_address >= REG_COUNTERS && register_address < REG_COUNTERS + COUNTERS)
        unknown[int'(register_address - REG_COUNTERS)] = 1;
    endfunction

    // Reads that meet a core reset are judged by the bench itself.
    function string check_read(bit [7:0] register_address, bit [31:0] value, longint requested,
                               longint acknowledged);
      string name;
      name = $sformatf("register_address %02h", register_address);
      reads_checked++;
      if (register_address == REG_ID) begin
        if (value != ID_VALUE) return $sformatf("%s read %h, expected %h", name, value, ID_VALUE);
      end else if (register_address == REG_CONTROL || register_address == REG_SCRATCH) begin
        bit found;
        found = 0;
        if (register_address == REG_CONTROL) foreach (control_values[index]) found |= control_values[index] == value;
        else foreach (scratch_values[index]) found |= scratch_values[index] == value;
        if (!found) return $sformatf("%s read %h, expected %h", name, value,
                                     register_address == REG_CONTROL ? control_values[0] : scratch_values[0]);
        if (register_address == REG_CONTROL) begin
          int last;
          control_values.delete();
          control_values.push_back(value);
          last = enable_last.size() - 1;
          if (last >= 0 && enable_last[last] == NEVER / 2) begin
            enable_last[last] = acknowledged;
            enable_new[last] = value[0];
          end
          enable_value = value[0];
        end else begin
          scratch_values.delete();
          scratch_values.push_back(value);
        end
      end else if (register_address == REG_STATUS) begin
        int held;
        int most;
        int least;
        // Fields are judged one by one, since they need not change in the same cycle.
        if (!status_history.held(value, 32'h0000_0001, requested - LAG, acknowledged)
            || !status_history.held(value, 32'h0000_001E, requested - LAG, acknowledged)
            || !status_history.held(value, 32'h0000_0700, requested - LAG, acknowledged)
            || !status_history.held(value, 32'h0000_3800, requested - LAG, acknowledged)
            || !status_history.held(value, 32'h0001_C000, requested - LAG, acknowledged) || value[31:17] != 0)
          return $sformatf("%s read %h in cycles %0d to %0d, not a state of the writer then:%s", name, value,
                           requested, acknowledged, status_history.window(requested - LAG, acknowledged));
        held = int'(value[5]) + int'(value[6]) + int'(value[7]);
        most = 0;
        least = 0;
        foreach (triggers[index]) begin
          roi_trigger trigger;
          trigger = triggers[index];
          if (trigger.header_cycle > acknowledged || trigger.fate == FATE_REFUSED) continue;
          if (trigger.trailer_cycle < requested - LAG) continue;
          most++;
          if (trigger.header_cycle <= requested - LAG && waiting(trigger)) least++;
        end
        if (most > SETS) most = SETS;
        if (held > most || held < least)
          return $sformatf("%s read %h: %0d rectangle sets held, expected %0d to %0d", name, value, held,
                           least, most);
      end else if (register_address == REG_ROW_POINTER) begin
        if (!pointer_history.held(value, 32'hFFFF_FFFF, requested - LAG, acknowledged))
          return $sformatf("%s read %h in cycles %0d to %0d, not a row pointer of the writer then:%s", name,
                           value, requested, acknowledged, pointer_history.window(requested - LAG, acknowledged));
      end else if (register_address >= REG_COUNTERS && register_address < REG_COUNTERS + COUNTERS) begin
        int counter;
        longint least;
        longint most;
        counter = int'(register_address - REG_COUNTERS);
        if (unknown[counter]) return "";
        least = request_low[counter];
        most = count_high(counter, acknowledged);
        if (written[counter]) begin
          least = longint'(written_value[counter]) + least - anchor_high[counter];
          most = longint'(written_value[counter]) + most - anchor_low[counter];
        end
        if (most < least) most = least;
        if (32'(value - 32'(least)) > 32'(most - least))
          return $sformatf("%s read %0d, expected %0d to %0d", name, value, 32'(least), 32'(most));
      end else begin
        if (value != 0) return $sformatf("%s (unmapped) read %h, expected 0", name, value);
      end
      return "";
    endfunction

  endclass

endpackage
