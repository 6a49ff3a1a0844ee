// ============================================================================
// ingress_rr_arbiter.v : round-robin arbiter with thermometer pointer
// ============================================================================

module ingress_rr_arbiter #(
  parameter N = 8
) (
  input  wire         clk,
  input  wire         clear,
  input  wire [N-1:0] request,
  output wire [N-1:0] grant,
  output wire         grant_any
);

  // Bit i is the OR of every bit below i
  function [N-1:0] lower_or;
    input [N-1:0] value;
    reg   [N-1:0] acc;
    integer step;
    begin
      acc = value << 1;
      for (step = 1; step < N; step = step * 2)
        acc = acc | (acc << step);
      lower_or = acc;
    end
  endfunction

  reg  [N-1:0] above_q;

  wire [N-1:0] masked = request & above_q;
  wire [N-1:0] masked_first = masked & ~lower_or(masked);
  wire [N-1:0] plain_first = request & ~lower_or(request);

  assign grant = (|masked) ? masked_first : plain_first;
  assign grant_any = |request;

  // Pointer moves past every grant
  always @(posedge clk) begin
    if (clear)
      above_q <= {N{1'b1}};
    else if (grant_any)
      above_q <= lower_or(grant);
  end

endmodule
