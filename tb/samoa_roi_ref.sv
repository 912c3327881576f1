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
  localparam int COUNTERS = 10;
  localparam bit [7:0] REG_EVENT_CYCLES_MAX = 8'h1A;
  localparam bit [31:0] ID_VALUE = 32'h5352_0212;

  localparam int HITS_WRITTEN = 0;
  localparam int HITS_TRUNCATED = 1;
  localparam int FRAMES_WRITTEN = 2;
  localparam int FRAMES_DAMAGED = 3;
  localparam int TRIGGERS_ACCEPTED = 4;
  localparam int TRIGGERS_REFUSED = 5;
  localparam int EVENTS_SENT = 6;
  localparam int EVENTS_FLAGGED = 7;
  localparam int HITS_SENT = 8;
  localparam int GATHER_CONFLICTS = 9;

  // The block sees the pins a few cycles late (link registers, writer stages, trigger pipeline,
  // status registers), so every window that compares the model with the block reaches this far back.
  localparam int LAG = 24;
  localparam int HISTORY = 64;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // Front-end latency of the specification: trigger's last beat at the pins to the first read presented.
  localparam int FRONT_END_CYCLES = 10;

  // Read path of the specification: a word read in cycle 0 is back at the gather in cycle 2 and
  // on evt_data in cycle 6.
  localparam int RETURN_CYCLES = 2;
  localparam int BEAT_CYCLES = 6;

  // Writer pipeline of the specification: a word whose last hit is at the pins in cycle p is
  // written in cycle p + 3, and a group's table entry in cycle p + 4 after its last marker.
  localparam int WRITE_CYCLES = 3;
  localparam int ENTRY_CYCLES = 4;
  localparam int BANKS = 12;

  localparam longint LENGTH_LIMIT = 65535;

  // Register timing of the release 1.1 registers. A length is taken three core cycles after its
  // trailer's transfer. A conflict is flagged in the next cycle and counted in the one after.
  localparam int TAKE_CYCLES = 3;
  localparam int CONFLICT_CYCLES = 2;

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

  // WALK OF ONE EVENT AROUND THE WRITER
  // The gather keeps the oldest unread word and the two after it, and reads the oldest of them
  // whose bank the writer leaves free. A cycle in which the writer takes the bank of every
  // readable word is a conflict. Words are counted from the event's start word.
  class roi_walk;
    roi_trigger trigger;
    longint first_cycle;           // first read presented
    longint start_word;            // word of the event's first hit, counted from reset
    int words;
    int oldest;
    bit read[$];
    longint read_cycle[$];
    bit done;

    function new(roi_trigger trigger, longint first_cycle, longint start_word, int words);
      this.trigger = trigger;
      this.first_cycle = first_cycle;
      this.start_word = start_word;
      this.words = words;
      oldest = 0;
      done = words == 0;
      repeat (words) begin
        read.push_back(0);
        read_cycle.push_back(NEVER);
      end
    endfunction

    function int bank(int word);
      return int'((start_word + word) % BANKS);
    endfunction

    // One cycle of the walk against the banks the writer takes in it. True on a conflict.
    function bit step(longint cycle, bit [BANKS-1:0] taken);
      if (done || cycle < first_cycle) return 0;
      for (int word = oldest; word < oldest + 3 && word < words; word++) begin
        if (read[word] || taken[bank(word)]) continue;
        read[word] = 1;
        read_cycle[word] = cycle;
        while (oldest < words && read[oldest]) oldest++;
        done = oldest == words;
        return 0;
      end
      return 1;
    endfunction

    // Cycles of the data beats: words leave the reorder stage in ring order, one a cycle.
    function void beat_cycles(ref longint beats[$]);
      longint out;
      beats.delete();
      out = 0;
      for (int word = 0; word < words; word++) begin
        longint back;
        back = read_cycle[word] + RETURN_CYCLES;
        out = (word == 0 || back > out + 1) ? back : out + 1;
        beats.push_back(out + BEAT_CYCLES - RETURN_CYCLES);
      end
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

    // EVENT LENGTHS
    longint take_cycles[$];        // core cycle in which EVENT_CYCLES_MAX takes each length
    longint take_lengths[$];
    bit longest_written;
    longint longest_base;          // value that every cycle of the last write gives
    longint longest_writes[$];     // core cycles in which the last write may have been made
    longint longest_pinned[$];
    bit longest_unknown;

    // BANKS THE WRITER TAKES, BY CORE CYCLE
    longint link_now;
    longint bank_cycle[8];
    bit [BANKS-1:0] bank_taken[8];
    bit bank_unknown[8];
    longint close_cycles[$];       // pin cycles of the last markers of groups

    // GATHER CONFLICTS
    // Outside a walk that the model follows, every cycle with an event outstanding may be a
    // conflict, so GATHER_CONFLICTS is bounded by the exact count and that count.
    bit walks_followed;            // events of triggers sent from now on are walked
    roi_walk walk;
    longint conflicts_known;
    longint walks_done;
    longint triggers_complete;
    longint refused_since_reset;
    longint beat_cycles_seen[$];
    longint conflicts_cut_low;     // counts at the cycle of the last write
    longint conflicts_cut_high;
    longint conflicts_first;       // first and last cycle in which the last write may have been made
    longint conflicts_last;
    longint write_conflicts;       // conflicts known to lie in the window of the last write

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
      walks_followed = 0;
      walks_done = 0;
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
      take_cycles.delete();
      take_lengths.delete();
      longest_written = 0;
      longest_unknown = 0;
      longest_base = 0;
      longest_writes.delete();
      longest_writes.push_back(cycle);
      foreach (bank_cycle[slot]) begin
        bank_cycle[slot] = -1;
        bank_taken[slot] = '0;
        bank_unknown[slot] = 0;
      end
      close_cycles.delete();
      walk = null;
      conflicts_known = 0;
      triggers_complete = 0;
      refused_since_reset = 0;
      beat_cycles_seen.delete();
    endfunction

    // WRITER BANKS
    function void writer_takes(longint cycle, int bank, bit unknown);
      int slot;
      slot = int'(cycle % 8);
      if (bank_cycle[slot] != cycle) begin
        bank_cycle[slot] = cycle;
        bank_taken[slot] = '0;
        bank_unknown[slot] = 0;
      end
      if (unknown) bank_unknown[slot] = 1;
      else bank_taken[slot][bank] = 1;
    endfunction

    function bit [BANKS-1:0] banks_taken(longint cycle, output bit unknown);
      int slot;
      slot = int'(cycle % 8);
      unknown = bank_cycle[slot] == cycle && bank_unknown[slot];
      return bank_cycle[slot] == cycle ? bank_taken[slot] : '0;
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
      writer_takes(cycle + WRITE_CYCLES, 0, 1);
      writer_takes(cycle + ENTRY_CYCLES, 0, 1);
      current.damaged = 1;
      current.damage_cycle = cycle;
      address = current.start + current.group_start(current.closed);
      counts[FRAMES_DAMAGED]++;
      frame_open = 0;
      seen_last_marker = '0;
    endfunction

    function void close_group(longint cycle);
      // A held hit is written as a half-word at the close, in a cycle that the specification does
      // not give, so the writer's banks are unknown around it.
      if (held_hit) begin
        writer_takes(cycle + WRITE_CYCLES, 0, 1);
        writer_takes(cycle + ENTRY_CYCLES, 0, 1);
      end
      close_cycles.push_back(cycle);
      if (close_cycles.size() > 16) void'(close_cycles.pop_front());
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
        if (!held_hit) writer_takes(link_now + WRITE_CYCLES, int'((address / 2 - 1) % BANKS), 0);
        counts[HITS_WRITTEN]++;
      end else begin
        counts[HITS_TRUNCATED]++;
        current.truncated = 1;
        if (current.first_drop > open_group) current.first_drop = open_group;
      end
    endfunction

    // Words sampled by the block at the end of one cycle, links in order 0 to 3.
    function void link_cycle(longint cycle, bit [LINKS-1:0] valid, bit [LINKS-1:0][31:0] word);
      link_now = cycle;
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
        triggers_complete++;
        if (walks_followed) follow_walk(assembling, cycle);
        assembling = null;
      end
    endfunction

    function longint outstanding_events();
      return triggers_complete - counts[EVENTS_SENT] - refused_since_reset;
    endfunction

    // WALKS THAT THE MODEL FOLLOWS
    // The walk is followed cycle by cycle only where nothing but the writer can cost a read: the
    // event alone, its frames complete, every hit kept, both ends on whole words, no table entry
    // written before its first read, and evt_ready high (checked by the bench). T must be 0, the
    // front end that the specification's first read rests on.
    function void follow_walk(roi_trigger trigger, longint cycle);
      string verdict;
      bit [31:0] hits[$];
      int minimum;
      bit link_error;
      bit link_error_either;
      bit truncated;
      bit overwrite_allowed;
      roi_frame first;
      longint start;
      string prefix;
      prefix = $sformatf("walk of trigger %0d (frame %0d, group %0d)", trigger.number, trigger.frame, trigger.group);
      if (walk != null || event_trigger != null || outstanding_events() != 1) begin
        error($sformatf("%s: another event is outstanding", prefix));
        return;
      end
      if (!trigger.synced || trigger.group != 0) begin
        error($sformatf("%s: T is not 0 or the writer is not synchronized", prefix));
        return;
      end
      expected_range(trigger, verdict, hits, minimum, link_error, link_error_either, truncated, overwrite_allowed);
      if (verdict != "" || link_error || link_error_either || truncated || overwrite_allowed) begin
        error($sformatf("%s: range not stored in full (%s)", prefix, verdict));
        return;
      end
      if (trigger.rectangles.size() != 1 || trigger.rectangles[0] != {10'd0, 10'd767, 8'd0, 8'd255}) begin
        error($sformatf("%s: not every hit is kept", prefix));
        return;
      end
      first = frame_by_number(trigger.frame_number);
      start = first.start + first.group_start(int'(trigger.group));
      if (start % 2 != 0 || hits.size() % 2 != 0 || hits.size() == 0) begin
        error($sformatf("%s: %0d hits from address %0d, not whole words", prefix, hits.size(), start));
        return;
      end
      walk = new(trigger, cycle + FRONT_END_CYCLES, start / 2, hits.size() / 2);
    endfunction

    function void walk_cycle(longint cycle);
      bit unknown;
      bit [BANKS-1:0] taken;
      string prefix;
      prefix = $sformatf("walk of trigger %0d", walk.trigger.number);
      if (cycle == walk.first_cycle) begin
        foreach (close_cycles[index]) begin
          longint entry;
          entry = close_cycles[index] + ENTRY_CYCLES;
          if (entry >= walk.trigger.header_cycle && entry <= cycle)
            error($sformatf("%s: table entry written in cycle %0d before the first read", prefix, entry));
        end
      end
      taken = banks_taken(cycle, unknown);
      if (unknown) error($sformatf("%s: the writer's banks in cycle %0d are not known", prefix, cycle));
      if (walk.step(cycle, taken)) begin
        conflicts_known++;
        counts[GATHER_CONFLICTS]++;
      end
    endfunction

    // The data beats of a followed walk against the cycles that the walk gives them.
    function void walk_beats(string prefix);
      longint beats[$];
      if (!walk.done) begin
        error($sformatf("%s: trailer before the walk read its %0d words", prefix, walk.words));
        return;
      end
      walk.beat_cycles(beats);
      if (beats.size() != beat_cycles_seen.size()) begin
        error($sformatf("%s: %0d data beats, the walk gives %0d", prefix, beat_cycles_seen.size(), beats.size()));
        return;
      end
      foreach (beats[index]) begin
        if (beats[index] != beat_cycles_seen[index]) begin
          error($sformatf("%s: data beat %0d in cycle %0d, the walk from cycle %0d gives %0d", prefix, index,
                          beat_cycles_seen[index], walk.first_cycle, beats[index]));
          return;
        end
      end
      walks_done++;
    endfunction

    // A trigger left without an event: check that a refusal was allowed.
    function void refuse(roi_trigger trigger);
      trigger.fate = FATE_REFUSED;
      refused_checked++;
      refused_since_reset++;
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
      beat_cycles_seen.delete();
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
      beat_cycles_seen.push_back(cycle);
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
      take_cycles.push_back(cycle + TAKE_CYCLES);
      take_lengths.push_back(cycle - trigger.last_cycle > LENGTH_LIMIT ? LENGTH_LIMIT : cycle - trigger.last_cycle);
      count = beat[45:32];
      flags = beat[4:0];
      counts[EVENTS_SENT]++;
      if (flags != 0) counts[EVENTS_FLAGGED]++;
      prefix = $sformatf("trigger %0d (frame %0d, group %0d)", trigger.number, trigger.frame, trigger.group);
      events_checked++;
      if (walk != null && walk.trigger == trigger) begin
        if (flags != 0) error($sformatf("%s: followed walk ends with flags %b", prefix, flags));
        else walk_beats(prefix);
        walk = null;
      end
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
      if (walk != null) begin
        if (!walk.done && cycle >= walk.first_cycle) walk_cycle(cycle);
      end else if (outstanding_events() > 0) begin
        counts[GATHER_CONFLICTS]++;
      end
      slot = int'(cycle % HISTORY);
      foreach (counts[counter]) begin
        high_history[counter][slot] = counts[counter];
        low_history[counter][slot] = counts[counter];
      end
      if (held_hit) low_history[HITS_WRITTEN][slot] = counts[HITS_WRITTEN] - 1;
      if (event_trigger != null && event_beats > 0) low_history[HITS_SENT][slot] = counts[HITS_SENT] - 1;
      low_history[GATHER_CONFLICTS][slot] = conflicts_known;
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
      end else if (register_address == REG_COUNTERS + 8'(GATHER_CONFLICTS)) begin
        longint low;
        longint high;
        longint known_before;
        written[GATHER_CONFLICTS] = 1;
        unknown[GATHER_CONFLICTS] = 0;
        written_value[GATHER_CONFLICTS] = value;
        if (!conflicts_at(conflicts_last - CONFLICT_CYCLES, conflicts_cut_low, high)
            || !conflicts_at(conflicts_first - CONFLICT_CYCLES, low, conflicts_cut_high))
          unknown[GATHER_CONFLICTS] = 1;
        void'(conflicts_at(requested - CONFLICT_CYCLES, known_before, high));
        void'(conflicts_at(acknowledged - CONFLICT_CYCLES, low, high));
        write_conflicts = low - known_before;
      end else if (register_address >= REG_COUNTERS && register_address < REG_COUNTERS + COUNTERS) begin
        counter = int'(register_address - REG_COUNTERS);
        written[counter] = 1;
        unknown[counter] = 0;
        written_value[counter] = value;
        anchor_low[counter] = request_low[counter];
        anchor_high[counter] = count_high(counter, acknowledged);
      end else if (register_address == REG_EVENT_CYCLES_MAX) begin
        longest_written = 1;
        longest_unknown = 0;
        longest_base = value[15:0];
        longest_writes = longest_pinned;
        if (longest_writes.size() == 0)
          for (longint write = requested; write <= acknowledged; write++) longest_writes.push_back(write);
        longest_fold(requested);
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
      else if (register_address == REG_EVENT_CYCLES_MAX) longest_unknown = 1;
    endfunction

    // EVENT_CYCLES_MAX
    // A write in cycle w loads its value, and the register takes every length taken in cycles w
    // and after. An access in cycle t sees the lengths taken before t.
    function longint longest_value(longint write_cycle, longint cycle);
      longint value;
      value = longest_base;
      foreach (take_cycles[index]) begin
        if (take_cycles[index] >= cycle) break;
        if (longest_written && take_cycles[index] < write_cycle) continue;
        if (take_lengths[index] > value) value = take_lengths[index];
      end
      return value;
    endfunction

    // Every value the register can show in a cycle, over the cycles of the last write
    function void longest_values(longint cycle, ref bit [15:0] values[$]);
      foreach (longest_writes[index]) begin
        bit [15:0] value;
        if (longest_written && longest_writes[index] >= cycle) continue;
        value = 16'(longest_value(longest_writes[index], cycle));
        if (!(value inside {values})) values.push_back(value);
        if (!longest_written) break;
      end
    endfunction

    // No access to come starts before the given cycle, so the lengths taken before it are merged
    // into the base value where every cycle of the last write sees them, and dropped where none does.
    function void longest_fold(longint first);
      longint cycles[$];
      longint lengths[$];
      foreach (take_cycles[index]) begin
        if (take_cycles[index] < first && (!longest_written || take_cycles[index] >= longest_writes[$])) begin
          if (take_lengths[index] > longest_base) longest_base = take_lengths[index];
        end else if (take_cycles[index] >= first || take_cycles[index] >= longest_writes[0]) begin
          cycles.push_back(take_cycles[index]);
          lengths.push_back(take_lengths[index]);
        end
      end
      take_cycles = cycles;
      take_lengths = lengths;
    endfunction

    function string value_list(bit [15:0] values[$]);
      string text;
      text = "";
      foreach (values[index]) text = {text, $sformatf(" %0d", values[index])};
      return text;
    endfunction

    // The returned value keeps the cycles of the access in which the register held it.
    function string longest_returned(bit [31:0] value, longint requested, longint acknowledged);
      bit [15:0] values[$];
      longest_pinned.delete();
      if (longest_unknown) return "";
      longest_fold(requested);
      for (longint cycle = requested; cycle <= acknowledged; cycle++) begin
        bit [15:0] held[$];
        longest_values(cycle, held);
        if (value[31:16] == 0 && value[15:0] inside {held}) longest_pinned.push_back(cycle);
        foreach (held[index]) if (!(held[index] inside {values})) values.push_back(held[index]);
      end
      if (longest_pinned.size() == 0)
        return $sformatf("EVENT_CYCLES_MAX write in cycles %0d to %0d returned %0d (%h), expected one of:%s",
                         requested, acknowledged, value[15:0], value, value_list(values));
      return "";
    endfunction

    // GATHER_CONFLICTS
    // Known and possible conflicts up to the end of a cycle, counted from the core reset. False
    // where the history no longer holds the cycle.
    function bit conflicts_at(longint cycle, output longint low, output longint high);
      low = 0;
      high = 0;
      if (cycle < reset_cycle) return 1;
      if (cycle > last_cycle) begin
        low = conflicts_known;
        high = counts[GATHER_CONFLICTS];
        return 1;
      end
      if (cycle <= last_cycle - HISTORY) return 0;
      low = low_history[GATHER_CONFLICTS][int'(cycle % HISTORY)];
      high = high_history[GATHER_CONFLICTS][int'(cycle % HISTORY)];
      return 1;
    endfunction

    // Least and greatest value in a cycle. Between two cycles the count grows by at least the
    // conflicts known and at most the cycles that may hold one.
    function bit conflicts_value(longint first, longint last, output longint least, output longint most);
      longint low;
      longint high;
      longint unused;
      least = 0;
      most = 0;
      if (unknown[GATHER_CONFLICTS]) return 0;
      if (!conflicts_at(first - CONFLICT_CYCLES, low, unused) || !conflicts_at(last - CONFLICT_CYCLES, unused, high))
        return 0;
      least = low;
      most = high;
      if (written[GATHER_CONFLICTS]) begin
        least = longint'(written_value[GATHER_CONFLICTS]) + low - conflicts_cut_low;
        most = longint'(written_value[GATHER_CONFLICTS]) + high - conflicts_cut_high;
      end
      if (most < least) most = least;
      return 1;
    endfunction

    function string conflicts_returned(bit [31:0] value, longint requested, longint acknowledged);
      longint least;
      longint most;
      conflicts_first = requested;
      conflicts_last = acknowledged;
      if (unknown[GATHER_CONFLICTS]) return "";
      conflicts_first = NEVER;
      for (longint cycle = requested; cycle <= acknowledged; cycle++) begin
        if (!conflicts_value(cycle, cycle, least, most) || 32'(value - 32'(least)) <= 32'(most - least)) begin
          if (conflicts_first == NEVER) conflicts_first = cycle;
          conflicts_last = cycle;
        end
      end
      if (conflicts_first != NEVER) return "";
      conflicts_first = requested;
      void'(conflicts_value(requested, acknowledged, least, most));
      return $sformatf("GATHER_CONFLICTS write in cycles %0d to %0d returned %0d, expected %0d to %0d",
                       requested, acknowledged, value, 32'(least), 32'(most));
    endfunction

    // A write returns the register as it was in the core cycle of the write. For the release 1.1
    // registers the value also tells which cycles of the access the write can have been made in.
    function string write_returned(bit [7:0] register_address, bit [31:0] value, longint requested,
                                   longint acknowledged);
      string finding;
      if (register_address == REG_EVENT_CYCLES_MAX) return longest_returned(value, requested, acknowledged);
      if (register_address == REG_COUNTERS + 8'(GATHER_CONFLICTS))
        return conflicts_returned(value, requested, acknowledged);
      if (register_address == REG_CONTROL || register_address == REG_SCRATCH) return "";
      finding = check_read(register_address, value, requested, acknowledged);
      return finding == "" ? "" : {"write returned: ", finding};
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
        if (counter == GATHER_CONFLICTS) begin
          if (!conflicts_value(requested, acknowledged, least, most)) return "";
        end else if (written[counter]) begin
          least = longint'(written_value[counter]) + least - anchor_high[counter];
          most = longint'(written_value[counter]) + most - anchor_low[counter];
        end
        if (most < least) most = least;
        if (32'(value - 32'(least)) > 32'(most - least))
          return $sformatf("%s read %0d, expected %0d to %0d", name, value, 32'(least), 32'(most));
      end else if (register_address == REG_EVENT_CYCLES_MAX) begin
        bit [15:0] values[$];
        if (longest_unknown) return "";
        longest_fold(requested);
        for (longint cycle = requested; cycle <= acknowledged; cycle++) longest_values(cycle, values);
        if (value[31:16] != 0 || !(value[15:0] inside {values}))
          return $sformatf("%s read %0d (%h) in cycles %0d to %0d, expected one of:%s", name, value[15:0], value,
                           requested, acknowledged, value_list(values));
      end else begin
        if (value != 0) return $sformatf("%s (unmapped) read %h, expected 0", name, value);
      end
      return "";
    endfunction

  endclass

endpackage
