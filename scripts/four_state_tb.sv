// ============================================================================
// four_state_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns / 1ps

`include "xbar_config.vh"

module four_state_tb;

  localparam integer PORTS          = 8;
  localparam integer VCS            = `XBAR_VCS_PER_PORT;
  localparam integer VCW            = `XBAR_VCW;
  localparam integer CLASSES        = `XBAR_CLASSES;
  localparam integer FLIT           = `XBAR_FLIT_BITS;
  localparam integer FLITS_PER_PORT = 6;
  localparam integer SLICE_CREDITS  = 4;
  localparam integer CHECK_CYCLES   = 600;

  // --------------------------------------------------------------------------
  // Clocks and design
  // --------------------------------------------------------------------------

  reg clk        = 1'b0;
  reg ring_clk   = 1'b0;
  reg rst_n      = 1'b0;
  reg ring_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // The ring clock is offset by a fraction of the core period, because the
  // two clocks are asynchronous.
  initial begin
    #0.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  reg  [PORTS-1:0]      clu_in_valid     = '0;
  reg  [PORTS*FLIT-1:0] clu_in_flit      = '0;
  wire [PORTS-1:0]      clu_credit_valid;
  wire [PORTS*VCW-1:0]  clu_credit_vc;
  wire [PORTS-1:0]      clu_ready;
  wire [PORTS-1:0]      slc_out_valid;
  wire [PORTS*FLIT-1:0] slc_out_flit;
  reg  [PORTS-1:0]      slc_credit_valid = '0;
  reg  [PORTS*VCW-1:0]  slc_credit_vc    = '0;
  wire [PORTS-1:0]      slc_ready;
  wire                  ring_out_valid;
  wire [47:0]           ring_out_data;
  wire                  ring_out_ready;
  wire [4:0]            scan_out;

  cobia_xbar dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (1'b0),
    .scan_in          (5'b0),
    .scan_out         (scan_out),
    .clu_in_valid     (clu_in_valid),
    .clu_in_flit      (clu_in_flit),
    .clu_credit_valid (clu_credit_valid),
    .clu_credit_vc    (clu_credit_vc),
    .clu_ready        (clu_ready),
    .slc_out_valid    (slc_out_valid),
    .slc_out_flit     (slc_out_flit),
    .slc_credit_valid (slc_credit_valid),
    .slc_credit_vc    (slc_credit_vc),
    .slc_ready        (slc_ready),
    .ring_in_valid    (1'b0),
    .ring_in_data     (48'b0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_ready   (ring_out_ready)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  reg checking = 1'b0;

  initial begin
    fork
      begin
        repeat (16) @(posedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (10) @(posedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Unknown values
  // --------------------------------------------------------------------------

  integer unknowns = 0;
  integer cycles   = 0;

  task automatic expect_known(input [8*24-1:0] name, input integer lane, input [FLIT-1:0] value);
    if ((^value) === 1'bx) begin
      unknowns++;
      if (unknowns <= 10)
        $display("Unknown %0s[%0d] at %0t ps", name, lane, $time);
    end
  endtask

  function automatic known_bits(input [FLIT-1:0] value);
    known_bits = (^value) !== 1'bx;
  endfunction

  // Data fields are judged only while their valid is high.
  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      for (integer lane = 0; lane < PORTS; lane++) begin
        expect_known("clu_credit_valid", lane, clu_credit_valid[lane]);
        expect_known("clu_ready", lane, clu_ready[lane]);
        expect_known("slc_out_valid", lane, slc_out_valid[lane]);
        expect_known("slc_ready", lane, slc_ready[lane]);
        if (clu_credit_valid[lane] === 1'b1)
          expect_known("clu_credit_vc", lane, clu_credit_vc[lane*VCW +: VCW]);
        if (slc_out_valid[lane] === 1'b1)
          expect_known("slc_out_flit", lane, slc_out_flit[lane*FLIT +: FLIT]);
      end
      for (integer chain = 0; chain < 5; chain++)
        expect_known("scan_out", chain, scan_out[chain]);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      expect_known("ring_out_valid", 0, ring_out_valid);
      expect_known("ring_out_ready", 0, ring_out_ready);
      if (ring_out_valid === 1'b1)
        expect_known("ring_out_data", 0, ring_out_data);
    end
  end

  // --------------------------------------------------------------------------
  // Clusters
  // --------------------------------------------------------------------------

  integer cluster_credits [PORTS][VCS];
  integer sent            [PORTS];
  integer credits_seen    = 0;

  function automatic [FLIT-1:0] make_flit(input integer vc);
    reg [FLIT-1:0] flit;
    for (integer word = 0; word < 4; word++)
      flit[32*word +: 32] = $urandom;
    flit[159:128] = $urandom;
    flit[161:160] = vc % CLASSES;
    flit[163:162] = vc / CLASSES;
    for (integer word = 0; word < 4; word++)
      flit[164 + word] = ^flit[32*word +: 32];
    make_flit = flit;
  endfunction

  initial begin
    for (integer port = 0; port < PORTS; port++) begin
      sent[port] = 0;
      for (integer vc = 0; vc < VCS; vc++)
        cluster_credits[port][vc] = 0;
    end
  end

  // Each port sends its flits on the first four VCs in turn, whenever it
  // holds a credit for the next one.
  always @(negedge clk) begin
    for (integer port = 0; port < PORTS; port++) begin
      integer vc;
      vc = sent[port] % 4;
      clu_in_valid[port] = 1'b0;

      if (clu_ready[port] !== 1'b1) begin
        for (integer index = 0; index < VCS; index++)
          cluster_credits[port][index] = 0;
      end else begin
        if (clu_credit_valid[port] === 1'b1) begin
          cluster_credits[port][clu_credit_vc[port*VCW +: VCW]]++;
          credits_seen++;
        end
        if (sent[port] < FLITS_PER_PORT && cluster_credits[port][vc] > 0) begin
          cluster_credits[port][vc]--;
          clu_in_valid[port] = 1'b1;
          clu_in_flit[port*FLIT +: FLIT] = make_flit(vc);
          sent[port]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  // A slice advertises a few entries of every VC once it is ready, and
  // returns the entry of each flit that it receives.
  integer slice_credits [PORTS][VCS];
  reg     [PORTS-1:0] slice_ready_seen = '0;
  integer delivered = 0;

  always @(negedge clk) begin
    for (integer slice = 0; slice < PORTS; slice++) begin
      reg [FLIT-1:0] flit;
      slc_credit_valid[slice] = 1'b0;

      if (slc_ready[slice] !== 1'b1) begin
        slice_ready_seen[slice] = 1'b0;
        for (integer vc = 0; vc < VCS; vc++)
          slice_credits[slice][vc] = 0;
      end else begin
        if (!slice_ready_seen[slice]) begin
          slice_ready_seen[slice] = 1'b1;
          for (integer vc = 0; vc < VCS; vc++)
            slice_credits[slice][vc] = SLICE_CREDITS;
        end
        if (slc_out_valid[slice] === 1'b1) begin
          flit = slc_out_flit[slice*FLIT +: FLIT];
          delivered++;
          if (known_bits(flit[163:160]))
            slice_credits[slice][flit[163:162] * CLASSES + flit[161:160]]++;
        end
        for (integer vc = VCS - 1; vc >= 0; vc--) begin
          if (slice_credits[slice][vc] > 0) begin
            slc_credit_valid[slice] = 1'b1;
            slc_credit_vc[slice*VCW +: VCW] = vc;
          end
        end
        if (slc_credit_valid[slice])
          slice_credits[slice][slc_credit_vc[slice*VCW +: VCW]]--;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  integer total_sent;

  initial begin
    wait (checking);
    repeat (CHECK_CYCLES) @(posedge clk);
    total_sent = 0;
    for (integer port = 0; port < PORTS; port++)
      total_sent += sent[port];

    $display("Cycles checked after reset:   %0d", cycles);
    $display("Cluster credits received:     %0d", credits_seen);
    $display("Flits sent:                   %0d of %0d", total_sent, PORTS * FLITS_PER_PORT);
    $display("Flits delivered:              %0d", delivered);
    $display("Unknown control outputs:      %0d", unknowns);

    if (unknowns || total_sent != PORTS * FLITS_PER_PORT || delivered != total_sent) begin
      $display("FOUR STATE FAIL");
      $fatal(1, "unknown outputs or stalled traffic");
    end
    $display("FOUR STATE PASS");
    $finish;
  end

endmodule
