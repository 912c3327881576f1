// Double-frame region-of-interest resolver for one DEPFET sensor module.
module samoa_roi
  import samoa_roi_pkg::*;
#(
  parameter int ROI_COUNT = 18
) (
  // CORE CLOCK AND RESET
  input  logic        clk,
  input  logic        rst_n,

  // HIT LINKS
  input  logic        hit0_valid,
  input  logic [31:0] hit0_data,
  input  logic        hit1_valid,
  input  logic [31:0] hit1_data,
  input  logic        hit2_valid,
  input  logic [31:0] hit2_data,
  input  logic        hit3_valid,
  input  logic [31:0] hit3_data,

  // TRIGGER AND ROI
  input  logic        trg_valid,
  input  logic        trg_last,
  input  logic [35:0] trg_data,

  // EVENT STREAM
  output logic        evt_valid,
  output logic        evt_last,
  output logic [63:0] evt_data,
  input  logic        evt_ready,

  // REGISTER PORT
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic port_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // HIT INPUT (W0)
  logic [LINKS-1:0]       link_hit;
  logic [LINKS-1:0]       link_marker;
  logic [LINKS-1:0][31:0] link_word;

  hit_input u_hit_input (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .hit_valid   ({hit3_valid, hit2_valid, hit1_valid, hit0_valid}),
    .hit_data    ({hit3_data, hit2_data, hit1_data, hit0_data}),
    .link_hit    (link_hit),
    .link_marker (link_marker),
    .link_word   (link_word)
  );

  // FRAME WRITER (W1, W2)
  write_request_t write_even;
  write_request_t write_odd;
  bank_pair_t     write_next;
  row_pointer_t   row_pointer;
  hit_address_t   write_address;
  logic           writer_synced;
  logic [3:0]     writer_frame;
  logic           writer_open;
  logic           table_write_valid;
  logic [1:0]     table_write_index;
  logic [7:0]     table_write_group;
  table_entry_t   table_write_entry;
  logic           table_open_valid;
  logic [1:0]     table_open_index;
  logic [3:0]     table_open_frame;
  logic           table_damage_valid;
  logic [1:0]     table_damage_index;
  logic           table_truncate_valid;
  logic [1:0]     table_truncate_index;
  logic [2:0]     count_hits_written;
  logic [2:0]     count_hits_truncated;
  logic           count_frame_written;
  logic           count_frame_damaged;

  frame_writer u_frame_writer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .link_hit             (link_hit),
    .link_marker          (link_marker),
    .link_word            (link_word),
    .write_even           (write_even),
    .write_odd            (write_odd),
    .write_next           (write_next),
    .row_pointer          (row_pointer),
    .write_address        (write_address),
    .writer_synced        (writer_synced),
    .writer_frame         (writer_frame),
    .writer_open          (writer_open),
    .table_write_valid    (table_write_valid),
    .table_write_index    (table_write_index),
    .table_write_group    (table_write_group),
    .table_write_entry    (table_write_entry),
    .table_open_valid     (table_open_valid),
    .table_open_index     (table_open_index),
    .table_open_frame     (table_open_frame),
    .table_damage_valid   (table_damage_valid),
    .table_damage_index   (table_damage_index),
    .table_truncate_valid (table_truncate_valid),
    .table_truncate_index (table_truncate_index),
    .count_hits_written   (count_hits_written),
    .count_hits_truncated (count_hits_truncated),
    .count_frame_written  (count_frame_written),
    .count_frame_damaged  (count_frame_damaged)
  );

  // POINTER TABLES
  logic                       table_read_valid;
  logic [1:0]                 table_read_index;
  logic [7:0]                 table_read_group;
  logic                       table_read_grant;
  logic                       table_return_valid;
  table_entry_t               table_return_entry;
  table_state_t [TABLES-1:0]  table_state;

  pointer_tables u_pointer_tables (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .table_write_valid    (table_write_valid),
    .table_write_index    (table_write_index),
    .table_write_group    (table_write_group),
    .table_write_entry    (table_write_entry),
    .table_open_valid     (table_open_valid),
    .table_open_index     (table_open_index),
    .table_open_frame     (table_open_frame),
    .table_damage_valid   (table_damage_valid),
    .table_damage_index   (table_damage_index),
    .table_truncate_valid (table_truncate_valid),
    .table_truncate_index (table_truncate_index),
    .table_read_valid     (table_read_valid),
    .table_read_index     (table_read_index),
    .table_read_group     (table_read_group),
    .table_read_grant     (table_read_grant),
    .table_return_valid   (table_return_valid),
    .table_return_entry   (table_return_entry),
    .table_state          (table_state)
  );

  // RING BANKS
  read_request_t                 read_request;
  logic [BANKS-1:0][63:0]        bank_return;
  logic [63:0]                   return_bus;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    write_request_t write_lane;
    logic [63:0]    return_data;

    assign write_lane = (bank % 2 == 0) ? write_even : write_odd;
    assign bank_return[bank] = return_data;

    bank_slice #(
      .BANK (bank)
    ) u_bank_slice (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .write_lane   (write_lane),
      .read_request (read_request),
      .return_data  (return_data)
    );
  end

  // Return bus: each slice drives zeros except in the cycle after its own read.
  always_comb begin
    return_bus = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      return_bus = return_bus | bank_return[bank];
    end
  end

  // TRIGGER INPUT AND ROI STORE
  logic                   trigger_beat_valid;
  logic                   trigger_beat_last;
  logic [35:0]            trigger_beat_data;
  logic                   trigger_enable;
  logic                   set_release_valid;
  logic [1:0]             set_release_index;
  trigger_t               trigger;
  rectangle_t [ROI_SETS-1:0][ROI_COUNT-1:0] rectangles;
  logic [ROI_SETS-1:0][ROI_COUNT-1:0]       rectangle_valid;
  logic [ROI_SETS-1:0]    sets_busy;
  logic                   count_trigger_accepted;
  logic                   count_trigger_refused;

  trigger_input u_trigger_input (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .trg_valid  (trg_valid),
    .trg_last   (trg_last),
    .trg_data   (trg_data),
    .beat_valid (trigger_beat_valid),
    .beat_last  (trigger_beat_last),
    .beat_data  (trigger_beat_data)
  );

  roi_store #(
    .ROI_COUNT (ROI_COUNT)
  ) u_roi_store (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .trigger_enable         (trigger_enable),
    .beat_valid             (trigger_beat_valid),
    .beat_last              (trigger_beat_last),
    .beat_data              (trigger_beat_data),
    .set_release_valid      (set_release_valid),
    .set_release_index      (set_release_index),
    .trigger                (trigger),
    .rectangles             (rectangles),
    .rectangle_valid        (rectangle_valid),
    .sets_busy              (sets_busy),
    .count_trigger_accepted (count_trigger_accepted),
    .count_trigger_refused  (count_trigger_refused)
  );

  // STITCH GATHER
  event_word_t gather_word;
  logic [1:0]  credit_return;
  logic        count_gather_conflict;
  logic        trigger_queued;

  stitch_gather u_stitch_gather (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .trigger            (trigger),
    .row_pointer        (row_pointer),
    .write_next         (write_next),
    .write_address      (write_address),
    .writer_synced      (writer_synced),
    .writer_frame       (writer_frame),
    .writer_open        (writer_open),
    .pointer_update     (table_write_valid),
    .table_state        (table_state),
    .table_read_valid   (table_read_valid),
    .table_read_index   (table_read_index),
    .table_read_group   (table_read_group),
    .table_read_grant   (table_read_grant),
    .table_return_valid (table_return_valid),
    .table_return_entry (table_return_entry),
    .read_request       (read_request),
    .return_bus         (return_bus),
    .credit_return      (credit_return),
    .gather_word        (gather_word),
    .count_gather_conflict (count_gather_conflict),
    .trigger_queued        (trigger_queued)
  );

  // ROI FILTER
  event_word_t        filter_word;
  logic [1:0]         filter_keep;

  roi_filter #(
    .ROI_COUNT (ROI_COUNT)
  ) u_roi_filter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .gather_word     (gather_word),
    .rectangles      (rectangles),
    .rectangle_valid (rectangle_valid),
    .filter_word     (filter_word),
    .filter_keep     (filter_keep)
  );

  // OUTPUT PACKER
  logic       count_event_sent;
  logic       count_event_flagged;
  logic [1:0] count_hits_sent;

  output_packer u_output_packer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .filter_word         (filter_word),
    .filter_keep         (filter_keep),
    .credit_return       (credit_return),
    .set_release_valid   (set_release_valid),
    .set_release_index   (set_release_index),
    .evt_valid           (evt_valid),
    .evt_last            (evt_last),
    .evt_data            (evt_data),
    .evt_ready           (evt_ready),
    .count_event_sent    (count_event_sent),
    .count_event_flagged (count_event_flagged),
    .count_hits_sent     (count_hits_sent)
  );

  // REGISTER PORT
  logic        command_request;
  logic        command_write;
  logic [7:0]  command_address;
  logic [31:0] command_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_running;

  reg_port u_reg_port (
    .reg_clk         (reg_clk),
    .rst_n           (port_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .command_request (command_request),
    .command_write   (command_write),
    .command_address (command_address),
    .command_wdata   (command_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .core_running    (core_running)
  );

  reg_bank #(
    .ROI_COUNT (ROI_COUNT)
  ) u_reg_bank (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .command_request        (command_request),
    .command_write          (command_write),
    .command_address        (command_address),
    .command_wdata          (command_wdata),
    .core_ack               (core_ack),
    .core_rdata             (core_rdata),
    .core_running           (core_running),
    .trigger_enable         (trigger_enable),
    .writer_synced          (writer_synced),
    .writer_frame           (writer_frame),
    .row_pointer            (row_pointer),
    .table_state            (table_state),
    .sets_busy              (sets_busy),
    .count_hits_written     (count_hits_written),
    .count_hits_truncated   (count_hits_truncated),
    .count_frame_written    (count_frame_written),
    .count_frame_damaged    (count_frame_damaged),
    .count_trigger_accepted (count_trigger_accepted),
    .count_trigger_refused  (count_trigger_refused),
    .count_event_sent       (count_event_sent),
    .count_event_flagged    (count_event_flagged),
    .count_hits_sent        (count_hits_sent),
    .count_gather_conflict  (count_gather_conflict),
    .trigger_queued         (trigger_queued)
  );

endmodule
