// ============================================================================
// switch_alloc.v : single-iteration separable allocator
//
// Each slice grants round-robin from a pointer, as in iSLIP, and each input
// accepts one of its grants round-robin. Requests are masked by credit, so
// an input whose VC has no credit at a slice drops its request until a
// credit returns. A slice's last two credits of a VC go to the input served
// least recently on that VC among those that request it
// (switch_grant_arbiter.v).
// ============================================================================

`include "xbar_config.vh"

module switch_alloc (
  input  wire                            clk,
  input  wire                            rst_n,
  input  wire [63:0]                     stored_valid,
  input  wire [64*`XBAR_VCW-1:0]         stored_vc,
  input  wire [63:0]                     arrival_valid,
  input  wire [64*`XBAR_VCW-1:0]         arrival_vc,
  input  wire [8*`XBAR_VCS_PER_PORT-1:0] credit_avail,
  input  wire [8*`XBAR_VCS_PER_PORT-1:0] credit_few,
  output wire [63:0]                     pop,
  output wire [8*`XBAR_VCS_PER_PORT-1:0] take,
  output reg  [7:0]                      grant_valid_q,
  output reg  [23:0]                     grant_slice_q,
  output reg  [8*`XBAR_VCW-1:0]          grant_vc_q,
  output reg  [63:0]                     nack_valid_q,
  output reg  [64*`XBAR_VCW-1:0]         nack_vc_q
);

  localparam VCS = `XBAR_VCS_PER_PORT;
  localparam VCW = `XBAR_VCW;

  // Queue q = 8i+s is input i, slice s. Vectors named by slice are
  // transposed, with input i of slice s at 8s+i.
  wire [64*VCW-1:0] head_vc;
  wire [64*VCS-1:0] stored_onehot;
  wire [64*VCS-1:0] arrival_onehot;
  wire [64*VCS-1:0] head_onehot;
  wire [63:0]       stored_credit;
  wire [63:0]       arrival_credit;
  wire [63:0]       request;
  wire [63:0]       nack;
  wire [63:0]       slice_request;
  wire [63:0]       slice_head_valid;
  wire [64*VCW-1:0] slice_head_vc;
  wire [63:0]       grant;
  wire [63:0]       offer;
  wire [63:0]       accept;
  wire [63:0]       slice_accept;
  wire [7:0]        input_accepted;

  wire [63:0]       accept_pointer;
  reg  [63:0]       accept_held_q;
  reg  [63:0]       accept_moved_q;

  genvar i;
  genvar s;
  genvar v;

  // Credit mask
  // The head of a queue is its oldest stored entry, or else its arrival
  // register. Both are looked up, so the choice costs no logic level.
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_input
      for (s = 0; s < 8; s = s + 1) begin : g_slice
        localparam Q = 8*i + s;

        wire [VCS-1:0] slice_avail;

        for (v = 0; v < VCS; v = v + 1) begin : g_vc
          assign stored_onehot[Q*VCS+v]  = (stored_vc[Q*VCW +: VCW] == v);
          assign arrival_onehot[Q*VCS+v] = (arrival_vc[Q*VCW +: VCW] == v);
        end

        assign slice_avail       = credit_avail[s*VCS +: VCS];
        assign stored_credit[Q]  = |(stored_onehot[Q*VCS +: VCS] & slice_avail);
        assign arrival_credit[Q] = |(arrival_onehot[Q*VCS +: VCS] & slice_avail);

        assign request[Q] = (stored_valid[Q] & stored_credit[Q]) | (arrival_valid[Q] & arrival_credit[Q]);
        assign nack[Q]    = (stored_valid[Q] & ~stored_credit[Q]) | (arrival_valid[Q] & ~arrival_credit[Q]);

        assign head_vc[Q*VCW +: VCW]     = stored_valid[Q] ? stored_vc[Q*VCW +: VCW] : arrival_vc[Q*VCW +: VCW];
        assign head_onehot[Q*VCS +: VCS] = stored_valid[Q] ? stored_onehot[Q*VCS +: VCS] : arrival_onehot[Q*VCS +: VCS];

        assign slice_request[8*s+i]                = request[Q];
        assign slice_head_valid[8*s+i]             = stored_valid[Q] | arrival_valid[Q];
        assign slice_head_vc[(8*s+i)*VCW +: VCW]   = head_vc[Q*VCW +: VCW];
        assign offer[Q]             = grant[8*s+i];
        assign slice_accept[8*s+i]  = accept[Q];
      end
    end
  endgenerate

  // Grant and accept arbiters
  // A slice's pointer and order move only on an accepted grant.
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_grant
      switch_grant_arbiter u_grant (
        .clk             (clk),
        .rst_n           (rst_n),
        .request         (slice_request[8*s +: 8]),
        .head_valid      (slice_head_valid[8*s +: 8]),
        .request_vc      (slice_head_vc[8*s*VCW +: 8*VCW]),
        .credit_few      (credit_few[s*VCS +: VCS]),
        .served          (slice_accept[8*s +: 8]),
        .grant           (grant[8*s +: 8])
      );
    end

    for (i = 0; i < 8; i = i + 1) begin : g_accept
      switch_rr_arbiter u_accept (
        .request (offer[8*i +: 8]),
        .pointer (accept_pointer[8*i +: 8]),
        .grant   (accept[8*i +: 8])
      );

      assign input_accepted[i] = |accept[8*i +: 8];
    end
  endgenerate

  assign pop = accept | nack;

  // Credit taken at each slice and VC
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_take
      for (v = 0; v < VCS; v = v + 1) begin : g_vc
        wire [7:0] accepted_vc;

        for (i = 0; i < 8; i = i + 1) begin : g_input
          assign accepted_vc[i] = accept[8*i+s] & head_onehot[(8*i+s)*VCS+v];
        end

        assign take[s*VCS+v] = |accepted_vc;
      end
    end
  endgenerate

  // Accept pointers move one beyond the accepted slice
  // The rotated accept is registered as it is, and the pointer is picked
  // from it or from the held copy at the start of the next cycle. This keeps
  // the move off the end of the allocation path.
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_accept_pointer
      assign accept_pointer[8*i +: 8] = (|accept_moved_q[8*i +: 8]) ? accept_moved_q[8*i +: 8] : accept_held_q[8*i +: 8];

      always @(posedge clk) begin
        if (!rst_n)
          accept_held_q[8*i +: 8] <= 8'b0000_0001;
        else
          accept_held_q[8*i +: 8] <= accept_pointer[8*i +: 8];
      end

      always @(posedge clk) begin
        accept_moved_q[8*i +: 8] <= {8{rst_n}} & {accept[8*i +: 7], accept[8*i+7]};
      end
    end
  endgenerate

  // Grant registers
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_grant_out
      reg [2:0]     slice_code;
      reg [VCW-1:0] vc_select;
      integer       n;

      always @(*) begin
        slice_code = 3'd0;
        vc_select  = {VCW{1'b0}};
        for (n = 0; n < 8; n = n + 1) begin
          slice_code = slice_code | ({3{accept[8*i+n]}} & n[2:0]);
          vc_select  = vc_select | ({VCW{accept[8*i+n]}} & head_vc[(8*i+n)*VCW +: VCW]);
        end
      end

      always @(posedge clk) begin
        if (!rst_n)
          grant_valid_q[i] <= 1'b0;
        else
          grant_valid_q[i] <= input_accepted[i];
      end

      always @(posedge clk) begin
        grant_slice_q[3*i +: 3]  <= slice_code;
        grant_vc_q[VCW*i +: VCW] <= vc_select;
      end
    end
  endgenerate

  // Returned requests
  always @(posedge clk) begin
    if (!rst_n)
      nack_valid_q <= 64'd0;
    else
      nack_valid_q <= nack;
  end

  always @(posedge clk) begin
    nack_vc_q <= head_vc;
  end

endmodule
