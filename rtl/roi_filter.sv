// Tests both hits of each event word against the rectangles of the word's own set.
module roi_filter
  import samoa_roi_pkg::*;
#(
  parameter int ROI_COUNT = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  event_word_t gather_word,
  input  rectangle_t [ROI_SETS-1:0][ROI_COUNT-1:0] rectangles,
  input  logic [ROI_SETS-1:0][ROI_COUNT-1:0]       rectangle_valid,
  output event_word_t filter_word,
  output logic [1:0]  filter_keep
);

  localparam int GROUP_SIZE = 3;
  localparam int GROUPS = (ROI_COUNT + GROUP_SIZE - 1) / GROUP_SIZE;

  // STAGE A: SET AND HITS OF THE WORD
  // The set is selected and registered on its own, apart from the compares, because its select
  // reaches every bit of the rectangles and leaves no room for the compares in the same cycle.
  // The select is the set of the last word before this one, held in a one-hot register beside
  // the sets. Every event starts with its header word, so for a data word it is the word's own
  // set, and the rectangles of other words are never used.
  logic [ROI_SETS-1:0]        held_set;
  rectangle_t [ROI_COUNT-1:0] set_rectangles;
  logic [ROI_COUNT-1:0]       set_valid;
  rectangle_t [ROI_COUNT-1:0] stage_a_rectangles;
  logic [ROI_COUNT-1:0]       stage_a_rectangle_valid;
  logic                       stage_a_valid;
  logic [1:0]                 stage_a_kind;
  logic [1:0]                 stage_a_set;
  logic [1:0]                 stage_a_halves;
  logic [63:0]                stage_a_data;
  logic                       data_arrives;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_set <= ROI_SETS'(1);
    end else begin
      if (data_arrives) begin
        assert (held_set[gather_word.set]);
      end
      if (gather_word.valid) begin
        for (int set = 0; set < ROI_SETS; set++) begin
          held_set[set] <= gather_word.set == 2'(set);
        end
      end
    end
  end

  always_comb begin
    set_rectangles = '0;
    set_valid = '0;
    for (int set = 0; set < ROI_SETS; set++) begin
      if (held_set[set]) begin
        set_rectangles = set_rectangles | rectangles[set];
        set_valid = set_valid | rectangle_valid[set];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
    end else begin
      stage_a_valid <= gather_word.valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_a_kind <= gather_word.kind;
    stage_a_set <= gather_word.set;
    stage_a_halves <= gather_word.halves;
    stage_a_data <= gather_word.data;
  end

  // STAGE A RECTANGLES
  // The rectangles are taken with the first data word after any other cycle, and kept while data
  // words follow. The held set does not change between the words of an event, and a set is copied
  // only for a trigger that holds it and released only by its trailer, so the compares see
  // exactly what a copy taken in every cycle would give them.
  logic rectangles_load;

  assign rectangles_load = data_arrives & ~(stage_a_valid & (stage_a_kind == WORD_DATA));

  always_ff @(posedge clk) begin
    if (data_arrives && !rectangles_load) begin
      assert (stage_a_rectangles == set_rectangles && stage_a_rectangle_valid == set_valid);
    end
  end

  // HIT COPIES
  // Each group of three rectangles takes its own copy of the hit coordinates, loaded only for a
  // data word while some set has a rectangle in the group. A copy then drives a few compares
  // and can sit beside them, and the compares of unused groups stay still.
  logic [GROUPS-1:0]           group_used;
  logic [GROUPS-1:0][1:0][9:0] hit_row;
  logic [GROUPS-1:0][1:0][7:0] hit_column;

  assign data_arrives = gather_word.valid & (gather_word.kind == WORD_DATA);

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = GROUP_SIZE * group;
    localparam int LAST = (FIRST + GROUP_SIZE > ROI_COUNT) ? ROI_COUNT - 1 : FIRST + GROUP_SIZE - 1;

    logic                      rectangles_clock;
    logic                      hit_clock;
    rectangle_t [LAST-FIRST:0] rectangles_held;
    logic [LAST-FIRST:0]       valid_held;
    logic [1:0][9:0]           row_held;
    logic [1:0][7:0]           column_held;

    assign group_used[group] = rectangle_valid[0][FIRST]
                             | rectangle_valid[1][FIRST]
                             | rectangle_valid[2][FIRST];

    clock_gate u_rectangles_gate (
      .clk       (clk),
      .enable    (rectangles_load),
      .scan_en   (scan_en),
      .gated_clk (rectangles_clock)
    );

    always_ff @(posedge rectangles_clock) begin
      rectangles_held <= set_rectangles[LAST:FIRST];
      valid_held <= set_valid[LAST:FIRST];
    end

    assign stage_a_rectangles[LAST:FIRST] = rectangles_held;
    assign stage_a_rectangle_valid[LAST:FIRST] = valid_held;

    clock_gate u_hit_gate (
      .clk       (clk),
      .enable    (data_arrives & group_used[group]),
      .scan_en   (scan_en),
      .gated_clk (hit_clock)
    );

    always_ff @(posedge hit_clock) begin
      row_held[0] <= gather_word.data[HIT_ROW_MSB:HIT_ROW_LSB];
      row_held[1] <= gather_word.data[32+HIT_ROW_MSB:32+HIT_ROW_LSB];
      column_held[0] <= gather_word.data[HIT_COLUMN_MSB:HIT_COLUMN_LSB];
      column_held[1] <= gather_word.data[32+HIT_COLUMN_MSB:32+HIT_COLUMN_LSB];
    end

    assign hit_row[group] = row_held;
    assign hit_column[group] = column_held;
  end

  // STAGE B: ROW AND COLUMN COMPARES, KEEP BITS
  logic [1:0][ROI_COUNT-1:0] contained;
  logic [1:0][GROUPS-1:0]    group_contained;
  logic [1:0]                hit_contained;
  logic                      data_word;
  logic                      stage_b_valid;
  logic [1:0]                stage_b_kind;
  logic [1:0]                stage_b_set;
  logic [1:0]                stage_b_halves;
  logic [63:0]               stage_b_data;

  for (genvar hit = 0; hit < 2; hit++) begin : g_hit
    for (genvar entry = 0; entry < ROI_COUNT; entry++) begin : g_entry
      localparam int GROUP = entry / GROUP_SIZE;

      assign contained[hit][entry] = stage_a_rectangle_valid[entry]
                                   & (hit_row[GROUP][hit] >= stage_a_rectangles[entry].first_row)
                                   & (hit_row[GROUP][hit] <= stage_a_rectangles[entry].last_row)
                                   & (hit_column[GROUP][hit] >= stage_a_rectangles[entry].first_column)
                                   & (hit_column[GROUP][hit] <= stage_a_rectangles[entry].last_column);
    end

    // The reduction goes by group first, so that neighbouring rectangles are joined before
    // their result crosses the array.
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int FIRST = GROUP_SIZE * group;
      localparam int LAST = (FIRST + GROUP_SIZE > ROI_COUNT) ? ROI_COUNT - 1 : FIRST + GROUP_SIZE - 1;

      assign group_contained[hit][group] = |contained[hit][LAST:FIRST];
    end

    assign hit_contained[hit] = |group_contained[hit];
  end

  assign data_word = stage_a_kind == WORD_DATA;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_b_valid <= 1'b0;
    end else begin
      stage_b_valid <= stage_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_b_kind <= stage_a_kind;
    stage_b_set <= stage_a_set;
    stage_b_halves <= stage_a_halves;
    stage_b_data <= stage_a_data;
    filter_keep <= hit_contained & stage_a_halves & {2{data_word}};
  end

  assign filter_word.valid = stage_b_valid;
  assign filter_word.kind = stage_b_kind;
  assign filter_word.set = stage_b_set;
  assign filter_word.halves = stage_b_halves;
  assign filter_word.data = stage_b_data;

endmodule
