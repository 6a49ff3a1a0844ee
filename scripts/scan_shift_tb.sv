// ============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.vh"

  localparam integer CHAINS  = 5;
  localparam integer PATTERN = 31;

  function automatic integer chain_length(input integer chain);
    chain_length = CHAIN_LENGTH[32 * chain +: 32];
  endfunction

  function automatic integer longest();
    longest = 0;
    for (integer chain = 0; chain < CHAINS; chain++)
      if (chain_length(chain) > longest)
        longest = chain_length(chain);
  endfunction

  localparam integer CYCLES = longest() + PATTERN + 4;

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------

  reg        clk      = 1'b0;
  reg        ring_clk = 1'b0;
  reg  [4:0] scan_in  = 5'b0;
  wire [4:0] scan_out;

  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  `SCAN_TOP dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (1'b0),
    .ring_rst_n (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // A 5-bit maximal-length sequence, so 31 bits in a row fix the offset. Each
  // chain starts at its own point of it, so crossed chains are seen too.
  reg [PATTERN-1:0] series;

  initial begin : make_series
    reg [4:0] state;
    state = 5'h01;
    for (integer index = 0; index < PATTERN; index++) begin
      series[index] = state[0];
      state = {state[3:0], state[4] ^ state[2]};
    end
  end

  // The pattern is followed by a constant, which leaves each flop still once
  // the pattern has passed it. A toggling input would toggle every flop of
  // the chain on every edge, and the run would take many times as long.
  function automatic pattern_bit(input integer chain, input integer index);
    pattern_bit = index < PATTERN ? series[(index + 7 * chain) % PATTERN] : 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Bit e of observed[chain] is scan_out after e rising edges.
  reg [CYCLES:0] observed [0:CHAINS-1];

  initial begin
    #1;
    for (integer chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern_bit(chain, 0);
    for (integer edges = 1; edges <= CYCLES; edges++) begin
      @(negedge clk);
      for (integer chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edges] = scan_out[chain];
        scan_in[chain] = pattern_bit(chain, edges);
      end
    end
    report();
  end

  // --------------------------------------------------------------------------
  // Arrival and polarity
  // --------------------------------------------------------------------------

  // Flops start unknown, so scan_out stays X until the first pattern bit
  // leaves the chain. The arrival is the first known value.
  function automatic integer arrival(input integer chain);
    arrival = -1;
    for (integer edges = CYCLES; edges >= 1; edges--)
      if (observed[chain][edges] === 1'b0 || observed[chain][edges] === 1'b1)
        arrival = edges;
  endfunction

  function automatic window_matches(input integer chain, input integer offset, input inverted);
    window_matches = 1'b1;
    for (integer index = 0; index < PATTERN; index++)
      if (observed[chain][offset + index] !== (pattern_bit(chain, index) ^ inverted))
        window_matches = 1'b0;
  endfunction

  task automatic report();
    integer failures;
    integer seen;
    reg     inverted;
    reg     matched;
    reg     passed;
    failures = 0;

    for (integer chain = 0; chain < CHAINS; chain++) begin
      seen = arrival(chain);
      inverted = CHAIN_INVERTED[chain];
      matched = seen > 0 && seen + PATTERN <= CYCLES + 1 && window_matches(chain, seen, inverted);
      if (seen > 0 && !matched && seen + PATTERN <= CYCLES + 1 && window_matches(chain, seen, !inverted))
        inverted = !inverted;

      passed = CHAIN_TRACED[chain] && seen == chain_length(chain) && matched;
      failures += !passed;
      $display("Chain %0d: trace %s %5d flops, first bit out after %5d cycles, pattern %s  %s",
               chain, CHAIN_TRACED[chain] ? "ok,    " : "broken,", chain_length(chain), seen,
               matched ? "intact  " : inverted != CHAIN_INVERTED[chain] ? "inverted" : "lost    ",
               passed ? "PASS" : "FAIL");
    end

    $display("Scan flops on no chain: %0d  %s", LOOSE_FLOPS, LOOSE_FLOPS ? "FAIL" : "PASS");
    failures += LOOSE_FLOPS != 0;

    if (failures) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "%0d scan faults", failures);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  endtask

endmodule

// ============================================================================
// Scan flops with a clock-to-output delay
// ============================================================================

`define SCAN_UNIT_FLOP(SIZE) \
  module scan_unit_SDFH``SIZE (QN, D, SE, SI, CLK); \
    output QN; \
    input  D, SE, SI, CLK; \
    wire   flop_qn; \
    SDFH``SIZE``_ASAP7_75t_R flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK)); \
    assign #0.001 QN = flop_qn; \
  endmodule

`SCAN_UNIT_FLOP(x1)
`SCAN_UNIT_FLOP(x2)
`SCAN_UNIT_FLOP(x3)
`SCAN_UNIT_FLOP(x4)

