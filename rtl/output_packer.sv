// Packs kept hits two a beat, completes the trailer and drives the event stream from its buffer.
module output_packer
  import samoa_roi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  event_word_t filter_word,
  input  logic [1:0]  filter_keep,
  output logic [1:0]  credit_return,
  output logic        set_release_valid,
  output logic [1:0]  set_release_index,
  output logic        evt_valid,
  output logic        evt_last,
  output logic [63:0] evt_data,
  input  logic        evt_ready,
  output logic        count_event_sent,
  output logic        count_event_flagged,
  output logic [1:0]  count_hits_sent
);

  typedef struct packed {
    logic        pair;             // data beat holding two hits
    logic [63:0] data;
  } beat_t;

  // WORD DECODE
  logic        header_word;
  logic        trailer_word;
  logic        data_word;
  logic [31:0] low_hit;
  logic [31:0] high_hit;
  logic [31:0] first_hit;

  assign header_word = filter_word.valid & (filter_word.kind == WORD_HEADER);
  assign trailer_word = filter_word.valid & (filter_word.kind == WORD_TRAILER);
  assign data_word = filter_word.valid & (filter_word.kind == WORD_DATA);
  assign low_hit = filter_word.data[31:0];
  assign high_hit = filter_word.data[63:32];
  assign first_hit = filter_keep[0] ? low_hit : high_hit;

  // PACKING
  logic        pending_valid;      // one kept hit waiting for its partner
  logic        pending_none;       // inverted copy of pending_valid for the low half
  logic [31:0] pending_hit;
  logic        pending_load;       // pending_hit takes a hit of this word
  logic        pending_clock;
  logic [13:0] hit_count;
  logic [63:0] trailer_data;
  logic        trailer_kind;
  logic [31:0] beat_high;
  beat_t       first_beat;
  beat_t       second_beat;
  logic [1:0]  write_count;
  logic        next_pending_valid;
  logic [31:0] next_pending_hit;
  logic        unused_credit;      // a reserved beat that will never be written

  assign trailer_data = {filter_word.data[63:46], hit_count, filter_word.data[31:0]};
  assign trailer_kind = filter_word.kind == WORD_TRAILER;
  assign pending_load = data_word & (pending_valid ? (filter_keep != 2'b00) : ~&filter_keep);
  assign next_pending_hit = pending_valid ? high_hit : first_hit;

  // The first beat is built from registers alone, with no keep bit in its selects but the one
  // that picks the hit to pair with a pending one. A pending hit always goes low, and what is
  // built when no beat is written does not matter. The low half is selected by an inverted copy
  // of pending_valid, so that neither register drives all 64 bits. Synthesis keeps a register
  // and its inverse apart.
  always_comb begin
    if (pending_valid) begin
      beat_high = trailer_kind ? 32'd0 : first_hit;
    end else begin
      beat_high = trailer_kind ? trailer_data[63:32] : high_hit;
    end
  end

  assign first_beat.pair = filter_word.kind == WORD_DATA;
  assign first_beat.data = {beat_high, pending_none ? low_hit : pending_hit};

  // A trailer with a hit pending writes the flush beat and the trailer in the same cycle.
  assign second_beat.pair = 1'b0;
  assign second_beat.data = trailer_data;

  always_comb begin
    write_count = 2'd0;
    next_pending_valid = pending_valid;
    unused_credit = 1'b0;

    if (header_word) begin
      write_count = 2'd1;
    end else if (trailer_word) begin
      next_pending_valid = 1'b0;
      if (pending_valid) begin
        write_count = 2'd2;
      end else begin
        write_count = 2'd1;
        unused_credit = 1'b1;
      end
    end else if (data_word) begin
      if (pending_valid) begin
        if (filter_keep != 2'b00) begin
          write_count = 2'd1;
          next_pending_valid = &filter_keep;
        end else begin
          unused_credit = 1'b1;
        end
      end else begin
        if (&filter_keep) begin
          write_count = 2'd1;
        end else begin
          next_pending_valid = |filter_keep;
          unused_credit = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_none <= 1'b1;
    end else begin
      assert (!data_word || (filter_keep & ~filter_word.halves) == 2'b00);
      assert (!header_word || !pending_valid);
      pending_valid <= next_pending_valid;
      pending_none <= ~next_pending_valid;
    end
  end

  clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (pending_load),
    .scan_en   (scan_en),
    .gated_clk (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_hit <= next_pending_hit;
  end

  always_ff @(posedge clk) begin
    if (header_word) begin
      hit_count <= '0;
    end else if (data_word) begin
      hit_count <= hit_count + 14'(filter_keep[0]) + 14'(filter_keep[1]);
    end
  end

  // The set is free from the next cycle, once the trailer is in the buffer.
  assign set_release_valid = trailer_word;
  assign set_release_index = filter_word.set;

  // PACK REGISTERS
  // The beats of a cycle are held here for one cycle and then written into the queue, so the
  // packing logic drives only these registers and the head. The second register takes only the
  // trailer behind a flush beat, and in every other cycle it keeps a beat that nothing reads.
  beat_t      pack_first;
  beat_t      pack_second;
  logic [1:0] pack_count;          // beats packed in the cycle before
  logic [1:0] pack_waiting;        // packed beats not in the head
  logic       second_clock;

  clock_gate u_second_gate (
    .clk       (clk),
    .enable    (write_count[1]),
    .scan_en   (scan_en),
    .gated_clk (second_clock)
  );

  always_ff @(posedge clk) begin
    pack_first <= first_beat;
  end

  always_ff @(posedge second_clock) begin
    pack_second <= second_beat;
  end

  // QUEUE
  // Every beat gets a place in the queue in packing order, also one that went straight to the
  // head, and the read place skips it. The queue has one place more than the credits can fill,
  // so the place after its last beat is always free and takes the first packed beat in every
  // cycle, whether or not there is one. Its write select is then a one-hot register.
  localparam int QUEUE_BEATS = BUFFER_BEATS;
  localparam int QUARTERS = 4;                    // 16-bit parts of a beat, each with its own selects

  beat_t [QUEUE_BEATS-1:0]                  queue;
  logic [QUEUE_BEATS-1:0]                   write_slot;
  logic [QUEUE_BEATS-1:0]                   second_slot;
  logic [2*QUARTERS-1:0][QUEUE_BEATS-1:0]   write_copy;
  logic [QUARTERS-1:0][QUEUE_BEATS-1:0]     first_select;     // write_slot, a copy for each quarter
  logic [QUARTERS-1:0][QUEUE_BEATS-1:0]     second_select;    // second_slot, a copy for each quarter
  logic [QUARTERS-1:0][QUEUE_BEATS-1:0]     read_copy;
  logic [QUARTERS-1:0][QUEUE_BEATS-1:0]     read_select;
  logic [3:0]                               queue_count;      // beats in the queue not in the head
  beat_t                                    queue_head;

  function automatic logic [QUEUE_BEATS-1:0] places_ahead(logic [QUEUE_BEATS-1:0] places, int count);
    return (places << count) | (places >> (QUEUE_BEATS - count));
  endfunction

  // The data bits of one place that its quarter selects pick
  function automatic logic [63:0] quarter_mask(logic [QUARTERS*QUEUE_BEATS-1:0] selects, int entry);
    logic [63:0] mask;
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      mask[16*quarter +: 16] = {16{selects[QUEUE_BEATS*quarter + entry]}};
    end
    return mask;
  endfunction

  assign second_slot = places_ahead(write_slot, 1);

  // The places of both packed beats and the read place are kept in one copy for each quarter of
  // the beat, so that a copy drives the gates of 16 or 17 bits. Synthesis merges registers that
  // hold the same value, so each copy runs a different number of places behind: write copy k by
  // k + 1, read copy q by q. The first select of quarter q is write copy q, and its second
  // select write copy q + 4.
  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_quarter
    assign first_select[quarter] = places_ahead(write_copy[quarter], quarter + 1);
    assign second_select[quarter] = places_ahead(write_copy[quarter+QUARTERS], quarter + QUARTERS + 2);
    assign read_select[quarter] = places_ahead(read_copy[quarter], quarter);
  end

  // Each place is clocked only in the cycles in which it takes a beat. Its first and second
  // selects are never both high, so an AND-OR takes the beat with each select used once a bit.
  for (genvar entry = 0; entry < QUEUE_BEATS; entry++) begin : g_entry
    logic  entry_clock;
    beat_t stored;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_slot[entry] | (pack_count[1] & second_slot[entry])),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored.pair <= (pack_first.pair & first_select[QUARTERS-1][entry])
                   | (pack_second.pair & second_select[QUARTERS-1][entry]);
      stored.data <= (pack_first.data & quarter_mask(first_select, entry))
                   | (pack_second.data & quarter_mask(second_select, entry));
    end

    assign queue[entry] = stored;
  end

  always_comb begin
    beat_t entry_beat;
    queue_head = '0;
    for (int entry = 0; entry < QUEUE_BEATS; entry++) begin
      entry_beat = queue[entry];
      queue_head.pair = queue_head.pair | (read_select[QUARTERS-1][entry] & entry_beat.pair);
      queue_head.data = queue_head.data | (quarter_mask(read_select, entry) & entry_beat.data);
    end
  end

  // HEAD REGISTERS
  // The front head register drives evt_data. A free head register takes the oldest beat not
  // yet in the head in every cycle, and counts it only if there is one, so its load depends on
  // flip-flops alone. It is refilled only if it was free at the start of the cycle, which keeps
  // evt_ready on the pop: the front select, the head count and the pulse registers. Where the
  // next beat comes from is decided a cycle ahead, for the same reason.
  beat_t [1:0] head_beat;
  logic [1:0] head_last;           // head register holds a trailer
  logic       head_front;          // head register that drives evt_data
  logic [1:0] head_count;
  logic       head_room;
  logic       head_slot;           // head register that takes the next beat
  logic       head_take;
  logic       from_queue;          // the next beat is in the queue
  logic       from_first;          // the next beat is in the first pack register
  logic       from_second;         // the next beat is in the second pack register
  logic       head_new;            // the next beat is packed in this cycle
  beat_t      fill_beat;
  logic       fill_last;
  logic       next_valid;
  logic       next_front;
  logic       next_last;
  logic [3:0] next_queue_count;
  logic [1:0] next_pack_waiting;
  logic       pop;

  assign head_room = head_count != 2'd2;
  assign head_slot = head_front ^ head_count[0];
  assign head_take = head_room & (~head_new | (write_count != 2'd0));
  assign pop = evt_valid & evt_ready;

  // The sources are selected by one-hot registers, each with no logic before its fanout.
  always_comb begin
    fill_beat = '0;
    if (from_queue) begin
      fill_beat = fill_beat | queue_head;
    end
    if (from_first) begin
      fill_beat = fill_beat | pack_first;
    end
    if (from_second) begin
      fill_beat = fill_beat | pack_second;
    end
    if (head_new) begin
      fill_beat = fill_beat | first_beat;
    end
  end

  assign fill_last = fill_beat.data[63:62] == BEAT_TRAILER;

  for (genvar place = 0; place < 2; place++) begin : g_head
    logic  head_clock;
    beat_t held;

    clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_room & (head_slot == 1'(place))),
      .scan_en   (scan_en),
      .gated_clk (head_clock)
    );

    always_ff @(posedge head_clock) begin
      held <= fill_beat;
    end

    assign head_beat[place] = held;
  end

  // NEXT FRONT
  // Written so that evt_ready only selects between terms that are ready before it.
  assign next_valid = head_take | head_count[1] | (head_count[0] & ~evt_ready);
  assign next_front = head_front ^ pop;

  always_comb begin
    if (head_room && head_slot == next_front) begin
      next_last = fill_last;
    end else begin
      next_last = next_front ? head_last[1] : head_last[0];
    end
  end

  assign next_queue_count = queue_count + 4'(pack_waiting) - 4'(head_take & ~head_new);
  assign next_pack_waiting = write_count - 2'(head_take & head_new);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_count <= 2'd0;
      pack_waiting <= 2'd0;
      write_slot <= QUEUE_BEATS'(1);
      for (int copy = 0; copy < 2 * QUARTERS; copy++) begin
        write_copy[copy] <= places_ahead(QUEUE_BEATS'(1), QUEUE_BEATS - copy - 1);
      end
      for (int quarter = 0; quarter < QUARTERS; quarter++) begin
        read_copy[quarter] <= places_ahead(QUEUE_BEATS'(1), (QUEUE_BEATS - quarter) % QUEUE_BEATS);
      end
      queue_count <= 4'd0;
      from_queue <= 1'b0;
      from_first <= 1'b0;
      from_second <= 1'b0;
      head_new <= 1'b1;
      head_last <= 2'b00;
      head_front <= 1'b0;
      head_count <= 2'd0;
      evt_valid <= 1'b0;
      evt_last <= 1'b0;
    end else begin
      // The gather's credits guarantee a free place for every beat.
      assert (5'(queue_count) + 5'(pack_waiting) <= 5'(QUEUE_BEATS - 1));
      assert (!pack_count[1] || queue_count <= 4'(QUEUE_BEATS - 2));
      assert (evt_valid == (head_count != 2'd0));
      assert (3'(from_queue) + 3'(from_first) + 3'(from_second) + 3'(head_new) == 3'd1);
      for (int quarter = 0; quarter < QUARTERS; quarter++) begin
        assert (first_select[quarter] == write_slot);
        assert (second_select[quarter] == second_slot);
        assert (read_select[quarter] == read_select[0]);
      end

      pack_count <= write_count;
      pack_waiting <= next_pack_waiting;

      if (pack_count != 2'd0) begin
        write_slot <= places_ahead(write_slot, int'(pack_count));
        for (int copy = 0; copy < 2 * QUARTERS; copy++) begin
          write_copy[copy] <= places_ahead(write_copy[copy], int'(pack_count));
        end
      end

      if (head_take) begin
        for (int quarter = 0; quarter < QUARTERS; quarter++) begin
          read_copy[quarter] <= places_ahead(read_copy[quarter], 1);
        end
      end
      queue_count <= next_queue_count;
      from_queue <= next_queue_count != 4'd0;
      from_first <= (next_queue_count == 4'd0) & (next_pack_waiting != 2'd0) & ~(head_take & head_new);
      from_second <= (next_queue_count == 4'd0) & (next_pack_waiting != 2'd0) & (head_take & head_new);
      head_new <= (next_queue_count == 4'd0) & (next_pack_waiting == 2'd0);

      if (head_room) begin
        head_last[head_slot] <= fill_last;
      end
      head_front <= next_front;
      head_count <= head_count + 2'(head_take) - 2'(pop);
      evt_valid <= next_valid;
      evt_last <= next_valid & next_last;
    end
  end

  // EVENT STREAM
  beat_t front_beat;

  assign front_beat = head_front ? head_beat[1] : head_beat[0];
  assign evt_data = front_beat.data;

  // CREDITS AND COUNTERS
  // What the front beat counts is decoded from the head registers, so evt_ready only gates it.
  logic [1:0] front_hits;
  logic       front_flagged;

  assign front_hits[1] = evt_valid & ~front_beat.data[63] & front_beat.pair;
  assign front_hits[0] = evt_valid & ~front_beat.data[63] & ~front_beat.pair;
  assign front_flagged = evt_last & (|front_beat.data[FLAGS-1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 2'd0;
      count_event_sent <= 1'b0;
      count_event_flagged <= 1'b0;
      count_hits_sent <= 2'd0;
    end else begin
      credit_return <= 2'(pop) + 2'(unused_credit);
      count_event_sent <= evt_ready & evt_last;
      count_event_flagged <= evt_ready & front_flagged;
      count_hits_sent <= {2{evt_ready}} & front_hits;
    end
  end

endmodule
