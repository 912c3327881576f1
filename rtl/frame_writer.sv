// Frame writer: group order checks, hit compaction, ring writes and group closes.
module frame_writer
  import samoa_roi_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // LINK WORDS (W0)
  input  logic [LINKS-1:0]       link_hit,
  input  logic [LINKS-1:0]       link_marker,
  input  logic [LINKS-1:0][31:0] link_word,

  // RING WRITES
  output write_request_t         write_even,
  output write_request_t         write_odd,
  output bank_pair_t             write_next,

  // WRITER POSITION
  output row_pointer_t           row_pointer,
  output hit_address_t           write_address,
  output logic                   writer_synced,
  output logic [3:0]             writer_frame,
  output logic                   writer_open,

  // POINTER TABLE UPDATES
  output logic                   table_write_valid,
  output logic [1:0]             table_write_index,
  output logic [7:0]             table_write_group,
  output table_entry_t           table_write_entry,
  output logic                   table_open_valid,
  output logic [1:0]             table_open_index,
  output logic [3:0]             table_open_frame,
  output logic                   table_damage_valid,
  output logic [1:0]             table_damage_index,
  output logic                   table_truncate_valid,
  output logic [1:0]             table_truncate_index,

  // COUNTER INCREMENTS
  output logic [2:0]             count_hits_written,
  output logic [2:0]             count_hits_truncated,
  output logic                   count_frame_written,
  output logic                   count_frame_damaged
);

  // RECORDS
  // Lane word without its valid bit, in the field order of write_request_t.
  typedef struct packed {
    logic [3:0]  bank;
    logic [8:0]  row;
    logic [1:0]  halves;
    logic [63:0] data;
  } lane_word_t;

  // Table events of one W1 cycle, carried to the table ports behind the ring writes.
  typedef struct packed {
    logic close;                   // group closed: entry and row pointer
    logic open;                    // frame boundary: next table opened
    logic damage;
  } update_flags_t;

  typedef struct packed {
    logic [1:0]   table_index;     // table of the frame being stored
    logic [3:0]   frame;
    logic [7:0]   group;
    table_entry_t entry;
  } update_data_t;

  // WRITER STATE
  logic             writing;            // storing a frame, 0 while looking for a boundary
  logic             synced;             // a frame boundary was seen after reset
  logic [3:0]       frame;
  logic [3:0]       frame_check;        // copy of frame for the marker checks
  logic [7:0]       open_group;
  logic [1:0]       table_index;
  logic [LINKS-1:0] link_ended;         // links that have sent the open group's marker
  logic [LINKS-1:0] link_at_boundary;   // links that have sent a group 191 marker while looking
  logic [3:0]       boundary_next;      // tag of link 0's group 191 marker while looking, plus one
  hit_address_t     address;            // the next hit to be stored
  logic             half;               // copy of address.half for the compaction
  hit_address_t     last_end;           // end of the last closed group
  logic [31:0]      held;               // low hit of the word at address when address.half is 1
  logic             held_stored;        // held hit already written as a low half-word
  logic             held_lost;          // held copy stale after a resume at an odd address
  logic [12:0]      group_count;        // hits of the open group before the last cycle
  logic [12:0]      room;               // hits the frame may store, before the last cycle's hits
  logic [LINKS-1:0] room_for;           // the frame has room for more than n hits
  logic             truncated;          // hits of the frame dropped before the last cycle

  // W1 REGISTERS
  logic          even_valid_w1;
  logic          odd_valid_w1;
  lane_word_t    even_word_w1;
  lane_word_t    odd_word_w1;
  update_flags_t flags_w1;
  update_data_t  data_w1;
  logic [2:0]    stored_w1;
  logic [2:0]    dropped_w1;

  // LINK WORD FIELDS
  logic [LINKS-1:0][7:0] hit_group;
  logic [LINKS-1:0][3:0] marker_frame;
  logic [LINKS-1:0][7:0] marker_group;

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    assign hit_group[link] = link_word[link][HIT_ROW_MSB:HIT_ROW_LSB+2];
    assign marker_frame[link] = link_word[link][MARKER_FRAME_MSB:MARKER_FRAME_LSB];
    assign marker_group[link] = link_word[link][MARKER_GROUP_MSB:MARKER_GROUP_LSB];
  end

  // ORDER CHECKS
  // Words are taken in link order, so an error stops the cycle at its link. Hits on the links
  // before it are still stored, and group 191 markers count only on the links after it.
  logic [LINKS-1:0] link_error;
  logic [LINKS-1:0] error_before;       // an error on a lower link
  logic             error;
  logic             advance;
  logic             close;
  logic             frame_end;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      link_error[link] = 1'b0;
      if (link_marker[link]) begin
        link_error[link] = link_ended[link] | (marker_frame[link] != frame_check) | (marker_group[link] != open_group);
      end
      if (link_hit[link]) begin
        link_error[link] = link_ended[link] | (hit_group[link] != open_group);
      end
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      error_before[link] = seen;
      seen = seen | link_error[link];
    end
  end

  assign error = writing & (|link_error);
  assign advance = writing & ~error;

  // A close needs every link to be ended or to send its marker now, so a closing cycle never
  // carries a hit.
  assign close = advance & (&(link_ended | link_marker));

  // BOUNDARY SEARCH
  logic [LINKS-1:0] boundary_marker;
  logic [LINKS-1:0] boundary_links;
  logic             searching;
  logic             resume;
  logic             frame_start;
  logic [3:0]       marker_next;        // link 0's marker tag plus one
  logic [3:0]       next_frame;
  logic [1:0]       next_table;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      boundary_marker[link] = link_marker[link] & (marker_group[link] == 8'(LAST_GROUP));
    end
  end

  // A frame starts when every link is ready for it: while storing, each link has ended group
  // 191 and stays silent or sends a correct group 191 marker now, and while searching, each has
  // sent a group 191 marker. The close of group 191 is thus formed again from the constant
  // compares, so the frame start does not wait for the open group compares and the error.
  logic [LINKS-1:0] start_ready;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      if (!writing) begin
        start_ready[link] = link_at_boundary[link] | boundary_marker[link];
      end else if (link_ended[link]) begin
        start_ready[link] = ~link_hit[link] & ~link_marker[link];
      end else begin
        start_ready[link] = boundary_marker[link] & (marker_frame[link] == frame_check);
      end
    end
  end

  assign frame_start = (~writing | (open_group == 8'(LAST_GROUP))) & (&start_ready);
  assign frame_end = writing & frame_start;

  assign searching = ~writing | error;
  assign boundary_links = link_at_boundary | (boundary_marker & (writing ? error_before : {LINKS{1'b1}}));
  assign resume = ~writing & frame_start;

  // The next frame is chosen by the writer state alone, since it is taken only at a frame start.
  // The boundary tag is kept already incremented, so the frame start only selects.
  assign marker_next = marker_frame[0] + 4'd1;

  always_comb begin
    if (writing) begin
      next_frame = frame + 4'd1;
    end else begin
      next_frame = boundary_marker[0] ? marker_next : boundary_next;
    end
  end

  assign next_table = (table_index == 2'd2) ? 2'd0 : table_index + 2'd1;

  // ROOM IN THE FRAME
  // Hits past the frame's room are dropped, the later links first. The room register trails by
  // the hits stored in the last cycle (stored_w1), and the room for each count of hits that
  // this cycle can store is found from registers alone. The stored count only selects the
  // flags for the next cycle.
  logic [12:0]      room_now;
  logic [7:0]       room_above;         // room_now is above n
  logic [LINKS-1:0] room_for_next;
  logic [LINKS-1:0] fits;

  assign room_now = flags_w1.open ? 13'(FRAME_HITS) : room - 13'(stored_w1);

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      room_above[n] = room_now > 13'(n);
    end
  end

  always_comb begin
    logic [2:0] hits_before;
    hits_before = 3'd0;
    for (int link = 0; link < LINKS; link++) begin
      fits[link] = link_hit[link] & room_for[hits_before[1:0]];
      hits_before = hits_before + 3'(link_hit[link]);
    end
  end

  // STORED COUNT
  // The first hit that does not fit and the first faulty link each cut the tail of the link
  // order, so the hits stored are the hits below the first cut. The word steps for every cut
  // point come from the hit bits alone, and the cuts, which arrive last, only select one.
  logic [LINKS:0][2:0] hits_below;      // hits on the links below n
  logic [LINKS:0][2:0] fits_below;      // of these, the hits that fit
  logic [LINKS-1:0]    cut;             // the link ends the stored hits
  logic [LINKS:0]      step_one;        // stored hits below n end one word further on
  logic [LINKS:0]      step_two;        // two words further on
  logic [LINKS:0]      ends_odd;        // a hit is held after them

  always_comb begin
    hits_below[0] = 3'd0;
    fits_below[0] = 3'd0;
    for (int link = 0; link < LINKS; link++) begin
      hits_below[link + 1] = hits_below[link] + 3'(link_hit[link]);
      fits_below[link + 1] = fits_below[link] + 3'(fits[link]);
    end
  end

  assign cut = link_error | (link_hit & ~fits);

  always_comb begin
    logic [2:0] total;
    for (int n = 0; n <= LINKS; n++) begin
      total = hits_below[n] + 3'(half);
      step_one[n] = total[2:1] == 2'd1;
      step_two[n] = total[2:1] == 2'd2;
      ends_odd[n] = total[0];
    end
  end

  // Selection by the first cut
  logic [2:0] stored;
  logic [2:0] dropped_count;
  logic       step_one_cut;
  logic       step_two_cut;
  logic       ends_odd_cut;
  logic [2:0] stored_clean;             // stored hits were there no order error

  always_comb begin
    stored = 3'd0;
    step_one_cut = 1'b0;
    step_two_cut = 1'b0;
    ends_odd_cut = half;
    if (writing) begin
      stored = hits_below[LINKS];
      step_one_cut = step_one[LINKS];
      step_two_cut = step_two[LINKS];
      ends_odd_cut = ends_odd[LINKS];
      for (int link = LINKS - 1; link >= 0; link--) begin
        if (cut[link]) begin
          stored = hits_below[link];
          step_one_cut = step_one[link];
          step_two_cut = step_two[link];
          ends_odd_cut = ends_odd[link];
        end
      end
    end
  end

  // Hits that do not fit are counted up to the first faulty link.
  always_comb begin
    dropped_count = 3'd0;
    if (writing) begin
      dropped_count = hits_below[LINKS] - fits_below[LINKS];
      for (int link = LINKS - 1; link >= 0; link--) begin
        if (link_error[link]) begin
          dropped_count = hits_below[link] - fits_below[link];
        end
      end
    end
  end

  // An order error stops the storing until a resume, which reloads the room and marks the held
  // copy stale, so the room flags and the held state need not wait for the order checks.
  assign stored_clean = writing ? fits_below[LINKS] : 3'd0;

  // Room flags of the next cycle
  always_comb begin
    for (int n = 0; n < LINKS; n++) begin
      room_for_next[n] = frame_start;
      for (int taken = 0; taken <= LINKS; taken++) begin
        if (stored_clean == 3'(taken) && room_above[taken + n]) begin
          room_for_next[n] = 1'b1;
        end
      end
    end
  end

  // COMPACTION
  // Slot 0 is the held hit when the word is half full, then the cycle's hits in link order. The
  // room and the order checks only cut the tail of this order, so the slots are built from the
  // hit bits alone, and the cut decides which words are written.
  logic [3:0][31:0] slot;
  logic [31:0]      held_next;

  always_comb begin
    logic [2:0] position;
    slot = '0;
    if (half) begin
      slot[0] = held;
    end
    position = 3'(half);
    for (int link = 0; link < LINKS; link++) begin
      for (int index = 0; index < 4; index++) begin
        if (link_hit[link] && position == 3'(index)) begin
          slot[index] = slot[index] | link_word[link];
        end
      end
      position = position + 3'(link_hit[link]);
    end
  end

  // The last stored hit is held when the total is odd: slot 0, slot 2, or link 3 after a held hit
  // and four stored hits. The held copy is used only while storing, and an order error stops
  // the storing until a resume marks the copy stale, so the copy is chosen without the order
  // checks. An even total leaves no hit held, so the choice is free there.
  logic held_from_slot_two;             // a total of three or more
  logic held_from_link_three;           // a total of five

  assign held_from_slot_two = half ? (hits_below[LINKS] >= 3'd2) & room_for[1] : (hits_below[LINKS] >= 3'd3) & room_for[2];
  assign held_from_link_three = half & (&link_hit) & room_for[3];

  always_comb begin
    if (held_from_link_three) begin
      held_next = link_word[3];
    end else if (held_from_slot_two) begin
      held_next = slot[2];
    end else begin
      held_next = slot[0];
    end
  end

  // WORD ADDRESSES
  // Bank and row step as counters. Row 511 of bank 11 wraps to row 0 of bank 0 and toggles the lap.
  logic [9:0]   lap_row_next;
  hit_address_t word_one;
  hit_address_t word_two;

  assign lap_row_next = {address.lap, address.row} + 10'd1;

  always_comb begin
    word_one = address;
    word_two = address;
    if (address.bank == 4'(BANKS - 1)) begin
      {word_one.lap, word_one.row} = lap_row_next;
      word_one.bank = 4'd0;
    end else begin
      word_one.bank = address.bank + 4'd1;
    end
    if (address.bank >= 4'(BANKS - 2)) begin
      {word_two.lap, word_two.row} = lap_row_next;
      word_two.bank = address.bank - 4'(BANKS - 2);
    end else begin
      word_two.bank = address.bank + 4'd2;
    end
  end

  // WORDS OF THE CYCLE
  // Word a is at address, word b the one after. At a close with an odd end the held hit is
  // written as a low half-word, and later rewritten in full with its partner from the held copy.
  logic       word_a_full;
  logic       word_a_half;
  logic       word_a_valid;
  logic       word_b_valid;
  lane_word_t word_a;
  lane_word_t word_b;

  assign word_a_full = step_one_cut | step_two_cut;
  assign word_a_half = close & half & ~held_stored;
  assign word_a_valid = word_a_full | word_a_half;
  assign word_b_valid = step_two_cut;

  always_comb begin
    word_a.bank = address.bank;
    word_a.row = address.row;
    word_a.halves = word_a_full ? {1'b1, ~held_lost} : 2'b01;
    word_a.data = {slot[1], slot[0]};
    word_b.bank = word_one.bank;
    word_b.row = word_one.row;
    word_b.halves = 2'b11;
    word_b.data = {slot[3], slot[2]};
  end

  // NEXT ADDRESS
  hit_address_t address_next;

  always_comb begin
    address_next = address;
    if (resume) begin
      address_next = last_end;
    end else if (writing) begin
      if (step_one_cut) begin
        address_next = word_one;
      end
      if (step_two_cut) begin
        address_next = word_two;
      end
      address_next.half = ends_odd_cut;
    end
  end

  // TRUNCATION
  // Kept one cycle behind from the registered drop count, like the room.
  logic truncated_now;

  assign truncated_now = (truncated & ~flags_w1.open) | (dropped_w1 != 3'd0);

  // GROUP COUNT
  // Like the room, the count trails by the last cycle's hits. A closing cycle stores no hit, so
  // a group opened in the last cycle has none yet.
  logic [12:0] group_hits;

  assign group_hits = (flags_w1.close || flags_w1.open) ? 13'd0 : group_count + 13'(stored_w1);

  // STATE UPDATE
  // After a damaged frame the writer resumes at the end of the last closed group, so the
  // stored frames stay contiguous in the ring and the new table starts where the last entry ended.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      synced <= 1'b0;
      frame <= '0;
      frame_check <= '0;
      open_group <= '0;
      table_index <= 2'd2;           // the first frame after reset takes table 0
      link_ended <= '0;
      link_at_boundary <= '0;
      boundary_next <= '0;
      address <= '0;
      half <= 1'b0;
      last_end <= '0;
      held_stored <= 1'b0;
      held_lost <= 1'b0;
      group_count <= '0;
      room <= '0;
      room_for <= '0;
      truncated <= 1'b0;
    end else begin
      if (resume) begin
        writing <= 1'b1;
        synced <= 1'b1;
      end else if (error) begin
        writing <= 1'b0;
      end

      // The frame register also drives the gather and the register bank, so the marker checks
      // by the link pins take a copy. The copy also loads while the writer searches, when no
      // check counts, which keeps synthesis from merging it with the frame register.
      if (frame_start || !writing) begin
        frame_check <= next_frame;
      end

      if (frame_start) begin
        frame <= next_frame;
        table_index <= next_table;
      end

      // Group 191 wraps to 0 at its close, so the group needs the close and the resume but not
      // the frame end made of them.
      if (resume) begin
        open_group <= '0;
      end else if (close) begin
        open_group <= (open_group == 8'(LAST_GROUP)) ? 8'd0 : open_group + 8'd1;
      end

      if (close || resume) begin
        link_ended <= '0;
      end else if (advance) begin
        link_ended <= link_ended | link_marker;
      end

      if (resume) begin
        link_at_boundary <= '0;
      end else if (searching) begin
        link_at_boundary <= boundary_links;
      end

      if (!writing && boundary_marker[0]) begin
        boundary_next <= marker_next;
      end

      address <= address_next;

      // The address register also drives the gather, so the compaction by the link pins takes a
      // copy of its half bit. While the writer searches, the copy follows the resume address
      // instead, which keeps synthesis from merging it with the address register.
      if (writing) begin
        half <= ends_odd_cut;
      end else begin
        half <= last_end.half;
      end

      // A resume comes two cycles after a close at the earliest, so the end address is taken
      // from the W1 copy, off the close's fanout.
      if (flags_w1.close) begin
        last_end <= data_w1.entry.end_address;
      end

      if (resume) begin
        held_stored <= 1'b1;
        held_lost <= last_end.half;
      end else if (close && half) begin
        held_stored <= 1'b1;
      end else if (stored_clean != 3'd0) begin
        held_stored <= 1'b0;
        held_lost <= 1'b0;
      end

      group_count <= group_hits;

      room <= room_now;
      room_for <= room_for_next;
      truncated <= truncated_now;
    end
  end

  // With nothing stored, slot 0 is the held hit itself or the word is empty, so the held copy
  // needs no enable.
  always_ff @(posedge clk) begin
    held <= held_next;
  end

  // W1 STAGE
  // Word a goes to the lane of its bank's parity, word b to the other. A word is written only in
  // a cycle in which some link brings a word, so the lane registers load only then.
  logic lane_load;
  logic lane_clock;

  assign lane_load = writing & ((|link_hit) | (|link_marker));

  always_ff @(posedge clk) begin
    assert (lane_load || !(word_a_valid || word_b_valid));
  end

  clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_load),
    .scan_en   (scan_en),
    .gated_clk (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    even_word_w1 <= address.bank[0] ? word_b : word_a;
    odd_word_w1 <= address.bank[0] ? word_a : word_b;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_valid_w1 <= 1'b0;
      odd_valid_w1 <= 1'b0;
      flags_w1 <= '0;
      stored_w1 <= '0;
      dropped_w1 <= '0;
    end else begin
      even_valid_w1 <= address.bank[0] ? word_b_valid : word_a_valid;
      odd_valid_w1 <= address.bank[0] ? word_a_valid : word_b_valid;
      flags_w1.close <= close;
      flags_w1.open <= frame_start;
      flags_w1.damage <= error;
      stored_w1 <= stored;
      dropped_w1 <= dropped_count;
    end
  end

  always_ff @(posedge clk) begin
    data_w1.table_index <= table_index;
    data_w1.frame <= frame;
    data_w1.group <= open_group;
    data_w1.entry.end_address <= address;
    data_w1.entry.count <= group_hits;
    data_w1.entry.truncated <= truncated_now;
    data_w1.entry.spare <= '0;
  end

  assign write_next.even_valid = even_valid_w1;
  assign write_next.even_bank = even_word_w1.bank;
  assign write_next.odd_valid = odd_valid_w1;
  assign write_next.odd_bank = odd_word_w1.bank;

  assign write_address = address;
  assign writer_synced = synced;
  assign writer_frame = frame;
  assign writer_open = flags_w1.open;     // first cycle of writer_frame's new value

  // W2 REGISTERS
  // The lanes are plain copies, so nothing but the slice compare lies on their long wires.
  logic          even_valid_w2;
  logic          odd_valid_w2;
  lane_word_t    even_word_w2;
  lane_word_t    odd_word_w2;
  update_flags_t flags_w2;
  logic          truncate_w2;             // first hits of the frame dropped
  update_data_t  data_w2;
  logic [1:0]    open_index_w2;
  logic [3:0]    open_frame_w2;

  // The truncation pulse and the counts are formed here from W1 registers, so no late W1 logic
  // has to reach the pointer tables or the register bank. The counters take their increments a
  // cycle later, which no read can tell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_valid_w2 <= 1'b0;
      odd_valid_w2 <= 1'b0;
      flags_w2 <= '0;
      truncate_w2 <= 1'b0;
      count_hits_written <= '0;
      count_hits_truncated <= '0;
      count_frame_written <= 1'b0;
      count_frame_damaged <= 1'b0;
    end else begin
      even_valid_w2 <= even_valid_w1;
      odd_valid_w2 <= odd_valid_w1;
      flags_w2 <= flags_w1;
      truncate_w2 <= (dropped_w1 != 3'd0) & ~truncated;
      count_hits_written <= stored_w1;
      count_hits_truncated <= dropped_w1;
      count_frame_written <= flags_w1.close & flags_w1.open;
      count_frame_damaged <= flags_w1.damage;
    end
  end

  // The lanes take a word only when it is valid, and the banks look at them only then.
  logic even_clock;
  logic odd_clock;

  clock_gate u_even_gate (
    .clk       (clk),
    .enable    (even_valid_w1),
    .scan_en   (scan_en),
    .gated_clk (even_clock)
  );

  clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (odd_valid_w1),
    .scan_en   (scan_en),
    .gated_clk (odd_clock)
  );

  always_ff @(posedge even_clock) begin
    even_word_w2 <= even_word_w1;
  end

  always_ff @(posedge odd_clock) begin
    odd_word_w2 <= odd_word_w1;
  end

  always_ff @(posedge clk) begin
    data_w2 <= data_w1;
    open_index_w2 <= table_index;
    open_frame_w2 <= frame;
  end

  assign write_even = {even_valid_w2, even_word_w2};
  assign write_odd = {odd_valid_w2, odd_word_w2};

  // The open leaves from W2, a cycle ahead of the entry of the previous frame's group 191, so the
  // reused table is invalid before the new frame's first word is written. The pointer tables take
  // the start address in the cycle after the open. The table and frame that it names are taken
  // from the state registers, which hold them from the cycle after the frame start on.
  assign table_open_valid = flags_w2.open;
  assign table_open_index = open_index_w2;
  assign table_open_frame = open_frame_w2;

  // TABLE PORTS AND ROW POINTER
  // These follow the words of their cycle by one, so every hit before an end address is in the
  // ring when the entry or row pointer shows it. The entry and the row pointer load only at a
  // close, and the tables take the entry only with table_write_valid.
  logic [1:0] table_index_out;
  logic       close_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write_valid <= 1'b0;
      table_damage_valid <= 1'b0;
      table_truncate_valid <= 1'b0;
      table_index_out <= '0;
    end else begin
      table_write_valid <= flags_w2.close;
      table_damage_valid <= flags_w2.damage;
      table_truncate_valid <= truncate_w2;
      table_index_out <= data_w2.table_index;
    end
  end

  clock_gate u_close_gate (
    .clk       (clk),
    .enable    (flags_w2.close),
    .scan_en   (scan_en),
    .gated_clk (close_clock)
  );

  always_ff @(posedge close_clock or negedge rst_n) begin
    if (!rst_n) begin
      row_pointer <= '0;
    end else begin
      row_pointer.valid <= 1'b1;
      row_pointer.frame <= data_w2.frame;
      row_pointer.table_index <= data_w2.table_index;
      row_pointer.group <= data_w2.group;
      row_pointer.end_address <= data_w2.entry.end_address;
    end
  end

  always_ff @(posedge close_clock) begin
    table_write_group <= data_w2.group;
    table_write_entry <= data_w2.entry;
  end

  assign table_write_index = table_index_out;
  assign table_damage_index = table_index_out;
  assign table_truncate_index = table_index_out;

endmodule
