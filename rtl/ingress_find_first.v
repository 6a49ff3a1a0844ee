// ============================================================================
// ingress_find_first.v : lowest set bit as a one-hot vector
// ============================================================================

module ingress_find_first #(
  parameter N = 8
) (
  input  wire [N-1:0] bits,
  output wire [N-1:0] first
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

  assign first = bits & ~lower_or(bits);

endmodule
