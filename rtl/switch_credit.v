// ============================================================================
// switch_credit.v : slice credit counters for every VC
// ============================================================================

`include "xbar_config.vh"

module switch_credit (
  input  wire                                            clk,
  input  wire                                            rst_n,
  input  wire [`XBAR_VCS_PER_PORT*`XBAR_CREDIT_BITS-1:0] credit_limit,
  input  wire [7:0]                                      slc_credit_valid,
  input  wire [8*`XBAR_VCW-1:0]                          slc_credit_vc,
  input  wire [7:0]                                      restore_valid,
  input  wire [8*`XBAR_VCW-1:0]                          restore_vc,
  input  wire [8*`XBAR_VCS_PER_PORT-1:0]                 take,
  output reg  [8*`XBAR_VCS_PER_PORT-1:0]                 credit_avail_q,
  output reg  [8*`XBAR_VCS_PER_PORT-1:0]                 port_avail_q,
  output reg  [8*`XBAR_VCS_PER_PORT-1:0]                 credit_few_q,
  output wire [7:0]                                      credit_drop
);

  localparam VCS = `XBAR_VCS_PER_PORT;
  localparam VCW = `XBAR_VCW;
  localparam CB  = `XBAR_CREDIT_BITS;

  reg  [7:0]          return_valid_q;
  reg  [8*VCW-1:0]    return_vc_q;
  reg  [8*VCS*CB-1:0] base_q;
  reg  [8*VCS-1:0]    less_q;

  wire [VCS*CB-1:0]   limit_less;

  // Slice credit input register
  always @(posedge clk) begin
    if (!rst_n)
      return_valid_q <= 8'd0;
    else
      return_valid_q <= slc_credit_valid;
  end

  always @(posedge clk) begin
    return_vc_q <= slc_credit_vc;
  end

  // One below each cap
  genvar s;
  genvar v;
  generate
    for (v = 0; v < VCS; v = v + 1) begin : g_limit
      assign limit_less[v*CB +: CB] = credit_limit[v*CB +: CB] - 1'b1;
    end
  endgenerate

  // Counter of slice s, VC v
  // A counter never exceeds its cap, because the cap only changes while the
  // counters are held at zero, so the cap test reduces to two equalities.
  // The counter is kept as a base and a pending decrement. The late take
  // flag then reaches the registers through one gate, and the subtraction
  // is done early in the next cycle.
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slice
      wire [VCS-1:0] over_one;
      wire [VCS-1:0] over_two;
      wire [VCS-1:0] over_taken;
      wire           drop_two;
      wire [1:0]     drop_kept;
      wire           drop_less;
      wire [2:0]     drop_total;
      reg  [1:0]     drop_kept_q;
      reg            drop_less_q;
      reg  [1:0]     pending_q;

      for (v = 0; v < VCS; v = v + 1) begin : g_vc
        wire [CB-1:0] count;
        wire          returned;
        wire          restored;
        wire          add_none;
        wire          add_one;
        wire          add_two;
        wire          at_limit;
        wire          near_limit;
        wire          count_one;
        wire [CB-1:0] count_up;
        wire [CB-1:0] count_up_two;
        wire [CB-1:0] kept_count;
        wire          kept_capped;
        wire          kept_nonzero;
        wire          kept_few;
        wire          kept_few_taken;
        wire          taken_nonzero;

        assign count    = base_q[(s*VCS+v)*CB +: CB] - {{(CB-1){1'b0}}, less_q[s*VCS+v]};
        assign returned = return_valid_q[s] & (return_vc_q[s*VCW +: VCW] == v);
        assign restored = restore_valid[s] & (restore_vc[s*VCW +: VCW] == v);
        assign add_none = ~returned & ~restored;
        assign add_one  = returned ^ restored;
        assign add_two  = returned & restored;

        assign at_limit     = (count == credit_limit[v*CB +: CB]);
        assign near_limit   = (count == limit_less[v*CB +: CB]);
        assign count_one    = (count == {{(CB-1){1'b0}}, 1'b1});

        assign count_up     = count + 1'b1;
        assign count_up_two = count + {{(CB-2){1'b0}}, 2'd2};

        // Without a taken credit
        assign kept_count   = (add_none | at_limit) ? count : ((add_one | near_limit) ? count_up : count_up_two);
        assign kept_nonzero = (|count) | (~add_none & ~at_limit);
        assign kept_few     = (kept_count == {{(CB-1){1'b0}}, 1'b1}) | (kept_count == {{(CB-2){1'b0}}, 2'd2});
        assign kept_few_taken     = (kept_count == {{(CB-2){1'b0}}, 2'd2}) | (kept_count == {{(CB-2){1'b0}}, 2'd3});
        assign over_one[v]  = (add_one & at_limit) | (add_two & near_limit);
        assign over_two[v]  = add_two & at_limit;

        // With a taken credit, one below the kept count, or one drop less
        // where the kept count was capped
        assign kept_capped   = over_one[v] | over_two[v];
        assign taken_nonzero = ~add_none | ~count_one;
        assign over_taken[v] = take[s*VCS+v] & kept_capped;

        always @(posedge clk) begin
          base_q[(s*VCS+v)*CB +: CB] <= {CB{rst_n}} & kept_count;
          less_q[s*VCS+v]            <= rst_n & take[s*VCS+v] & ~kept_capped;
        end

        // The port copy drives the far south pins, so the allocator's copy
        // keeps a short net. Synthesis is told not to merge the two.
        always @(posedge clk) begin
          if (take[s*VCS+v]) begin
            credit_avail_q[s*VCS+v] <= rst_n & taken_nonzero;
            port_avail_q[s*VCS+v]   <= rst_n & taken_nonzero;
          end else begin
            credit_avail_q[s*VCS+v] <= rst_n & kept_nonzero;
            port_avail_q[s*VCS+v]   <= rst_n & kept_nonzero;
          end
        end

        // One or two credits left in the next cycle, for the allocator's
        // rule on a VC's last credits. A take lowers the kept count by one,
        // except where it was capped.
        always @(posedge clk) begin
          if (take[s*VCS+v] & ~kept_capped)
            credit_few_q[s*VCS+v] <= rst_n & kept_few_taken;
          else
            credit_few_q[s*VCS+v] <= rst_n & kept_few;
        end
      end

      // Drop events
      // A returned and a restored credit can both be dropped in one cycle,
      // so the second one is held back and reported in a later cycle.
      assign drop_two  = (|over_two) | (|(over_one & (over_one - 1'b1)));
      assign drop_kept = {drop_two, ~drop_two & (|over_one)};
      assign drop_less = |over_taken;

      always @(posedge clk) begin
        if (!rst_n) begin
          drop_kept_q <= 2'd0;
          drop_less_q <= 1'b0;
        end else begin
          drop_kept_q <= drop_kept;
          drop_less_q <= drop_less;
        end
      end

      assign credit_drop[s] = drop_kept_q[1] | (drop_kept_q[0] & ~drop_less_q) | (|pending_q);
      assign drop_total     = {1'b0, drop_kept_q} - {2'd0, drop_less_q} + {1'b0, pending_q} - {2'd0, credit_drop[s]};

      always @(posedge clk) begin
        if (!rst_n)
          pending_q <= 2'd0;
        else if (drop_total[2])
          pending_q <= 2'd3;
        else
          pending_q <= drop_total[1:0];
      end
    end
  endgenerate

endmodule
