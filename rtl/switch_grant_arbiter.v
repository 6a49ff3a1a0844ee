// ============================================================================
// switch_grant_arbiter.v : grant arbiter of one slice
// ============================================================================
//
// The slice picks round-robin among its requests from a pointer that moves
// to one beyond the input picked for a grant that was taken, as in iSLIP, so
// the slices' choices spread under load. Requests are masked by credit, so
// an input whose VC has no credit at the slice drops its request until a
// credit returns.
//
// The slice keeps, for each VC, the order in which the inputs were last
// served on it. While the slice holds exactly one credit of a VC, a pick on
// that VC is granted to the input served least recently on the VC among
// those that request it, in place of the input picked. Scarce credits of one
// VC therefore go round the inputs that share it, whatever other VCs they
// send.
//
// Bound: the pick is the first request from the pointer, so the pointer
// never passes a requesting input. The least-recently-served requester of a
// VC keeps its request queued until it is served or the VC's credit runs
// out, which only its own grant can do, and a pick that reaches it grants
// it, so it takes one of the slice's next eight grants. An input served on
// the VC goes behind every other input in that VC's order. So in cycles in
// which an input requests a VC, each other input takes the VC's last credit
// at most once before the input is served on it, and while no input served
// less recently on the VC requests it, the input takes one of the slice's
// next eight grants. With no credit down to its last, every pick is granted
// and every request stays queued, so a requesting input waits for at most
// seven grants, as in iSLIP.
//
// The pick, the served input and its VC are registered, and the pointer and
// the order are moved at the start of the next cycle, off the end of the
// allocation path.

`include "xbar_config.vh"

module switch_grant_arbiter (
  input  wire                          clk,
  input  wire                          rst_n,
  input  wire [7:0]                    request,
  input  wire [7:0]                    head_valid,
  input  wire [8*`XBAR_VCW-1:0]        request_vc,
  input  wire [`XBAR_VCS_PER_PORT-1:0] credit_one,
  input  wire [7:0]                    served,
  output wire [7:0]                    grant
);

  localparam VCS   = `XBAR_VCS_PER_PORT;
  localparam VCW   = `XBAR_VCW;
  localparam PAIRS = 28;

  // older_q[PAIRS*v + B(i,j)] for i < j: input i was served on VC v less
  // recently than j. Reset gives the lowest input the front.
  reg  [VCS*PAIRS-1:0] older_q;
  reg  [7:0]           pointer_q;
  reg  [7:0]           served_q;
  reg  [7:0]           pick_q;
  reg  [VCW-1:0]       served_vc_q;

  wire [VCS*PAIRS-1:0] older;
  wire [VCS*8-1:0]     last_first;
  wire [7:0]           pick;
  wire [7:0]           pointer;
  wire                 moved;

  function integer pair_index(input integer i, input integer j);
    pair_index = i*7 - (i*(i-1))/2 + (j - i - 1);
  endfunction

  // An accepted grant moves the pointer one beyond the input picked
  // round-robin, which is the served input unless the grant was passed on
  // to a VC's least-recently-served requester.
  assign moved   = |served_q;
  assign pointer = moved ? {pick_q[6:0], pick_q[7]} : pointer_q;

  // Order and last-credit choice for each VC
  genvar v;
  genvar i;
  genvar j;
  generate
    for (v = 0; v < VCS; v = v + 1) begin : g_vc
      wire [7:0]  on_vc;
      wire [7:0]  served_on_vc;
      wire [63:0] ahead;

      // A head of a VC at one credit requests, since that credit is
      // available, so the queue heads stand for the requests here and keep
      // the choice off the credit-available path.
      for (i = 0; i < 8; i = i + 1) begin : g_on
        assign on_vc[i]        = head_valid[i] & (request_vc[i*VCW +: VCW] == v);
        assign served_on_vc[i] = served_q[i] & (served_vc_q == v);
      end

      for (i = 0; i < 8; i = i + 1) begin : g_row
        for (j = 0; j < 8; j = j + 1) begin : g_col
          if (i < j) begin : g_upper
            localparam B = PAIRS*v + pair_index(i, j);

            // An input served on the VC goes to the back.
            assign older[B]     = served_on_vc[j] | (~served_on_vc[i] & older_q[B]);
            assign ahead[8*i+j] = older[B];
          end else if (i > j) begin : g_lower
            assign ahead[8*i+j] = ~older[PAIRS*v + pair_index(j, i)];
          end else begin : g_self
            assign ahead[8*i+j] = 1'b1;
          end
        end

        assign last_first[8*v+i] = on_vc[i] & &(ahead[8*i +: 8] | ~on_vc);
      end
    end
  endgenerate

  // The slice picks round-robin among all requests. If the pick's VC is
  // down to its last credit and another requester of that VC was served less
  // recently on it, the grant goes to that VC's least-recently-served
  // requester instead. Each input's target is worked out from the queue
  // heads beside the round-robin, so the pick only selects a row.
  wire [63:0] target;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_target
      wire [VCS-1:0] on_own;
      wire [7:0]     front_of_own;
      wire           keep;
      integer        m;
      reg   [7:0]    front_or;

      for (v = 0; v < VCS; v = v + 1) begin : g_vc
        assign on_own[v] = (request_vc[i*VCW +: VCW] == v);
      end

      always @(*) begin
        front_or = 8'd0;
        for (m = 0; m < VCS; m = m + 1)
          front_or = front_or | ({8{on_own[m]}} & last_first[8*m +: 8]);
      end

      assign front_of_own = front_or;
      assign keep         = ~|(on_own & credit_one) | front_of_own[i];
      assign target[8*i +: 8] = keep ? (8'd1 << i) : front_of_own;
    end
  endgenerate

  switch_rr_arbiter u_round_robin (
    .request (request),
    .pointer (pointer),
    .grant   (pick)
  );

  generate
    for (j = 0; j < 8; j = j + 1) begin : g_grant
      wire [7:0] column;

      for (i = 0; i < 8; i = i + 1) begin : g_row
        assign column[i] = pick[i] & target[8*i+j];
      end

      assign grant[j] = |column;
    end
  endgenerate

  // Served input and its VC
  reg [VCW-1:0] served_vc;
  integer       n;

  always @(*) begin
    served_vc = {VCW{1'b0}};
    for (n = 0; n < 8; n = n + 1)
      served_vc = served_vc | ({VCW{served[n]}} & request_vc[n*VCW +: VCW]);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      older_q   <= {(VCS*PAIRS){1'b1}};
      pointer_q <= 8'b0000_0001;
    end else begin
      older_q   <= older;
      pointer_q <= pointer;
    end
  end

  always @(posedge clk) begin
    served_q    <= {8{rst_n}} & served;
    pick_q      <= pick;
    served_vc_q <= served_vc;
  end

endmodule
