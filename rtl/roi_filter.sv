// Tests both hits of each event word against the rectangles of the word's own set.
module roi_filter
  import samoa_roi_pkg::*;
#(
  parameter int ROI_COUNT = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  event_word_t gather_word,
  input  rectangle_t [ROI_SETS-1:0][ROI_COUNT-1:0] rectangles,
  input  logic [ROI_SETS-1:0][ROI_COUNT-1:0]       rectangle_valid,
  output event_word_t filter_word,
  output logic [1:0]  filter_keep
);

  // SET OF THE WORD
  rectangle_t [ROI_COUNT-1:0] set_rectangles;
  logic [ROI_COUNT-1:0]       set_valid;

  always_comb begin
    case (gather_word.set)
      2'd0: begin
        set_rectangles = rectangles[0];
        set_valid = rectangle_valid[0];
      end
      2'd1: begin
        set_rectangles = rectangles[1];
        set_valid = rectangle_valid[1];
      end
      default: begin
        set_rectangles = rectangles[2];
        set_valid = rectangle_valid[2];
      end
    endcase
  end

  // STAGE A: ROW AND COLUMN COMPARES
  logic [1:0][9:0]           hit_row;
  logic [1:0][7:0]           hit_column;
  logic [1:0][ROI_COUNT-1:0] contained;
  logic [1:0][ROI_COUNT-1:0] stage_a_contained;
  logic                      stage_a_valid;
  logic [1:0]                stage_a_kind;
  logic [1:0]                stage_a_set;
  logic [1:0]                stage_a_halves;
  logic [63:0]               stage_a_data;

  for (genvar hit = 0; hit < 2; hit++) begin : g_hit
    assign hit_row[hit] = gather_word.data[32*hit+HIT_ROW_MSB:32*hit+HIT_ROW_LSB];
    assign hit_column[hit] = gather_word.data[32*hit+HIT_COLUMN_MSB:32*hit+HIT_COLUMN_LSB];

    for (genvar entry = 0; entry < ROI_COUNT; entry++) begin : g_entry
      assign contained[hit][entry] = set_valid[entry]
                                   & (hit_row[hit] >= set_rectangles[entry].first_row)
                                   & (hit_row[hit] <= set_rectangles[entry].last_row)
                                   & (hit_column[hit] >= set_rectangles[entry].first_column)
                                   & (hit_column[hit] <= set_rectangles[entry].last_column);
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
    stage_a_contained <= contained;
  end

  // STAGE B: KEEP BITS
  logic        data_word;
  logic [1:0]  hit_contained;
  logic        stage_b_valid;
  logic [1:0]  stage_b_kind;
  logic [1:0]  stage_b_set;
  logic [1:0]  stage_b_halves;
  logic [63:0] stage_b_data;

  assign data_word = stage_a_kind == WORD_DATA;

  always_comb begin
    for (int hit = 0; hit < 2; hit++) begin
      hit_contained[hit] = |stage_a_contained[hit];
    end
  end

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
