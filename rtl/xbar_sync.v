// ============================================================================
// xbar_sync.v : two-flop synchronizer
// ============================================================================

module xbar_sync (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
