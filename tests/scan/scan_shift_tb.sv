// Scan shift through every chain of a level's netlist, against the chain lengths of its stitching
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 5.0;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_CLK_REG
  // clk_emu lags clk_reg by less than half a cycle, which the lockup latch
  // behind the clk_reg segment must absorb.
  localparam real EMU_LAG_NS = 2.0;
  logic clk_emu = 1'b0;

  always @(clk) begin
    clk_emu <= #(EMU_LAG_NS) clk;
  end

  `SCAN_DUT dut (
    .clk_emu  (clk_emu),
    .clk_reg  (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  `SCAN_DUT dut (
    .clk_emu  (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  `include "scan_expect.svh"

  always #(HALF_PERIOD_NS) clk = ~clk;

  // After rising edge e, a tap behind d flops holds the bit that entered at
  // edge e - d + 1, inverted once for every flop passed, since SDFH drives
  // only QN. scan_in changes on the falling edge, and taps are read 1 ns ahead
  // of the next rising edge, because a tap behind a lockup latch only takes
  // its bit while the clock is low.
  int checked [TAPS];
  int mismatches [TAPS];
  int first_edge [TAPS];
  logic first_seen [TAPS];
  bit pattern [CHAINS][SHIFT_CYCLES + 1];

  initial begin
    int failed_chains;
    bit chain_failed [CHAINS];
    int depth;
    logic expected;
    int length;
    int taps;
    logic [31:0] state;

    // pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end

    // shift and compare
    for (int index = 0; index < TAPS; index++) begin
      first_edge[index] = -1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end

    for (int edge_count = 1; edge_count <= SHIFT_CYCLES; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_count];
      end
      #(HALF_PERIOD_NS - 1.0);
      for (int index = 0; index < TAPS; index++) begin
        depth = TAP_DEPTH[index];
        if (edge_count >= depth) begin
          expected = pattern[TAP_CHAIN[index]][edge_count - depth] ^ depth[0];
          checked[index]++;
          if (tap[index] !== expected) begin
            mismatches[index]++;
            if (first_edge[index] < 0) begin
              first_edge[index] = edge_count;
              first_seen[index] = tap[index];
            end
          end
        end
      end
    end

    // report
    for (int index = 0; index < TAPS; index++) begin
      if (checked[index] == 0 || mismatches[index] != 0) begin
        chain_failed[TAP_CHAIN[index]] = 1'b1;
        $display("SCAN FAIL chain %0d at %s (behind %0d flops): %0d of %0d bits wrong, first at edge %0d (read %b)",
                 TAP_CHAIN[index], TAP_NAME[index], TAP_DEPTH[index], mismatches[index],
                 checked[index], first_edge[index], first_seen[index]);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      taps = 0;
      for (int index = 0; index < TAPS; index++) begin
        if (TAP_CHAIN[index] == chain) begin
          length = TAP_DEPTH[index] > length ? TAP_DEPTH[index] : length;
          taps++;
        end
      end
      if (taps == 0) begin
        chain_failed[chain] = 1'b1;
        $display("SCAN FAIL chain %0d has no tap", chain);
      end
      failed_chains += chain_failed[chain];
      $display("chain %0d: %0d flops, %0d taps, %s", chain, length, taps, chain_failed[chain] ? "BROKEN" : "shifts");
    end

    if (failed_chains != 0) begin
      $error("SCAN FAIL: %0d of %0d chains broken", failed_chains, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, SHIFT_CYCLES);
    end
    $finish;
  end

endmodule
