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
  logic        accepted;           // the trigger being received holds current_set
  logic [1:0]  current_set;
  logic        dropped;
  logic [15:0] trigger_number;
  logic [3:0]  trigger_frame;
  logic [7:0]  trigger_group;
  logic [5:0]  trigger_rectangles;
  logic        trigger_valid;
  logic        room;
  logic        insert;

  assign insert = rectangle_beat & accepted & room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_trigger <= 1'b0;
      accepted <= 1'b0;
      current_set <= 2'd0;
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
        dropped <= 1'b0;
      end else if (rectangle_beat && !room) begin
        dropped <= 1'b1;
      end

      if (accept) begin
        current_set <= free_set;
      end

      trigger_valid <= beat_valid & beat_last & (accept | (in_trigger & accepted));
      count_trigger_accepted <= accept;
      count_trigger_refused <= refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (header_beat) begin
      trigger_number <= beat_data[TRG_NUMBER_MSB:TRG_NUMBER_LSB];
      trigger_frame <= beat_data[TRG_FRAME_MSB:TRG_FRAME_LSB];
      trigger_group <= beat_data[TRG_GROUP_MSB:TRG_GROUP_LSB];
      trigger_rectangles <= beat_data[TRG_COUNT_MSB:TRG_COUNT_LSB];
    end
  end

  // The header fields are held until the next header and serve as the trigger record.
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

  // CURRENT SET
  rectangle_t [ROI_COUNT-1:0] current_rectangles;
  logic [ROI_COUNT-1:0]       current_valid;

  always_comb begin
    case (current_set)
      2'd0: begin
        current_rectangles = rectangles[0];
        current_valid = rectangle_valid[0];
      end
      2'd1: begin
        current_rectangles = rectangles[1];
        current_valid = rectangle_valid[1];
      end
      default: begin
        current_rectangles = rectangles[2];
        current_valid = rectangle_valid[2];
      end
    endcase
  end

  assign room = ~current_valid[ROI_COUNT-1];

  // INSERTION BY COMPARE AND SHIFT
  // An entry stays when its first row is not above the new one, so equal rows keep arrival order.
  rectangle_t                 incoming;
  logic [ROI_COUNT-1:0]       stays;
  rectangle_t [ROI_COUNT-1:0] next_rectangles;
  logic [ROI_COUNT-1:0]       next_valid;

  assign incoming = beat_data;

  always_comb begin
    for (int entry = 0; entry < ROI_COUNT; entry++) begin
      stays[entry] = current_valid[entry]
                   & (current_rectangles[entry].first_row <= incoming.first_row);
    end
  end

  always_comb begin
    next_rectangles[0] = stays[0] ? current_rectangles[0] : incoming;
    for (int entry = 1; entry < ROI_COUNT; entry++) begin
      if (stays[entry]) begin
        next_rectangles[entry] = current_rectangles[entry];
      end else if (stays[entry-1]) begin
        next_rectangles[entry] = incoming;
      end else begin
        next_rectangles[entry] = current_rectangles[entry-1];
      end
    end
  end

  assign next_valid = {current_valid[ROI_COUNT-2:0], 1'b1};

  // SET REGISTERS
  // Each set is clocked only when a header claims it or a rectangle goes into it.
  for (genvar set = 0; set < ROI_SETS; set++) begin : g_set
    logic                       set_write;
    logic                       set_clock;
    logic [ROI_COUNT-1:0]       set_valid;
    rectangle_t [ROI_COUNT-1:0] set_rectangles;

    assign set_write = (accept & (free_set == 2'(set))) | (insert & (current_set == 2'(set)));

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (set_write),
      .scan_en   (scan_en),
      .gated_clk (set_clock)
    );

    always_ff @(posedge set_clock or negedge rst_n) begin
      if (!rst_n) begin
        set_valid <= '0;
      end else if (header_beat) begin
        set_valid <= '0;
      end else begin
        set_valid <= next_valid;
      end
    end

    always_ff @(posedge set_clock) begin
      set_rectangles <= next_rectangles;
    end

    assign rectangle_valid[set] = set_valid;
    assign rectangles[set] = set_rectangles;
  end

endmodule
