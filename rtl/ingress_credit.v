// ============================================================================
// ingress_credit.v : head moves and cluster credit return
// ============================================================================

`include "xbar_config.vh"

module ingress_credit (
  input  wire                           clk,
  input  wire                           clear,
  input  wire                           enable,
  input  wire [`XBAR_VCS_PER_PORT-1:0]   head_sent,
  input  wire [8*`XBAR_VCS_PER_PORT-1:0] pool_size,
  output wire [`XBAR_VCS_PER_PORT-1:0]   head_move,
  output reg                            credit_valid_q,
  output reg  [`XBAR_VCW-1:0]           credit_vc_q
);

  localparam integer VCS = `XBAR_VCS_PER_PORT;
  localparam integer VCW = `XBAR_VCW;
  localparam integer LAST = VCS - 1;

  localparam [VCW-1:0] LAST_VC = LAST[VCW-1:0];

  integer v;

  // --------------------------------------------------------------------------
  // Initial return of every pool
  // --------------------------------------------------------------------------

  reg [VCW-1:0] init_vc_q;
  reg [7:0]     init_count_q;
  reg           init_active_q;

  reg [7:0] init_size;

  always @(*) begin
    init_size = 8'd0;
    for (v = 0; v < VCS; v = v + 1)
      if (init_vc_q == v[VCW-1:0])
        init_size = pool_size[8*v +: 8];
  end

  wire init_vc_done = (init_count_q == init_size);
  wire init_emit = init_active_q & ~init_vc_done;

  always @(posedge clk) begin
    if (clear) begin
      init_vc_q <= {VCW{1'b0}};
      init_count_q <= 8'd0;
      init_active_q <= 1'b1;
    end else if (init_active_q && init_vc_done) begin
      init_count_q <= 8'd0;
      if (init_vc_q == LAST_VC)
        init_active_q <= 1'b0;
      else
        init_vc_q <= init_vc_q + 1'b1;
    end else if (init_emit) begin
      init_count_q <= init_count_q + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Head move, one VC per cycle
  // --------------------------------------------------------------------------

  // Head moves wait until the initial return has ended, so that every pool
  // comes back in a fixed time whatever the other VCs carry.
  wire [VCS-1:0] head_request = head_sent & {VCS{~init_active_q}};
  wire           head_any;

  ingress_rr_arbiter #(
    .N (VCS)
  ) u_head_arbiter (
    .clk       (clk),
    .clear     (clear),
    .request   (head_request),
    .grant     (head_move),
    .grant_any (head_any)
  );

  reg [VCW-1:0] head_vc;

  always @(*) begin
    head_vc = {VCW{1'b0}};
    for (v = 0; v < VCS; v = v + 1)
      if (head_move[v])
        head_vc = head_vc | v[VCW-1:0];
  end

  // --------------------------------------------------------------------------
  // Credit register
  // --------------------------------------------------------------------------

  // Credits stop in the same cycle as clu_ready when a reset starts
  always @(posedge clk) begin
    if (clear)
      credit_valid_q <= 1'b0;
    else
      credit_valid_q <= enable & (head_any | init_emit);
  end

  always @(posedge clk) begin
    credit_vc_q <= head_any ? head_vc : init_vc_q;
  end

endmodule
