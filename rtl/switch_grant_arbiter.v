// ============================================================================
// switch_grant_arbiter.v : grant arbiter of one slice
// ============================================================================
//
// The slice grants round-robin from a pointer that moves to one beyond the
// input whose grant was taken, as in iSLIP, so the slices' choices spread
// under load. Requests are masked by credit, so an input whose VC has no
// credit at the slice drops its request until a credit returns, and the
// pointer could pass it every time.
//
// An input waits on a VC from a cycle in which it requests the slice on that
// VC without taking its grant, until it takes a grant on that VC. If it is
// refused on another VC while the slice has no credit of the VC it waits on,
// it waits on the refused VC instead. A waiting input that the pointer
// passes, or that takes a round-robin grant on another VC, is held. Held
// inputs that request on the VC they wait on are granted first, the one
// served least recently first, and such a grant leaves the pointer where it
// is. An input keeps its place in that order while it takes grants on other
// VCs, and goes to the back when its wait ends or when it does not wait.
// Round-robin requests on a VC whose last credit the input took at the
// slice go after the others (switch_alloc.v), so that scarce credits of one
// VC alternate between the inputs that share it.
//
// Bound: while an input waits on a VC, each other input takes at most three
// of the slice's grants made in cycles in which the waiting input requests
// that VC, so it waits for at most twenty-one of them. The pointer never
// passes a requesting input, so another input can take a round-robin grant
// ahead of it once before the pointer reaches or passes it, which holds it.
// Until then the other input can be held at most twice, once from before
// the wait and once when the pointer reaches it, and each of its held grants
// ends its own wait and puts it behind the waiting input in the order. A
// waiting input is never last taker of the VC it waits on, since its refusal
// clears that mark, so the pointer still never passes it. With no input
// held and no last credit taken, a waiting input that requests in every
// cycle waits for at most seven grants, as in iSLIP.
//
// The served input, the kind of grant and the inputs that requested or
// waited are registered, and the pointer, the held set and the order are
// moved at the start of the next cycle, off the end of the allocation path.

`include "xbar_config.vh"

module switch_grant_arbiter (
  input  wire                         clk,
  input  wire                         rst_n,
  input  wire [7:0]                   request,
  input  wire [7:0]                   request_on_wait,
  input  wire [7:0]                   request_fresh,
  input  wire [8*`XBAR_VCW-1:0]       request_vc,
  input  wire [`XBAR_VCS_PER_PORT-1:0] credit_avail,
  input  wire [7:0]                   served,
  output wire [7:0]                   grant,
  output wire [8*`XBAR_VCW-1:0]       wait_vc
);

  localparam VCS   = `XBAR_VCS_PER_PORT;
  localparam VCW   = `XBAR_VCW;
  localparam PAIRS = 28;

  // older_q[B(i,j)] for i < j: input i was served less recently than j.
  // Reset gives the lowest input the front.
  reg  [PAIRS-1:0] older_q;
  reg  [7:0]       pointer_q;
  reg  [7:0]       held_q;
  reg  [7:0]       served_q;
  reg  [7:0]       ended_q;
  reg  [7:0]       kept_q;
  reg  [7:0]       waiting_q;
  reg  [8*VCW-1:0] wait_vc_q;
  reg  [7:0]       live_q;
  reg              held_grant_q;

  wire [PAIRS-1:0] older;
  wire [63:0]      ahead;
  wire [7:0]       pointer;
  wire [7:0]       passed;
  wire [7:0]       held;
  wire [7:0]       held_request;
  wire [7:0]       held_first;
  wire [7:0]       round_robin;
  wire [7:0]       round_robin_all;
  wire [7:0]       round_robin_fresh;
  wire [7:0]       ended;
  wire [7:0]       wait_load;
  wire [7:0]       wait_avail;
  wire             moved;
  wire             held_any;

  function integer pair_index(input integer i, input integer j);
    pair_index = i*7 - (i*(i-1))/2 + (j - i - 1);
  endfunction

  // A round-robin grant moves the pointer one beyond the served input, and
  // the inputs from the old pointer up to the served one are passed.
  assign moved   = |served_q & ~held_grant_q;
  assign pointer = moved ? {served_q[6:0], served_q[7]} : pointer_q;

  genvar i;
  genvar j;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_passed
      wire [7:0] from;

      // from[a]: the old pointer is at a and no served input lies in a..i
      for (j = 0; j < 8; j = j + 1) begin : g_from
        localparam A = j;
        localparam N = (i - A + 8) % 8;
        wire [7:0] span;
        genvar d;
        for (d = 0; d < 8; d = d + 1) begin : g_span
          if (d <= N) begin : g_in
            assign span[d] = served_q[(A + d) % 8];
          end else begin : g_out
            assign span[d] = 1'b0;
          end
        end
        assign from[j] = pointer_q[A] & ~|span;
      end

      assign passed[i] = moved & |from;
    end
  endgenerate

  assign held = (held_q | (passed & live_q) | kept_q) & ~ended_q;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_row
      for (j = 0; j < 8; j = j + 1) begin : g_col
        if (i < j) begin : g_upper
          localparam B = pair_index(i, j);

          // An input whose wait ended goes to the back.
          assign older[B]     = ended_q[j] | (~ended_q[i] & older_q[B]);
          assign ahead[8*i+j] = older[B];
        end else if (i > j) begin : g_lower
          assign ahead[8*i+j] = ~older[pair_index(j, i)];
        end else begin : g_self
          assign ahead[8*i+j] = 1'b1;
        end
      end

      assign held_first[i] = held_request[i] & &(ahead[8*i +: 8] | ~held_request);
    end
  endgenerate

  assign held_request = request_on_wait & held;
  assign held_any     = |held_request;

  // Requests on a VC whose last credit the input took go last
  switch_rr_arbiter u_round_robin (
    .request (request),
    .pointer (pointer),
    .grant   (round_robin_all)
  );

  switch_rr_arbiter u_round_robin_fresh (
    .request (request_fresh),
    .pointer (pointer),
    .grant   (round_robin_fresh)
  );

  assign round_robin = (|request_fresh) ? round_robin_fresh : round_robin_all;

  assign grant = held_any ? held_first : round_robin;

  // Wait state
  // A refused request starts a wait on its VC, or moves the wait there when
  // the slice has no credit of the VC waited on. A grant on the VC waited
  // on, or to an input that does not wait, ends the wait.
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_wait
      wire [VCS-1:0] wait_onehot;
      genvar v;

      for (v = 0; v < VCS; v = v + 1) begin : g_vc
        assign wait_onehot[v] = (wait_vc_q[i*VCW +: VCW] == v);
      end

      assign wait_avail[i] = |(wait_onehot & credit_avail);
      assign wait_load[i]  = request[i] & ~served[i] &
                             (~waiting_q[i] | (~request_on_wait[i] & ~wait_avail[i]));

      always @(posedge clk) begin
        if (!rst_n)
          wait_vc_q[i*VCW +: VCW] <= {VCW{1'b0}};
        else if (wait_load[i])
          wait_vc_q[i*VCW +: VCW] <= request_vc[i*VCW +: VCW];
      end
    end
  endgenerate

  assign ended   = served & (~waiting_q | request_on_wait);
  assign wait_vc = wait_vc_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      older_q   <= {PAIRS{1'b1}};
      pointer_q <= 8'b0000_0001;
      held_q    <= 8'd0;
    end else begin
      older_q   <= older;
      pointer_q <= pointer;
      held_q    <= held;
    end
  end

  always @(posedge clk) begin
    served_q     <= {8{rst_n}} & served;
    ended_q      <= {8{rst_n}} & ended;
    kept_q       <= {8{rst_n}} & served & ~ended;
    waiting_q    <= {8{rst_n}} & (waiting_q | request) & ~ended;
    live_q       <= {8{rst_n}} & (waiting_q | request);
    held_grant_q <= rst_n & held_any;
  end

endmodule
