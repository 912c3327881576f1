// Frame writer: group order checks, hit compaction, ring writes and group closes.
module frame_writer
  import samoa_roi_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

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
    logic truncate;                // first hit of the frame dropped
  } update_flags_t;

  typedef struct packed {
    logic [1:0]   table_index;     // table of the frame being stored
    logic [3:0]   frame;
    logic [7:0]   group;
    table_entry_t entry;
    logic [1:0]   open_index;
    logic [3:0]   open_frame;
  } update_data_t;

  // WRITER STATE
  logic             writing;            // storing a frame, 0 while looking for a boundary
  logic             synced;             // a frame boundary was seen after reset
  logic [3:0]       frame;
  logic [7:0]       open_group;
  logic [1:0]       table_index;
  logic [LINKS-1:0] link_ended;         // links that have sent the open group's marker
  logic [LINKS-1:0] link_at_boundary;   // links that have sent a group 191 marker while looking
  logic [3:0]       boundary_frame;     // tag of link 0's group 191 marker while looking
  hit_address_t     address;            // the next hit to be stored
  hit_address_t     last_end;           // end of the last closed group
  logic [31:0]      held;               // low hit of the word at address when address.half is 1
  logic             held_stored;        // held hit already written as a low half-word
  logic             held_lost;          // held copy stale after a resume at an odd address
  logic [12:0]      group_count;
  logic [12:0]      room;               // hits the frame may still store
  logic             frame_truncated;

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
  logic [LINKS-1:0] stopped;            // an error on this link or a lower one
  logic             error;
  logic             advance;
  logic             close;
  logic             frame_end;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      link_error[link] = 1'b0;
      if (link_marker[link]) begin
        link_error[link] = link_ended[link] | (marker_frame[link] != frame) | (marker_group[link] != open_group);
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

  assign stopped = error_before | link_error;
  assign error = writing & (|link_error);
  assign advance = writing & ~error;

  // A close needs every link to be ended or to send its marker now, so a closing cycle never
  // carries a hit.
  assign close = advance & (&(link_ended | link_marker));
  assign frame_end = close & (open_group == 8'(LAST_GROUP));

  // BOUNDARY SEARCH
  logic [LINKS-1:0] boundary_marker;
  logic [LINKS-1:0] boundary_links;
  logic             searching;
  logic             resume;
  logic             frame_start;
  logic [3:0]       next_frame;
  logic [1:0]       next_table;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      boundary_marker[link] = link_marker[link] & (marker_group[link] == 8'(LAST_GROUP));
    end
  end

  assign searching = ~writing | error;
  assign boundary_links = link_at_boundary | (boundary_marker & (writing ? error_before : {LINKS{1'b1}}));
  assign resume = ~writing & (&boundary_links);
  assign frame_start = frame_end | resume;

  always_comb begin
    if (resume) begin
      next_frame = (boundary_marker[0] ? marker_frame[0] : boundary_frame) + 4'd1;
    end else begin
      next_frame = frame + 4'd1;
    end
  end

  assign next_table = (table_index == 2'd2) ? 2'd0 : table_index + 2'd1;

  // ROOM IN THE FRAME
  // Hits past the frame's room are dropped, the later links first. Links from an error on are
  // not looked at.
  logic [LINKS-1:0] fits;
  logic [LINKS-1:0] keep;
  logic [LINKS-1:0] dropped;
  logic [2:0]       stored;
  logic [2:0]       dropped_count;
  logic [2:0]       total;

  always_comb begin
    logic [2:0] hits_before;
    hits_before = 3'd0;
    stored = 3'd0;
    dropped_count = 3'd0;
    for (int link = 0; link < LINKS; link++) begin
      fits[link] = link_hit[link] & (room > 13'(hits_before));
      keep[link] = writing & fits[link] & ~stopped[link];
      dropped[link] = writing & link_hit[link] & ~fits[link] & ~stopped[link];
      hits_before = hits_before + 3'(link_hit[link]);
      stored = stored + 3'(keep[link]);
      dropped_count = dropped_count + 3'(dropped[link]);
    end
  end

  assign total = 3'(address.half) + stored;

  // COMPACTION
  // Slot 0 is the held hit when the word is half full, then the hits that fit, in link order.
  // An error only cuts the tail of this order, so the slots are built without waiting for the
  // order checks, and the stored count alone decides which words are written.
  logic [3:0][31:0] slot;
  logic [31:0]      held_next;

  always_comb begin
    logic [2:0] position;
    slot = '0;
    if (address.half) begin
      slot[0] = held;
    end
    position = 3'(address.half);
    for (int link = 0; link < LINKS; link++) begin
      for (int index = 0; index < 4; index++) begin
        if (fits[link] && position == 3'(index)) begin
          slot[index] = slot[index] | link_word[link];
        end
      end
      position = position + 3'(fits[link]);
    end
  end

  // The last stored hit is held when the total is odd: slot 0, slot 2, or link 3 after a held hit
  // and four stored hits.
  always_comb begin
    if (total[2]) begin
      held_next = link_word[3];
    end else if (total[1]) begin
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

  assign word_a_full = total >= 3'd2;
  assign word_a_half = close & address.half & ~held_stored;
  assign word_a_valid = word_a_full | word_a_half;
  assign word_b_valid = total >= 3'd4;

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
      if (total[2:1] == 2'd1) begin
        address_next = word_one;
      end
      if (total[2:1] == 2'd2) begin
        address_next = word_two;
      end
      address_next.half = total[0];
    end
  end

  // STATE UPDATE
  // After a damaged frame the writer resumes at the end of the last closed group, so the
  // stored frames stay contiguous in the ring and the new table starts where the last entry ended.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      synced <= 1'b0;
      frame <= '0;
      open_group <= '0;
      table_index <= 2'd2;           // the first frame after reset takes table 0
      link_ended <= '0;
      link_at_boundary <= '0;
      boundary_frame <= '0;
      address <= '0;
      last_end <= '0;
      held_stored <= 1'b0;
      held_lost <= 1'b0;
      group_count <= '0;
      room <= '0;
      frame_truncated <= 1'b0;
    end else begin
      if (resume) begin
        writing <= 1'b1;
        synced <= 1'b1;
      end else if (error) begin
        writing <= 1'b0;
      end

      if (frame_start) begin
        frame <= next_frame;
        table_index <= next_table;
        open_group <= '0;
        link_ended <= '0;
      end else if (close) begin
        open_group <= open_group + 8'd1;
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
        boundary_frame <= marker_frame[0];
      end

      address <= address_next;

      if (close) begin
        last_end <= address;
      end

      if (resume) begin
        held_stored <= 1'b1;
        held_lost <= last_end.half;
      end else if (close && address.half) begin
        held_stored <= 1'b1;
      end else if (stored != 3'd0) begin
        held_stored <= 1'b0;
        held_lost <= 1'b0;
      end

      if (close || resume) begin
        group_count <= '0;
      end else if (advance) begin
        group_count <= group_count + 13'(stored);
      end

      if (frame_start) begin
        room <= 13'(FRAME_HITS);
        frame_truncated <= 1'b0;
      end else begin
        room <= room - 13'(stored);
        frame_truncated <= frame_truncated | (|dropped);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stored != 3'd0) begin
      held <= held_next;
    end
  end

  // W1 REGISTERS
  // Word a goes to the lane of its bank's parity, word b to the other.
  logic          even_valid_w1;
  logic          odd_valid_w1;
  lane_word_t    even_word_w1;
  lane_word_t    odd_word_w1;
  update_flags_t flags_w1;
  update_data_t  data_w1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_valid_w1 <= 1'b0;
      odd_valid_w1 <= 1'b0;
      flags_w1 <= '0;
      count_hits_written <= '0;
      count_hits_truncated <= '0;
      count_frame_written <= 1'b0;
      count_frame_damaged <= 1'b0;
    end else begin
      even_valid_w1 <= address.bank[0] ? word_b_valid : word_a_valid;
      odd_valid_w1 <= address.bank[0] ? word_a_valid : word_b_valid;
      flags_w1.close <= close;
      flags_w1.open <= frame_start;
      flags_w1.damage <= error;
      flags_w1.truncate <= (|dropped) & ~frame_truncated;
      count_hits_written <= stored;
      count_hits_truncated <= dropped_count;
      count_frame_written <= frame_end;
      count_frame_damaged <= error;
    end
  end

  always_ff @(posedge clk) begin
    even_word_w1 <= address.bank[0] ? word_b : word_a;
    odd_word_w1 <= address.bank[0] ? word_a : word_b;
    data_w1.table_index <= table_index;
    data_w1.frame <= frame;
    data_w1.group <= open_group;
    data_w1.entry.end_address <= address;
    data_w1.entry.count <= group_count;
    data_w1.entry.truncated <= frame_truncated;
    data_w1.entry.spare <= '0;
    data_w1.open_index <= next_table;
    data_w1.open_frame <= next_frame;
  end

  assign write_next.even_valid = even_valid_w1;
  assign write_next.even_bank = even_word_w1.bank;
  assign write_next.odd_valid = odd_valid_w1;
  assign write_next.odd_bank = odd_word_w1.bank;

  assign write_address = address;
  assign writer_synced = synced;
  assign writer_frame = frame;

  // W2 REGISTERS
  // The lanes are plain copies, so nothing but the slice compare lies on their long wires.
  logic          even_valid_w2;
  logic          odd_valid_w2;
  lane_word_t    even_word_w2;
  lane_word_t    odd_word_w2;
  update_flags_t flags_w2;
  update_data_t  data_w2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_valid_w2 <= 1'b0;
      odd_valid_w2 <= 1'b0;
      flags_w2 <= '0;
    end else begin
      even_valid_w2 <= even_valid_w1;
      odd_valid_w2 <= odd_valid_w1;
      flags_w2 <= flags_w1;
    end
  end

  always_ff @(posedge clk) begin
    even_word_w2 <= even_word_w1;
    odd_word_w2 <= odd_word_w1;
    data_w2 <= data_w1;
  end

  assign write_even = {even_valid_w2, even_word_w2};
  assign write_odd = {odd_valid_w2, odd_word_w2};

  // The open leaves from W2, a cycle ahead of the entry of the previous frame's group 191, so the
  // reused table is invalid before the new frame's first word is written. The pointer tables take
  // the start address in the cycle after the open.
  assign table_open_valid = flags_w2.open;
  assign table_open_index = data_w2.open_index;
  assign table_open_frame = data_w2.open_frame;

  // TABLE PORTS AND ROW POINTER
  // These follow the words of their cycle by one, so every hit before an end address is in the
  // ring when the entry or row pointer shows it.
  logic [1:0] table_index_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write_valid <= 1'b0;
      table_damage_valid <= 1'b0;
      table_truncate_valid <= 1'b0;
      table_index_out <= '0;
      row_pointer <= '0;
    end else begin
      table_write_valid <= flags_w2.close;
      table_damage_valid <= flags_w2.damage;
      table_truncate_valid <= flags_w2.truncate;
      table_index_out <= data_w2.table_index;
      if (flags_w2.close) begin
        row_pointer.valid <= 1'b1;
        row_pointer.frame <= data_w2.frame;
        row_pointer.group <= data_w2.group;
        row_pointer.end_address <= data_w2.entry.end_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    table_write_group <= data_w2.group;
    table_write_entry <= data_w2.entry;
  end

  assign table_write_index = table_index_out;
  assign table_damage_index = table_index_out;
  assign table_truncate_index = table_index_out;

endmodule
