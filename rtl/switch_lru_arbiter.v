// ============================================================================
// switch_lru_arbiter.v : eight-way least-recently-served arbiter
// ============================================================================
//
// The arbiter grants the requesting input that was served least recently.
// served marks the input whose grant was taken in the last cycle, if any;
// it is applied to the order at the start of the cycle, so the update stays
// off the end of the allocation path. A requesting input is passed only by
// inputs ahead of it, and each of them goes behind it once served, so it
// waits for at most seven grants made while it requests.

module switch_lru_arbiter (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [7:0] request,
  input  wire [7:0] served,
  output wire [7:0] grant
);

  // older_q[B(i,j)] for i < j: input i was served less recently than j.
  // Reset gives the lowest input the front.
  localparam PAIRS = 28;

  reg  [PAIRS-1:0] older_q;
  reg  [7:0]       served_q;
  wire [PAIRS-1:0] older;
  wire [63:0]      ahead;

  function integer pair_index(input integer i, input integer j);
    pair_index = i*7 - (i*(i-1))/2 + (j - i - 1);
  endfunction

  genvar i;
  genvar j;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_row
      for (j = 0; j < 8; j = j + 1) begin : g_col
        if (i < j) begin : g_upper
          localparam B = pair_index(i, j);

          // The input served last goes to the back.
          assign older[B]     = served_q[j] | (~served_q[i] & older_q[B]);
          assign ahead[8*i+j]  = older[B];
        end else if (i > j) begin : g_lower
          assign ahead[8*i+j]  = ~older[pair_index(j, i)];
        end else begin : g_self
          assign ahead[8*i+j]  = 1'b1;
        end
      end

      assign grant[i] = request[i] & &(ahead[8*i +: 8] | ~request);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      older_q <= {PAIRS{1'b1}};
    else
      older_q <= older;
  end

  always @(posedge clk) begin
    served_q <= {8{rst_n}} & served;
  end

endmodule
