// Trigger queue, event walk over the ring, read issue around the writer's banks, and reorder.
module stitch_gather
  import samoa_roi_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // TRIGGERS
  input  trigger_t                  trigger,

  // WRITER
  input  row_pointer_t              row_pointer,
  input  bank_pair_t                write_next,
  input  hit_address_t              write_address,
  input  logic                      writer_synced,
  input  logic [3:0]                writer_frame,
  input  logic                      writer_open,
  input  logic                      pointer_update,

  // POINTER TABLES
  input  table_state_t [TABLES-1:0] table_state,
  output logic                      table_read_valid,
  output logic [1:0]                table_read_index,
  output logic [7:0]                table_read_group,
  input  logic                      table_read_grant,
  input  logic                      table_return_valid,
  input  table_entry_t              table_return_entry,

  // RING READS
  output read_request_t             read_request,
  input  logic [63:0]               return_bus,

  // EVENT WORDS
  input  logic [1:0]                credit_return,
  output event_word_t               gather_word,

  // RELEASE 1.1 REGISTERS
  output logic                      count_gather_conflict,
  output logic                      trigger_queued
);

  // RECORDS
  typedef struct packed {
    logic       lap;
    logic [8:0] row;
    logic [3:0] bank;
  } word_address_t;

  typedef struct packed {
    logic [15:0] number;
    logic [3:0]  frame;
    logic [7:0]  group;
    logic [5:0]  rectangles;
    logic        dropped;
    logic [1:0]  set;
  } queued_trigger_t;

  // A read on its way to the reorder stage: its place in ring order and the hits it carries.
  // The items held or arriving lie within five places of the next one due, so three bits are
  // enough to tell them apart.
  typedef struct packed {
    logic       valid;
    logic [2:0] order;
    logic [1:0] halves;
  } read_tag_t;

  typedef struct packed {
    logic       valid;
    logic       end_entry;         // 0: start S, 1: end E
    logic       from_tag;          // T = 0: the address comes from the tag register
    logic [1:0] index;
    logic [7:0] group;
  } table_access_t;

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    WALK,
    DRAIN,
    TAIL
  } event_state_t;

  // WORD ADDRESS ARITHMETIC
  // Words step through the banks and carry into the row, and the lap toggles after row 511.
  function automatic word_address_t word_step(word_address_t word, logic [1:0] count);
    word_address_t result;
    logic [4:0]    bank_sum;
    result = word;
    bank_sum = {1'b0, word.bank} + {3'b0, count};
    if (bank_sum >= 5'(BANKS)) begin
      result.bank = 4'(bank_sum - 5'(BANKS));
      {result.lap, result.row} = {word.lap, word.row} + 10'd1;
    end else begin
      result.bank = bank_sum[3:0];
    end
    return result;
  endfunction

  function automatic word_address_t word_of(hit_address_t address);
    word_address_t word;
    word.lap = address.lap;
    word.row = address.row;
    word.bank = address.bank;
    return word;
  endfunction

  // Lap-aware order, valid while the two words are less than one ring apart.
  function automatic logic word_before(word_address_t first, word_address_t second);
    return ({first.row, first.bank} < {second.row, second.bank}) ^ (first.lap ^ second.lap);
  endfunction

  // TRIGGER QUEUE
  // Entry 0 is the head. The sets bound the triggers outstanding to three, so it never overflows.
  queued_trigger_t [ROI_SETS-1:0] queue;
  logic [1:0]                     queue_count;
  logic                           queue_pop;
  logic [1:0]                     push_entry;
  logic [ROI_SETS-1:0]            push_here;       // the entry that a trigger of this cycle takes
  queued_trigger_t                incoming;
  queued_trigger_t                head;
  logic                           head_valid;

  assign incoming.number = trigger.number;
  assign incoming.frame = trigger.frame;
  assign incoming.group = trigger.group;
  assign incoming.rectangles = trigger.rectangles;
  assign incoming.dropped = trigger.dropped;
  assign incoming.set = trigger.set;
  assign push_entry = queue_count - 2'(queue_pop);
  assign head = queue[0];
  assign head_valid = queue_count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      assert (!trigger.valid || push_entry != 2'd3);
      queue_count <= push_entry + 2'(trigger.valid);
    end
  end

  // FRAME AGE
  // A trigger's frame is fixed when it enters the queue. Its age is the writer's frame less N
  // plus one, in frames, and every frame that the writer starts while the trigger waits adds
  // its step, so a tag that comes round again never names a younger frame. Ages 0 to 3 are
  // the writer from one frame before N to two frames after it, and age 4 is out of range.
  logic [3:0] frame_last;
  logic [3:0] frame_step;
  logic [3:0] incoming_distance;
  logic [2:0] incoming_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_last <= '0;
    end else begin
      frame_last <= writer_frame;
    end
  end

  assign frame_step = writer_frame - frame_last;
  assign incoming_distance = writer_frame - trigger.frame + 4'd1;
  assign incoming_age = (writer_synced && incoming_distance <= 4'd3) ? incoming_distance[2:0] : 3'd4;

  // A resumption onto the same tag steps 16 frames.
  function automatic logic [2:0] age_step(logic [2:0] age);
    logic [3:0] sum;
    sum = {1'b0, age} + frame_step;
    if (!writer_open) begin
      return age;
    end else if (frame_step == 4'd0 || frame_step >= 4'd4 || sum >= 4'd4) begin
      return 3'd4;
    end else begin
      return sum[2:0];
    end
  endfunction

  logic [ROI_SETS-1:0][2:0] queue_age;

  // Each entry is clocked only when it takes a trigger or the queue moves.
  logic [ROI_SETS-1:0] entry_clock;

  for (genvar entry = 0; entry < ROI_SETS; entry++) begin : g_entry
    logic            push;
    logic            move;
    queued_trigger_t held;

    assign push = trigger.valid & push_here[entry];
    assign move = (entry < ROI_SETS - 1) & queue_pop;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push | move),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[entry])
    );

    if (entry < ROI_SETS - 1) begin : g_move
      always_ff @(posedge entry_clock[entry]) begin
        held <= push ? incoming : queue[entry+1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clock[entry]) begin
        held <= incoming;
      end
    end

    assign queue[entry] = held;

    // The age moves with its entry and is clocked every cycle.
    logic [2:0] age_source;

    if (entry < ROI_SETS - 1) begin : g_age_move
      assign age_source = move ? queue_age[entry+1] : queue_age[entry];
    end else begin : g_age_last
      assign age_source = queue_age[entry];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_age[entry] <= 3'd4;
      end else if (push) begin
        queue_age[entry] <= incoming_age;
      end else begin
        queue_age[entry] <= age_step(age_source);
      end
    end
  end

  // HEAD TRIGGER
  // The values derived from the head are registered as the head changes, so that no
  // decrement of the trigger lies in front of the bound compares and the issue. They load
  // with the head entry, under its clock gate.
  queued_trigger_t head_source;
  logic [3:0]      frame_next;         // N + 1
  logic [7:0]      group_before;       // T - 1
  logic            group_zero;
  logic            group_valid;
  logic [2:0]      head_age;
  logic            in_window;
  logic            in_range;

  assign head_source = (trigger.valid && push_here[0]) ? incoming : queue[1];

  always_ff @(posedge entry_clock[0]) begin
    frame_next <= head_source.frame + 4'd1;
    group_before <= head_source.group - 8'd1;
    group_zero <= head_source.group == 8'd0;
    group_valid <= head_source.group <= 8'(LAST_GROUP);
  end

  assign head_age = queue_age[0];
  assign in_window = ~head_age[2];
  assign in_range = group_valid & in_window;

  // FRAME LOOKUP BY TAG
  logic [TABLES-1:0] frame_match;
  logic [TABLES-1:0] next_match;
  logic [TABLES-1:0] damaged_bits;
  logic [TABLES-1:0] truncated_bits;
  logic              frame_found;
  logic              next_found;
  logic [1:0]        frame_index;
  logic [1:0]        next_index;
  logic              frame_damaged;
  logic              frame_truncated;
  logic              next_started;
  logic              lookup_ready;

  // After a resumption of more than two frames the tag registers show the clear two cycles
  // after writer_open. A trigger that enters the queue in writer_open is aged against the new
  // frame and looked up in the next cycle, against the old tags. When it names the new frame or
  // the one after, an old table of the same tag is not its frame, so it matches no table in
  // that cycle. An older frame's event starts there and ends with the overwritten flag.
  logic open_long;
  logic open_long_held;
  logic lookup_stale;

  assign open_long = writer_open & (frame_step != 4'd1) & (frame_step != 4'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_long_held <= 1'b0;
    end else begin
      open_long_held <= open_long;
    end
  end

  assign lookup_stale = open_long_held & ((head_age == 3'd0) | (head_age == 3'd1));

  always_comb begin
    for (int index = 0; index < TABLES; index++) begin
      frame_match[index] = ~lookup_stale & table_state[index].valid & (table_state[index].frame == head.frame);
      next_match[index] = table_state[index].valid & (table_state[index].frame == frame_next);
      damaged_bits[index] = table_state[index].damaged;
      truncated_bits[index] = table_state[index].truncated;
    end
  end

  assign frame_found = in_window & (|frame_match);
  assign next_found = |next_match;
  assign frame_index = frame_match[0] ? 2'd0 : (frame_match[1] ? 2'd1 : 2'd2);
  assign next_index = next_match[0] ? 2'd0 : (next_match[1] ? 2'd1 : 2'd2);
  assign frame_damaged = |(frame_match & damaged_bits);
  assign frame_truncated = |(frame_match & truncated_bits);

  // Frame N + 1 has started once its table is open with the writer on it, or it was missed
  // when the writer is two frames past N.
  assign next_started = (head_age == 3'd2) & next_found;
  assign lookup_ready = next_started | (head_age == 3'd3);

  // ROW POINTER HISTORY
  // The last row pointer of the frame before the current one, so that the end of a damaged or
  // missed frame N + 1 is still known after the writer has closed a group of a later frame.
  // A copy is live while the frame that it was taken in still holds its table. Once that table
  // is cleared or reopened, the tag can name another frame, so the copy no longer matches. An
  // open or a clear leaves the table not valid for at least a cycle, and the live bit stays
  // low until the row pointer moves to a table that is valid.
  row_pointer_t pointer_copy;
  row_pointer_t pointer_previous;
  logic         copy_live;
  logic         previous_live;
  logic         previous_load;
  logic         previous_clock;

  assign previous_load = pointer_copy.valid & (row_pointer.table_index != pointer_copy.table_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_copy <= '0;
      copy_live <= 1'b0;
      previous_live <= 1'b0;
    end else begin
      pointer_copy <= row_pointer;
      copy_live <= row_pointer.valid & table_state[row_pointer.table_index].valid & (pointer_update | copy_live);
      if (previous_load) begin
        previous_live <= copy_live & table_state[pointer_copy.table_index].valid;
      end else begin
        previous_live <= previous_live & table_state[pointer_previous.table_index].valid;
      end
    end
  end

  clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (previous_load),
    .scan_en   (scan_en),
    .gated_clk (previous_clock)
  );

  always_ff @(posedge previous_clock or negedge rst_n) begin
    if (!rst_n) begin
      pointer_previous <= '0;
    end else begin
      pointer_previous <= pointer_copy;
    end
  end

  logic         copy_in_frame;
  logic         copy_in_next;
  logic         previous_in_next;
  logic         first_closed;
  logic         end_closed;
  hit_address_t closed_end;

  assign copy_in_frame = copy_live & (pointer_copy.frame == head.frame);
  assign copy_in_next = copy_live & (pointer_copy.frame == frame_next);
  assign previous_in_next = previous_live & (pointer_previous.frame == frame_next);

  assign first_closed = group_zero | (copy_live & (~copy_in_frame | (pointer_copy.group >= group_before)));
  assign end_closed = group_zero
                    | (copy_in_next & (pointer_copy.group >= group_before))
                    | (previous_in_next & (pointer_previous.group >= group_before));

  always_comb begin
    if (copy_in_next) begin
      closed_end = pointer_copy.end_address;
    end else if (previous_in_next) begin
      closed_end = pointer_previous.end_address;
    end else if (copy_in_frame) begin
      closed_end = pointer_copy.end_address;
    end else begin
      closed_end = pointer_previous.end_address;
    end
  end

  // EVENT STATE
  event_state_t state;
  logic         credit_three;
  logic         start;
  logic         evaluate;
  logic         finish_damaged;
  logic         finish_missing;
  logic         begin_walk;
  logic         walking;
  logic         draining;
  logic         event_done;
  logic         event_abort;
  logic         trailer_out;

  assign start = (state == IDLE) & head_valid & credit_three;
  assign evaluate = (start & in_range) | (state == LOOKUP);
  assign finish_damaged = evaluate & frame_found & frame_damaged;
  assign finish_missing = evaluate & ~frame_found & (lookup_ready | ~in_window);
  assign begin_walk = evaluate & lookup_ready & frame_found & ~frame_damaged;
  assign walking = state == WALK;
  assign draining = state == DRAIN;
  assign queue_pop = state == TAIL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (!in_range || finish_damaged || finish_missing) begin
              state <= DRAIN;
            end else if (begin_walk) begin
              state <= WALK;
            end else begin
              state <= LOOKUP;
            end
          end
        end
        LOOKUP: begin
          if (finish_damaged || finish_missing) begin
            state <= DRAIN;
          end else if (begin_walk) begin
            state <= WALK;
          end
        end
        WALK: begin
          if (event_done || event_abort) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (trailer_out) begin
            state <= TAIL;
          end
        end
        TAIL: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // NEXT QUEUE ENTRY
  // Decoded a cycle ahead from the count and the pop that the state machine is about to make,
  // so that the queue's write selects come straight from flops.
  logic [1:0] count_next;
  logic [1:0] entry_next;

  assign count_next = push_entry + 2'(trigger.valid);
  assign entry_next = count_next - 2'(draining & trailer_out);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_here <= 3'b001;
    end else begin
      assert (push_here == 3'(4'd1 << push_entry));
      push_here <= 3'(4'd1 << entry_next);
    end
  end

  // EVENT CONTEXT
  logic [1:0]   table_frame;           // table of frame N
  logic [1:0]   table_next;            // table of frame N + 1
  logic         next_present;
  logic         first_sent;
  logic         first_known;
  logic         end_sent;
  logic         end_known;
  logic         flag_out_of_range;
  logic         flag_truncated;
  logic         flag_link_error;
  logic         flag_overwritten;
  hit_address_t end_address;

  logic         frame_table_kept;
  logic         next_table_kept;
  logic         next_damaged;
  logic         next_truncated;
  logic         end_cut;
  logic         table_lost;
  logic         first_return;
  logic         end_return;
  logic         first_load;
  logic         end_load;
  hit_address_t entry_address;
  logic         entry_truncated;
  logic         entry_valid;
  logic         entry_end;

  assign frame_table_kept = table_state[table_frame].valid & (table_state[table_frame].frame == head.frame);
  assign next_table_kept = table_state[table_next].valid & (table_state[table_next].frame == frame_next);
  assign next_damaged = table_state[table_next].damaged;
  assign next_truncated = table_state[table_next].truncated;

  // A frame N + 1 that was damaged before group T - 1 closed, or missed, ends the event at the
  // end of the last group that closed.
  assign end_cut = walking & ~end_known & ~end_sent
                 & (~next_present | (~group_zero & next_damaged & ~end_closed));

  // A table that the event still needs was reopened by the writer.
  assign table_lost = walking
                    & (((~first_known | ~end_known) & ~frame_table_kept)
                     | (~end_known & next_present & ~next_table_kept));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_frame <= 2'd0;
      table_next <= 2'd0;
      next_present <= 1'b0;
      first_known <= 1'b0;
      end_known <= 1'b0;
      flag_out_of_range <= 1'b0;
      flag_truncated <= 1'b0;
      flag_link_error <= 1'b0;
      flag_overwritten <= 1'b0;
    end else begin
      if (start) begin
        flag_out_of_range <= ~in_range;
        flag_truncated <= 1'b0;
        flag_link_error <= 1'b0;
        flag_overwritten <= 1'b0;
        first_known <= 1'b0;
        end_known <= 1'b0;
      end

      if (finish_missing) begin
        flag_out_of_range <= 1'b1;
      end
      if (finish_damaged) begin
        flag_link_error <= 1'b1;
        flag_truncated <= frame_truncated;
      end
      if (begin_walk) begin
        table_frame <= frame_index;
        table_next <= next_index;
        next_present <= next_found;
        flag_truncated <= frame_truncated;
      end

      if (first_return) begin
        first_known <= 1'b1;
      end
      if (end_return) begin
        end_known <= 1'b1;
        flag_truncated <= flag_truncated | entry_truncated;
      end
      if (end_cut) begin
        end_known <= 1'b1;
        flag_link_error <= ~group_zero;
        flag_truncated <= flag_truncated | (next_present & next_truncated & ~group_zero);
      end
      if (event_abort) begin
        flag_overwritten <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_return) begin
      end_address <= entry_address;
    end else if (end_cut) begin
      end_address <= closed_end;
    end
  end

  // TABLE READS
  // S is read first and E after it, each once the row pointer has shown its group closed. For
  // T = 0 both come from the tag registers through the same two steps, so the start-up takes
  // the same cycles.
  table_access_t table_request;
  logic          answer_valid;
  logic          answer_end;
  logic          answer_from_tag;
  logic [1:0]    answer_index;
  logic          table_accept;
  logic          table_free;
  logic          answer_kept;

  assign table_read_valid = table_request.valid & ~table_request.from_tag;
  assign table_read_index = table_request.index;
  assign table_read_group = table_request.group;

  assign table_accept = table_request.valid & (table_request.from_tag | table_read_grant);
  assign table_free = ~table_request.valid | table_accept;
  assign first_load = (begin_walk & first_closed) | (walking & table_free & ~first_sent & first_closed);
  assign end_load = walking & table_free & first_sent & ~end_sent & ~end_known & next_present & end_closed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_request <= '0;
      answer_valid <= 1'b0;
      answer_end <= 1'b0;
      answer_from_tag <= 1'b0;
      answer_index <= 2'd0;
      first_sent <= 1'b0;
      end_sent <= 1'b0;
    end else begin
      if (first_load || end_load) begin
        table_request.valid <= 1'b1;
        table_request.end_entry <= end_load;
        table_request.from_tag <= group_zero;
        table_request.index <= first_load ? (begin_walk ? frame_index : table_frame) : table_next;
        table_request.group <= group_before;
      end else if (table_accept || !walking) begin
        table_request.valid <= 1'b0;
      end

      answer_valid <= table_accept & walking;
      answer_end <= table_request.end_entry;
      answer_from_tag <= table_request.from_tag;
      answer_index <= table_request.index;

      if (start) begin
        first_sent <= 1'b0;
        end_sent <= 1'b0;
      end
      if (first_load) begin
        first_sent <= 1'b1;
      end
      if (end_load) begin
        end_sent <= 1'b1;
      end
    end
  end

  // ENTRY CAPTURE
  // The entry is registered as it leaves the table and used in the next cycle, because the
  // table's clock-to-output leaves no room for the window load behind it. It is used only
  // while its table still held the frame it was read for when it arrived.
  assign answer_kept = table_state[answer_index].valid
                     & (table_state[answer_index].frame == (answer_end ? frame_next : head.frame));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_end <= 1'b0;
    end else begin
      entry_valid <= walking & answer_valid & answer_kept;
      entry_end <= answer_end;
    end
  end

  always_ff @(posedge clk) begin
    entry_address <= answer_from_tag ? table_state[answer_index].start_address : table_return_entry.end_address;
    entry_truncated <= ~answer_from_tag & table_return_entry.truncated;
  end

  assign first_return = walking & entry_valid & ~entry_end;
  assign end_return = walking & entry_valid & entry_end;

  always_ff @(posedge clk) begin
    if (answer_valid && !answer_from_tag) begin
      assert (table_return_valid);
    end
  end

  // TABLE READ OWNER
  // A table read returns in the cycle after its grant. An event that ends with a read in flight
  // drops the return, and the next event starts only after the tail cycle, so every return
  // still finds the event that presented its read. The check reads the decoded state signals
  // only, because a further compare on the state register stops synthesis from recoding it.
  logic event_open;                     // walk, drain or tail of an event
  logic event_serial;                   // toggles at each event start
  logic read_granted;                   // a read was granted to an open event in the last cycle
  logic read_serial;                    // event_serial of that read

  assign event_open = walking | draining | queue_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_serial <= 1'b0;
      read_granted <= 1'b0;
      read_serial <= 1'b0;
    end else begin
      assert (!table_return_valid || (read_granted && event_open && read_serial == event_serial));
      if (start) begin
        event_serial <= ~event_serial;
      end
      read_granted <= table_read_valid & table_read_grant & event_open;
      read_serial <= event_serial;
    end
  end

  // READ WINDOW
  // Slot 0 holds the word of the oldest hit not yet read, slots 1 and 2 the two words after it,
  // and each of those two may already have been read ahead of slot 0.
  word_address_t [2:0] slot;
  logic                slot_half;         // slot 0 starts at its high hit
  logic [2:1]          slot_read;
  logic [2:0]          order_base;        // ring order of the item in slot 0
  logic                window_ready;
  word_address_t       step_one;
  word_address_t       step_two;
  word_address_t       step_three;
  word_address_t       entry_word;
  word_address_t [2:0] loaded;            // the window on the start word
  word_address_t [2:0] advanced;          // the window once slot 0 and the words read ahead are gone
  logic [2:0]          advance_count;

  assign step_one = word_step(slot[2], 2'd1);
  assign step_two = word_step(slot[2], 2'd2);
  assign step_three = word_step(slot[2], 2'd3);

  assign entry_word = word_of(entry_address);
  assign loaded[0] = entry_word;
  assign loaded[1] = word_step(entry_word, 2'd1);
  assign loaded[2] = word_step(entry_word, 2'd2);

  // The shift after slot 0 is read depends only on the read-ahead bits, so the three candidate
  // windows are reduced to one before the issue decision arrives.
  always_comb begin
    if (!slot_read[1]) begin
      advanced[0] = slot[1];
      advanced[1] = slot[2];
      advanced[2] = step_one;
      advance_count = 3'd1;
    end else if (!slot_read[2]) begin
      advanced[0] = slot[2];
      advanced[1] = step_one;
      advanced[2] = step_two;
      advance_count = 3'd2;
    end else begin
      advanced[0] = step_one;
      advanced[1] = step_two;
      advanced[2] = step_three;
      advance_count = 3'd3;
    end
  end

  // BOUND COMPARES
  // Slot 0 is compared with E and with the live row pointer in the same cycle. Slots 1 and 2
  // follow slot 0 in ring order, so they need only the equality tests on top of it.
  word_address_t end_word;
  hit_address_t  bound_address;
  word_address_t pointer_word;
  logic [2:0]    below_end;
  logic [2:0]    at_end;
  logic [2:0]    below_pointer;
  logic [2:0]    at_pointer;
  logic [2:0]    high_in;
  logic [2:0]    low_in;
  logic          bound_open;
  logic          first_in_event;

  assign end_word = word_of(end_address);
  // For T = 0, group_before wraps to 255, so the row pointer in frame N + 1 would pass E. There
  // the first word is issued in the cycle in which E arrives from the tag register, and E
  // bounds it in place of the row pointer.
  assign bound_address = (group_zero & end_return) ? entry_address : row_pointer.end_address;
  assign pointer_word = word_of(bound_address);

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      at_end[index] = slot[index] == end_word;
      at_pointer[index] = slot[index] == pointer_word;
    end
  end

  assign below_end[0] = word_before(slot[0], end_word);
  assign below_end[1] = below_end[0] & ~at_end[1];
  assign below_end[2] = below_end[1] & ~at_end[2];
  assign below_pointer[0] = word_before(slot[0], pointer_word);
  assign below_pointer[1] = below_pointer[0] & ~at_pointer[1];
  assign below_pointer[2] = below_pointer[1] & ~at_pointer[2];

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      if (end_known) begin
        high_in[index] = below_end[index];
        low_in[index] = below_end[index] | (at_end[index] & end_address.half);
      end else begin
        high_in[index] = below_pointer[index];
        low_in[index] = below_pointer[index] | (at_pointer[index] & bound_address.half);
      end
    end
  end

  // Until E is known the row pointer bounds the walk only up to group T - 1 of frame N + 1.
  assign bound_open = row_pointer.valid
                    & ((row_pointer.frame == head.frame)
                     | ((row_pointer.frame == frame_next) & (row_pointer.group <= group_before)));

  assign first_in_event = slot_half ? below_end[0] : (below_end[0] | (at_end[0] & end_address.half));
  assign event_done = window_ready & end_known & ~first_in_event;

  // OVERWRITE
  // The writer is more than a full ring ahead of the oldest hit not read, so that hit may
  // already be rewritten. A writer exactly one ring ahead has not taken the hit yet.
  logic [13:0] oldest_place;
  logic [13:0] writer_place;
  logic        ring_lost;

  assign oldest_place = {slot[0].row, slot[0].bank, slot_half};
  assign writer_place = {write_address.row, write_address.bank, write_address.half};
  assign ring_lost = walking & window_ready & ~event_done
                   & ((write_address.lap == slot[0].lap) ? (writer_place < oldest_place)
                                                         : (writer_place > oldest_place));

  assign event_abort = table_lost | ring_lost;

  // ISSUE
  // The oldest readable slot whose bank the writer leaves free in the next cycle is read.
  logic          credit_one;
  logic [2:0]    slot_busy;
  logic [2:0]    slot_ready;
  logic          issue_open;
  logic [2:0]    slot_issue;
  logic          issue;
  logic          issue_kept;
  logic          first_complete;
  logic          advance;
  logic [1:0]    issue_offset;
  word_address_t issue_word;

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      if (slot[index].bank[0]) begin
        slot_busy[index] = write_next.odd_valid & (write_next.odd_bank == slot[index].bank);
      end else begin
        slot_busy[index] = write_next.even_valid & (write_next.even_bank == slot[index].bank);
      end
    end
  end

  assign slot_ready[0] = slot_half ? high_in[0] : low_in[0];
  assign slot_ready[1] = ~slot_read[1] & low_in[1] & (high_in[1] | end_known);
  assign slot_ready[2] = ~slot_read[2] & low_in[2] & (high_in[2] | end_known);

  assign issue_open = walking & window_ready & credit_one & (end_known | bound_open);

  assign slot_issue[0] = issue_open & slot_ready[0] & ~slot_busy[0];
  assign slot_issue[1] = issue_open & slot_ready[1] & ~slot_busy[1] & ~slot_issue[0];
  assign slot_issue[2] = issue_open & slot_ready[2] & ~slot_busy[2] & ~slot_issue[0] & ~slot_issue[1];
  assign issue = |slot_issue;

  // A read issued in the cycle in which the writer laps slot 0 is dropped before it reaches the
  // bank, and the event ends there. This keeps the overwrite compare out of the issue decision.
  assign issue_kept = issue & ~ring_lost;

  // CONFLICTS
  // The writer takes the bank of every readable slot, so the gather loses the cycle.
  logic gather_conflict;

  assign gather_conflict = issue_open & (|slot_ready) & ~issue;

  // The event timer takes a trigger as it enters the queue, from a register of its own, so that
  // the set store's trigger register keeps its name in the netlist.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_gather_conflict <= 1'b0;
      trigger_queued <= 1'b0;
    end else begin
      count_gather_conflict <= gather_conflict;
      trigger_queued <= trigger.valid;
    end
  end

  // A slot 0 word without its high hit is read again for it later. A slot 0 word with its high
  // hit in the bound is always ready, so the window moves on without waiting for slot_ready.
  assign first_complete = high_in[0];
  assign advance = issue_open & ~slot_busy[0] & high_in[0];
  assign issue_offset = slot_issue[2] ? 2'd2 : (slot_issue[1] ? 2'd1 : 2'd0);
  assign issue_word = slot_issue[2] ? slot[2] : (slot_issue[1] ? slot[1] : slot[0]);

  // The load is tested first so that the issue decision reaches the slots only as their enable.
  always_ff @(posedge clk) begin
    if (first_return) begin
      slot <= loaded;
    end else if (advance) begin
      slot <= advanced;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_half <= 1'b0;
      slot_read <= '0;
      order_base <= 3'd0;
      window_ready <= 1'b0;
    end else begin
      if (first_return) begin
        slot_half <= entry_address.half;
      end else if (slot_issue[0]) begin
        slot_half <= ~first_complete;
      end

      if (first_return) begin
        slot_read <= '0;
      end else if (advance) begin
        slot_read <= {1'b0, slot_read[2] & ~slot_read[1]};
      end else begin
        slot_read <= slot_read | {slot_issue[2], slot_issue[1]};
      end

      if (first_return) begin
        order_base <= 3'd0;
      end else if (advance) begin
        order_base <= order_base + advance_count;
      end else if (slot_issue[0]) begin
        order_base <= order_base + 3'd1;
      end

      if (start) begin
        window_ready <= 1'b0;
      end else if (first_return) begin
        window_ready <= 1'b1;
      end
    end
  end

  // READ REQUEST (CYCLE 0) AND ACCESS (CYCLE 1)
  // Bank and row follow slot 0 while no read is issued. The slices look at them only with the
  // valid bit, and leaving out the enable keeps the issue decision to one multiplexer here.
  read_tag_t issue_tag;
  read_tag_t access_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= '0;
      issue_tag <= '0;
      access_tag <= '0;
    end else begin
      read_request.valid <= issue_kept;
      read_request.bank <= issue_word.bank;
      read_request.row <= issue_word.row;
      issue_tag.valid <= issue_kept;
      issue_tag.order <= order_base + 3'(issue_offset);
      issue_tag.halves <= {|(slot_issue & high_in), ~(slot_issue[0] & slot_half)};
      access_tag <= issue_tag;
    end
  end

  // CREDITS
  // The sums for every outcome are formed before the issue decision, which only selects one.
  logic [4:0] credit_count;
  logic [1:0] credit_discard;
  logic [4:0] credit_sum;
  logic [4:0] credit_less_one;
  logic [4:0] credit_less_three;

  assign credit_sum = credit_count + 5'(credit_return) + 5'(credit_discard);
  assign credit_less_one = credit_sum - 5'd1;
  assign credit_less_three = credit_sum - 5'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count <= 5'(BUFFER_BEATS);
      credit_one <= 1'b1;
      credit_three <= 1'b1;
    end else begin
      assert (credit_count <= 5'(BUFFER_BEATS));
      if (issue_kept) begin
        credit_count <= credit_less_one;
        credit_one <= credit_less_one != 5'd0;
        credit_three <= credit_less_one >= 5'd3;
      end else if (start) begin
        credit_count <= credit_less_three;
        credit_one <= credit_less_three != 5'd0;
        credit_three <= credit_less_three >= 5'd3;
      end else begin
        credit_count <= credit_sum;
        credit_one <= credit_sum != 5'd0;
        credit_three <= credit_sum >= 5'd3;
      end
    end
  end

  // REORDER (CYCLE 1 DECISIONS)
  // The item due next in ring order is taken from the return bus or from one of two held words.
  // All selections are made a cycle ahead from the tags, so the return bus meets only the
  // output and hold multiplexers in cycle 2.
  read_tag_t [1:0] held_tag;
  logic [2:0]      next_order;
  logic            arrive_due;
  logic [1:0]      held_due;
  logic            item_out;
  logic            arrive_store;
  logic [1:0]      held_store;
  logic            pipeline_empty;

  assign arrive_due = access_tag.valid & (access_tag.order == next_order);
  assign held_due[0] = held_tag[0].valid & (held_tag[0].order == next_order);
  assign held_due[1] = held_tag[1].valid & (held_tag[1].order == next_order);
  assign item_out = arrive_due | (|held_due);
  assign arrive_store = access_tag.valid & ~arrive_due;
  assign held_store[0] = arrive_store & (~held_tag[0].valid | held_due[0]);
  assign held_store[1] = arrive_store & ~held_store[0];

  // Words read ahead of a hit that the writer took are dropped with the trailer.
  assign pipeline_empty = ~issue_tag.valid & ~access_tag.valid;
  assign trailer_out = draining & pipeline_empty & ~item_out;

  logic       select_bus;
  logic [1:0] select_held;
  logic       select_header;
  logic [1:0] hold_load;
  logic       output_valid;
  logic [1:0] output_kind;
  logic [1:0] output_halves;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_tag <= '0;
      next_order <= 3'd0;
      credit_discard <= 2'd0;
      select_bus <= 1'b0;
      select_held <= '0;
      select_header <= 1'b0;
      hold_load <= '0;
      output_valid <= 1'b0;
      output_kind <= WORD_DATA;
      output_halves <= 2'b00;
    end else begin
      assert (!(start && item_out));
      assert (!(held_store[1] && held_tag[1].valid && !held_due[1]));
      assert (!(trailer_out && (|{held_tag[1].valid, held_tag[0].valid}) && !flag_overwritten));

      if (held_store[0]) begin
        held_tag[0] <= access_tag;
      end else if (held_due[0] || trailer_out) begin
        held_tag[0].valid <= 1'b0;
      end

      if (held_store[1]) begin
        held_tag[1] <= access_tag;
      end else if (held_due[1] || trailer_out) begin
        held_tag[1].valid <= 1'b0;
      end

      if (start) begin
        next_order <= 3'd0;
      end else if (item_out) begin
        next_order <= next_order + 3'd1;
      end

      credit_discard <= trailer_out ? 2'(held_tag[0].valid) + 2'(held_tag[1].valid) : 2'd0;

      select_bus <= arrive_due;
      select_held <= held_due;
      select_header <= start;
      hold_load <= held_store;
      output_valid <= item_out | start | trailer_out;
      if (start) begin
        output_kind <= WORD_HEADER;
      end else if (trailer_out) begin
        output_kind <= WORD_TRAILER;
      end else begin
        output_kind <= WORD_DATA;
      end
      if (arrive_due) begin
        output_halves <= access_tag.halves;
      end else if (held_due[0]) begin
        output_halves <= held_tag[0].halves;
      end else if (held_due[1]) begin
        output_halves <= held_tag[1].halves;
      end else begin
        output_halves <= 2'b00;
      end
    end
  end

  // REORDER AND OUTPUT (CYCLE 2)
  logic [1:0][63:0] held_word;
  logic             word_valid;
  logic [1:0]       word_kind;
  logic [1:0]       word_set;
  logic [1:0]       word_halves;
  logic [63:0]      word_data;
  logic [63:0]      header_beat;
  logic [63:0]      trailer_beat;
  logic [FLAGS-1:0] flags;

  assign flags = {head.dropped, flag_overwritten, flag_link_error, flag_truncated, flag_out_of_range};
  assign header_beat = {BEAT_HEADER, 2'b00, head.number, head.frame, head.group, head.rectangles, 26'd0};
  assign trailer_beat = {BEAT_TRAILER, head.number, 14'd0, 27'd0, flags};

  for (genvar index = 0; index < 2; index++) begin : g_held
    logic        held_clock;
    logic [63:0] word_held;

    clock_gate u_held_gate (
      .clk       (clk),
      .enable    (hold_load[index]),
      .scan_en   (scan_en),
      .gated_clk (held_clock)
    );

    always_ff @(posedge held_clock) begin
      word_held <= return_bus;
    end

    assign held_word[index] = word_held;
  end

  // The trailer is selected by the TAIL state, which follows trailer_out by exactly one cycle.
  // A select register of its own would be a copy of that state bit, and synthesis merges the two.
  always_ff @(posedge clk) begin
    word_data <= (return_bus & {64{select_bus}})
               | (held_word[0] & {64{select_held[0]}})
               | (held_word[1] & {64{select_held[1]}})
               | (header_beat & {64{select_header}})
               | (trailer_beat & {64{queue_pop}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_kind <= WORD_DATA;
      word_set <= 2'd0;
      word_halves <= 2'b00;
    end else begin
      word_valid <= output_valid;
      word_kind <= output_kind;
      word_halves <= output_halves;
      if (output_valid) begin
        word_set <= head.set;
      end
    end
  end

  assign gather_word.valid = word_valid;
  assign gather_word.kind = word_kind;
  assign gather_word.set = word_set;
  assign gather_word.halves = word_halves;
  assign gather_word.data = word_data;

endmodule
