// ============================================================================
// ingress_buffer.v : flit buffer macros and outgoing flit register
// ============================================================================

module ingress_buffer (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         write_en,
  input  wire [6:0]   write_addr,
  input  wire [167:0] write_flit,
  input  wire         read_en,
  input  wire [6:0]   read_addr,
  input  wire         load,
  output wire [167:0] flit
);

  // Three macros side by side, upper 24 bits written as zero
  wire [191:0] write_word = {24'd0, write_flit};

  /* verilator lint_off UNUSEDSIGNAL */
  wire [191:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  genvar bank;
  generate
    for (bank = 0; bank < 3; bank = bank + 1) begin : g_bank
      xbar_sram_128x64 u_sram (
        .clk        (clk),
        .write_en   (write_en),
        .write_addr (write_addr),
        .write_data (write_word[64*bank +: 64]),
        .read_en    (read_en),
        .read_addr  (read_addr),
        .read_data  (read_word[64*bank +: 64])
      );
    end
  endgenerate

  // Outgoing flit register
  wire flit_clk;

  xbar_clock_gate u_flit_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (flit_clk)
  );

  reg [167:0] flit_q;

  always @(posedge flit_clk) begin
    flit_q <= read_word[167:0];
  end

  assign flit = flit_q;

endmodule
