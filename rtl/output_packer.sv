// Packs kept hits two a beat, completes the trailer and drives the event stream from its buffer.
module output_packer
  import samoa_roi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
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
  logic [31:0] pending_hit;
  logic [13:0] hit_count;
  logic [63:0] trailer_data;
  beat_t       first_beat;
  beat_t       second_beat;
  logic [1:0]  write_count;
  logic        next_pending_valid;
  logic [31:0] next_pending_hit;
  logic        unused_credit;      // a reserved beat that will never be written

  assign trailer_data = {filter_word.data[63:46], hit_count, filter_word.data[31:0]};

  // A trailer with a hit pending writes the flush beat and the trailer in the same cycle.
  assign second_beat.pair = 1'b0;
  assign second_beat.data = trailer_data;

  always_comb begin
    first_beat.pair = 1'b0;
    first_beat.data = trailer_data;
    write_count = 2'd0;
    next_pending_valid = pending_valid;
    next_pending_hit = pending_hit;
    unused_credit = 1'b0;

    if (header_word) begin
      first_beat.data = filter_word.data;
      write_count = 2'd1;
    end else if (trailer_word) begin
      next_pending_valid = 1'b0;
      if (pending_valid) begin
        first_beat.data = {32'd0, pending_hit};
        write_count = 2'd2;
      end else begin
        write_count = 2'd1;
        unused_credit = 1'b1;
      end
    end else if (data_word) begin
      if (pending_valid) begin
        if (filter_keep != 2'b00) begin
          first_beat.pair = 1'b1;
          first_beat.data = {first_hit, pending_hit};
          write_count = 2'd1;
          next_pending_valid = &filter_keep;
          next_pending_hit = high_hit;
        end else begin
          unused_credit = 1'b1;
        end
      end else begin
        if (&filter_keep) begin
          first_beat.pair = 1'b1;
          first_beat.data = {high_hit, low_hit};
          write_count = 2'd1;
        end else begin
          next_pending_valid = |filter_keep;
          next_pending_hit = first_hit;
          unused_credit = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      assert (!data_word || (filter_keep & ~filter_word.halves) == 2'b00);
      pending_valid <= next_pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_hit <= next_pending_hit;
    if (header_word) begin
      hit_count <= '0;
    end else if (data_word) begin
      hit_count <= hit_count + 14'(filter_keep[0]) + 14'(filter_keep[1]);
    end
  end

  // The set is free from the next cycle, once the trailer is in the buffer.
  assign set_release_valid = trailer_word;
  assign set_release_index = filter_word.set;

  // OUTPUT BUFFER
  // The head register holds the oldest beat and the queue the rest. Every beat is also written
  // into the queue, and the head skips it when it takes the beat directly, to keep evt_ready off
  // the write side.
  localparam int QUEUE_BEATS = BUFFER_BEATS - 1;

  beat_t       queue [QUEUE_BEATS];
  logic [3:0]  write_pointer;
  logic [3:0]  second_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  queue_count;        // beats in the queue behind the head
  logic        head_pair;
  logic        head_load;
  logic        head_fill;
  logic        pop;
  beat_t       head_source;

  function automatic logic [3:0] step(input logic [3:0] pointer);
    return (pointer == 4'(QUEUE_BEATS - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  assign second_pointer = step(write_pointer);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_BEATS; entry++) begin
      if (write_count != 2'd0 && write_pointer == 4'(entry)) begin
        queue[entry] <= first_beat;
      end else if (write_count == 2'd2 && second_pointer == 4'(entry)) begin
        queue[entry] <= second_beat;
      end
    end
  end

  // HEAD REGISTER
  // evt_ready reaches only the head load, the read side of the queue and the pulse registers.
  assign pop = evt_valid & evt_ready;
  assign head_load = ~evt_valid | evt_ready;
  assign head_fill = (queue_count != 4'd0) | (write_count != 2'd0);
  assign head_source = (queue_count != 4'd0) ? queue[read_pointer] : first_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      queue_count <= 4'd0;
      evt_valid <= 1'b0;
      evt_last <= 1'b0;
    end else begin
      // The gather's credits guarantee room for every beat written.
      assert (5'(queue_count) + 5'(write_count) <= 5'(QUEUE_BEATS));

      case (write_count)
        2'd1: write_pointer <= second_pointer;
        2'd2: write_pointer <= step(second_pointer);
        default: write_pointer <= write_pointer;
      endcase

      if (head_load && head_fill) begin
        read_pointer <= step(read_pointer);
        queue_count <= queue_count + 4'(write_count) - 4'd1;
      end else begin
        queue_count <= queue_count + 4'(write_count);
      end

      if (head_load) begin
        evt_valid <= head_fill;
        evt_last <= head_fill & (head_source.data[63:62] == BEAT_TRAILER);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      evt_data <= head_source.data;
      head_pair <= head_source.pair;
    end
  end

  // CREDITS AND COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 2'd0;
      count_event_sent <= 1'b0;
      count_event_flagged <= 1'b0;
      count_hits_sent <= 2'd0;
    end else begin
      credit_return <= 2'(pop) + 2'(unused_credit);
      count_event_sent <= pop & evt_last;
      count_event_flagged <= pop & evt_last & (|evt_data[FLAGS-1:0]);
      if (pop && !evt_data[63]) begin
        count_hits_sent <= head_pair ? 2'd2 : 2'd1;
      end else begin
        count_hits_sent <= 2'd0;
      end
    end
  end

endmodule
