// ============================================================================
// ingress_ring_node.v : ingress configuration registers and error counters
// ============================================================================

`include "xbar_config.vh"

module ingress_ring_node (
  input  wire                                ring_clk,
  input  wire                                ring_rst_n,
  input  wire                                clk,
  input  wire                                rst_n,
  input  wire [3:0]                          node_id,

  input  wire                                ring_in_valid,
  input  wire [47:0]                         ring_in_data,
  output wire                                ring_out_valid,
  output wire [47:0]                         ring_out_data,

  output wire [31:0]                         slice_mask,
  output wire [31:0]                         slice_removed,
  output wire [2*`XBAR_VCS_PER_PORT*7-1:0]   pool_base,
  output wire [2*`XBAR_VCS_PER_PORT*8-1:0]   pool_size,
  output wire                                config_loaded,

  input  wire [1:0]                          event_drop_no_slice,
  input  wire [1:0]                          event_drop_protocol,
  input  wire [1:0]                          event_drop_mask,
  input  wire [1:0]                          event_parity
);

  localparam VCS           = `XBAR_VCS_PER_PORT;
  localparam POOLS         = 2 * VCS;
  localparam POOL_SHARE    = `XBAR_POOL_ENTRIES / VCS;
  localparam STAGE_BITS    = 4 + 32 + POOLS * 15;

  localparam [7:0] ADDR_NODE_ID    = 8'h00;
  localparam [7:0] ADDR_STATUS     = 8'h01;
  localparam [7:0] ADDR_COMMIT     = 8'h02;
  localparam [7:0] ADDR_SLICE_MASK = 8'h08;
  localparam [7:0] ADDR_POOL       = 8'h10;
  localparam [4:0] ADDR_COUNTER    = 5'b01000;

  localparam [3:0] NODE_TYPE       = 4'd2;
  localparam [7:0] VCS_CODE        = VCS;

  integer index;

  // --------------------------------------------------------------------------
  // Ring transport
  // --------------------------------------------------------------------------

  wire        access_read;
  wire        access_write;
  wire [7:0]  access_address;
  wire [15:0] access_data;
  wire        response_error;
  wire        response_busy;
  reg  [31:0] response_data;

  xbar_ring_stop #(
    .ACCESS_BITS (16)
  ) u_stop (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node_id        (node_id),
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

  wire [3:0]       mask_select;
  wire [POOLS-1:0] pool_select;

  genvar mask;
  genvar pool;

  generate
    for (mask = 0; mask < 4; mask = mask + 1) begin : g_mask_select
      localparam [7:0] ADDRESS = ADDR_SLICE_MASK + mask;
      assign mask_select[mask] = access_address == ADDRESS;
    end

    for (pool = 0; pool < POOLS; pool = pool + 1) begin : g_pool_select
      localparam [7:0] ADDRESS = ADDR_POOL + 16 * (pool / VCS) + (pool % VCS);
      assign pool_select[pool] = access_address == ADDRESS;
    end
  endgenerate

  wire id_select      = access_address == ADDR_NODE_ID;
  wire status_select  = access_address == ADDR_STATUS;
  wire commit_select  = access_address == ADDR_COMMIT;
  wire counter_select = access_address[7:3] == ADDR_COUNTER;
  wire mask_hit       = |mask_select;
  wire pool_hit       = |pool_select;
  wire read_only      = id_select || status_select || counter_select;
  wire known          = read_only || commit_select || mask_hit || pool_hit;

  wire             commit_write = access_write && commit_select;
  wire [3:0]       mask_write   = {4{access_write}} & mask_select;
  wire [POOLS-1:0] pool_write   = {POOLS{access_write}} & pool_select;
  wire             commit_start;
  wire             commit_busy;

  assign response_error = !known || (access_write && read_only);
  assign response_busy  = commit_write && !commit_start;

  // --------------------------------------------------------------------------
  // Ring registers
  // --------------------------------------------------------------------------

  reg [31:0]        mask_q;
  reg [3:0]         mask_written_q;
  reg [POOLS*7-1:0] base_q;
  reg [POOLS*8-1:0] size_q;

  generate
    for (mask = 0; mask < 4; mask = mask + 1) begin : g_mask
      always @(posedge ring_clk) begin
        if (!ring_rst_n)
          mask_q[8*mask +: 8] <= 8'hFF;
        else if (mask_write[mask])
          mask_q[8*mask +: 8] <= access_data[7:0];
      end
    end
  endgenerate

  // A write in the cycle a commit starts stays marked for the next commit.
  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      mask_written_q <= 4'd0;
    else if (commit_start)
      mask_written_q <= mask_write;
    else
      mask_written_q <= mask_written_q | mask_write;
  end

  generate
    for (pool = 0; pool < POOLS; pool = pool + 1) begin : g_pool
      localparam integer DEFAULT_BASE = POOL_SHARE * (pool % VCS);
      localparam integer DEFAULT_SIZE = POOL_SHARE;

      always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
          base_q[7*pool +: 7] <= DEFAULT_BASE[6:0];
          size_q[8*pool +: 8] <= DEFAULT_SIZE[7:0];
        end else if (pool_write[pool]) begin
          base_q[7*pool +: 7] <= access_data[6:0];
          size_q[8*pool +: 8] <= access_data[15:8];
        end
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
    .stage_data       ({mask_written_q, mask_q, size_q, base_q}),
    .clk              (clk),
    .rst_n            (rst_n),
    .commit_seen      (commit_seen),
    .snapshot_capture (snapshot_capture),
    .load_full        (load_full),
    .staged_data      (staged_data),
    .config_loaded    (config_loaded)
  );

  wire [3:0]         staged_written = staged_data[STAGE_BITS-1 -: 4];
  wire [31:0]        staged_mask    = staged_data[POOLS*15 +: 32];
  wire [POOLS*8-1:0] staged_size    = staged_data[POOLS*7 +: POOLS*8];
  wire [POOLS*7-1:0] staged_base    = staged_data[0 +: POOLS*7];

  // --------------------------------------------------------------------------
  // Core copies
  // --------------------------------------------------------------------------

  // Slice masks are live: an ordinary commit loads those written since the
  // last one, and none until the full commit after a core reset.
  wire load_written = commit_seen && config_loaded;

  reg [31:0]        core_mask_q;
  reg [POOLS*7-1:0] core_base_q;
  reg [POOLS*8-1:0] core_size_q;

  generate
    for (mask = 0; mask < 4; mask = mask + 1) begin : g_core_mask
      always @(posedge clk) begin
        if (load_full || (load_written && staged_written[mask]))
          core_mask_q[8*mask +: 8] <= staged_mask[8*mask +: 8];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (load_full) begin
      core_base_q <= staged_base;
      core_size_q <= staged_size;
    end
  end

  // Slices that leave a mask, for the cycle after the load
  reg [31:0] removed_q;

  generate
    for (mask = 0; mask < 4; mask = mask + 1) begin : g_removed
      always @(posedge clk) begin
        if (load_written && staged_written[mask])
          removed_q[8*mask +: 8] <= core_mask_q[8*mask +: 8] & ~staged_mask[8*mask +: 8];
        else
          removed_q[8*mask +: 8] <= 8'd0;
      end
    end
  endgenerate

  assign slice_mask    = core_mask_q;
  assign slice_removed = removed_q;
  assign pool_base     = core_base_q;
  assign pool_size     = core_size_q;

  // --------------------------------------------------------------------------
  // Error counters
  // --------------------------------------------------------------------------

  wire [127:0] snapshot_data;
  wire         snapshot_loaded;

  // Counter 4p+k of local port p: no slice, protocol, mask, parity
  xbar_event_counters #(
    .COUNTERS (8)
  ) u_counters (
    .clk             (clk),
    .rst_n           (rst_n),
    .events          ({event_parity[1], event_drop_mask[1],
                       event_drop_protocol[1], event_drop_no_slice[1],
                       event_parity[0], event_drop_mask[0],
                       event_drop_protocol[0], event_drop_no_slice[0]}),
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
  reg [31:0] write_value;

  always @(*) begin
    read_value = {16'd0, VCS_CODE, NODE_TYPE, node_id} & {32{id_select}};
    read_value = read_value | ({30'd0, snapshot_loaded, commit_busy} & {32{status_select}});
    read_value = read_value | ({16'd0, snapshot_data[16*access_address[2:0] +: 16]} & {32{counter_select}});
    for (index = 0; index < 4; index = index + 1)
      read_value = read_value | ({24'd0, mask_q[8*index +: 8]} & {32{mask_select[index]}});
    for (index = 0; index < POOLS; index = index + 1)
      read_value = read_value | ({16'd0, size_q[8*index +: 8], 1'b0, base_q[7*index +: 7]} & {32{pool_select[index]}});
  end

  always @(*) begin
    write_value = {24'd0, access_data[7:0]} & {32{mask_hit}};
    write_value = write_value | ({16'd0, access_data[15:8], 1'b0, access_data[6:0]} & {32{pool_hit}});
  end

  always @(*) begin
    if (access_read)
      response_data = read_value;
    else
      response_data = write_value;
  end

endmodule
