// Proof harnesses for the filter's set register: the gather's word order, and the filter against its load-inverted copy.
module held_set_order
  import samoa_roi_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  trigger_t                  trigger,
  input  row_pointer_t              row_pointer,
  input  bank_pair_t                write_next,
  input  hit_address_t              write_address,
  input  logic                      writer_synced,
  input  logic [3:0]                writer_frame,
  input  logic                      writer_open,
  input  logic                      pointer_update,
  input  table_state_t [TABLES-1:0] table_state,
  input  logic                      table_read_grant,
  input  logic                      table_return_valid,
  input  table_entry_t              table_return_entry,
  input  logic [63:0]               return_bus,
  input  logic [1:0]                credit_return
);

  logic          table_read_valid;
  logic [1:0]    table_read_index;
  logic [7:0]    table_read_group;
  read_request_t read_request;
  event_word_t   gather_word;

  logic          scan_en;
  logic          count_gather_conflict;
  logic          trigger_queued;

  assign scan_en = 1'b0;

  stitch_gather u_stitch_gather (.*);

  // RESET AT THE START
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    else assume (rst_n);
  end

  // WORD ORDER
  logic ordered;

  held_set_monitor u_monitor (.clk, .rst_n, .word(gather_word), .ordered);

  always_comb begin
    if (started) assert (ordered);
  end

endmodule

// Tracks the last header and whether an idle cycle has followed it.
module held_set_monitor
  import samoa_roi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  event_word_t word,
  output logic        ordered
);

  logic       header_seen;
  logic       idle_since_header;
  logic [1:0] header_set;
  logic [1:0] last_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_seen <= 1'b0;
      idle_since_header <= 1'b0;
      header_set <= 2'd0;
      last_set <= 2'd0;
    end else begin
      last_set <= word.set;
      if (word.valid && word.kind == WORD_HEADER) begin
        header_seen <= 1'b1;
        idle_since_header <= 1'b0;
        header_set <= word.set;
      end else if (!word.valid) begin
        idle_since_header <= header_seen;
      end
    end
  end

  // An idle word carries no hits and keeps the set, every other word of an event carries its
  // header's set, and a data word comes only after an idle cycle that followed its header.
  always_comb begin
    ordered = 1'b1;
    if (!word.valid && (word.set != last_set || word.halves != 2'b00)) ordered = 1'b0;
    if (word.valid && word.kind != WORD_HEADER && (!header_seen || word.set != header_set)) ordered = 1'b0;
    if (word.valid && word.kind == WORD_DATA && !idle_since_header) ordered = 1'b0;
  end

endmodule

module held_set_filter
  import samoa_roi_pkg::*;
#(
  parameter int ROI_COUNT = 18
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  event_word_t                              gather_word,
  input  rectangle_t [ROI_SETS-1:0][ROI_COUNT-1:0] rectangles,
  input  logic [ROI_SETS-1:0][ROI_COUNT-1:0]       rectangle_valid
);

  event_word_t design_word;
  event_word_t mutant_word;
  logic [1:0]  design_keep;
  logic [1:0]  mutant_keep;

  roi_filter #(.ROI_COUNT(ROI_COUNT)) u_design (.clk, .rst_n, .scan_en(1'b0), .gather_word, .rectangles, .rectangle_valid,
                                                 .filter_word(design_word), .filter_keep(design_keep));
  roi_filter_mutant #(.ROI_COUNT(ROI_COUNT)) u_mutant (.clk, .rst_n, .scan_en(1'b0), .gather_word, .rectangles, .rectangle_valid,
                                                        .filter_word(mutant_word), .filter_keep(mutant_keep));

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    else assume (rst_n);
  end

  // The gather's word order, proved on its own
  logic ordered;

  held_set_monitor u_monitor (.clk, .rst_n, .word(gather_word), .ordered);

  always_comb begin
    if (started) begin
      assume (ordered);
      claim_word: assert (design_word == mutant_word);
      claim_keep: assert (design_keep == mutant_keep);
    end
  end

  // LEMMAS
  // The copies differ in the set register only. The filter's set follows the last valid word,
  // which after a header carries the header's set, and the copy's set follows the last idle word,
  // which carries it too once an idle cycle has followed the header. Data words come only then,
  // so both copies load the same rectangles and the claim is inductive.
  logic [ROI_SETS-1:0] header_onehot;

  always_comb begin
    for (int set = 0; set < ROI_SETS; set++) header_onehot[set] = u_monitor.header_set == 2'(set);
  end

  always_comb begin
    lemma_stage_a: assert ({u_design.stage_a_valid, u_design.stage_a_kind, u_design.stage_a_set,
                            u_design.stage_a_halves, u_design.stage_a_data}
                           == {u_mutant.stage_a_valid, u_mutant.stage_a_kind, u_mutant.stage_a_set,
                               u_mutant.stage_a_halves, u_mutant.stage_a_data});
    lemma_rectangles: assert (u_design.stage_a_rectangles == u_mutant.stage_a_rectangles
                              && u_design.stage_a_rectangle_valid == u_mutant.stage_a_rectangle_valid);
    lemma_hits: assert (u_design.hit_row == u_mutant.hit_row && u_design.hit_column == u_mutant.hit_column);
    lemma_stage_b: assert ({u_design.stage_b_valid, u_design.stage_b_kind, u_design.stage_b_set,
                            u_design.stage_b_halves, u_design.stage_b_data, u_design.filter_keep}
                           == {u_mutant.stage_b_valid, u_mutant.stage_b_kind, u_mutant.stage_b_set,
                               u_mutant.stage_b_halves, u_mutant.stage_b_data, u_mutant.filter_keep});
    lemma_design_set: assert (u_design.held_set == header_onehot);
    lemma_copy_set: assert (!u_monitor.idle_since_header || u_mutant.held_set == header_onehot);
    lemma_last_set: assert (!u_monitor.header_seen || u_monitor.last_set == u_monitor.header_set);
  end

  // The gate latches start free and agree from the first low clock phase on.
  for (genvar group = 0; group < (ROI_COUNT + 2) / 3; group++) begin : g_gate
    always_comb begin
      if (started) begin
        lemma_gates: assert (u_design.g_group[group].rectangles_clock == u_mutant.g_group[group].rectangles_clock
                             && u_design.g_group[group].hit_clock == u_mutant.g_group[group].hit_clock);
      end
    end
  end

endmodule
