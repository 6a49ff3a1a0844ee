// ============================================================================
// ingress_request.v : request arbitration per slice toward the switch
// ============================================================================

`include "xbar_config.vh"

module ingress_request (
  input  wire                           clk,
  input  wire                           clear,
  input  wire [8*`XBAR_VCS_PER_PORT-1:0] unrequested,
  input  wire [8*`XBAR_VCS_PER_PORT-1:0] credit_avail,
  input  wire                           grant_valid,
  input  wire [2:0]                     grant_slice,
  input  wire [7:0]                     nack_valid,
  output wire [8*`XBAR_VCS_PER_PORT-1:0] request_win,
  output wire [7:0]                     req_valid,
  output wire [8*`XBAR_VCW-1:0]         req_vc
);

  localparam VCS = `XBAR_VCS_PER_PORT;
  localparam VCW = `XBAR_VCW;

  localparam [2:0] REQ_DEPTH = `XBAR_REQ_DEPTH;

  genvar s;
  genvar v;

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slice

      // Requests in flight, from request to grant or nack
      reg  [2:0]     inflight_q;
      reg            req_valid_q;
      reg  [VCW-1:0] req_vc_q;

      wire granted = grant_valid && grant_slice == s;
      wire open = (inflight_q != REQ_DEPTH) | granted | nack_valid[s];

      wire [VCS-1:0] eligible;

      for (v = 0; v < VCS; v = v + 1) begin : g_vc
        assign eligible[v] = unrequested[8*v+s] & credit_avail[VCS*s+v] & open;
      end

      wire [VCS-1:0] win;
      wire           win_any;

      ingress_rr_arbiter #(
        .N (VCS)
      ) u_arbiter (
        .clk       (clk),
        .clear     (clear),
        .request   (eligible),
        .grant     (win),
        .grant_any (win_any)
      );

      assign request_win[VCS*s +: VCS] = win;

      reg [VCW-1:0] win_vc;
      integer k;

      always @(*) begin
        win_vc = {VCW{1'b0}};
        for (k = 0; k < VCS; k = k + 1)
          if (win[k])
            win_vc = win_vc | k[VCW-1:0];
      end

      always @(posedge clk) begin
        if (clear) begin
          inflight_q <= 3'd0;
          req_valid_q <= 1'b0;
        end else begin
          inflight_q <= inflight_q + {2'd0, win_any} - {2'd0, granted} - {2'd0, nack_valid[s]};
          req_valid_q <= win_any;
        end
      end

      always @(posedge clk) begin
        req_vc_q <= win_vc;
      end

      assign req_valid[s] = req_valid_q;
      assign req_vc[VCW*s +: VCW] = req_vc_q;
    end
  endgenerate

endmodule
