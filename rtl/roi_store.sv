// Rectangle sets of the accepted triggers, each kept sorted by first row.
module roi_store
  import samoa_roi_pkg::*;
#(
  parameter int ROI_COUNT = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        trigger_enable,
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic [35:0] beat_data,
  input  logic        set_release_valid,
  input  logic [1:0]  set_release_index,
  output trigger_t    trigger,
  output rectangle_t [ROI_SETS-1:0][ROI_COUNT-1:0] rectangles,
  output logic [ROI_SETS-1:0][ROI_COUNT-1:0]       rectangle_valid,
  output logic [ROI_SETS-1:0] sets_busy,
  output logic        count_trigger_accepted,
  output logic        count_trigger_refused
);

  // The count of kept rectangles is as wide as the header's rectangle count.
  localparam int KEPT_BITS = TRG_COUNT_MSB - TRG_COUNT_LSB + 1;

  // BEAT DECODE
  logic in_trigger;                // header taken, last beat still to come
  logic header_beat;
  logic rectangle_beat;

  assign header_beat = beat_valid & ~in_trigger;
  assign rectangle_beat = beat_valid & in_trigger;

  // FREE SET
  logic       any_free;
  logic [1:0] free_set;
  logic       accept;
  logic       refuse;

  // A set released in this cycle still reads busy, and a header in the same cycle cannot take it.
  always_comb begin
    any_free = ~&sets_busy;
    free_set = 2'd2;
    if (!sets_busy[1]) begin
      free_set = 2'd1;
    end
    if (!sets_busy[0]) begin
      free_set = 2'd0;
    end
  end

  assign accept = header_beat & trigger_enable & any_free;
  assign refuse = header_beat & ~accept;

  // TRIGGER IN PROGRESS
  logic                 accepted;  // the trigger being received holds current_set
  logic [1:0]           current_set;
  logic [KEPT_BITS-1:0] kept;      // rectangles of this trigger taken so far
  logic                 room;
  logic                 insert;
  logic                 dropped;
  logic [15:0]          trigger_number;
  logic [3:0]           trigger_frame;
  logic [7:0]           trigger_group;
  logic [5:0]           trigger_rectangles;
  logic                 trigger_valid;
  logic                 finish;    // last beat of a trigger that holds a set

  assign room = kept != KEPT_BITS'(ROI_COUNT);
  assign insert = rectangle_beat & accepted & room;
  assign finish = beat_valid & beat_last & (accept | (in_trigger & accepted));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_trigger <= 1'b0;
      accepted <= 1'b0;
      current_set <= 2'd0;
      kept <= '0;
      dropped <= 1'b0;
      trigger_valid <= 1'b0;
      count_trigger_accepted <= 1'b0;
      count_trigger_refused <= 1'b0;
    end else begin
      if (beat_valid) begin
        in_trigger <= ~beat_last;
      end

      if (header_beat) begin
        accepted <= accept;
        kept <= '0;
        dropped <= 1'b0;
      end else if (insert) begin
        kept <= kept + KEPT_BITS'(1);
      end else if (rectangle_beat && !room) begin
        dropped <= 1'b1;
      end

      if (accept) begin
        current_set <= free_set;
      end

      trigger_valid <= finish;
      count_trigger_accepted <= accept;
      count_trigger_refused <= refuse;
    end
  end

  // The fields load with every header and hold to the end of the trigger. The gather takes them
  // in the cycle after the last beat, before the next load.
  logic header_clock;

  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (header_beat),
    .scan_en   (scan_en),
    .gated_clk (header_clock)
  );

  always_ff @(posedge header_clock) begin
    trigger_number <= beat_data[TRG_NUMBER_MSB:TRG_NUMBER_LSB];
    trigger_frame <= beat_data[TRG_FRAME_MSB:TRG_FRAME_LSB];
    trigger_group <= beat_data[TRG_GROUP_MSB:TRG_GROUP_LSB];
    trigger_rectangles <= beat_data[TRG_COUNT_MSB:TRG_COUNT_LSB];
  end

  assign trigger.valid = trigger_valid;
  assign trigger.number = trigger_number;
  assign trigger.frame = trigger_frame;
  assign trigger.group = trigger_group;
  assign trigger.rectangles = trigger_rectangles;
  assign trigger.dropped = dropped;
  assign trigger.set = current_set;

  // SET OWNERSHIP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sets_busy <= '0;
    end else begin
      if (set_release_valid) begin
        assert (sets_busy[set_release_index]);
      end
      for (int set = 0; set < ROI_SETS; set++) begin
        if (accept && free_set == 2'(set)) begin
          sets_busy[set] <= 1'b1;
        end else if (set_release_valid && set_release_index == 2'(set)) begin
          sets_busy[set] <= 1'b0;
        end
      end
    end
  end

  // LOAD ARRAY
  // A trigger's rectangles are sorted here and copied to its set once the last one is in, so
  // the insertion never selects among the sets and no set changes while it is read.
  rectangle_t [ROI_COUNT-1:0] load_rectangles;
  logic [ROI_COUNT-1:0]       load_valid;

  // INSERTION, STEP 1: ARRIVAL
  // The rectangle is registered beside the load array before it is compared, because the beats
  // come from the west end of the strip and leave no room for the compares in the same cycle.
  // The rectangle registers of steps 1 and 2 load only for a rectangle that is inserted. What
  // the array takes from them at a clear is never marked valid.
  rectangle_t arrived_rectangle;
  logic       arrived_insert;
  logic       arrived_first;       // first rectangle of its trigger
  logic       arrived_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived_insert <= 1'b0;
      arrived_first <= 1'b0;
    end else begin
      arrived_insert <= insert;
      arrived_first <= kept == '0;
    end
  end

  clock_gate u_arrived_gate (
    .clk       (clk),
    .enable    (insert),
    .scan_en   (scan_en),
    .gated_clk (arrived_clock)
  );

  always_ff @(posedge arrived_clock) begin
    arrived_rectangle <= beat_data;
  end

  // INSERTION, STEP 2: COMPARE
  // An entry stays when its first row is not above the new one, so equal rows keep arrival order.
  // The array still holds the previous trigger's rectangles when the first one of a trigger is
  // compared, so those count as empty.
  logic [ROI_COUNT-1:0] below;
  logic                 stage_insert;
  rectangle_t           stage_rectangle;
  logic [ROI_COUNT-1:0] stage_below;
  logic                 stage_below_last;
  logic                 stage_clock;

  always_comb begin
    for (int entry = 0; entry < ROI_COUNT; entry++) begin
      below[entry] = load_valid[entry]
                   & ~arrived_first
                   & (load_rectangles[entry].first_row <= arrived_rectangle.first_row);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_insert <= 1'b0;
      stage_below_last <= 1'b0;
    end else begin
      stage_insert <= arrived_insert;
      stage_below_last <= arrived_insert
                        & stage_insert
                        & (stage_rectangle.first_row <= arrived_rectangle.first_row);
    end
  end

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (arrived_insert),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_rectangle <= arrived_rectangle;
    stage_below <= below;
  end

  // INSERTION, STEP 3: SHIFT
  // The compares were made before the previous rectangle was shifted in. The entries that stay
  // form a prefix of the array, so that rectangle, when it lies ahead of the new one, lengthens
  // the prefix by one.
  logic [ROI_COUNT-1:0]       stays;
  rectangle_t [ROI_COUNT-1:0] next_rectangles;
  logic                       load_write;
  logic                       load_clock;

  assign stays = stage_below | ({stage_below[ROI_COUNT-2:0], 1'b1} & {ROI_COUNT{stage_below_last}});

  always_comb begin
    next_rectangles[0] = stays[0] ? load_rectangles[0] : stage_rectangle;
    for (int entry = 1; entry < ROI_COUNT; entry++) begin
      if (stays[entry]) begin
        next_rectangles[entry] = load_rectangles[entry];
      end else if (stays[entry-1]) begin
        next_rectangles[entry] = stage_rectangle;
      end else begin
        next_rectangles[entry] = load_rectangles[entry-1];
      end
    end
  end

  // The array is cleared for a new trigger two cycles after its header, once the previous
  // trigger's last shift and copy are done. The clock gate enables in this unit come straight
  // from flip-flops, because a gate's clock pin sits ahead of the tree and leaves its enable
  // less of the cycle than a flip-flop gets.
  logic [1:0] clear_delay;
  logic       stage_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_delay <= 2'b00;
    end else begin
      clear_delay <= {clear_delay[0], accept};
    end
  end

  assign stage_clear = clear_delay[1];
  assign load_write = stage_insert | stage_clear;

  clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load_write),
    .scan_en   (scan_en),
    .gated_clk (load_clock)
  );

  always_ff @(posedge load_clock or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else if (stage_clear) begin
      load_valid <= '0;
    end else begin
      load_valid <= {load_valid[ROI_COUNT-2:0], 1'b1};
    end
  end

  always_ff @(posedge load_clock) begin
    load_rectangles <= next_rectangles;
  end

  // SET COPY
  // The set is loaded three cycles after the trigger's last beat, once the last shift is done.
  // The gather asks for no hit of the event until several cycles later.
  logic [1:0]          finish_set;
  logic [ROI_SETS-1:0] finish_first;
  logic [ROI_SETS-1:0] finish_second;
  logic [ROI_SETS-1:0] set_copy;

  assign finish_set = accept ? free_set : current_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_first <= '0;
      finish_second <= '0;
      set_copy <= '0;
    end else begin
      for (int set = 0; set < ROI_SETS; set++) begin
        finish_first[set] <= finish & (finish_set == 2'(set));
      end
      finish_second <= finish_first;
      set_copy <= finish_second;
    end
  end

  // SET REGISTERS
  for (genvar set = 0; set < ROI_SETS; set++) begin : g_set
    logic                       set_clock;
    logic [ROI_COUNT-1:0]       set_valid;
    rectangle_t [ROI_COUNT-1:0] set_rectangles;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (set_copy[set]),
      .scan_en   (scan_en),
      .gated_clk (set_clock)
    );

    always_ff @(posedge set_clock or negedge rst_n) begin
      if (!rst_n) begin
        set_valid <= '0;
      end else begin
        set_valid <= load_valid;
      end
    end

    always_ff @(posedge set_clock) begin
      set_rectangles <= load_rectangles;
    end

    assign rectangle_valid[set] = set_valid;
    assign rectangles[set] = set_rectangles;
  end

endmodule
