// ============================================================================
// ingress_decode.v : flit header decode, slice selection and parity
// ============================================================================

`include "xbar_config.vh"

module ingress_decode (
  input  wire [167:0]         flit,
  input  wire [31:0]          slice_mask,
  output wire                 class_ok,
  output wire [`XBAR_VCW-1:0] vc,
  output wire [2:0]           slice,
  output wire                 no_slice,
  output wire                 parity_error
);

  localparam integer VCW = `XBAR_VCW;
  localparam integer CLASS_COUNT = `XBAR_CLASSES;

  localparam [VCW-1:0] CLASSES = CLASS_COUNT[VCW-1:0];

  // Address bits i with i mod 3 = j fold into hash bit j
  localparam [31:0] HASH_BITS_0 = 32'h4924_9249;
  localparam [31:0] HASH_BITS_1 = 32'h9249_2492;
  localparam [31:0] HASH_BITS_2 = 32'h2492_4924;

  integer step;

  // --------------------------------------------------------------------------
  // VC
  // --------------------------------------------------------------------------

  wire [1:0] instance_id = flit[163:162];
  wire [1:0] message_class = flit[161:160];

  wire [VCW-1:0] instance_wide = {{(VCW-2){1'b0}}, instance_id};
  wire [VCW-1:0] class_wide = {{(VCW-2){1'b0}}, message_class};

  assign class_ok = (class_wide < CLASSES);
  assign vc = instance_wide * CLASSES + class_wide;

  // --------------------------------------------------------------------------
  // Slice
  // --------------------------------------------------------------------------

  wire [31:0] line_address = flit[159:128];
  wire [2:0]  hash;

  assign hash[0] = ^(line_address & HASH_BITS_0);
  assign hash[1] = ^(line_address & HASH_BITS_1);
  assign hash[2] = ^(line_address & HASH_BITS_2);

  wire [7:0] mask = slice_mask[8*instance_id +: 8];

  // First slice in the mask at or above the hash, wrapping from 7 to 0
  wire [15:0] mask_twice = {mask, mask};
  wire [7:0]  rotated = mask_twice[{1'b0, hash} +: 8];
  wire [7:0]  rotated_first;

  ingress_find_first #(
    .N (8)
  ) u_first (
    .bits  (rotated),
    .first (rotated_first)
  );

  reg [2:0] offset;

  always @(*) begin
    offset = 3'd0;
    for (step = 0; step < 8; step = step + 1)
      if (rotated_first[step])
        offset = offset | step[2:0];
  end

  wire [2:0] slice_found = hash + offset;

  assign slice = slice_found;
  assign no_slice = ~|mask;

  // --------------------------------------------------------------------------
  // Parity
  // --------------------------------------------------------------------------

  wire [3:0] word_error;

  genvar word;
  generate
    for (word = 0; word < 4; word = word + 1) begin : g_parity
      assign word_error[word] = ^{flit[164+word], flit[32*word +: 32]};
    end
  endgenerate

  assign parity_error = |word_error;

endmodule
