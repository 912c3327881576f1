// Length of the longest event, from its trigger's last beat at the pins to its trailer's transfer.
module event_timer
  import samoa_roi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        trigger_queued,    // an accepted trigger entered the gather's queue
  input  logic        event_sent,        // a trailer was transferred in the cycle before
  input  logic        write,
  input  logic [15:0] wdata,
  output logic [15:0] longest
);

  // Every accepted trigger takes a place from the cycle it enters the gather's queue until the
  // cycle after its trailer. Events end in trigger order, so the places form a queue. Three
  // triggers can hold rectangle sets, and the output buffer can hold the trailers of at most
  // eight more whose sets are free again, with one more just transferred.
  localparam int PLACES = ROI_SETS + BUFFER_BEATS / 2 + 1;
  localparam int PLACE_BITS = $clog2(PLACES);

  // trigger_queued follows the trigger's last beat at the pins by five cycles, and event_sent
  // the trailer by one, so a place's age is four cycles short of the length.
  localparam logic [16:0] LAG = 17'd4;

  // CYCLE COUNT
  // Each place keeps the count at its start and how often bit 15 of the count has toggled
  // since, up to three. With the difference of the counts this tells an age of 65,536 cycles
  // or more from a shorter one, without a counter for each place.
  // The turn is registered a cycle ahead, so that the count's carry chain does not also drive
  // the turn counters of every place.
  logic [15:0] now;
  logic        turn;                     // bit 15 toggles at the next edge

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
      turn <= 1'b0;
    end else begin
      now <= now + 16'd1;
      turn <= now[14:0] == 15'h7ffe;
    end
  end

  // PLACES
  // A place is clocked only when a trigger takes it or the count turns.
  logic [PLACES-1:0][15:0] start;
  logic [PLACES-1:0][1:0]  turns;
  logic [PLACE_BITS-1:0]   write_place;
  logic [PLACES-1:0]       read_select;   // one-hot, the oldest place
  logic [PLACE_BITS:0]     held;

  for (genvar place = 0; place < PLACES; place++) begin : g_place
    logic        taken;
    logic        place_clock;
    logic [15:0] place_start;
    logic [1:0]  place_turns;

    assign taken = trigger_queued & (write_place == PLACE_BITS'(place));

    clock_gate u_place_gate (
      .clk       (clk),
      .enable    (taken | turn),
      .scan_en   (scan_en),
      .gated_clk (place_clock)
    );

    always_ff @(posedge place_clock or negedge rst_n) begin
      if (!rst_n) begin
        place_start <= '0;
        place_turns <= '0;
      end else if (taken) begin
        place_start <= now;
        place_turns <= {1'b0, turn};
      end else begin
        place_turns <= place_turns + 2'(place_turns != 2'd3);
      end
    end

    assign start[place] = place_start;
    assign turns[place] = place_turns;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_place <= '0;
      read_select <= PLACES'(1);
      held <= '0;
    end else begin
      assert (!trigger_queued || event_sent || held != (PLACE_BITS + 1)'(PLACES));
      assert (!event_sent || held != '0);
      if (trigger_queued) begin
        write_place <= (write_place == PLACE_BITS'(PLACES - 1)) ? '0 : write_place + PLACE_BITS'(1);
      end
      if (event_sent) begin
        read_select <= {read_select[PLACES-2:0], read_select[PLACES-1]};
      end
      held <= held + (PLACE_BITS + 1)'(trigger_queued) - (PLACE_BITS + 1)'(event_sent);
    end
  end

  // OLDEST PLACE
  // The read select is one-hot, so the multiplexer needs no decoder in front of it.
  logic [15:0] oldest_start;
  logic [1:0]  oldest_turns;

  always_comb begin
    oldest_start = '0;
    oldest_turns = '0;
    for (int place = 0; place < PLACES; place++) begin
      oldest_start |= {16{read_select[place]}} & start[place];
      oldest_turns |= {2{read_select[place]}} & turns[place];
    end
  end

  // LENGTH OF THE EVENT THAT ENDS
  // Taken in three stages: the place is read out, the length formed, and the longest
  // updated. Trailers are at least two cycles apart (each event has a header), so a stage is
  // never asked for two events at once. Two turns leave an age between 32,769 and 98,303
  // cycles, and bit 15 of the difference tells which half it is in.
  logic        ending;
  logic [15:0] ending_now;
  logic [15:0] ending_start;
  logic [1:0]  ending_turns;
  logic [15:0] age;
  logic        age_long;
  logic [16:0] length_sum;
  logic        length_valid;
  logic [15:0] length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ending <= 1'b0;
      ending_now <= '0;
      ending_start <= '0;
      ending_turns <= '0;
      length_valid <= 1'b0;
      length <= '0;
    end else begin
      assert (!event_sent || !ending);
      ending <= event_sent;
      ending_now <= now;
      ending_start <= oldest_start;
      ending_turns <= oldest_turns;
      length_valid <= ending;
      length <= (age_long | length_sum[16]) ? 16'hffff : length_sum[15:0];
    end
  end

  assign age = ending_now - ending_start;
  assign age_long = (ending_turns == 2'd3) | ((ending_turns == 2'd2) & ~age[15]);
  assign length_sum = {1'b0, age} + LAG;

  // LONGEST
  // A write in the cycle in which an event's length is taken stores the longer of the two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      longest <= '0;
    end else if (write) begin
      longest <= (length_valid && length > wdata) ? length : wdata;
    end else if (length_valid && length > longest) begin
      longest <= length;
    end
  end

endmodule
