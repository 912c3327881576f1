`timescale 1ns/1ps
// Scan shift through every chain of a gate-level netlist, compared at scan_out after the chain's length.
module scan_shift_tb;

  localparam int  CHAINS = 9;
  localparam int  REG_CHAIN = 8;
  localparam int  MAX_CYCLES = 8192;
  localparam int  MIN_OVERLAP = 256;
  localparam real PERIOD_NS = 40.0;

  // SHIFT MODE
  logic              clk = 1'b0;
  logic              reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  samoa_roi u_dut (
    .clk        (clk),
    .rst_n      (1'b1),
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
    .evt_valid  (),
    .evt_last   (),
    .evt_data   (),
    .evt_ready  (1'b1),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PATTERNS
  int length [CHAINS];
  int cycles;
  bit pattern [CHAINS][MAX_CYCLES];
  bit captured [CHAINS][MAX_CYCLES];
  bit shifted [CHAINS];
  bit failed [CHAINS];

  task automatic shift(input bit core_on, input bit reg_on, input int seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state = 32'h9e3779b9 * (seed * CHAINS + chain + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[7];
      end
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 4);
      clk = core_on;
      reg_clk = reg_on;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      reg_clk = 1'b0;
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
      end
    end
  endtask

  // COMPARISON
  // After cycle c a chain of n flip-flops shows the bit that entered at cycle c - n + 1.
  function automatic int differences(int chain, int delay, bit invert);
    int count = 0;
    for (int cycle = delay - 1; cycle < cycles; cycle++) begin
      if (captured[chain][cycle] != (pattern[chain][cycle - delay + 1] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string diagnosis(int chain);
    int  expected = length[chain];
    bit  first = captured[chain][cycles - MIN_OVERLAP];
    bit  stuck = 1'b1;
    if (expected > 0 && differences(chain, expected, 1'b1) == 0) begin
      return $sformatf("scan_out[%0d] is scan_in[%0d] inverted", chain, chain);
    end
    for (int delay = 1; delay <= cycles - MIN_OVERLAP; delay++) begin
      if (differences(chain, delay, 1'b0) == 0 && expected == 0) begin
        return $sformatf("scan_out[%0d] follows scan_in[%0d] after %0d cycles, where the trace found no chain", chain,
                         chain, delay);
      end
      if (differences(chain, delay, 1'b0) == 0) begin
        return $sformatf("scan_out[%0d] follows scan_in[%0d] after %0d cycles, not %0d", chain, chain, delay, expected);
      end
      if (differences(chain, delay, 1'b1) == 0) begin
        return $sformatf("scan_out[%0d] follows scan_in[%0d] inverted after %0d cycles", chain, chain, delay);
      end
    end
    for (int cycle = cycles - MIN_OVERLAP; cycle < cycles; cycle++) begin
      stuck &= captured[chain][cycle] == first;
    end
    if (stuck) begin
      return $sformatf("scan_out[%0d] is stuck at %0d", chain, first);
    end
    if (expected == 0) begin
      return $sformatf("scan_out[%0d] carries no delayed copy of scan_in[%0d]", chain, chain);
    end
    return $sformatf("scan_out[%0d] carries no delayed copy of scan_in[%0d], %0d of %0d bits differ after %0d cycles",
                     chain, chain, differences(chain, expected, 1'b0), cycles - expected + 1, expected);
  endfunction

  function automatic void check(int chain, string clocks, bit alone);
    if (length[chain] > 0 && differences(chain, length[chain], 1'b0) == 0) begin
      if (!alone) begin
        shifted[chain] = 1'b1;
      end
      return;
    end
    if (alone && shifted[chain]) begin
      $display("FAIL chain %0d shifts on both clocks but not on %s alone, so it crosses a clock: %s", chain, clocks,
               diagnosis(chain));
    end else if (!failed[chain]) begin
      $display("FAIL chain %0d on %s: %s", chain, clocks, diagnosis(chain));
    end
    failed[chain] = 1'b1;
  endfunction

  // SHIFTS
  // The chains shift first on both clocks, as in shift mode, and then on each clock alone,
  // where a flip-flop of the other domain holds its bit.
  initial begin
    int longest = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d given", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = 2 * longest + MIN_OVERLAP;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "a chain of %0d flip-flops needs more than %0d cycles", longest, MAX_CYCLES);
    end

    shift(1'b1, 1'b1, 1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      check(chain, "clk and reg_clk", 1'b0);
    end

    shift(1'b1, 1'b0, 2);
    for (int chain = 0; chain < REG_CHAIN; chain++) begin
      check(chain, "clk", 1'b1);
    end

    shift(1'b0, 1'b1, 3);
    check(REG_CHAIN, "reg_clk", 1'b1);

    for (int chain = 0; chain < REG_CHAIN; chain++) begin
      if (!failed[chain]) begin
        $display("chain %0d shifts through %0d flip-flops on clk", chain, length[chain]);
      end
    end
    if (!failed[REG_CHAIN]) begin
      $display("chain %0d shifts through %0d flip-flops on reg_clk", REG_CHAIN, length[REG_CHAIN]);
    end
    $display("SCAN SHIFT DONE, %0d cycles a shift at %0.1f ns", cycles, PERIOD_NS);
    $finish;
  end

endmodule
