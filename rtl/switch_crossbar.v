// ============================================================================
// switch_crossbar.v : steering delay and 8x8 flit crossbar
// ============================================================================

`include "xbar_config.vh"

module switch_crossbar (
  input  wire                           clk,
  input  wire                           rst_n,
  input  wire                           scan_en,
  input  wire [7:0]                     grant_valid,
  input  wire [23:0]                    grant_slice,
  input  wire [8*`XBAR_VCW-1:0]         grant_vc,
  input  wire [7:0]                     in_flit_valid,
  input  wire [8*`XBAR_FLIT_BITS-1:0]   in_flit_data,
  output reg  [7:0]                     slc_flit_valid_q,
  output wire [8*`XBAR_FLIT_BITS-1:0]   slc_flit_data,
  output wire [7:0]                     restore_valid,
  output wire [8*`XBAR_VCW-1:0]         restore_vc
);

  localparam VCW = `XBAR_VCW;
  localparam FB  = `XBAR_FLIT_BITS;

  // Four stages of steering, stage k of slice s at index 8k+s. A grant
  // registered at edge 5 reaches the last stage at edge 9, beside its flit
  // in the input register. The last stage holds the input one-hot, so the
  // wide flit mux needs no decoder.
  reg  [31:0]       steer_valid_q;
  reg  [71:0]       steer_input_q;
  reg  [63:0]       steer_select_q;
  reg  [32*VCW-1:0] steer_vc_q;

  wire [7:0]        grant_valid_slice;
  wire [23:0]       grant_input_slice;
  wire [8*VCW-1:0]  grant_vc_slice;

  reg  [7:0]        in_valid_q;
  reg  [8*FB-1:0]   in_data_q;

  wire [7:0]        slot_valid;

  genvar s;

  // Accepted input and VC of each slice
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_transpose
      reg           valid;
      reg [2:0]     input_code;
      reg [VCW-1:0] vc;
      integer       n;

      always @(*) begin
        valid      = 1'b0;
        input_code = 3'd0;
        vc         = {VCW{1'b0}};
        for (n = 0; n < 8; n = n + 1) begin
          if (grant_valid[n] && grant_slice[3*n +: 3] == s) begin
            valid      = 1'b1;
            input_code = input_code | n[2:0];
            vc         = vc | grant_vc[VCW*n +: VCW];
          end
        end
      end

      assign grant_valid_slice[s]         = valid;
      assign grant_input_slice[3*s +: 3]  = input_code;
      assign grant_vc_slice[VCW*s +: VCW] = vc;
    end
  endgenerate

  // Steering delay
  always @(posedge clk) begin
    if (!rst_n)
      steer_valid_q <= 32'd0;
    else
      steer_valid_q <= {steer_valid_q[23:0], grant_valid_slice};
  end

  always @(posedge clk) begin
    steer_input_q <= {steer_input_q[47:0], grant_input_slice};
    steer_vc_q    <= {steer_vc_q[24*VCW-1:0], grant_vc_slice};
  end

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_select
      always @(posedge clk) begin
        steer_select_q[8*s +: 8] <= 8'd1 << steer_input_q[48+3*s +: 3];
      end
    end
  endgenerate

  // Flit input register
  always @(posedge clk) begin
    in_valid_q <= in_flit_valid;
    in_data_q  <= in_flit_data;
  end

  // Crossbar and output registers
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_output
      wire [7:0]    select;
      wire          gated_clk;
      reg  [FB-1:0] flit;
      reg  [FB-1:0] data_q;
      integer       n;

      assign select                   = steer_select_q[8*s +: 8];
      assign slot_valid[s]            = rst_n & steer_valid_q[24+s] & (|(select & in_valid_q));
      assign restore_valid[s]         = steer_valid_q[24+s] & ~(|(select & in_valid_q));
      assign restore_vc[VCW*s +: VCW] = steer_vc_q[(24+s)*VCW +: VCW];

      always @(*) begin
        flit = {FB{1'b0}};
        for (n = 0; n < 8; n = n + 1)
          flit = flit | ({FB{select[n]}} & in_data_q[FB*n +: FB]);
      end

      // Reset also closes the gate, so the output keeps its last flit
      xbar_clock_gate u_gate (
        .clk       (clk),
        .enable    (slot_valid[s]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        data_q <= flit;
      end

      assign slc_flit_data[FB*s +: FB] = data_q;

      always @(posedge clk) begin
        if (!rst_n)
          slc_flit_valid_q[s] <= 1'b0;
        else
          slc_flit_valid_q[s] <= slot_valid[s];
      end
    end
  endgenerate

endmodule
