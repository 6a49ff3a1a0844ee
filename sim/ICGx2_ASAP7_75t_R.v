// ============================================================================
// ICGx2_ASAP7_75t_R.v : behavioural model of the ASAP7 clock gate
// ============================================================================

// The enable is latched while the clock is low, as in the cell. The latch
// starts unknown, so a gate whose enable is unknown shows it on GCLK.
module ICGx2_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
