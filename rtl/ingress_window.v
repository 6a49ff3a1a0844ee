// ============================================================================
// ingress_window.v : request window of the oldest entries of one VC
// ============================================================================

`include "xbar_config.vh"

module ingress_window (
  input  wire       clk,
  input  wire       clear,

  input  wire       insert,
  input  wire       insert_sent,
  input  wire [2:0] insert_slice,
  input  wire       shift,

  input  wire [7:0] request_win,
  input  wire [7:0] nack_hit,
  input  wire       grant_hit,
  input  wire [2:0] grant_slice,
  input  wire [7:0] slice_mask,
  input  wire [7:0] removed,
  input  wire       drop_enable,

  output wire [7:0] unrequested,
  output wire [7:0] slice_open,
  output wire       holding,
  output wire       head_sent,
  output wire       room_one,
  output wire       room_two,
  output wire       drop_ready,
  output wire       grant_found,
  output wire [3:0] grant_slot
);

  localparam W = `XBAR_WINDOW;

  // Slot numbers are four bits, enough for a window of up to 16 entries
  localparam SLOT_BITS = 4;

  integer j;

  // --------------------------------------------------------------------------
  // Slots, oldest in slot 0
  // --------------------------------------------------------------------------

  reg [W-1:0]   valid_q;
  reg [W-1:0]   sent_q;
  reg [3*W-1:0] slice_q;

  wire [W-1:0] live = valid_q & ~sent_q;

  // --------------------------------------------------------------------------
  // Counts per slice
  // --------------------------------------------------------------------------

  // The asked entries of a slice are always its oldest unsent ones, so a
  // count per slice stands for a flag per slot.
  reg [31:0] unasked_q;
  reg [23:0] asked_q;

  reg [7:0] unasked_any;
  reg [7:0] asked_none;

  always @(*) begin
    for (j = 0; j < 8; j = j + 1) begin
      unasked_any[j] = |unasked_q[4*j +: 4];
      asked_none[j] = ~|asked_q[3*j +: 3];
    end
  end

  // --------------------------------------------------------------------------
  // Slices held after a mask change
  // --------------------------------------------------------------------------

  // Every entry of a slice that leaves the mask is dropped, even if the slice
  // returns first. The slice stays closed until the window holds none of its
  // entries, and no entry joins the window meanwhile, so a returning slice
  // never meets an old entry.
  reg [7:0] hold_q;

  wire [7:0] slice_empty = ~unasked_any & asked_none;

  always @(posedge clk) begin
    if (clear)
      hold_q <= 8'd0;
    else
      hold_q <= removed | (hold_q & ~slice_empty);
  end

  assign slice_open = slice_mask & ~hold_q;
  assign holding = |hold_q;

  wire [7:0] droppable = unasked_any & asked_none & ~slice_open;

  // --------------------------------------------------------------------------
  // Mask drop choice
  // --------------------------------------------------------------------------

  // The slice to drop is chosen a cycle ahead to keep the search off the
  // grant path. Its condition is checked again when the drop is taken.
  wire [7:0] drop_first;

  ingress_find_first #(
    .N (8)
  ) u_drop_first (
    .bits  (droppable),
    .first (drop_first)
  );

  reg [2:0] drop_slice_q;
  reg [2:0] drop_first_index;

  always @(*) begin
    drop_first_index = 3'd0;
    for (j = 0; j < 8; j = j + 1)
      if (drop_first[j])
        drop_first_index = drop_first_index | j[2:0];
  end

  always @(posedge clk) begin
    drop_slice_q <= drop_first_index;
  end

  assign drop_ready = droppable[drop_slice_q];

  // --------------------------------------------------------------------------
  // Oldest unsent slot of a slice
  // --------------------------------------------------------------------------

  wire [2:0] search_slice = grant_hit ? grant_slice : drop_slice_q;

  reg [W-1:0] match;

  always @(*) begin
    for (j = 0; j < W; j = j + 1)
      match[j] = live[j] && slice_q[3*j +: 3] == search_slice;
  end

  wire [W-1:0] match_first;

  ingress_find_first #(
    .N (W)
  ) u_match_first (
    .bits  (match),
    .first (match_first)
  );

  reg [SLOT_BITS-1:0] match_index;

  always @(*) begin
    match_index = {SLOT_BITS{1'b0}};
    for (j = 0; j < W; j = j + 1)
      if (match_first[j])
        match_index = match_index | j[SLOT_BITS-1:0];
  end

  assign grant_found = grant_hit & (|match);
  assign grant_slot = match_index & {SLOT_BITS{grant_hit}};

  wire [W-1:0] sent_mark = match_first & {W{grant_hit | drop_enable}};

  // --------------------------------------------------------------------------
  // Count update
  // --------------------------------------------------------------------------

  wire [7:0] insert_onehot = {7'd0, insert & ~insert_sent} << insert_slice;
  wire [7:0] grant_onehot = {7'd0, grant_hit} << grant_slice;
  wire [7:0] drop_onehot = {7'd0, drop_enable} << drop_slice_q;

  always @(posedge clk) begin
    for (j = 0; j < 8; j = j + 1) begin
      if (clear) begin
        unasked_q[4*j +: 4] <= 4'd0;
        asked_q[3*j +: 3] <= 3'd0;
      end else begin
        unasked_q[4*j +: 4] <= unasked_q[4*j +: 4] + {3'd0, insert_onehot[j]} + {3'd0, nack_hit[j]} - {3'd0, request_win[j]} - {3'd0, drop_onehot[j]};
        asked_q[3*j +: 3] <= asked_q[3*j +: 3] + {2'd0, request_win[j]} - {2'd0, nack_hit[j]} - {2'd0, grant_onehot[j]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot update
  // --------------------------------------------------------------------------

  wire [W-1:0] sent_marked = sent_q | sent_mark;

  wire [W-1:0] fill_slot = ~valid_q & {valid_q[W-2:0], 1'b1};
  wire [W-1:0] last_slot = valid_q & {1'b1, ~valid_q[W-1:1]};
  wire [W-1:0] insert_slot = {W{insert}} & (shift ? last_slot : fill_slot);

  wire [W-1:0]   valid_kept = shift ? {1'b0, valid_q[W-1:1]} : valid_q;
  wire [W-1:0]   sent_kept = shift ? {1'b0, sent_marked[W-1:1]} : sent_marked;
  wire [3*W-1:0] slice_kept = shift ? {3'd0, slice_q[3*W-1:3]} : slice_q;

  always @(posedge clk) begin
    if (clear)
      valid_q <= {W{1'b0}};
    else
      valid_q <= valid_kept | insert_slot;
  end

  always @(posedge clk) begin
    for (j = 0; j < W; j = j + 1) begin
      sent_q[j] <= insert_slot[j] ? insert_sent : sent_kept[j];
      slice_q[3*j +: 3] <= insert_slot[j] ? insert_slice : slice_kept[3*j +: 3];
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign unrequested = unasked_any & slice_open;
  assign head_sent = valid_q[0] & sent_q[0];
  assign room_one = ~valid_q[W-1];
  assign room_two = ~valid_q[W-2];

endmodule
