// ============================================================================
// ingress_port.v : one cluster port of the ingress
// ============================================================================

`include "xbar_config.vh"

module ingress_port (
  input  wire                             clk,
  input  wire                             clear,
  input  wire                             credit_enable,
  input  wire                             scan_en,

  input  wire                             clu_in_valid,
  input  wire [167:0]                     clu_in_flit,
  output wire                             clu_credit_valid,
  output wire [`XBAR_VCW-1:0]             clu_credit_vc,

  output wire [7:0]                       sw_req_valid,
  output wire [8*`XBAR_VCW-1:0]           sw_req_vc,
  output wire                             sw_flit_valid,
  output wire [167:0]                     sw_flit_data,
  input  wire                             sw_grant_valid,
  input  wire [2:0]                       sw_grant_slice,
  input  wire [`XBAR_VCW-1:0]             sw_grant_vc,
  input  wire [7:0]                       sw_nack_valid,
  input  wire [8*`XBAR_VCW-1:0]           sw_nack_vc,
  input  wire [8*`XBAR_VCS_PER_PORT-1:0]  credit_avail,

  input  wire [31:0]                      slice_mask,
  input  wire [31:0]                      slice_removed,
  input  wire [7*`XBAR_VCS_PER_PORT-1:0]  pool_base,
  input  wire [8*`XBAR_VCS_PER_PORT-1:0]  pool_size,

  output reg                              event_drop_no_slice_q,
  output reg                              event_drop_protocol_q,
  output reg                              event_drop_mask_q,
  output reg                              event_parity_q
);

  localparam VCS = `XBAR_VCS_PER_PORT;
  localparam VCW = `XBAR_VCW;
  localparam CLASSES = `XBAR_CLASSES;
  localparam SLOT_BITS = 4;

  integer v;

  // --------------------------------------------------------------------------
  // Port register (edge 1)
  // --------------------------------------------------------------------------

  reg         port_valid_q;
  reg [167:0] port_flit_q;

  always @(posedge clk) begin
    if (clear)
      port_valid_q <= 1'b0;
    else
      port_valid_q <= clu_in_valid;
  end

  always @(posedge clk) begin
    port_flit_q <= clu_in_flit;
  end

  // --------------------------------------------------------------------------
  // Switch input registers (grant at edge 6)
  // --------------------------------------------------------------------------

  reg                 grant_valid_q;
  reg [2:0]           grant_slice_q;
  reg [VCW-1:0]       grant_vc_q;
  reg [7:0]           nack_valid_q;
  reg [8*VCW-1:0]     nack_vc_q;

  always @(posedge clk) begin
    if (clear) begin
      grant_valid_q <= 1'b0;
      nack_valid_q <= 8'd0;
    end else begin
      grant_valid_q <= sw_grant_valid;
      nack_valid_q <= sw_nack_valid;
    end
  end

  always @(posedge clk) begin
    grant_slice_q <= sw_grant_slice;
    grant_vc_q <= sw_grant_vc;
    nack_vc_q <= sw_nack_vc;
  end

  // --------------------------------------------------------------------------
  // Decode (edge 2)
  // --------------------------------------------------------------------------

  wire           flit_class_ok;
  wire [VCW-1:0] flit_vc;
  wire [2:0]     flit_slice;
  wire           flit_no_slice;
  wire           flit_parity_error;

  ingress_decode u_decode (
    .flit         (port_flit_q),
    .slice_mask   (slice_mask),
    .class_ok     (flit_class_ok),
    .vc           (flit_vc),
    .slice        (flit_slice),
    .no_slice     (flit_no_slice),
    .parity_error (flit_parity_error)
  );

  // --------------------------------------------------------------------------
  // Per-VC state
  // --------------------------------------------------------------------------

  wire [VCS-1:0]   pool_full;
  wire [VCS-1:0]   pool_backlog;
  wire [7*VCS-1:0] pool_head;
  wire [7*VCS-1:0] pool_tail;
  wire [7*VCS-1:0] pool_refill_addr;
  wire [7*VCS-1:0] pool_last;
  wire [VCS-1:0]   room_one;
  wire [VCS-1:0]   room_two;
  wire [VCS-1:0]   head_sent;
  wire [VCS-1:0]   head_move;
  wire [VCS-1:0]   drop_ready;
  wire [VCS-1:0]   grant_found;
  wire [SLOT_BITS*VCS-1:0] grant_slot;
  wire [8*VCS-1:0] unrequested;
  wire [8*VCS-1:0] request_win;
  wire [8*VCS-1:0] slice_open;
  wire [VCS-1:0]   holding;

  reg [VCS-1:0] vc_match;
  reg [VCS-1:0] accept;
  reg [VCS-1:0] direct;
  reg [VCS-1:0] refill_need;
  reg [VCS-1:0] grant_hit;

  reg           refill_valid_q;
  reg [VCS-1:0] refill_select_q;
  reg [6:0]     refill_addr_q;

  wire [VCS-1:0] refill_pending = refill_select_q & {VCS{refill_valid_q}};

  reg [1:0] drop_owed_q;
  wire      sweep_busy;

  always @(*) begin
    for (v = 0; v < VCS; v = v + 1) begin
      vc_match[v] = flit_class_ok && flit_vc == v[VCW-1:0];
      accept[v] = port_valid_q && vc_match[v] && !pool_full[v];
      direct[v] = accept[v] && !pool_backlog[v] && !refill_pending[v] && room_one[v] && !holding[v];
      refill_need[v] = pool_backlog[v] && !holding[v] && !sweep_busy && drop_owed_q == 2'd0 &&
                       (refill_pending[v] ? room_two[v] : room_one[v]);
      grant_hit[v] = grant_valid_q && grant_vc_q == v[VCW-1:0];
    end
  end

  wire accept_any = |accept;

  // --------------------------------------------------------------------------
  // Buffer write address
  // --------------------------------------------------------------------------

  // The address follows the VC alone and the enable carries the pool check
  reg [6:0] write_addr;

  always @(*) begin
    write_addr = 7'd0;
    for (v = 0; v < VCS; v = v + 1)
      write_addr = write_addr | (pool_tail[7*v +: 7] & {7{vc_match[v]}});
  end

  // --------------------------------------------------------------------------
  // Destination table
  // --------------------------------------------------------------------------

  // Each entry holds the instance, a settled flag and the slice. A flit
  // dropped for an empty mask is written settled with instance 0. An entry
  // whose slice leaves its instance's mask is marked settled with bit 4
  // set, and is dropped and counted when it reaches the window. Settled
  // entries stay in the pool so that their credits return in order.
  reg [5:0] destination_q [0:127];

  wire [1:0] flit_instance = flit_no_slice ? 2'd0 : port_flit_q[163:162];

  // Removed slices are marked one slice a cycle, so every removal is marked
  // within eight cycles. The ring handshake keeps loads at least twelve
  // cycles apart, so a slice is marked before a later commit can restore
  // it. Refills wait for the sweep, and the window holds the removed slices
  // of an entry read in the cycle of the removal.
  reg [2:0]  sweep_slice_q;
  reg [31:0] sweep_pending_q;

  wire [31:0] sweep_due = sweep_pending_q | slice_removed;

  reg [3:0]  sweep_instances;
  reg [31:0] sweep_done;

  integer entry;
  integer owner;

  always @(*) begin
    sweep_done = 32'd0;
    for (owner = 0; owner < 4; owner = owner + 1) begin
      sweep_instances[owner] = sweep_due[8*owner + sweep_slice_q];
      sweep_done[8*owner + sweep_slice_q] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      sweep_slice_q <= 3'd0;
      sweep_pending_q <= 32'd0;
    end else begin
      sweep_slice_q <= sweep_slice_q + 3'd1;
      sweep_pending_q <= sweep_due & ~sweep_done;
    end
  end

  reg [127:0] destination_mark;

  always @(*) begin
    for (entry = 0; entry < 128; entry = entry + 1)
      destination_mark[entry] = ~destination_q[entry][3] &&
                                destination_q[entry][2:0] == sweep_slice_q &&
                                sweep_instances[destination_q[entry][5:4]];
  end

  always @(posedge clk) begin
    for (entry = 0; entry < 128; entry = entry + 1) begin
      if (accept_any && write_addr == entry[6:0])
        destination_q[entry] <= {flit_instance, flit_no_slice, flit_slice};
      else if (destination_mark[entry])
        destination_q[entry][4:3] <= 2'b11;
    end
  end

  wire [5:0] refill_entry = destination_q[refill_addr_q];
  wire       refill_drop = refill_valid_q & refill_entry[4] & refill_entry[3];

  assign sweep_busy = |sweep_due;

  // --------------------------------------------------------------------------
  // Window refill, one entry per cycle
  // --------------------------------------------------------------------------

  wire [VCS-1:0] refill_pick;
  wire           refill_any;

  ingress_rr_arbiter #(
    .N (VCS)
  ) u_refill_arbiter (
    .clk       (clk),
    .clear     (clear),
    .request   (refill_need),
    .grant     (refill_pick),
    .grant_any (refill_any)
  );

  reg [6:0] refill_pick_addr;

  always @(*) begin
    refill_pick_addr = 7'd0;
    for (v = 0; v < VCS; v = v + 1)
      refill_pick_addr = refill_pick_addr | (pool_refill_addr[7*v +: 7] & {7{refill_pick[v]}});
  end

  always @(posedge clk) begin
    if (clear)
      refill_valid_q <= 1'b0;
    else
      refill_valid_q <= refill_any;
  end

  always @(posedge clk) begin
    refill_select_q <= refill_pick;
    refill_addr_q <= refill_pick_addr;
  end

  // --------------------------------------------------------------------------
  // Mask drop, lowest VC first
  // --------------------------------------------------------------------------

  reg       grant_in_mask;
  reg [7:0] vc_open;

  always @(*) begin
    grant_in_mask = 1'b0;
    for (v = 0; v < VCS; v = v + 1) begin
      vc_open = slice_open[8*v +: 8];
      grant_in_mask = grant_in_mask | (grant_hit[v] & vc_open[grant_slice_q]);
    end
  end

  // A grant that reads a masked entry counts a drop in this cycle, so the
  // drop engine waits to keep one event per cycle. A granted VC cannot drop
  // because its slot search serves the grant.
  wire drop_blocked = (grant_valid_q & ~grant_in_mask) | refill_drop | (drop_owed_q != 2'd0);

  wire [VCS-1:0] drop_first;

  ingress_find_first #(
    .N (VCS)
  ) u_drop_first (
    .bits  (drop_ready & ~grant_hit),
    .first (drop_first)
  );

  wire [VCS-1:0] drop_enable = drop_first & {VCS{~drop_blocked}};

  // --------------------------------------------------------------------------
  // Pools and windows
  // --------------------------------------------------------------------------

  genvar vc;
  generate
    for (vc = 0; vc < VCS; vc = vc + 1) begin : g_vc
      localparam [VCW-1:0] VC_ID = vc;

      ingress_pool u_pool (
        .clk         (clk),
        .clear       (clear),
        .base        (pool_base[7*vc +: 7]),
        .size        (pool_size[8*vc +: 8]),
        .accept      (accept[vc]),
        .direct      (direct[vc]),
        .refill      (refill_pick[vc]),
        .head_move   (head_move[vc]),
        .head        (pool_head[7*vc +: 7]),
        .tail        (pool_tail[7*vc +: 7]),
        .refill_addr (pool_refill_addr[7*vc +: 7]),
        .last        (pool_last[7*vc +: 7]),
        .full        (pool_full[vc]),
        .backlog     (pool_backlog[vc])
      );

      wire [7:0] vc_request_win;
      wire [7:0] vc_nack_hit;

      genvar s;
      for (s = 0; s < 8; s = s + 1) begin : g_slice
        assign vc_request_win[s] = request_win[VCS*s+vc];
        assign vc_nack_hit[s] = nack_valid_q[s] && nack_vc_q[VCW*s +: VCW] == VC_ID;
      end

      wire       insert_refill = refill_pending[vc];
      wire       insert = direct[vc] | insert_refill;
      wire       insert_sent = insert_refill ? refill_entry[3] : flit_no_slice;
      wire [2:0] insert_slice = insert_refill ? refill_entry[2:0] : flit_slice;

      ingress_window u_window (
        .clk          (clk),
        .clear        (clear),
        .insert       (insert),
        .insert_sent  (insert_sent),
        .insert_slice (insert_slice),
        .shift        (head_move[vc]),
        .request_win  (vc_request_win),
        .nack_hit     (vc_nack_hit),
        .grant_hit    (grant_hit[vc]),
        .grant_slice  (grant_slice_q),
        .slice_mask   (slice_mask[8*(vc/CLASSES) +: 8]),
        .removed      (slice_removed[8*(vc/CLASSES) +: 8]),
        .drop_enable  (drop_enable[vc]),
        .unrequested  (unrequested[8*vc +: 8]),
        .slice_open   (slice_open[8*vc +: 8]),
        .holding      (holding[vc]),
        .head_sent    (head_sent[vc]),
        .room_one     (room_one[vc]),
        .room_two     (room_two[vc]),
        .drop_ready   (drop_ready[vc]),
        .grant_found  (grant_found[vc]),
        .grant_slot   (grant_slot[SLOT_BITS*vc +: SLOT_BITS])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Requests (edge 3)
  // --------------------------------------------------------------------------

  ingress_request u_request (
    .clk          (clk),
    .clear        (clear),
    .unrequested  (unrequested),
    .credit_avail (credit_avail),
    .grant_valid  (grant_valid_q),
    .grant_slice  (grant_slice_q),
    .nack_valid   (nack_valid_q),
    .request_win  (request_win),
    .req_valid    (sw_req_valid),
    .req_vc       (sw_req_vc)
  );

  // --------------------------------------------------------------------------
  // Head moves and cluster credits
  // --------------------------------------------------------------------------

  ingress_credit u_credit (
    .clk            (clk),
    .clear          (clear),
    .enable         (credit_enable),
    .head_sent      (head_sent),
    .pool_size      (pool_size),
    .head_move      (head_move),
    .credit_valid_q (clu_credit_valid),
    .credit_vc_q    (clu_credit_vc)
  );

  // --------------------------------------------------------------------------
  // Read path (edges 7 and 8)
  // --------------------------------------------------------------------------

  // Slot j of a window holds the entry j places after the pool head. The
  // pool terms are worked out for every VC and selected by the registered
  // grant, so only the slot index from the window search arrives late.
  reg [SLOT_BITS-1:0] read_slot;
  reg [6:0] read_head;
  reg [6:0] read_head_wrapped;
  reg [6:0] read_to_end;

  always @(*) begin
    read_slot = {SLOT_BITS{1'b0}};
    read_head = 7'd0;
    read_head_wrapped = 7'd0;
    read_to_end = 7'd0;
    for (v = 0; v < VCS; v = v + 1) begin
      read_slot = read_slot | grant_slot[SLOT_BITS*v +: SLOT_BITS];
      read_head = read_head | (pool_head[7*v +: 7] & {7{grant_hit[v]}});
      read_head_wrapped = read_head_wrapped | ((pool_head[7*v +: 7] - pool_size[8*v +: 7]) & {7{grant_hit[v]}});
      read_to_end = read_to_end | ((pool_last[7*v +: 7] - pool_head[7*v +: 7]) & {7{grant_hit[v]}});
    end
  end

  wire [6:0] read_offset = {{(7-SLOT_BITS){1'b0}}, read_slot};
  wire       read_wraps = (read_offset > read_to_end);
  wire [6:0] read_straight = read_head + read_offset;
  wire [6:0] read_wrapped = read_head_wrapped + read_offset;
  wire [6:0] read_addr = read_wraps ? read_wrapped : read_straight;

  wire read_found = |grant_found;

  reg slot_valid_q;
  reg flit_valid_q;

  always @(posedge clk) begin
    if (clear) begin
      slot_valid_q <= 1'b0;
      flit_valid_q <= 1'b0;
    end else begin
      slot_valid_q <= read_found & grant_in_mask;
      flit_valid_q <= slot_valid_q;
    end
  end

  ingress_buffer u_buffer (
    .clk        (clk),
    .scan_en    (scan_en),
    .write_en   (accept_any),
    .write_addr (write_addr),
    .write_flit (port_flit_q),
    .read_en    (grant_valid_q),
    .read_addr  (read_addr),
    .load       (slot_valid_q),
    .flit       (sw_flit_data)
  );

  assign sw_flit_valid = flit_valid_q;

  // --------------------------------------------------------------------------
  // Event pulses
  // --------------------------------------------------------------------------

  // A refill drop and a grant drop can meet in one cycle, so one of them is
  // owed to a later cycle. Refills and the drop engine wait while one is
  // owed, which keeps the debt at two at most.
  wire       grant_drop = read_found & ~grant_in_mask;
  wire [1:0] drop_total = drop_owed_q + {1'b0, grant_drop} + {1'b0, refill_drop} + {1'b0, |drop_enable};
  wire       drop_event = drop_total != 2'd0;

  always @(posedge clk) begin
    if (clear)
      drop_owed_q <= 2'd0;
    else
      drop_owed_q <= drop_total - {1'b0, drop_event};
  end

  always @(posedge clk) begin
    if (clear) begin
      event_drop_no_slice_q <= 1'b0;
      event_drop_protocol_q <= 1'b0;
      event_drop_mask_q <= 1'b0;
      event_parity_q <= 1'b0;
    end else begin
      event_drop_no_slice_q <= accept_any & flit_no_slice;
      event_drop_protocol_q <= port_valid_q & ~accept_any;
      event_drop_mask_q <= drop_event;
      event_parity_q <= accept_any & ~flit_no_slice & flit_parity_error;
    end
  end

endmodule
