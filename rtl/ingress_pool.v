// ============================================================================
// ingress_pool.v : pointers of one VC pool
// ============================================================================

module ingress_pool (
  input  wire       clk,
  input  wire       clear,
  input  wire [6:0] base,
  input  wire [7:0] size,

  input  wire       accept,
  input  wire       direct,
  input  wire       refill,
  input  wire       head_move,

  output wire [6:0] head,
  output wire [6:0] tail,
  output wire [6:0] refill_addr,
  output wire [6:0] last,
  output wire       full,
  output wire       backlog
);

  // Each pointer carries a lap bit above the entry address, which tells a
  // full pool from an empty one.
  reg [7:0] head_q;
  reg [7:0] tail_q;
  reg [7:0] refill_q;

  // A pool of 128 entries has size[6:0] = 0 and wraps at base - 1
  assign last = base + size[6:0] - 7'd1;

  function [7:0] advance;
    input [7:0] pointer;
    input [6:0] start;
    input [6:0] wrap_at;
    begin
      if (pointer[6:0] == wrap_at)
        advance = {~pointer[7], start};
      else
        advance = {pointer[7], pointer[6:0] + 7'd1};
    end
  endfunction

  always @(posedge clk) begin
    if (clear) begin
      head_q <= {1'b0, base};
      tail_q <= {1'b0, base};
      refill_q <= {1'b0, base};
    end else begin
      if (head_move)
        head_q <= advance(head_q, base, last);
      if (accept)
        tail_q <= advance(tail_q, base, last);
      if (direct || refill)
        refill_q <= advance(refill_q, base, last);
    end
  end

  assign head = head_q[6:0];
  assign tail = tail_q[6:0];
  assign refill_addr = refill_q[6:0];
  assign full = (size == 8'd0) || (tail_q == {~head_q[7], head_q[6:0]});
  assign backlog = (refill_q != tail_q);

endmodule
