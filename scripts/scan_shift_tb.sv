// Shift a pattern through every scan chain of a final netlist and compare it at scan_out
`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_shift_expect.svh"

  localparam int EXTRA = 128;
  localparam int SHIFTS = MAX_LENGTH + EXTRA;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  // A different pseudo-random sequence for every chain, so that swapped or joined chains show
  bit pattern [CHAINS][SHIFTS];
  int first_known [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int stages_wrong [CHAINS];
  int first_stage_wrong [CHAINS];

  // The last edge loaded each stage with the bit presented that many shifts before the end, and its
  // output shows it inverted once more than the listing gives for its SI.
  task automatic check_stage(int chain, int position, bit inverted, logic qn);
    if (qn !== !(pattern[chain][SHIFTS - 1 - position] ^ inverted)) begin
      if (first_stage_wrong[chain] < 0) first_stage_wrong[chain] = position;
      stages_wrong[chain]++;
    end
  endtask

  `include "scan_shift_stages.svh"

  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = 32'h9e37_79b9 ^ (chain * 32'h0001_0193 + 1);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state = next_state(state);
        pattern[chain][shift] = state[16];
      end
      first_known[chain] = -1;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      stages_wrong[chain] = 0;
      first_stage_wrong[chain] = -1;
    end

    // Sample each output ahead of the edge, then present the next bit.
    // The flops start unknown, so an output must stay unknown until every stage has been loaded.
    #(HALF_PERIOD);
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic logic expected;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = shift;
        if (shift < CHAIN_LENGTH[chain]) continue;
        expected = pattern[chain][shift - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
        if (scan_out[chain] !== expected) begin
          if (first_wrong[chain] < 0) first_wrong[chain] = shift;
          wrong[chain]++;
        end
      end
      if (shift == SHIFTS) begin
        check_stages();
        break;
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][shift];
      #(HALF_PERIOD) clk = 1'b1; pclk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0; pclk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int checked = SHIFTS + 1 - CHAIN_LENGTH[chain];
      automatic bit good = first_known[chain] == CHAIN_LENGTH[chain] && wrong[chain] == 0 && stages_wrong[chain] == 0;
      $display("chain %0d: %0d stages listed, output known after %0d shifts, inverted %0d, %0d of %0d bits wrong%s, %0d stages wrong%s: %s",
               chain, CHAIN_LENGTH[chain], first_known[chain], CHAIN_INVERTED[chain], wrong[chain], checked,
               first_wrong[chain] < 0 ? "" : $sformatf(" from shift %0d", first_wrong[chain]), stages_wrong[chain],
               first_stage_wrong[chain] < 0 ? "" : $sformatf(" from position %0d", first_stage_wrong[chain]),
               good ? "PASS" : "FAIL");
      if (!good) failed++;
    end

    if (failed == 0) begin
      $display("scan-shift: PASS on %0d chains in %0d shifts", CHAINS, SHIFTS);
    end else begin
      $display("scan-shift: FAIL in %0d of %0d chains", failed, CHAINS);
      $error("%0d scan chains failed", failed);
    end
    $finish;
  end

endmodule
