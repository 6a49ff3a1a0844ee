// ============================================================================
// xbar_event_counters.v : saturating event counters with ring snapshot
// ============================================================================

module xbar_event_counters #(
  parameter COUNTERS = 8
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire [COUNTERS-1:0]      events,
  input  wire                     capture,
  input  wire                     loaded,

  input  wire                     ring_clk,
  input  wire                     ring_rst_n,
  input  wire                     take,
  output wire [COUNTERS*16-1:0]   snapshot_data,
  output wire                     snapshot_loaded
);

  integer index;

  reg [COUNTERS*16-1:0] count_q;
  reg [COUNTERS*16-1:0] core_snapshot_q;
  reg                   core_loaded_q;
  reg [COUNTERS*16-1:0] snapshot_q;
  reg                   snapshot_loaded_q;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      count_q <= {COUNTERS*16{1'b0}};
    end else begin
      for (index = 0; index < COUNTERS; index = index + 1) begin
        if (events[index] && !(&count_q[16*index +: 16]))
          count_q[16*index +: 16] <= count_q[16*index +: 16] + 16'd1;
      end
    end
  end

  // Core snapshot, held until the next commit
  always @(posedge clk) begin
    if (capture) begin
      core_snapshot_q <= count_q;
      core_loaded_q   <= loaded;
    end
  end

  // --------------------------------------------------------------------------
  // Ring copy
  // --------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_q        <= {COUNTERS*16{1'b0}};
      snapshot_loaded_q <= 1'b0;
    end else if (take) begin
      snapshot_q        <= core_snapshot_q;
      snapshot_loaded_q <= core_loaded_q;
    end
  end

  assign snapshot_data   = snapshot_q;
  assign snapshot_loaded = snapshot_loaded_q;

endmodule
