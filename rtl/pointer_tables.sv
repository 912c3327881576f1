// Three pointer tables and their tag registers; the writer wins a table over the gather.
module pointer_tables
  import samoa_roi_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,

  // WRITER
  input  logic                      table_write_valid,
  input  logic [1:0]                table_write_index,
  input  logic [7:0]                table_write_group,
  input  table_entry_t              table_write_entry,
  input  logic                      table_open_valid,
  input  logic [1:0]                table_open_index,
  input  logic [3:0]                table_open_frame,
  input  logic                      table_damage_valid,
  input  logic [1:0]                table_damage_index,
  input  logic                      table_truncate_valid,
  input  logic [1:0]                table_truncate_index,

  // GATHER
  input  logic                      table_read_valid,
  input  logic [1:0]                table_read_index,
  input  logic [7:0]                table_read_group,
  output logic                      table_read_grant,
  output logic                      table_return_valid,
  output table_entry_t              table_return_entry,
  output table_state_t [TABLES-1:0] table_state
);

  // ACCESS SELECTION
  logic [TABLES-1:0] write_select;
  logic [TABLES-1:0] read_select;

  assign table_read_grant = ~(table_read_valid & table_write_valid & (table_write_index == table_read_index));

  always_comb begin
    for (int index = 0; index < TABLES; index++) begin
      write_select[index] = table_write_valid & (table_write_index == 2'(index));
      read_select[index] = table_read_valid & table_read_grant & (table_read_index == 2'(index));
    end
  end

  // TABLE SRAMS
  logic [TABLES-1:0][31:0] data_out;

  for (genvar index = 0; index < TABLES; index++) begin : g_table
    table_ram u_table_ram (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (write_select[index] | read_select[index]),
      .write     (write_select[index]),
      .address   (write_select[index] ? table_write_group : table_read_group),
      .data_in   (table_write_entry),
      .data_out  (data_out[index])
    );
  end

  // READ RETURN
  logic [TABLES-1:0] return_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_select <= '0;
    end else begin
      return_select <= read_select;
    end
  end

  assign table_return_valid = |return_select;

  always_comb begin
    table_return_entry = '0;
    for (int index = 0; index < TABLES; index++) begin
      table_return_entry = table_return_entry | (data_out[index] & {32{return_select[index]}});
    end
  end

  // FRAME START
  // A frame starts where the last written entry ended. The entry of the previous frame's group
  // 191 is written in the cycle after the open, and after synchronization or a damaged frame the
  // writer resumes at the end of the last entry.
  hit_address_t last_end;
  hit_address_t frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_end <= '0;
    end else if (table_write_valid) begin
      last_end <= table_write_entry.end_address;
    end
  end

  assign frame_start = table_write_valid ? table_write_entry.end_address : last_end;

  // FRAME STEP
  // The frames from the last open to this one. A resumption can step up to 16 frames, and a
  // step of 16 gives the same tag, so the tags alone cannot tell how far back a table lies. A
  // step of one or two is exact in tags, and after a longer one no other table is kept.
  logic [3:0] last_open_frame;
  logic [3:0] open_step;
  logic       step_short;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_open_frame <= '0;
    end else if (table_open_valid) begin
      last_open_frame <= table_open_frame;
    end
  end

  assign open_step = table_open_frame - last_open_frame;
  assign step_short = (open_step == 4'd1) | (open_step == 4'd2);

  // TAG REGISTERS
  // An open invalidates the table at once and validates it in the next cycle with its start.
  // In the same cycle it clears every other table whose frame is not one or two frames before
  // the new one. Such a table is left from before a resumption. A tag is clocked only in the
  // cycles that can change it.
  for (genvar index = 0; index < TABLES; index++) begin : g_tag
    logic         opening;
    logic [3:0]   behind;               // frames from this table's to the one opened
    logic         kept;
    logic         tag_load;
    logic         tag_clock;
    table_state_t tag;

    assign behind = table_open_frame - tag.frame;
    assign kept = step_short & ((behind == 4'd1) | (behind == 4'd2));
    assign tag_load = table_open_valid
                    | opening
                    | (table_damage_valid & (table_damage_index == 2'(index)))
                    | (table_truncate_valid & (table_truncate_index == 2'(index)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        opening <= 1'b0;
      end else begin
        opening <= table_open_valid & (table_open_index == 2'(index));
      end
    end

    clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (tag_load),
      .scan_en   (scan_en),
      .gated_clk (tag_clock)
    );

    always_ff @(posedge tag_clock or negedge rst_n) begin
      if (!rst_n) begin
        tag <= '0;
      end else begin
        if (table_open_valid && table_open_index == 2'(index)) begin
          tag.valid <= 1'b0;
          tag.frame <= table_open_frame;
          tag.damaged <= 1'b0;
          tag.truncated <= 1'b0;
        end
        if (opening) begin
          tag.valid <= 1'b1;
          tag.start_address <= frame_start;
        end
        if (table_damage_valid && table_damage_index == 2'(index)) begin
          tag.damaged <= 1'b1;
        end
        if (table_truncate_valid && table_truncate_index == 2'(index)) begin
          tag.truncated <= 1'b1;
        end
        if (table_open_valid && table_open_index != 2'(index) && !kept) begin
          tag.valid <= 1'b0;
          tag.damaged <= 1'b0;
          tag.truncated <= 1'b0;
        end
      end
    end

    assign table_state[index] = tag;
  end

endmodule
