// ============================================================================
// switch_ring_node.v : switch credit limits and credit drop counters
// ============================================================================

`include "xbar_config.vh"

module switch_ring_node (
  input  wire                            ring_clk,
  input  wire                            ring_rst_n,
  input  wire                            clk,
  input  wire                            rst_n,

  input  wire                            ring_in_valid,
  input  wire [47:0]                     ring_in_data,
  output wire                            ring_out_valid,
  output wire [47:0]                     ring_out_data,

  output wire [`XBAR_VCS_PER_PORT*6-1:0] credit_limit,
  output wire                            config_loaded,

  input  wire [7:0]                      event_credit_drop
);

  localparam VCS           = `XBAR_VCS_PER_PORT;
  localparam STAGE_BITS    = VCS * 6;

  localparam [7:0] ADDR_NODE_ID      = 8'h00;
  localparam [7:0] ADDR_STATUS       = 8'h01;
  localparam [7:0] ADDR_COMMIT       = 8'h02;
  localparam [7:0] ADDR_CREDIT_LIMIT = 8'h10;
  localparam [4:0] ADDR_CREDIT_DROP  = 5'b01000;

  localparam [3:0] NODE_ADDRESS      = 4'd1;
  localparam [3:0] NODE_TYPE         = 4'd1;
  localparam [7:0] VCS_CODE          = VCS;
  localparam [5:0] DEFAULT_LIMIT     = 6'd16;

  integer index;

  // --------------------------------------------------------------------------
  // Ring transport
  // --------------------------------------------------------------------------

  wire        access_read;
  wire        access_write;
  wire [7:0]  access_address;
  wire [5:0]  access_data;
  wire        response_error;
  wire        response_busy;
  reg  [31:0] response_data;

  xbar_ring_stop #(
    .ACCESS_BITS (6)
  ) u_stop (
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
    .response_busy  (response_busy),
    .response_data  (response_data)
  );

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  wire [VCS-1:0] limit_select;

  genvar vc;

  generate
    for (vc = 0; vc < VCS; vc = vc + 1) begin : g_limit_select
      localparam [7:0] ADDRESS = ADDR_CREDIT_LIMIT + vc;
      assign limit_select[vc] = access_address == ADDRESS;
    end
  endgenerate

  wire id_select      = access_address == ADDR_NODE_ID;
  wire status_select  = access_address == ADDR_STATUS;
  wire commit_select  = access_address == ADDR_COMMIT;
  wire counter_select = access_address[7:3] == ADDR_CREDIT_DROP;
  wire limit_hit      = |limit_select;
  wire read_only      = id_select || status_select || counter_select;
  wire known          = read_only || commit_select || limit_hit;

  wire           commit_write = access_write && commit_select;
  wire [VCS-1:0] limit_write  = {VCS{access_write}} & limit_select;
  wire           commit_start;
  wire           commit_busy;

  assign response_error = !known || (access_write && read_only);
  assign response_busy  = commit_write && !commit_start;

  // --------------------------------------------------------------------------
  // Ring registers
  // --------------------------------------------------------------------------

  reg [VCS*6-1:0] limit_q;

  generate
    for (vc = 0; vc < VCS; vc = vc + 1) begin : g_limit
      always @(posedge ring_clk) begin
        if (!ring_rst_n)
          limit_q[6*vc +: 6] <= DEFAULT_LIMIT;
        else if (limit_write[vc])
          limit_q[6*vc +: 6] <= access_data;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Commit handshake
  // --------------------------------------------------------------------------

  wire                  snapshot_take;
  wire                  commit_seen;
  wire                  snapshot_capture;
  wire                  load_full;
  wire [STAGE_BITS-1:0] staged_data;

  xbar_commit_link #(
    .STAGE_BITS (STAGE_BITS)
  ) u_link (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .commit_write     (commit_write),
    .commit_start     (commit_start),
    .commit_busy      (commit_busy),
    .snapshot_take    (snapshot_take),
    .stage_data       (limit_q),
    .clk              (clk),
    .rst_n            (rst_n),
    .commit_seen      (commit_seen),
    .snapshot_capture (snapshot_capture),
    .load_full        (load_full),
    .staged_data      (staged_data),
    .config_loaded    (config_loaded)
  );

  // --------------------------------------------------------------------------
  // Core copy
  // --------------------------------------------------------------------------

  // Credit limits are reset-kind, so only the full commit loads them.
  reg [VCS*6-1:0] core_limit_q;

  always @(posedge clk) begin
    if (load_full)
      core_limit_q <= staged_data;
  end

  assign credit_limit = core_limit_q;

  // --------------------------------------------------------------------------
  // Credit drop counters
  // --------------------------------------------------------------------------

  wire [127:0] snapshot_data;
  wire         snapshot_loaded;

  xbar_event_counters #(
    .COUNTERS (8)
  ) u_counters (
    .clk             (clk),
    .rst_n           (rst_n),
    .events          (event_credit_drop),
    .capture         (snapshot_capture),
    .loaded          (config_loaded || load_full),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .take            (snapshot_take),
    .snapshot_data   (snapshot_data),
    .snapshot_loaded (snapshot_loaded)
  );

  // --------------------------------------------------------------------------
  // Read and write responses
  // --------------------------------------------------------------------------

  reg [31:0] read_value;

  always @(*) begin
    read_value = {16'd0, VCS_CODE, NODE_TYPE, NODE_ADDRESS} & {32{id_select}};
    read_value = read_value | ({30'd0, snapshot_loaded, commit_busy} & {32{status_select}});
    read_value = read_value | ({16'd0, snapshot_data[16*access_address[2:0] +: 16]} & {32{counter_select}});
    for (index = 0; index < VCS; index = index + 1)
      read_value = read_value | ({26'd0, limit_q[6*index +: 6]} & {32{limit_select[index]}});
  end

  wire [31:0] write_value = {26'd0, access_data} & {32{limit_hit}};

  always @(*) begin
    if (access_read)
      response_data = read_value;
    else
      response_data = write_value;
  end

endmodule
