// ============================================================================
// switch_grant_arbiter.v : grant arbiter of one slice
// ============================================================================
//
// The slice grants round-robin from a pointer that moves to one beyond the
// input whose grant was taken, as in iSLIP, so the slices' choices spread
// under load. Requests are masked by credit, so an input whose VC has no
// credit at the slice drops its request until a credit returns.
//
// The slice keeps, for each VC, the order in which the inputs were last
// served on it. While the slice holds one or two credits of a VC, only the
// input served least recently on that VC among those that request it may
// take one; the other requests on the VC stay queued. Scarce credits of one
// VC therefore go round the inputs that share it, whatever other VCs they
// send. Two credits rather than one keep the turns even where a pace of
// credits would let a round-robin grant at two credits fall to the same
// input each time.
//
// The least-recently-served input with a head of each VC is worked out from
// the queue heads and registered, so that the choice stays off the
// allocation path. The registered choice holds in the next cycle if the
// inputs with a head of that VC are the same and no input was served on it.
// Where a VC holds one or two credits, has a head, and its choice does not
// hold, the slice grants nothing in that cycle, and the choice holds in the
// next one unless the heads change again. While nothing is granted,
// counters only rise and heads of a VC that holds credit are only added, so
// the wait ends.
//
// Bound: a choice that holds is the least-recently-served requester of its
// VC. That requester may take a grant in every cycle in which the slice
// grants, and its request stays queued until it is served or the VC's
// credit runs out, which only its own grant can do. The pointer therefore
// never passes it, and it takes one of the slice's next eight grants. An
// input served on the VC goes behind every other input in that VC's order.
// So in cycles in which an input requests a VC, each other input takes one
// of the VC's last two credits at most once before the input is served on
// it, and while no input served less recently on the VC requests it, the
// input takes one of the slice's next eight grants. With no counter at one
// or two, the slice never waits, every request may be granted and stays
// queued, so a requesting input waits for at most seven grants, as in iSLIP.
//
// The served input and its VC are registered, and the pointer and the order
// are moved at the start of the next cycle, off the end of the allocation
// path.

`include "xbar_config.vh"

module switch_grant_arbiter (
  input  wire                          clk,
  input  wire                          rst_n,
  input  wire [7:0]                    request,
  input  wire [7:0]                    head_valid,
  input  wire [8*`XBAR_VCW-1:0]        request_vc,
  input  wire [`XBAR_VCS_PER_PORT-1:0] credit_few,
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
  reg  [VCW-1:0]       served_vc_q;
  reg  [VCS*8-1:0]     first_q;
  reg  [VCS*8-1:0]     heads_q;

  wire [VCS*PAIRS-1:0] older;
  wire [VCS*8-1:0]     first;
  wire [VCS*8-1:0]     heads;
  wire [VCS-1:0]       wait_vc;
  wire [7:0]           last_refused;
  wire [7:0]           eligible;
  wire [7:0]           round_robin;
  wire [7:0]           pointer;
  wire                 moved;

  function integer pair_index(input integer i, input integer j);
    pair_index = i*7 - (i*(i-1))/2 + (j - i - 1);
  endfunction

  // An accepted grant moves the pointer one beyond the served input.
  assign moved   = |served_q;
  assign pointer = moved ? {served_q[6:0], served_q[7]} : pointer_q;

  // Order and last-credit choice for each VC
  genvar v;
  genvar i;
  genvar j;
  generate
    for (v = 0; v < VCS; v = v + 1) begin : g_vc
      wire [7:0]  on_vc;
      wire [7:0]  served_on_vc;
      wire [63:0] ahead;

      // A head of a VC at one or two credits requests, since that credit is
      // available, so the queue heads stand for the requests here.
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

        assign first[8*v+i] = on_vc[i] & &(ahead[8*i +: 8] | ~on_vc);
      end

      assign heads[8*v +: 8] = on_vc;

      // The registered choice holds if the heads of the VC are those of the
      // cycle before and nobody was served on it then.
      assign wait_vc[v] = credit_few[v] & (|on_vc) &
                          ((on_vc != heads_q[8*v +: 8]) | (|served_on_vc));
    end
  endgenerate

  // A request on a VC down to one or two credits is granted only to the
  // input chosen for it in the cycle before.
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_eligible
      wire [VCS-1:0] refused_on;

      for (v = 0; v < VCS; v = v + 1) begin : g_vc
        assign refused_on[v] = credit_few[v] & (request_vc[i*VCW +: VCW] == v) & ~first_q[8*v+i];
      end

      assign last_refused[i] = |refused_on;
    end
  endgenerate

  assign eligible = request & ~last_refused;

  switch_rr_arbiter u_round_robin (
    .request (eligible),
    .pointer (pointer),
    .grant   (round_robin)
  );

  assign grant = (|wait_vc) ? 8'd0 : round_robin;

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
    served_vc_q <= served_vc;
    first_q     <= {(VCS*8){rst_n}} & first;
    heads_q     <= {(VCS*8){rst_n}} & heads;
  end

endmodule
