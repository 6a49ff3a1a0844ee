// ============================================================================
// xbar_commit_link.v : ring to core commit handshake and staging
// ============================================================================

module xbar_commit_link #(
  parameter STAGE_BITS = 8
) (
  input  wire                     ring_clk,
  input  wire                     ring_rst_n,
  input  wire                     commit_write,
  output wire                     commit_start,
  output wire                     commit_busy,
  output wire                     snapshot_take,
  input  wire [STAGE_BITS-1:0]    stage_data,

  input  wire                     clk,
  input  wire                     rst_n,
  output wire                     commit_seen,
  output wire                     snapshot_capture,
  output wire                     load_full,
  output wire [STAGE_BITS-1:0]    staged_data,
  output wire                     config_loaded
);

  reg                     request_q;
  reg                     release_q;
  reg [STAGE_BITS-1:0]    stage_q;
  reg                     stage_full_q;
  reg                     acknowledge_q;
  reg                     answered_q;
  reg                     config_loaded_q;
  wire                    request_sync;
  wire                    acknowledge_sync;
  wire                    loaded_sync;

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------

  xbar_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  xbar_sync u_loaded_sync (
    .clk (ring_clk),
    .d   (config_loaded_q),
    .q   (loaded_sync)
  );

  // The core asks for a full commit until it has loaded one.
  wire idle         = !request_q && !release_q;
  wire full_request = !loaded_sync;

  assign commit_start  = idle && (commit_write || full_request);
  assign commit_busy   = !idle;
  assign snapshot_take = request_q && acknowledge_sync;

  // Ring reset leaves the node waiting for acknowledge low, so an
  // acknowledge of an abandoned commit is never taken for a new one.
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_q <= 1'b0;
      release_q <= 1'b1;
    end else if (commit_start) begin
      request_q <= 1'b1;
    end else if (snapshot_take) begin
      request_q <= 1'b0;
      release_q <= 1'b1;
    end else if (!acknowledge_sync) begin
      release_q <= 1'b0;
    end
  end

  // Staging has no reset, so it holds still if a ring reset drops the
  // request while the core is loading it.
  always @(posedge ring_clk) begin
    if (commit_start) begin
      stage_q      <= stage_data;
      stage_full_q <= full_request;
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  xbar_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_sync)
  );

  assign commit_seen      = rst_n && request_sync && !acknowledge_q;
  assign snapshot_capture = commit_seen && !answered_q;

  // Reset-kind registers load only while the configuration is not loaded,
  // so a full commit that meets a loaded core acts as an ordinary one.
  assign load_full   = commit_seen && stage_full_q && !config_loaded_q;
  assign staged_data = stage_q;

  // Acknowledge follows the request
  always @(posedge clk) begin
    if (!rst_n)
      acknowledge_q <= 1'b0;
    else
      acknowledge_q <= request_sync;
  end

  // A core reset leaves the request answered while the ring still holds it,
  // so the snapshot that the ring may be copying is not captured again.
  always @(posedge clk) begin
    answered_q <= request_sync && (answered_q || commit_seen);
  end

  always @(posedge clk) begin
    if (!rst_n)
      config_loaded_q <= 1'b0;
    else if (load_full)
      config_loaded_q <= 1'b1;
  end

  assign config_loaded = config_loaded_q;

endmodule
