// ============================================================================
// xbar_ingress.v : ingress partition with two cluster ports
// ============================================================================

`include "xbar_config.vh"

module xbar_ingress (
  input  wire                             clk,
  input  wire                             rst_n,
  input  wire                             ring_clk,
  input  wire                             ring_rst_n,

  // Chains are stitched in the netlist, so scan_in has no load in RTL
  input  wire                             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [4:0]                       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [4:0]                       scan_out,

  input  wire [3:0]                       ring_node_id,

  input  wire [1:0]                       clu_in_valid,
  input  wire [335:0]                     clu_in_flit,
  output wire [1:0]                       clu_credit_valid,
  output wire [2*`XBAR_VCW-1:0]           clu_credit_vc,
  output wire [1:0]                       clu_ready,

  output wire [15:0]                      sw_req_valid,
  output wire [16*`XBAR_VCW-1:0]          sw_req_vc,
  output wire [1:0]                       sw_flit_valid,
  output wire [335:0]                     sw_flit_data,
  input  wire [1:0]                       sw_grant_valid,
  input  wire [5:0]                       sw_grant_slice,
  input  wire [2*`XBAR_VCW-1:0]           sw_grant_vc,
  input  wire [15:0]                      sw_nack_valid,
  input  wire [16*`XBAR_VCW-1:0]          sw_nack_vc,
  input  wire [8*`XBAR_VCS_PER_PORT-1:0]  sw_credit_avail,

  input  wire                             ring_in_valid,
  input  wire [47:0]                      ring_in_data,
  output wire                             ring_out_valid,
  output wire [47:0]                      ring_out_data
);

  localparam VCS = `XBAR_VCS_PER_PORT;
  localparam VCW = `XBAR_VCW;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  reg rst_n_q;
  reg ring_rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always @(posedge ring_clk) begin
    ring_rst_n_q <= ring_rst_n;
  end

  // --------------------------------------------------------------------------
  // Ring node
  // --------------------------------------------------------------------------

  wire [31:0]        slice_mask;
  wire [31:0]        slice_removed;
  wire [2*VCS*7-1:0] pool_base;
  wire [2*VCS*8-1:0] pool_size;
  wire               config_loaded;
  wire [1:0]         event_drop_no_slice;
  wire [1:0]         event_drop_protocol;
  wire [1:0]         event_drop_mask;
  wire [1:0]         event_parity;

  ingress_ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n_q),
    .clk                 (clk),
    .rst_n               (rst_n_q),
    .node_id             (ring_node_id),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .slice_mask          (slice_mask),
    .slice_removed       (slice_removed),
    .pool_base           (pool_base),
    .pool_size           (pool_size),
    .config_loaded       (config_loaded),
    .event_drop_no_slice (event_drop_no_slice),
    .event_drop_protocol (event_drop_protocol),
    .event_drop_mask     (event_drop_mask),
    .event_parity        (event_parity)
  );

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  wire ready_next = rst_n_q & config_loaded;

  reg clu_ready_q;
  reg ready_pin_q;

  always @(posedge clk) begin
    clu_ready_q <= ready_next;
    ready_pin_q <= rst_n_q & clu_ready_q;
  end

  assign clu_ready = {2{clu_ready_q}};

  // Port logic is held empty until the pin copy of clu_ready is high
  wire port_clear = ~ready_pin_q;

  // --------------------------------------------------------------------------
  // Credit-available vector
  // --------------------------------------------------------------------------

  reg [8*VCS-1:0] credit_avail_q;

  always @(posedge clk) begin
    if (!rst_n_q)
      credit_avail_q <= {8*VCS{1'b0}};
    else
      credit_avail_q <= sw_credit_avail;
  end

  // --------------------------------------------------------------------------
  // Cluster ports
  // --------------------------------------------------------------------------

  genvar port;
  generate
    for (port = 0; port < 2; port = port + 1) begin : g_port
      ingress_port u_port (
        .clk                   (clk),
        .clear                 (port_clear),
        .credit_enable         (ready_next),
        .scan_en               (scan_en),
        .clu_in_valid          (clu_in_valid[port]),
        .clu_in_flit           (clu_in_flit[168*port +: 168]),
        .clu_credit_valid      (clu_credit_valid[port]),
        .clu_credit_vc         (clu_credit_vc[VCW*port +: VCW]),
        .sw_req_valid          (sw_req_valid[8*port +: 8]),
        .sw_req_vc             (sw_req_vc[8*VCW*port +: 8*VCW]),
        .sw_flit_valid         (sw_flit_valid[port]),
        .sw_flit_data          (sw_flit_data[168*port +: 168]),
        .sw_grant_valid        (sw_grant_valid[port]),
        .sw_grant_slice        (sw_grant_slice[3*port +: 3]),
        .sw_grant_vc           (sw_grant_vc[VCW*port +: VCW]),
        .sw_nack_valid         (sw_nack_valid[8*port +: 8]),
        .sw_nack_vc            (sw_nack_vc[8*VCW*port +: 8*VCW]),
        .credit_avail          (credit_avail_q),
        .slice_mask            (slice_mask),
        .slice_removed         (slice_removed),
        .pool_base             (pool_base[7*VCS*port +: 7*VCS]),
        .pool_size             (pool_size[8*VCS*port +: 8*VCS]),
        .event_drop_no_slice_q (event_drop_no_slice[port]),
        .event_drop_protocol_q (event_drop_protocol[port]),
        .event_drop_mask_q     (event_drop_mask[port]),
        .event_parity_q        (event_parity[port])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  assign scan_out = 5'd0;

endmodule
