// ============================================================================
// xbar_switch.v : switch partition, allocator and crossbar
// ============================================================================

`include "xbar_config.vh"

module xbar_switch (
  input  wire                            clk,
  input  wire                            rst_n,
  input  wire                            ring_clk,
  input  wire                            ring_rst_n,

  input  wire                            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [`XBAR_SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [`XBAR_SCAN_CHAINS-1:0]    scan_out,

  input  wire [63:0]                     in_req_valid,
  input  wire [64*`XBAR_VCW-1:0]         in_req_vc,
  input  wire [7:0]                      in_flit_valid,
  input  wire [8*`XBAR_FLIT_BITS-1:0]    in_flit_data,

  output wire [7:0]                      out_grant_valid,
  output wire [23:0]                     out_grant_slice,
  output wire [8*`XBAR_VCW-1:0]          out_grant_vc,
  output wire [63:0]                     out_nack_valid,
  output wire [64*`XBAR_VCW-1:0]         out_nack_vc,
  output wire [8*`XBAR_VCS_PER_PORT-1:0] out_credit_avail,

  output wire [7:0]                      slc_flit_valid,
  output wire [8*`XBAR_FLIT_BITS-1:0]    slc_flit_data,
  input  wire [7:0]                      slc_credit_valid,
  input  wire [8*`XBAR_VCW-1:0]          slc_credit_vc,
  output wire                            slc_ready,

  input  wire                            ring_in_valid,
  input  wire [`XBAR_RING_BITS-1:0]      ring_in_data,
  output wire                            ring_out_valid,
  output wire [`XBAR_RING_BITS-1:0]      ring_out_data
);

  localparam VCS = `XBAR_VCS_PER_PORT;
  localparam VCW = `XBAR_VCW;
  localparam CB  = `XBAR_CREDIT_BITS;

  reg               core_rst_n_q;
  reg               ring_rst_n_q;
  reg               slc_ready_q;

  wire [63:0]       stored_valid;
  wire [64*VCW-1:0] stored_vc;
  wire [63:0]       arrival_valid;
  wire [64*VCW-1:0] arrival_vc;
  wire [63:0]       pop;
  wire [8*VCS-1:0]  take;
  wire [7:0]        restore_valid;
  wire [8*VCW-1:0]  restore_vc;
  wire [VCS*CB-1:0] credit_limit;
  wire              config_loaded;
  wire [7:0]        credit_drop;

  // Reset input registers
  always @(posedge clk) begin
    core_rst_n_q <= rst_n;
  end

  always @(posedge ring_clk) begin
    ring_rst_n_q <= ring_rst_n;
  end

  // Slice ready
  always @(posedge clk) begin
    if (!core_rst_n_q)
      slc_ready_q <= 1'b0;
    else
      slc_ready_q <= config_loaded;
  end

  assign slc_ready = slc_ready_q;

  // Request queues
  genvar q;
  generate
    for (q = 0; q < 64; q = q + 1) begin : g_queue
      switch_req_queue u_queue (
        .clk           (clk),
        .rst_n         (core_rst_n_q),
        .in_valid      (in_req_valid[q]),
        .in_vc         (in_req_vc[VCW*q +: VCW]),
        .pop           (pop[q]),
        .stored_valid  (stored_valid[q]),
        .stored_vc     (stored_vc[VCW*q +: VCW]),
        .arrival_valid (arrival_valid[q]),
        .arrival_vc    (arrival_vc[VCW*q +: VCW])
      );
    end
  endgenerate

  wire [8*VCS-1:0] credit_avail;
  wire [8*VCS-1:0] credit_few;

  // Allocator
  switch_alloc u_alloc (
    .clk           (clk),
    .rst_n         (core_rst_n_q),
    .stored_valid  (stored_valid),
    .stored_vc     (stored_vc),
    .arrival_valid (arrival_valid),
    .arrival_vc    (arrival_vc),
    .credit_avail  (credit_avail),
    .credit_few    (credit_few),
    .pop           (pop),
    .take          (take),
    .grant_valid_q (out_grant_valid),
    .grant_slice_q (out_grant_slice),
    .grant_vc_q    (out_grant_vc),
    .nack_valid_q  (out_nack_valid),
    .nack_vc_q     (out_nack_vc)
  );

  // Slice credit counters
  switch_credit u_credit (
    .clk              (clk),
    .rst_n            (core_rst_n_q),
    .credit_limit     (credit_limit),
    .slc_credit_valid (slc_credit_valid),
    .slc_credit_vc    (slc_credit_vc),
    .restore_valid    (restore_valid),
    .restore_vc       (restore_vc),
    .take             (take),
    .credit_avail_q   (credit_avail),
    .port_avail_q     (out_credit_avail),
    .credit_few_q     (credit_few),
    .credit_drop      (credit_drop)
  );

  // Crossbar
  switch_crossbar u_crossbar (
    .clk              (clk),
    .rst_n            (core_rst_n_q),
    .scan_en          (scan_en),
    .grant_valid      (out_grant_valid),
    .grant_slice      (out_grant_slice),
    .grant_vc         (out_grant_vc),
    .in_flit_valid    (in_flit_valid),
    .in_flit_data     (in_flit_data),
    .slc_flit_valid_q (slc_flit_valid),
    .slc_flit_data    (slc_flit_data),
    .restore_valid    (restore_valid),
    .restore_vc       (restore_vc)
  );

  // Ring node
  switch_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n_q),
    .clk               (clk),
    .rst_n             (core_rst_n_q),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .credit_limit      (credit_limit),
    .config_loaded     (config_loaded),
    .event_credit_drop (credit_drop)
  );

  // Chains are stitched by the flow
  assign scan_out = {`XBAR_SCAN_CHAINS{1'b0}};

endmodule
