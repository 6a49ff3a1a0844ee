// ============================================================================
// switch_req_queue.v : request queue of one input and slice
// ============================================================================

`include "xbar_config.vh"

module switch_req_queue (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 in_valid,
  input  wire [`XBAR_VCW-1:0] in_vc,
  input  wire                 pop,
  output wire                 stored_valid,
  output wire [`XBAR_VCW-1:0] stored_vc,
  output wire                 arrival_valid,
  output wire [`XBAR_VCW-1:0] arrival_vc
);

  localparam VCW   = `XBAR_VCW;
  localparam DEPTH = `XBAR_REQ_DEPTH - 1;

  // The arrival register takes the request pins with no logic in front and
  // is the newest entry. It moves into the shift entries in the next cycle,
  // or stays while they are full, which can only happen while the ingress has
  // all its requests in flight and sends nothing.
  reg                  arrival_valid_q;
  reg  [VCW-1:0]       arrival_vc_q;
  reg  [DEPTH-1:0]     valid_q;
  reg  [DEPTH*VCW-1:0] vc_q;

  wire                 stuck;
  wire [DEPTH-1:0]     valid_shift;
  wire [DEPTH*VCW-1:0] vc_shift;
  wire [DEPTH-1:0]     write_hold;
  wire [DEPTH-1:0]     write_shift;
  wire [DEPTH-1:0]     valid_hold_next;
  wire [DEPTH-1:0]     valid_shift_next;
  wire [DEPTH*VCW-1:0] vc_hold_next;
  wire [DEPTH*VCW-1:0] vc_shift_next;

  // Arrival register
  assign stuck = arrival_valid_q & valid_q[DEPTH-1];

  always @(posedge clk) begin
    if (pop)
      arrival_valid_q <= rst_n & in_valid;
    else
      arrival_valid_q <= rst_n & (in_valid | stuck);
  end

  always @(posedge clk) begin
    if (in_valid)
      arrival_vc_q <= in_vc;
  end

  // Shift entries, entry 0 oldest
  // A pop with the entries empty takes the arrival register, so nothing moves.
  assign valid_shift = {1'b0, valid_q[DEPTH-1:1]};
  assign vc_shift    = {vc_q[DEPTH*VCW-1 -: VCW], vc_q[DEPTH*VCW-1:VCW]};

  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : g_write
      if (k == 0) begin : g_head
        assign write_hold[k]  = arrival_valid_q & ~valid_q[k];
        assign write_shift[k] = arrival_valid_q & valid_q[0] & ~valid_shift[k];
      end else begin : g_tail
        assign write_hold[k]  = arrival_valid_q & ~valid_q[k] & valid_q[k-1];
        assign write_shift[k] = arrival_valid_q & ~valid_shift[k] & valid_shift[k-1];
      end

      assign vc_hold_next[k*VCW +: VCW]  = write_hold[k] ? arrival_vc_q : vc_q[k*VCW +: VCW];
      assign vc_shift_next[k*VCW +: VCW] = write_shift[k] ? arrival_vc_q : vc_shift[k*VCW +: VCW];
    end
  endgenerate

  // The pop comes late from the allocator, so both results, reset included,
  // are ready before it and the pop only selects.
  assign valid_hold_next  = {DEPTH{rst_n}} & (valid_q | write_hold);
  assign valid_shift_next = {DEPTH{rst_n}} & (valid_shift | write_shift);

  always @(posedge clk) begin
    if (pop) begin
      valid_q <= valid_shift_next;
      vc_q    <= vc_shift_next;
    end else begin
      valid_q <= valid_hold_next;
      vc_q    <= vc_hold_next;
    end
  end

  // Head candidates
  assign stored_valid  = valid_q[0];
  assign stored_vc     = vc_q[VCW-1:0];
  assign arrival_valid = arrival_valid_q & ~valid_q[0];
  assign arrival_vc    = arrival_vc_q;

endmodule
