// ============================================================================
// xbar_ring_stop.v : ring beat register and register access decode
// ============================================================================

module xbar_ring_stop #(
  parameter ACCESS_BITS = 32
) (
  input  wire                   ring_clk,
  input  wire                   ring_rst_n,
  input  wire [3:0]             node_id,

  input  wire                   ring_in_valid,
  input  wire [47:0]            ring_in_data,
  output wire                   ring_out_valid,
  output wire [47:0]            ring_out_data,

  output wire                   access_read,
  output wire                   access_write,
  output wire [7:0]             access_address,
  output wire [ACCESS_BITS-1:0] access_data,
  input  wire                   response_error,
  input  wire                   response_busy,
  input  wire [31:0]            response_data
);

  // --------------------------------------------------------------------------
  // Operation codes
  // --------------------------------------------------------------------------

  localparam [3:0] OP_READ       = 4'd1;
  localparam [3:0] OP_WRITE      = 4'd2;
  localparam [3:0] OP_READ_DONE  = 4'd9;
  localparam [3:0] OP_WRITE_DONE = 4'd10;
  localparam [3:0] OP_BUSY       = 4'd14;
  localparam [3:0] OP_ERROR      = 4'd15;

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------

  wire [3:0] in_operation = ring_in_data[47:44];
  wire [3:0] in_node      = ring_in_data[43:40];
  wire       addressed    = ring_in_valid && (in_node == node_id);

  assign access_read    = addressed && (in_operation == OP_READ);
  assign access_write   = addressed && (in_operation == OP_WRITE);
  assign access_address = ring_in_data[39:32];
  assign access_data    = ring_in_data[ACCESS_BITS-1:0];

  wire access = access_read || access_write;

  // --------------------------------------------------------------------------
  // Response in the request slot
  // --------------------------------------------------------------------------

  reg [3:0] response_operation;

  always @(*) begin
    if (response_error)
      response_operation = OP_ERROR;
    else if (response_busy)
      response_operation = OP_BUSY;
    else if (access_read)
      response_operation = OP_READ_DONE;
    else
      response_operation = OP_WRITE_DONE;
  end

  wire        refused        = response_error || response_busy;
  wire [31:0] response_value = refused ? 32'd0 : response_data;

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  reg        out_valid_q;
  reg [47:0] out_data_q;

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      out_valid_q <= 1'b0;
    else
      out_valid_q <= ring_in_valid;
  end

  always @(posedge ring_clk) begin
    if (access)
      out_data_q <= {response_operation, ring_in_data[43:32], response_value};
    else
      out_data_q <= ring_in_data;
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;

endmodule
