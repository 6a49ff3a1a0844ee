// ============================================================================
// cobia_xbar.v : Cobia-XBAR top level
// ============================================================================

`include "xbar_config.vh"

module cobia_xbar (
  input  wire                           clk,
  input  wire                           rst_n,
  input  wire                           ring_clk,
  input  wire                           ring_rst_n,
  input  wire                           scan_en,
  input  wire [4:0]                     scan_in,
  output wire [4:0]                     scan_out,

  input  wire [7:0]                     clu_in_valid,
  input  wire [8*`XBAR_FLIT_BITS-1:0]   clu_in_flit,
  output wire [7:0]                     clu_credit_valid,
  output wire [8*`XBAR_VCW-1:0]         clu_credit_vc,
  output wire [7:0]                     clu_ready,

  output wire [7:0]                     slc_out_valid,
  output wire [8*`XBAR_FLIT_BITS-1:0]   slc_out_flit,
  input  wire [7:0]                     slc_credit_valid,
  input  wire [8*`XBAR_VCW-1:0]         slc_credit_vc,
  output wire [7:0]                     slc_ready,

  input  wire                           ring_in_valid,
  input  wire [47:0]                    ring_in_data,
  output wire                           ring_out_valid,
  output wire [47:0]                    ring_out_data,
  output wire                           ring_out_ready
);

  localparam VCS  = `XBAR_VCS_PER_PORT;
  localparam VCW  = `XBAR_VCW;
  localparam FLIT = `XBAR_FLIT_BITS;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  // Partitions register the synchronized resets once more, and the top's own
  // copies below match that depth, so every level leaves reset together.
  wire rst_sync_n;
  wire ring_rst_sync_n;
  reg  rst_n_q;
  reg  ring_rst_n_q;
  wire pin_rst_n;
  wire ring_pin_rst_n;

  xbar_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  xbar_sync u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_sync_n)
  );

  always @(posedge clk) begin
    rst_n_q <= rst_sync_n;
  end

  always @(posedge ring_clk) begin
    ring_rst_n_q <= ring_rst_sync_n;
  end

  // Ready and credit pins enter reset one cycle early, so no transfer is
  // offered in the cycle in which the partitions enter reset.
  assign pin_rst_n      = rst_sync_n && rst_n_q;
  assign ring_pin_rst_n = ring_rst_sync_n && ring_rst_n_q;

  // --------------------------------------------------------------------------
  // Ring pins and top node
  // --------------------------------------------------------------------------

  reg         ring_out_ready_q;
  reg         ring_in_valid_q;
  reg  [47:0] ring_in_data_q;
  reg         ring_out_valid_q;
  reg  [47:0] ring_out_data_q;
  wire        top_ring_valid;
  wire [47:0] top_ring_data;

  // Ring link k+1 feeds u_ingress_k, link 4 leaves the switch
  wire [4:0]      ring_link_valid;
  wire [240-1:0] ring_link_data;

  always @(posedge ring_clk) begin
    ring_out_ready_q <= ring_pin_rst_n;
  end

  // Beats offered while ring_out_ready is low are dropped here.
  always @(posedge ring_clk) begin
    if (!ring_pin_rst_n)
      ring_in_valid_q <= 1'b0;
    else
      ring_in_valid_q <= ring_in_valid && ring_out_ready_q;
  end

  always @(posedge ring_clk) begin
    ring_in_data_q <= ring_in_data;
  end

  top_ring_node u_top_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_q),
    .ring_in_valid  (ring_in_valid_q),
    .ring_in_data   (ring_in_data_q),
    .ring_out_valid (top_ring_valid),
    .ring_out_data  (top_ring_data)
  );

  always @(posedge ring_clk) begin
    if (!ring_rst_n_q)
      ring_out_valid_q <= 1'b0;
    else
      ring_out_valid_q <= ring_link_valid[0];
  end

  always @(posedge ring_clk) begin
    ring_out_data_q <= ring_link_data[0 +: 48];
  end

  assign ring_out_ready = ring_out_ready_q;
  assign ring_out_valid = ring_out_valid_q;
  assign ring_out_data  = ring_out_data_q;

  // --------------------------------------------------------------------------
  // Switch
  // --------------------------------------------------------------------------

  wire [63:0]        request_valid;
  wire [64*VCW-1:0]  request_vc;
  wire [7:0]         flit_valid;
  wire [8*FLIT-1:0]  flit_data;
  wire [7:0]         grant_valid;
  wire [23:0]        grant_slice;
  wire [8*VCW-1:0]   grant_vc;
  wire [63:0]        nack_valid;
  wire [64*VCW-1:0]  nack_vc;
  wire [8*VCS-1:0]   credit_avail;
  wire [7:0]         switch_slice_valid;
  wire [8*FLIT-1:0]  switch_slice_flit;
  wire               switch_ready;
  reg  [7:0]         slc_credit_valid_q;
  reg  [8*VCW-1:0]   slc_credit_vc_q;

  // Scan link k+1 feeds u_ingress_k, link 4 leaves the switch
  wire [25-1:0]     scan_link;

  xbar_switch u_switch (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_link[20 +: 5]),
    .in_req_valid     (request_valid),
    .in_req_vc        (request_vc),
    .in_flit_valid    (flit_valid),
    .in_flit_data     (flit_data),
    .out_grant_valid  (grant_valid),
    .out_grant_slice  (grant_slice),
    .out_grant_vc     (grant_vc),
    .out_nack_valid   (nack_valid),
    .out_nack_vc      (nack_vc),
    .out_credit_avail (credit_avail),
    .slc_flit_valid   (switch_slice_valid),
    .slc_flit_data    (switch_slice_flit),
    .slc_credit_valid (slc_credit_valid_q),
    .slc_credit_vc    (slc_credit_vc_q),
    .slc_ready        (switch_ready),
    .ring_in_valid    (top_ring_valid),
    .ring_in_data     (top_ring_data),
    .ring_out_valid   (ring_link_valid[4]),
    .ring_out_data    (ring_link_data[192 +: 48])
  );

  // --------------------------------------------------------------------------
  // Ingress partitions
  // --------------------------------------------------------------------------

  wire [7:0]       ingress_credit_valid;
  wire [8*VCW-1:0] ingress_credit_vc;
  wire [7:0]       ingress_ready;

  xbar_ingress u_ingress_0 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_link[5 +: 5]),
    .scan_out         (scan_link[0 +: 5]),
    .ring_node_id     (4'd2),
    .clu_in_valid     (clu_in_valid[0 +: 2]),
    .clu_in_flit      (clu_in_flit[0 +: 2*FLIT]),
    .clu_credit_valid (ingress_credit_valid[0 +: 2]),
    .clu_credit_vc    (ingress_credit_vc[0 +: 2*VCW]),
    .clu_ready        (ingress_ready[0 +: 2]),
    .sw_req_valid     (request_valid[0 +: 16]),
    .sw_req_vc        (request_vc[0 +: 16*VCW]),
    .sw_flit_valid    (flit_valid[0 +: 2]),
    .sw_flit_data     (flit_data[0 +: 2*FLIT]),
    .sw_grant_valid   (grant_valid[0 +: 2]),
    .sw_grant_slice   (grant_slice[0 +: 6]),
    .sw_grant_vc      (grant_vc[0 +: 2*VCW]),
    .sw_nack_valid    (nack_valid[0 +: 16]),
    .sw_nack_vc       (nack_vc[0 +: 16*VCW]),
    .sw_credit_avail  (credit_avail),
    .ring_in_valid    (ring_link_valid[1]),
    .ring_in_data     (ring_link_data[48 +: 48]),
    .ring_out_valid   (ring_link_valid[0]),
    .ring_out_data    (ring_link_data[0 +: 48])
  );

  xbar_ingress u_ingress_1 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_link[10 +: 5]),
    .scan_out         (scan_link[5 +: 5]),
    .ring_node_id     (4'd3),
    .clu_in_valid     (clu_in_valid[2 +: 2]),
    .clu_in_flit      (clu_in_flit[2*FLIT +: 2*FLIT]),
    .clu_credit_valid (ingress_credit_valid[2 +: 2]),
    .clu_credit_vc    (ingress_credit_vc[2*VCW +: 2*VCW]),
    .clu_ready        (ingress_ready[2 +: 2]),
    .sw_req_valid     (request_valid[16 +: 16]),
    .sw_req_vc        (request_vc[16*VCW +: 16*VCW]),
    .sw_flit_valid    (flit_valid[2 +: 2]),
    .sw_flit_data     (flit_data[2*FLIT +: 2*FLIT]),
    .sw_grant_valid   (grant_valid[2 +: 2]),
    .sw_grant_slice   (grant_slice[6 +: 6]),
    .sw_grant_vc      (grant_vc[2*VCW +: 2*VCW]),
    .sw_nack_valid    (nack_valid[16 +: 16]),
    .sw_nack_vc       (nack_vc[16*VCW +: 16*VCW]),
    .sw_credit_avail  (credit_avail),
    .ring_in_valid    (ring_link_valid[2]),
    .ring_in_data     (ring_link_data[96 +: 48]),
    .ring_out_valid   (ring_link_valid[1]),
    .ring_out_data    (ring_link_data[48 +: 48])
  );

  xbar_ingress u_ingress_2 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_link[15 +: 5]),
    .scan_out         (scan_link[10 +: 5]),
    .ring_node_id     (4'd4),
    .clu_in_valid     (clu_in_valid[4 +: 2]),
    .clu_in_flit      (clu_in_flit[4*FLIT +: 2*FLIT]),
    .clu_credit_valid (ingress_credit_valid[4 +: 2]),
    .clu_credit_vc    (ingress_credit_vc[4*VCW +: 2*VCW]),
    .clu_ready        (ingress_ready[4 +: 2]),
    .sw_req_valid     (request_valid[32 +: 16]),
    .sw_req_vc        (request_vc[32*VCW +: 16*VCW]),
    .sw_flit_valid    (flit_valid[4 +: 2]),
    .sw_flit_data     (flit_data[4*FLIT +: 2*FLIT]),
    .sw_grant_valid   (grant_valid[4 +: 2]),
    .sw_grant_slice   (grant_slice[12 +: 6]),
    .sw_grant_vc      (grant_vc[4*VCW +: 2*VCW]),
    .sw_nack_valid    (nack_valid[32 +: 16]),
    .sw_nack_vc       (nack_vc[32*VCW +: 16*VCW]),
    .sw_credit_avail  (credit_avail),
    .ring_in_valid    (ring_link_valid[3]),
    .ring_in_data     (ring_link_data[144 +: 48]),
    .ring_out_valid   (ring_link_valid[2]),
    .ring_out_data    (ring_link_data[96 +: 48])
  );

  xbar_ingress u_ingress_3 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_link[20 +: 5]),
    .scan_out         (scan_link[15 +: 5]),
    .ring_node_id     (4'd5),
    .clu_in_valid     (clu_in_valid[6 +: 2]),
    .clu_in_flit      (clu_in_flit[6*FLIT +: 2*FLIT]),
    .clu_credit_valid (ingress_credit_valid[6 +: 2]),
    .clu_credit_vc    (ingress_credit_vc[6*VCW +: 2*VCW]),
    .clu_ready        (ingress_ready[6 +: 2]),
    .sw_req_valid     (request_valid[48 +: 16]),
    .sw_req_vc        (request_vc[48*VCW +: 16*VCW]),
    .sw_flit_valid    (flit_valid[6 +: 2]),
    .sw_flit_data     (flit_data[6*FLIT +: 2*FLIT]),
    .sw_grant_valid   (grant_valid[6 +: 2]),
    .sw_grant_slice   (grant_slice[18 +: 6]),
    .sw_grant_vc      (grant_vc[6*VCW +: 2*VCW]),
    .sw_nack_valid    (nack_valid[48 +: 16]),
    .sw_nack_vc       (nack_vc[48*VCW +: 16*VCW]),
    .sw_credit_avail  (credit_avail),
    .ring_in_valid    (ring_link_valid[4]),
    .ring_in_data     (ring_link_data[192 +: 48]),
    .ring_out_valid   (ring_link_valid[3]),
    .ring_out_data    (ring_link_data[144 +: 48])
  );

  assign scan_out = scan_link[0 +: 5];

  // --------------------------------------------------------------------------
  // Cluster credit return
  // --------------------------------------------------------------------------

  reg [7:0]       clu_credit_valid_q;
  reg [8*VCW-1:0] clu_credit_vc_q;
  reg [7:0]       clu_ready_q;

  always @(posedge clk) begin
    if (!pin_rst_n) begin
      clu_credit_valid_q <= 8'd0;
      clu_ready_q        <= 8'd0;
    end else begin
      clu_credit_valid_q <= ingress_credit_valid;
      clu_ready_q        <= ingress_ready;
    end
  end

  always @(posedge clk) begin
    clu_credit_vc_q <= ingress_credit_vc;
  end

  assign clu_credit_valid = clu_credit_valid_q;
  assign clu_credit_vc    = clu_credit_vc_q;
  assign clu_ready        = clu_ready_q;

  // --------------------------------------------------------------------------
  // Slice credits and ready
  // --------------------------------------------------------------------------

  reg [7:0] slc_ready_q;

  // One register for each pin, kept apart in synthesis so that each stays
  // beside its pin
  genvar ready_pin;

  generate
    for (ready_pin = 0; ready_pin < 8; ready_pin = ready_pin + 1) begin : g_ready_pin
      always @(posedge clk) begin
        if (!pin_rst_n)
          slc_ready_q[ready_pin] <= 1'b0;
        else
          slc_ready_q[ready_pin] <= switch_ready;
      end
    end
  endgenerate

  // Credits offered while slc_ready is low are dropped here.
  always @(posedge clk) begin
    if (!pin_rst_n)
      slc_credit_valid_q <= 8'd0;
    else
      slc_credit_valid_q <= slc_credit_valid & slc_ready_q;
  end

  always @(posedge clk) begin
    slc_credit_vc_q <= slc_credit_vc;
  end

  assign slc_ready = slc_ready_q;

  // --------------------------------------------------------------------------
  // Slice stations and port registers
  // --------------------------------------------------------------------------

  genvar slice;

  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice
      wire            station_clk;
      wire            port_clk;
      reg             station_valid_q;
      reg [FLIT-1:0]  station_flit_q;
      reg             port_valid_q;
      reg [FLIT-1:0]  port_flit_q;

      xbar_clock_gate u_station_gate (
        .clk       (clk),
        .enable    (switch_slice_valid[slice]),
        .scan_en   (scan_en),
        .gated_clk (station_clk)
      );

      xbar_clock_gate u_port_gate (
        .clk       (clk),
        .enable    (station_valid_q),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
      );

      always @(posedge clk) begin
        if (!rst_n_q)
          station_valid_q <= 1'b0;
        else
          station_valid_q <= switch_slice_valid[slice];
      end

      // The port register leaves with slc_ready, so no flit reaches a slice
      // while it is told to discard its credit state.
      always @(posedge clk) begin
        if (!pin_rst_n)
          port_valid_q <= 1'b0;
        else
          port_valid_q <= station_valid_q;
      end

      always @(posedge station_clk) begin
        station_flit_q <= switch_slice_flit[FLIT*slice +: FLIT];
      end

      always @(posedge port_clk) begin
        port_flit_q <= station_flit_q;
      end

      assign slc_out_valid[slice]             = port_valid_q;
      assign slc_out_flit[FLIT*slice +: FLIT] = port_flit_q;
    end
  endgenerate

endmodule
