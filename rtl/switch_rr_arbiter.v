// ============================================================================
// switch_rr_arbiter.v : eight-way round-robin arbiter
// ============================================================================

module switch_rr_arbiter (
  input  wire [7:0] request,
  input  wire [7:0] pointer,
  output wire [7:0] grant
);

  wire [7:0] upper_mask;
  wire [7:0] upper_request;
  wire [7:0] upper_first;
  wire [7:0] lower_first;
  wire       upper_any;

  // Requests at or above the pointer
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_mask
      assign upper_mask[k] = |pointer[k:0];
    end
  endgenerate

  assign upper_request = request & upper_mask;
  assign upper_any     = |upper_request;

  // Lowest request in each half
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_first
      if (k == 0) begin : g_bottom
        assign upper_first[k] = upper_request[k];
        assign lower_first[k] = request[k];
      end else begin : g_above
        assign upper_first[k] = upper_request[k] & ~|upper_request[k-1:0];
        assign lower_first[k] = request[k] & ~|request[k-1:0];
      end
    end
  endgenerate

  assign grant = upper_any ? upper_first : lower_first;

endmodule
