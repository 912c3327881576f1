`timescale 1ns/1ps
// Four-state check that no control output is unknown after both resets.
module xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.8496;
  localparam real REG_PERIOD_NS = 50.0;
  localparam real REG_PHASE_NS = 3.7;
  localparam real RESET_NS = 200.0;
  localparam int  REG_CYCLES = 300;

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // PORTS, INPUTS IDLE
  logic        rst_n;
  logic        reg_rst_n;
  logic        evt_valid;
  logic        evt_last;
  logic [63:0] evt_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0]  scan_out;

  samoa_roi u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hit0_valid (1'b0),
    .hit0_data  (32'd0),
    .hit1_valid (1'b0),
    .hit1_data  (32'd0),
    .hit2_valid (1'b0),
    .hit2_data  (32'd0),
    .hit3_valid (1'b0),
    .hit3_data  (32'd0),
    .trg_valid  (1'b0),
    .trg_last   (1'b0),
    .trg_data   (36'd0),
    .evt_valid  (evt_valid),
    .evt_last   (evt_last),
    .evt_data   (evt_data),
    .evt_ready  (1'b1),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // CHECKS
  // Outputs are sampled in the middle of every cycle of their own clock once the reset pins rise.
  // The reduction XOR is unknown when any bit is X or Z. Icarus 13 gets $isunknown wrong on wide
  // concatenations, so it is not used here.
  // In a netlist the scan outputs come from the last flop of each chain, which may have no
  // reset, and they carry data only in shift mode, so a netlist run leaves them out.
`ifdef XCHECK_NETLIST
  wire [8:0] scan_checked = 9'b0;
`else
  wire [8:0] scan_checked = scan_out;
`endif

  logic checking = 1'b0;
  int   core_cycles = 0;
  int   reg_cycles = 0;
  int   unknowns = 0;

  always @(negedge clk) begin
    if (checking) begin
      core_cycles++;
      if ((^{evt_valid, evt_last, scan_checked[7:0]}) === 1'bx) begin
        unknowns++;
        if (unknowns <= 20) begin
          $display("unknown at %0.3f ns: evt_valid %b evt_last %b scan_out[7:0] %b", $realtime, evt_valid,
                   evt_last, scan_checked[7:0]);
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      reg_cycles++;
      if ((^{reg_ack, scan_checked[8]}) === 1'bx) begin
        unknowns++;
        if (unknowns <= 20) begin
          $display("unknown at %0.3f ns: reg_ack %b scan_out[8] %b", $realtime, reg_ack, scan_checked[8]);
        end
      end
    end
  end

  // RESETS AT MINIMUM LENGTH, CLOCKS RUNNING
  // The pins start unknown and fall after 1 ns, so every flop sees the falling edge of its reset.
  initial begin
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;
    repeat (REG_CYCLES) @(posedge reg_clk);
    if (unknowns == 0) begin
      $display("XCHECK PASS: %0d core cycles and %0d reg_clk cycles after reset, no unknown control output",
               core_cycles, reg_cycles);
    end else begin
      $display("XCHECK FAIL: %0d unknown samples in %0d core cycles and %0d reg_clk cycles after reset",
               unknowns, core_cycles, reg_cycles);
    end
    $finish;
  end

endmodule
