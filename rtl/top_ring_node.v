// ============================================================================
// top_ring_node.v : top node identity and scratch register
// ============================================================================

`include "xbar_config.vh"

module top_ring_node (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_in_valid,
  input  wire [47:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [47:0] ring_out_data
);

  localparam [7:0] ADDR_NODE_ID = 8'h00;
  localparam [7:0] ADDR_SCRATCH = 8'h03;

  localparam [3:0] NODE_ADDRESS = 4'd0;
  localparam [3:0] NODE_TYPE    = 4'd0;
  localparam [7:0] VCS_CODE     = `XBAR_VCS_PER_PORT;

  // --------------------------------------------------------------------------
  // Ring transport
  // --------------------------------------------------------------------------

  wire        access_read;
  wire        access_write;
  wire [7:0]  access_address;
  wire [31:0] access_data;
  wire        response_error;
  reg  [31:0] response_data;

  xbar_ring_stop u_stop (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node_id        (NODE_ADDRESS),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_read    (access_read),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .response_error (response_error),
    .response_busy  (1'b0),
    .response_data  (response_data)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  wire id_select      = access_address == ADDR_NODE_ID;
  wire scratch_select = access_address == ADDR_SCRATCH;

  assign response_error = !(id_select || scratch_select) || (access_write && id_select);

  reg [31:0] scratch_q;

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      scratch_q <= 32'd0;
    else if (access_write && scratch_select)
      scratch_q <= access_data;
  end

  always @(*) begin
    if (!access_read)
      response_data = access_data;
    else if (scratch_select)
      response_data = scratch_q;
    else
      response_data = {16'd0, VCS_CODE, NODE_TYPE, NODE_ADDRESS};
  end

endmodule
