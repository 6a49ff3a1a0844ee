// ============================================================================
// cobia_xbar_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

`include "xbar_config.vh"

module cobia_xbar_tb;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int PORTS        = `XBAR_PORTS;
  localparam int SLICES       = `XBAR_SLICES;
  localparam int INSTANCES    = `XBAR_INSTANCES;
  localparam int VCS          = `XBAR_VCS_PER_PORT;
  localparam int VCW          = `XBAR_VCW;
  localparam int CLASSES      = `XBAR_CLASSES;
  localparam int FLIT         = `XBAR_FLIT_BITS;
  localparam int ENTRIES      = `XBAR_POOL_ENTRIES;
  localparam int CHAINS       = `XBAR_SCAN_CHAINS;
  localparam int INGRESSES    = PORTS / 2;
  localparam int DEFAULT_POOL = ENTRIES / VCS;
  localparam int VC_SLOTS     = 16;
  localparam int QUEUES       = PORTS * VC_SLOTS * SLICES;
  localparam int SATURATION   = 65535;

  localparam real RING_PERIOD_NS = 5.0;

  localparam logic [3:0] OP_READ      = 4'd1;
  localparam logic [3:0] OP_WRITE     = 4'd2;
  localparam logic [3:0] OP_READ_RSP  = 4'd9;
  localparam logic [3:0] OP_WRITE_RSP = 4'd10;
  localparam logic [3:0] OP_BUSY      = 4'd14;
  localparam logic [3:0] OP_ERROR     = 4'd15;

  localparam int NODE_TOP     = 0;
  localparam int NODE_SWITCH  = 1;
  localparam int NODE_INGRESS = 2;
  localparam int NODES        = 6;

  localparam int REG_NODE_ID     = 'h00;
  localparam int REG_STATUS      = 'h01;
  localparam int REG_COMMIT      = 'h02;
  localparam int REG_SCRATCH     = 'h03;
  localparam int REG_SLICE_MASK  = 'h08;
  localparam int REG_POOL        = 'h10;
  localparam int REG_LIMIT       = 'h10;
  localparam int REG_COUNTER     = 'h40;

  localparam int DEFAULT_LIMIT   = 16;
  localparam int DEFAULT_BUFFER  = 16;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                    clk;
  logic                    rst_n;
  logic                    ring_clk;
  logic                    ring_rst_n;
  logic                    scan_en;
  logic [CHAINS-1:0]       scan_in;
  wire  [CHAINS-1:0]       scan_out;

  logic [PORTS-1:0]        clu_in_valid;
  logic [PORTS*FLIT-1:0]   clu_in_flit;
  wire  [PORTS-1:0]        clu_credit_valid;
  wire  [PORTS*VCW-1:0]    clu_credit_vc;
  wire  [PORTS-1:0]        clu_ready;

  wire  [SLICES-1:0]       slc_out_valid;
  wire  [SLICES*FLIT-1:0]  slc_out_flit;
  logic [SLICES-1:0]       slc_credit_valid;
  logic [SLICES*VCW-1:0]   slc_credit_vc;
  wire  [SLICES-1:0]       slc_ready;

  logic                    ring_in_valid;
  logic [47:0]             ring_in_data;
  wire                     ring_out_valid;
  wire  [47:0]             ring_out_data;
  wire                     ring_out_ready;

  cobia_xbar dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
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
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_ready   (ring_out_ready)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;
  real ring_phase_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off the core grid so that no two edges meet.
  initial begin
    ring_phase_ns = 1.3;
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    ring_clk = 1'b0;
    #(ring_phase_ns);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct packed {
    logic [FLIT-1:0] flit;
    logic [3:0]      port;
    logic [3:0]      vc;
    logic [3:0]      slice;
    logic            may_drop;
    logic            lossable;
    logic            timed;
    logic [31:0]     cycle;
  } expect_t;

  typedef struct packed {
    logic [1:0] inst;
    logic [1:0] cls;
    logic [3:0] target;
    logic       routed;
    logic       bad_parity;
    logic       no_credit;
    logic       timed;
  } send_t;

  typedef struct packed {
    logic [47:0] beat;
    logic [31:0] id;
  } ring_request_t;

  // run control
  bit          failed;
  bit          checks_on;
  bit          ring_checks_on;
  int          cycle;
  int          ring_cycle;
  logic [31:0] rng_state;
  string       test_name;

  // scoreboard
  // The queue array is sized to a power of two, because Verilator pushes onto
  // a copy of an element of any other size and the push is lost.
  expect_t     expected [int unsigned];
  int unsigned order_q [QUEUES][$];
  int unsigned next_tag;
  int          accepted_count  [PORTS];
  int          delivered_inst  [INSTANCES];
  int          slice_rx        [SLICES][VCS];
  int          latency_max;
  int          latency_last;
  int          slice_port_rx   [SLICES][PORTS];
  int          slice_port_vc_rx [SLICES][PORTS][VCS];
  int          slice_passed    [SLICES][PORTS];
  bit          slice_queued    [SLICES][PORTS];
  int          slice_wait_max  [SLICES][PORTS];

  // drop counts kept by the bench
  int          count_no_slice  [PORTS];
  int          count_protocol  [PORTS];
  int          count_mask      [PORTS];
  int          count_parity    [PORTS];
  int          count_credit    [SLICES];

  // ring and core copies of the configuration
  logic [7:0]  ring_mask  [INGRESSES][INSTANCES];
  logic [7:0]  core_mask  [INGRESSES][INSTANCES];
  bit          mask_dirty [INGRESSES][INSTANCES];
  logic [6:0]  ring_base  [PORTS][VCS];
  logic [7:0]  ring_size  [PORTS][VCS];
  int          core_size  [PORTS][VCS];
  logic [5:0]  ring_limit [VCS];
  int          core_limit [VCS];
  logic [31:0] ring_scratch;
  logic [31:0] pattern_store [int];

  // resets
  bit          in_core_reset;
  int          reset_age;
  int          ring_reset_age;
  int          await_ingress [INGRESSES];
  int          await_switch;
  bit          ready_must_hold;
  bit          ready_must_stay_low;
  bit          ring_ready_must_hold;

  // cluster models
  int          held            [PORTS][VCS];
  int          since_ready     [PORTS][VCS];
  bit          port_up         [PORTS];
  int          ready_rise      [PORTS];
  int          first_credit    [PORTS];
  int          first_send      [PORTS];
  send_t       force_q         [PORTS][$];

  // a pool whose size after a core reset may take either of two values
  bit          learn_pool;
  int          learn_port;
  int          learn_vc;
  int          learn_sizes     [2];

  // traffic streams, two for each port
  bit          stream_on       [PORTS][2];
  int          stream_period   [PORTS][2];
  int          stream_phase    [PORTS][2];
  logic [15:0] stream_vcs      [PORTS][2];
  logic [7:0]  stream_slices   [PORTS][2];
  int          stream_left     [PORTS][2];
  int          stream_owed     [PORTS][2];
  bit          stream_no_slice [PORTS][2];
  int          bad_parity_pm   [PORTS];
  logic [INSTANCES-1:0] hold_inst [INGRESSES];

  // slice models
  int          slice_buffer    [SLICES][VCS];
  int          slice_occupied  [SLICES][VCS];
  int          slice_advanced  [SLICES][VCS];
  int          slice_to_adv    [SLICES][VCS];
  int          slice_owed      [SLICES][VCS];
  int          slice_stalled   [SLICES][VCS];
  bit          slice_stall     [SLICES][VCS];
  int          slice_trickle   [SLICES][VCS];
  int          free_due        [SLICES][$];
  int          free_vc         [SLICES][$];
  bit          slice_up        [SLICES];
  int          slice_rise      [SLICES];
  int          slice_first     [SLICES];
  int          slice_rr        [SLICES];
  int          slice_delay_min;
  int          slice_delay_max;
  int          slice_pace      [SLICES];
  bit          slice_turns     [SLICES];
  bit          slice_logging   [SLICES];
  int          slice_log       [SLICES][$];
  int          slice_log_cycle [SLICES][$];
  int          slice_turn      [SLICES];
  int          slice_last_free [SLICES];
  logic [FLIT-1:0] last_flit   [SLICES];
  bit          last_ready      [SLICES];

  // ring master
  ring_request_t ring_send_q [$];
  ring_request_t ring_wait_q [$];
  logic [47:0] ring_response [int unsigned];
  bit          ring_lost     [int unsigned];
  int unsigned ring_next_id;
  int          ring_orphans;
  bit          ring_was_ready;
  int          ring_ready_rise;
  int          ring_first_beat;
  int unsigned ring_sent_last;
  int          commit_taken  [NODES];

  // ==========================================================================
  // Utility tasks
  // ==========================================================================

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, cycle %0d, ring cycle %0d)",
               reason, test_name, cycle, ring_cycle);
      $finish;
    end
  endfunction

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_below(input int limit);
    return int'(rand32() % limit);
  endfunction

  function automatic logic [2:0] hash3(input logic [31:0] address);
    logic [2:0] h;
    h = 3'b000;
    for (int i = 0; i < 32; i++)
      h[i % 3] = h[i % 3] ^ address[i];
    return h;
  endfunction

  function automatic int fold(input int h, input logic [7:0] mask);
    for (int step = 0; step < SLICES; step++)
      if (mask[(h + step) % SLICES])
        return (h + step) % SLICES;
    return -1;
  endfunction

  function automatic logic [3:0] parity4(input logic [127:0] data);
    logic [3:0] p;
    for (int k = 0; k < 4; k++)
      p[k] = ^data[32*k +: 32];
    return p;
  endfunction

  function automatic int vc_of(input int inst, input int cls);
    return inst * CLASSES + cls;
  endfunction

  function automatic logic [15:0] instance_vcs(input int inst);
    logic [15:0] set;
    set = '0;
    for (int c = 0; c < CLASSES; c++)
      set[vc_of(inst, c)] = 1'b1;
    return set;
  endfunction

  function automatic logic [15:0] all_vcs();
    return 16'((32'd1 << VCS) - 1);
  endfunction

  function automatic int queue_index(input int port, input int vc, input int slice);
    return (port * VC_SLOTS + vc) * SLICES + slice;
  endfunction

  function automatic int saturate(input int value);
    return (value > SATURATION) ? SATURATION : value;
  endfunction

  // ==========================================================================
  // Configuration model
  // ==========================================================================

  function automatic void ring_defaults();
    for (int k = 0; k < INGRESSES; k++)
      for (int i = 0; i < INSTANCES; i++) begin
        ring_mask[k][i]  = 8'hFF;
        mask_dirty[k][i] = 1'b0;
      end
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < VCS; v++) begin
        ring_base[p][v] = 7'(DEFAULT_POOL * v);
        ring_size[p][v] = 8'(DEFAULT_POOL);
      end
    for (int v = 0; v < VCS; v++)
      ring_limit[v] = 6'(DEFAULT_LIMIT);
    ring_scratch = '0;
  endfunction

  function automatic void load_ingress(input int k);
    for (int i = 0; i < INSTANCES; i++) begin
      core_mask[k][i]  = ring_mask[k][i];
      mask_dirty[k][i] = 1'b0;
    end
    for (int lp = 0; lp < 2; lp++)
      for (int v = 0; v < VCS; v++)
        core_size[2*k+lp][v] = int'(ring_size[2*k+lp][v]);
    await_ingress[k] = 0;
  endfunction

  function automatic void load_switch();
    for (int v = 0; v < VCS; v++)
      core_limit[v] = int'(ring_limit[v]);
    await_switch = 0;
  endfunction

  function automatic void model_write(input int node, input int address, input logic [31:0] data);
    int k;
    int lp;
    int v;
    if (node == NODE_TOP && address == REG_SCRATCH)
      ring_scratch = data;
    else if (node == NODE_SWITCH && address >= REG_LIMIT && address < REG_LIMIT + VCS)
      ring_limit[address - REG_LIMIT] = data[5:0];
    else if (node >= NODE_INGRESS && node < NODES) begin
      k = node - NODE_INGRESS;
      if (address >= REG_SLICE_MASK && address < REG_SLICE_MASK + INSTANCES) begin
        ring_mask[k][address - REG_SLICE_MASK]  = data[7:0];
        mask_dirty[k][address - REG_SLICE_MASK] = 1'b1;
      end else if (address >= REG_POOL && address < REG_POOL + 32) begin
        lp = (address - REG_POOL) / 16;
        v  = (address - REG_POOL) % 16;
        if (v < VCS) begin
          ring_base[2*k+lp][v] = data[6:0];
          ring_size[2*k+lp][v] = data[15:8];
        end
      end
    end
  endfunction

  // Readable value of a configuration register, or 0 for anything else
  function automatic bit model_value(input int node, input int address, output logic [31:0] value);
    int k;
    int lp;
    int v;
    int kind;
    value = '0;
    kind  = (node == NODE_TOP) ? 0 : (node == NODE_SWITCH) ? 1 : 2;
    if (address == REG_NODE_ID) begin
      value = {16'd0, 8'(VCS), 4'(kind), 4'(node)};
      return 1'b1;
    end
    if (node == NODE_TOP && address == REG_SCRATCH) begin
      value = ring_scratch;
      return 1'b1;
    end
    if (node == NODE_SWITCH && address >= REG_LIMIT && address < REG_LIMIT + VCS) begin
      value = {26'd0, ring_limit[address - REG_LIMIT]};
      return 1'b1;
    end
    if (node >= NODE_INGRESS && node < NODES) begin
      k = node - NODE_INGRESS;
      if (address >= REG_SLICE_MASK && address < REG_SLICE_MASK + INSTANCES) begin
        value = {24'd0, ring_mask[k][address - REG_SLICE_MASK]};
        return 1'b1;
      end
      if (address >= REG_POOL && address < REG_POOL + 32) begin
        lp = (address - REG_POOL) / 16;
        v  = (address - REG_POOL) % 16;
        if (v < VCS) begin
          value = {16'd0, ring_size[2*k+lp][v], 1'b0, ring_base[2*k+lp][v]};
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] readback_mask(input int node, input int address);
    if (node == NODE_TOP)
      return 32'hFFFF_FFFF;
    if (node == NODE_SWITCH)
      return 32'h0000_003F;
    if (address < REG_POOL)
      return 32'h0000_00FF;
    return 32'h0000_FF7F;
  endfunction

  // Flits queued for slices that leave a mask may be dropped instead of sent
  function automatic void mark_may_drop(input int k, input int inst, input logic [7:0] removed);
    expect_t entry;
    int      index;
    for (int lp = 0; lp < 2; lp++)
      for (int c = 0; c < CLASSES; c++)
        for (int s = 0; s < SLICES; s++)
          if (removed[s]) begin
            index = queue_index(2*k + lp, vc_of(inst, c), s);
            foreach (order_q[index][n]) begin
              entry          = expected[order_q[index][n]];
              entry.may_drop = 1'b1;
              expected[order_q[index][n]] = entry;
            end
          end
  endfunction

  // ==========================================================================
  // Flits
  // ==========================================================================

  function automatic logic [FLIT-1:0] make_flit(input int port, input send_t d,
                                                input logic [31:0] tag);
    logic [127:0] data;
    logic [31:0]  address;
    logic [3:0]   parity;
    logic [7:0]   mask;
    int           choices [$];
    int           h;
    int           k;

    data    = {rand32(), rand32(), rand32(), tag};
    address = rand32();
    mask    = core_mask[port / 2][d.inst];

    if (d.routed) begin
      for (int candidate = 0; candidate < SLICES; candidate++)
        if (fold(candidate, mask) == int'(d.target))
          choices.push_back(candidate);
      if (choices.size() == 0) begin
        fail($sformatf("bench error: slice %0d not in mask %02h of port %0d",
                       d.target, mask, port));
        return '0;
      end
      h = choices[rand_below(choices.size())];
      address[2:0] = address[2:0] ^ hash3(address) ^ 3'(h);
    end

    parity = parity4(data);
    if (d.bad_parity) begin
      k = rand_below(4);
      parity[k] = ~parity[k];
    end

    return {parity, d.inst, d.cls, address, data};
  endfunction

  function automatic void accept(input int port, input send_t d, input logic [FLIT-1:0] flit);
    expect_t entry;
    int      vc;
    bit      lossable;

    accepted_count[port]++;
    lossable = in_core_reset;

    if (int'(d.cls) >= CLASSES || d.no_credit) begin
      if (!lossable)
        count_protocol[port]++;
      return;
    end

    vc = vc_of(d.inst, d.cls);
    if (!d.routed) begin
      if (!lossable)
        count_no_slice[port]++;
      return;
    end
    if (d.bad_parity && !lossable)
      count_parity[port]++;

    entry.flit     = flit;
    entry.port     = 4'(port);
    entry.vc       = 4'(vc);
    entry.slice    = d.target;
    entry.may_drop = 1'b0;
    entry.lossable = lossable;
    entry.timed    = d.timed;
    entry.cycle    = 32'(cycle);
    expected[flit[31:0]] = entry;
    order_q[queue_index(port, vc, d.target)].push_back(flit[31:0]);
  endfunction

  function automatic void deliver(input int s, input logic [FLIT-1:0] flit);
    expect_t     entry;
    expect_t     skipped;
    int unsigned tag;
    int          index;
    int          inst;
    int          cls;

    tag = flit[31:0];
    if (!expected.exists(tag)) begin
      fail($sformatf("slice %0d received an unknown or repeated flit (tag %0d)", s, tag));
      return;
    end
    entry = expected[tag];
    if (entry.flit !== flit) begin
      fail($sformatf("slice %0d flit tag %0d differs: got %h expected %h",
                     s, tag, flit, entry.flit));
      return;
    end
    if (int'(entry.slice) != s) begin
      fail($sformatf("flit tag %0d from port %0d reached slice %0d, expected slice %0d",
                     tag, entry.port, s, entry.slice));
      return;
    end
    if (entry.lossable && (rst_n || reset_age >= 5)) begin
      fail($sformatf("flit tag %0d accepted before a core reset reached slice %0d after it took effect",
                     tag, s));
      return;
    end

    index = queue_index(entry.port, entry.vc, s);
    while (order_q[index].size() != 0 && order_q[index][0] != tag) begin
      skipped = expected[order_q[index][0]];
      if (!skipped.may_drop || skipped.lossable) begin
        fail($sformatf("order lost on port %0d VC %0d slice %0d: tag %0d arrived ahead of tag %0d",
                       entry.port, entry.vc, s, tag, order_q[index][0]));
        return;
      end
      count_mask[entry.port]++;
      expected.delete(order_q[index][0]);
      void'(order_q[index].pop_front());
    end
    void'(order_q[index].pop_front());
    expected.delete(tag);

    inst = int'(flit[163:162]);
    cls  = int'(flit[161:160]);
    delivered_inst[inst]++;
    slice_rx[s][vc_of(inst, cls)]++;
    slice_port_vc_rx[s][entry.port][vc_of(inst, cls)]++;
    if (slice_logging[s]) begin
      slice_log[s].push_back(entry.port);
      slice_log_cycle[s].push_back(cycle);
    end

    // flits of other ports between two of this port's, while it had one queued
    slice_port_rx[s][entry.port]++;
    for (int p = 0; p < PORTS; p++)
      slice_passed[s][p]++;
    if (slice_queued[s][entry.port] && slice_passed[s][entry.port] - 1 > slice_wait_max[s][entry.port])
      slice_wait_max[s][entry.port] = slice_passed[s][entry.port] - 1;
    slice_passed[s][entry.port] = 0;
    slice_queued[s][entry.port] = 1'b0;
    for (int v = 0; v < VCS; v++)
      if (order_q[queue_index(entry.port, v, s)].size() != 0)
        slice_queued[s][entry.port] = 1'b1;
    if (entry.timed) begin
      latency_last = cycle - int'(entry.cycle);
      if (latency_last > latency_max)
        latency_max = latency_last;
    end
  endfunction

  // ==========================================================================
  // Cluster models
  // ==========================================================================

  function automatic bit pick_stream(input int p, input int st, output send_t d);
    int   candidates [$];
    int   vc;
    int   inst;
    int   slices [$];
    logic [7:0] mask;
    logic [7:0] usable;

    d = '0;
    for (int v = 0; v < VCS; v++) begin
      inst = v / CLASSES;
      mask = core_mask[p / 2][inst];
      if (!stream_vcs[p][st][v] || hold_inst[p / 2][inst] || held[p][v] == 0)
        continue;
      if (learn_pool && p == learn_port && v == learn_vc)
        continue;
      if (mask == 8'h00 ? stream_no_slice[p][st] : (stream_slices[p][st] & mask) != 8'h00)
        candidates.push_back(v);
    end
    if (candidates.size() == 0)
      return 1'b0;

    vc     = candidates[rand_below(candidates.size())];
    d.inst = 2'(vc / CLASSES);
    d.cls  = 2'(vc % CLASSES);
    mask   = core_mask[p / 2][d.inst];
    usable = stream_slices[p][st] & mask;
    if (mask != 8'h00) begin
      for (int s = 0; s < SLICES; s++)
        if (usable[s])
          slices.push_back(s);
      d.target     = 4'(slices[rand_below(slices.size())]);
      d.routed     = 1'b1;
      d.bad_parity = (rand_below(1000) < bad_parity_pm[p]);
    end
    return 1'b1;
  endfunction

  function automatic bit pick_send(input int p, output send_t d);
    d = '0;

    if (force_q[p].size() != 0) begin
      d = force_q[p][0];
      if (hold_inst[p / 2][d.inst])
        return 1'b0;
      if (int'(d.cls) < CLASSES && !d.no_credit && held[p][vc_of(d.inst, d.cls)] == 0)
        return 1'b0;
      void'(force_q[p].pop_front());
      return 1'b1;
    end

    for (int st = 0; st < 2; st++)
      if (stream_owed[p][st] > 0 && stream_left[p][st] != 0 && pick_stream(p, st, d)) begin
        stream_owed[p][st]--;
        if (stream_left[p][st] > 0)
          stream_left[p][st]--;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic void cluster_cycle(input int p);
    bit              ready;
    bit              credit;
    int              credit_vc;
    send_t           d;
    logic [FLIT-1:0] flit;
    logic [31:0]     junk;

    ready     = clu_ready[p];
    credit    = clu_credit_valid[p];
    credit_vc = int'(clu_credit_vc[p*VCW +: VCW]);

    // streams owe a flit on each of their cycles
    for (int st = 0; st < 2; st++)
      if (stream_on[p][st] && stream_left[p][st] != 0 &&
          (cycle - stream_phase[p][st]) % stream_period[p][st] == 0)
        if (stream_owed[p][st] < ((stream_period[p][st] == 1) ? 1 : 8))
          stream_owed[p][st]++;

    if (!ready) begin
      if (credit)
        fail($sformatf("credit on port %0d while clu_ready is low", p));
      for (int v = 0; v < VCS; v++)
        held[p][v] = 0;
      port_up[p] = 1'b0;
      junk = rand32();
      clu_in_valid[p] = junk[0];
      clu_in_flit[p*FLIT +: FLIT] = {8'(rand32()), rand32(), rand32(), rand32(), rand32(),
                                     1'b1, 31'(rand32())};
      return;
    end

    if (!port_up[p]) begin
      port_up[p]      = 1'b1;
      ready_rise[p]   = cycle;
      first_credit[p] = -1;
      first_send[p]   = -1;
      for (int v = 0; v < VCS; v++)
        since_ready[p][v] = 0;
    end

    // send, spending a credit received in an earlier cycle
    clu_in_valid[p] = 1'b0;
    if (pick_send(p, d)) begin
      flit = make_flit(p, d, next_tag);
      next_tag++;
      if (int'(d.cls) < CLASSES && !d.no_credit)
        held[p][vc_of(d.inst, d.cls)]--;
      if (first_send[p] < 0)
        first_send[p] = cycle;
      clu_in_valid[p] = 1'b1;
      clu_in_flit[p*FLIT +: FLIT] = flit;
      accept(p, d, flit);
    end

    // credit returned in this cycle
    if (credit) begin
      if (credit_vc >= VCS) begin
        fail($sformatf("credit for VC %0d on port %0d", credit_vc, p));
        return;
      end

      // A pool of either size is taken from the first return, during which
      // its VC sends nothing, so that no freed entry adds a credit.
      if (learn_pool && p == learn_port && credit_vc > learn_vc) begin
        if (since_ready[p][learn_vc] != learn_sizes[0] &&
            since_ready[p][learn_vc] != learn_sizes[1])
          fail($sformatf("port %0d returned %0d credits of VC %0d, the pool is %0d or %0d",
                         p, since_ready[p][learn_vc], learn_vc, learn_sizes[0], learn_sizes[1]));
        core_size[p][learn_vc] = since_ready[p][learn_vc];
        learn_pool = 1'b0;
      end
      for (int u = 0; u < credit_vc; u++)
        if (since_ready[p][u] < core_size[p][u])
          fail($sformatf("port %0d returned a credit of VC %0d before the pool of VC %0d",
                         p, credit_vc, u));
      since_ready[p][credit_vc]++;
      held[p][credit_vc]++;
      if (learn_pool && p == learn_port && credit_vc == learn_vc)
        core_size[p][credit_vc] = since_ready[p][credit_vc];
      if (held[p][credit_vc] > core_size[p][credit_vc])
        fail($sformatf("port %0d holds %0d credits of VC %0d, pool is %0d",
                       p, held[p][credit_vc], credit_vc, core_size[p][credit_vc]));
      if (first_credit[p] < 0)
        first_credit[p] = cycle;
    end
  endfunction

  // ==========================================================================
  // Slice models
  // ==========================================================================

  function automatic void slice_discard(input int s);
    for (int v = 0; v < VCS; v++) begin
      slice_occupied[s][v] = 0;
      slice_advanced[s][v] = 0;
      slice_to_adv[s][v]   = 0;
      slice_owed[s][v]     = 0;
      slice_stalled[s][v]  = 0;
    end
    free_due[s].delete();
    free_vc[s].delete();
  endfunction

  function automatic void slice_receive(input int s, input logic [FLIT-1:0] flit);
    int inst;
    int cls;
    int vc;
    int due;

    inst = int'(flit[163:162]);
    cls  = int'(flit[161:160]);
    if (cls >= CLASSES) begin
      fail($sformatf("slice %0d received a flit of class %0d", s, cls));
      return;
    end
    vc = vc_of(inst, cls);

    if (slice_advanced[s][vc] <= 0) begin
      fail($sformatf("slice %0d received a flit of VC %0d without a credit", s, vc));
      return;
    end
    slice_advanced[s][vc]--;
    slice_occupied[s][vc]++;
    if (slice_occupied[s][vc] > slice_buffer[s][vc])
      fail($sformatf("slice %0d buffer of VC %0d overflows", s, vc));

    if (slice_stall[s][vc])
      slice_stalled[s][vc]++;
    else begin
      due = cycle + slice_delay_min + rand_below(slice_delay_max - slice_delay_min + 1);
      if (free_due[s].size() != 0 && due < free_due[s][$])
        due = free_due[s][$];
      if (slice_pace[s] > 0 && due < slice_last_free[s] + slice_pace[s])
        due = slice_last_free[s] + slice_pace[s];
      slice_last_free[s] = due;
      free_due[s].push_back(due);
      free_vc[s].push_back(vc);
    end
  endfunction

  function automatic void slice_cycle(input int s);
    bit              ready;
    bit              valid;
    logic [FLIT-1:0] flit;
    int              vc;
    logic [31:0]     junk;

    ready = slc_ready[s];
    valid = slc_out_valid[s];
    flit  = slc_out_flit[s*FLIT +: FLIT];

    // the port holds its flit between transfers
    if (ready && last_ready[s] && !valid && flit !== last_flit[s])
      fail($sformatf("slc_out_flit of slice %0d changed while slc_out_valid was low", s));
    last_flit[s]  = flit;
    last_ready[s] = ready;

    // flits may still leave while a core reset takes effect
    if (!ready) begin
      if (valid && (rst_n || reset_age >= 5))
        fail($sformatf("flit on slice %0d while slc_ready is low", s));
      if (valid)
        deliver(s, flit);
      slice_up[s]       = 1'b0;
      slice_discard(s);
      junk = rand32();
      slc_credit_valid[s] = junk[0];
      slc_credit_vc[s*VCW +: VCW] = VCW'(rand_below(VCS));
      return;
    end

    // Credits above the cap are dropped. The count is exact only while no
    // flit of an over-advertised VC is in flight, which the runs keep to.
    if (!slice_up[s]) begin
      slice_up[s]    = 1'b1;
      slice_rise[s]  = cycle;
      slice_first[s] = -1;
      for (int v = 0; v < VCS; v++) begin
        slice_to_adv[s][v] = slice_buffer[s][v];
        if (slice_buffer[s][v] > core_limit[v])
          count_credit[s] += slice_buffer[s][v] - core_limit[v];
      end
    end

    if (valid) begin
      deliver(s, flit);
      slice_receive(s, flit);
    end

    // a stalled VC may free one entry every few cycles
    for (int v = 0; v < VCS; v++)
      if (slice_stall[s][v] && slice_trickle[s][v] > 0 && slice_stalled[s][v] > 0 &&
          cycle % slice_trickle[s][v] == 0) begin
        slice_stalled[s][v]--;
        slice_owed[s][v]++;
      end

    // A slice that frees by turns takes the VCs of its received flits in
    // turn, one VC after another, in place of the order of receipt.
    while (free_due[s].size() != 0 && free_due[s][0] <= cycle) begin
      int pick;
      pick = 0;
      if (slice_turns[s])
        for (int n = 0; n < VCS; n++) begin
          int found [$];
          found = free_vc[s].find_first_index(x) with (x == (slice_turn[s] + n) % VCS);
          if (found.size() != 0) begin
            pick          = found[0];
            slice_turn[s] = (free_vc[s][pick] + 1) % VCS;
            break;
          end
        end
      slice_owed[s][free_vc[s][pick]]++;
      void'(free_due[s].pop_front());
      free_vc[s].delete(pick);
    end

    // one credit a cycle, freed entries first
    vc = -1;
    for (int n = 0; n < VCS && vc < 0; n++)
      if (slice_owed[s][(slice_rr[s] + n) % VCS] > 0)
        vc = (slice_rr[s] + n) % VCS;
    if (vc >= 0) begin
      slice_owed[s][vc]--;
      slice_occupied[s][vc]--;
      slice_rr[s] = (vc + 1) % VCS;
    end else
      for (int v = 0; v < VCS && vc < 0; v++)
        if (slice_to_adv[s][v] > 0) begin
          vc = v;
          slice_to_adv[s][v]--;
        end

    slc_credit_valid[s] = (vc >= 0);
    if (vc >= 0) begin
      slc_credit_vc[s*VCW +: VCW] = VCW'(vc);
      slice_advanced[s][vc]++;
      if (slice_first[s] < 0)
        slice_first[s] = cycle;
    end
  endfunction

  function automatic void release_stall(input int s, input int vc);
    slice_stall[s][vc] = 1'b0;
    for (int n = 0; n < slice_stalled[s][vc]; n++) begin
      if (free_due[s].size() != 0 && free_due[s][$] > cycle + 1)
        free_due[s].push_back(free_due[s][$]);
      else
        free_due[s].push_back(cycle + 1);
      free_vc[s].push_back(vc);
    end
    slice_stalled[s][vc] = 0;
  endfunction

  // ==========================================================================
  // Core clock process
  // ==========================================================================

  function automatic void reset_monitor();
    if (!rst_n)
      reset_age++;
    else
      reset_age = 0;

    if (checks_on && reset_age >= 5 && (clu_ready != '0 || slc_ready != '0))
      fail("ready still high four cycles after rst_n was asserted");
    if (ready_must_hold && (clu_ready != '1 || slc_ready != '1))
      fail("ready fell during a ring reset");
    if (ready_must_stay_low && (clu_ready != '0 || slc_ready != '0))
      fail("ready rose before the ring node could serve a full commit");

    // the full commit has been loaded when ready rises again
    for (int k = 0; k < INGRESSES; k++)
      if (await_ingress[k] == 1 && clu_ready[2*k+1 -: 2] == 2'b00)
        await_ingress[k] = 2;
      else if (await_ingress[k] == 2 && clu_ready[2*k+1 -: 2] != 2'b00)
        load_ingress(k);
    if (await_switch == 1 && slc_ready == '0)
      await_switch = 2;
    else if (await_switch == 2 && slc_ready != '0)
      load_switch();
  endfunction

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle == 5)
      checks_on = 1'b1;
    if (!failed) begin
      reset_monitor();
      if (checks_on) begin
        for (int p = 0; p < PORTS; p++)
          cluster_cycle(p);
        for (int s = 0; s < SLICES; s++)
          slice_cycle(s);
      end
    end
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  function automatic void ring_receive();
    ring_request_t request;
    logic [47:0]   beat;

    beat = ring_out_data;
    if (ring_wait_q.size() == 0 && ring_orphans > 0) begin
      ring_orphans--;
      return;
    end
    if (ring_wait_q.size() == 0) begin
      fail($sformatf("unexpected ring beat %h", beat));
      return;
    end
    request = ring_wait_q.pop_front();
    if (int'(request.beat[43:40]) >= NODES) begin
      if (beat !== request.beat)
        fail($sformatf("beat for an absent node came back as %h, sent %h", beat, request.beat));
    end else if (request.beat[47:44] != OP_READ && request.beat[47:44] != OP_WRITE) begin
      if (beat !== request.beat)
        fail($sformatf("beat with operation %0d came back as %h, sent %h",
                       request.beat[47:44], beat, request.beat));
    end else if (beat[43:32] !== request.beat[43:32])
      fail($sformatf("ring response %h does not match request %h", beat, request.beat));

    // The ingress sweeps removed slices for eight cycles after a load, so
    // loads must stay twelve core cycles apart
    if (request.beat[47:44] == OP_WRITE && int'(request.beat[39:32]) == REG_COMMIT &&
        beat[47:44] == OP_WRITE_RSP && int'(request.beat[43:40]) >= NODE_INGRESS &&
        int'(request.beat[43:40]) < NODES) begin
      if (cycle - commit_taken[request.beat[43:40]] < 13)
        fail($sformatf("commits of node %0d taken %0d core cycles apart",
                       request.beat[43:40], cycle - commit_taken[request.beat[43:40]]));
      commit_taken[request.beat[43:40]] = cycle;
    end
    ring_response[request.id] = beat;
  endfunction

  always @(negedge ring_clk) begin
    logic [31:0] junk;
    ring_cycle = ring_cycle + 1;
    if (ring_cycle == 5)
      ring_checks_on = 1'b1;

    if (!ring_rst_n)
      ring_reset_age++;
    else
      ring_reset_age = 0;

    if (!failed && ring_checks_on) begin
      if (ring_reset_age >= 5 && ring_out_ready)
        fail("ring_out_ready still high four ring cycles after ring_rst_n was asserted");
      if (ring_ready_must_hold && !ring_out_ready)
        fail("ring_out_ready fell during a core reset");
      if (ring_out_valid) begin
        if (ring_reset_age >= 5)
          fail("ring beat leaves while the ring is in reset");
        else
          ring_receive();
      end
    end

    // first beat in the first cycle of ring_out_ready
    if (ring_out_ready && !ring_was_ready)
      ring_ready_rise = ring_cycle;
    ring_was_ready = ring_out_ready;

    ring_in_valid = 1'b0;
    if (!ring_out_ready) begin
      junk = rand32();
      if (ring_checks_on && junk[0]) begin
        ring_in_valid = 1'b1;
        ring_in_data  = {OP_WRITE, 4'(NODE_TOP), 8'(REG_SCRATCH), 16'hBAD0, 16'(rand32())};
      end
    end else if (ring_send_q.size() != 0) begin
      ring_in_valid = 1'b1;
      ring_in_data  = ring_send_q[0].beat;
      if (ring_first_beat < 0)
        ring_first_beat = ring_cycle;
      ring_sent_last = ring_send_q[0].id;
      ring_wait_q.push_back(ring_send_q.pop_front());
    end
  end

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================

  // The tasks are static methods of a class so that Verilator compiles each
  // of them once. As module tasks they are inlined at every call, and the
  // generated C++ then takes far too long to build.
  class Bench;

    // ========================================================================
    // Ring tasks
    // ========================================================================

    static task cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    static task ring_post(input logic [3:0] op, input int node, input int address,
                          input logic [31:0] data, output int unsigned id);
      ring_request_t request;
      id = ring_next_id;
      ring_next_id++;
      request.beat = {op, 4'(node), 8'(address), data};
      request.id   = id;
      ring_send_q.push_back(request);
    endtask

    static task ring_collect(input int unsigned id, output logic [47:0] beat);
      int waited;
      waited = 0;
      while (!ring_response.exists(id)) begin
        @(posedge ring_clk);
        waited++;
        if (ring_lost.exists(id) || waited > 400) begin
          fail($sformatf("no ring response to request %0d", id));
          beat = '0;
          return;
        end
      end
      beat = ring_response[id];
      ring_response.delete(id);
    endtask

    static task ring_access(input logic [3:0] op, input int node, input int address,
                            input logic [31:0] data, output logic [47:0] beat);
      int unsigned id;
      ring_post(op, node, address, data, id);
      ring_collect(id, beat);
    endtask

    // Returns at the ring_clk edge that takes the beat into the block
    static task wait_beat_taken(input int unsigned id);
      do
        @(posedge ring_clk);
      while (ring_sent_last < id);
    endtask

    static task ring_read(input int node, input int address, output logic [31:0] data);
      logic [47:0] beat;
      ring_access(OP_READ, node, address, 32'd0, beat);
      if (beat[47:44] != OP_READ_RSP)
        fail($sformatf("read of node %0d register %02h answered with operation %0d",
                       node, address, beat[47:44]));
      data = beat[31:0];
    endtask

    static task ring_write(input int node, input int address, input logic [31:0] data);
      logic [47:0] beat;
      ring_access(OP_WRITE, node, address, data, beat);
      if (beat[47:44] != OP_WRITE_RSP)
        fail($sformatf("write of node %0d register %02h answered with operation %0d",
                       node, address, beat[47:44]));
      else if (beat[31:0] !== (data & readback_mask(node, address)))
        fail($sformatf("write of %h to node %0d register %02h read back %h",
                       data, node, address, beat[31:0]));
      model_write(node, address, data);
    endtask

    static task ring_expect(input logic [3:0] op, input int node, input int address,
                            input logic [31:0] data, input logic [3:0] answer);
      logic [47:0] beat;
      ring_access(op, node, address, data, beat);
      if (beat[47:44] != answer || (answer == OP_ERROR && beat[31:0] != 0))
        fail($sformatf("node %0d register %02h operation %0d answered %h, expected operation %0d",
                       node, address, op, beat, answer));
    endtask

    static task write_pool(input int port, input int vc, input int base, input int size);
      ring_write(NODE_INGRESS + port / 2, REG_POOL + 16 * (port % 2) + vc,
                 {16'd0, 8'(size), 1'b0, 7'(base)});
    endtask

    static task write_mask(input int k, input int inst, input logic [7:0] mask);
      ring_write(NODE_INGRESS + k, REG_SLICE_MASK + inst, {24'd0, mask});
    endtask

    // Every writable register of every node in one burst: the reset values,
    // a fresh random pattern, or the complement of the last pattern. Masks
    // are kept from 00 and FF, so neither polarity empties an instance.
    static task write_registers(input bit defaults, input bit invert);
      int unsigned id;
      int unsigned ids [$];
      int          nodes [$];
      int          addresses [$];
      logic [31:0] values [$];
      logic [31:0] value;
      logic [47:0] beat;
      int          key;

      nodes.push_back(NODE_TOP);
      addresses.push_back(REG_SCRATCH);
      for (int v = 0; v < VCS; v++) begin
        nodes.push_back(NODE_SWITCH);
        addresses.push_back(REG_LIMIT + v);
      end
      for (int k = 0; k < INGRESSES; k++) begin
        for (int i = 0; i < INSTANCES; i++) begin
          nodes.push_back(NODE_INGRESS + k);
          addresses.push_back(REG_SLICE_MASK + i);
        end
        for (int lp = 0; lp < 2; lp++)
          for (int v = 0; v < VCS; v++) begin
            nodes.push_back(NODE_INGRESS + k);
            addresses.push_back(REG_POOL + 16 * lp + v);
          end
      end

      foreach (nodes[n]) begin
        key = nodes[n] * 256 + addresses[n];
        if (defaults) begin
          if (nodes[n] == NODE_TOP)
            value = '0;
          else if (nodes[n] == NODE_SWITCH)
            value = DEFAULT_LIMIT;
          else if (addresses[n] < REG_POOL)
            value = 32'h0000_00FF;
          else
            value = {16'd0, 8'(DEFAULT_POOL), 1'b0, 7'(DEFAULT_POOL * (addresses[n] % 16))};
        end else begin
          if (!invert) begin
            pattern_store[key] = rand32();
            if (nodes[n] >= NODE_INGRESS && addresses[n] < REG_POOL &&
                (pattern_store[key][7:0] == 8'h00 || pattern_store[key][7:0] == 8'hFF))
              pattern_store[key][7:0] = 8'h5A;
          end
          value = invert ? ~pattern_store[key] : pattern_store[key];
        end
        values.push_back(value);
        ring_post(OP_WRITE, nodes[n], addresses[n], value, id);
        ids.push_back(id);
      end

      foreach (ids[n]) begin
        ring_collect(ids[n], beat);
        if (beat[47:44] != OP_WRITE_RSP ||
            beat[31:0] !== (values[n] & readback_mask(nodes[n], addresses[n])))
          fail($sformatf("write of %h to node %0d register %02h answered %h",
                         values[n], nodes[n], addresses[n], beat));
        model_write(nodes[n], addresses[n], values[n]);
      end
    endtask

    static task wait_commit_done(input int node);
      logic [31:0] status;
      for (int poll = 0; poll < 40; poll++) begin
        ring_read(node, REG_STATUS, status);
        if (!status[0])
          return;
      end
      fail($sformatf("commit of node %0d never finished", node));
    endtask

    // Commit every node in the set and apply the live registers it carries
    static task commit(input logic [NODES-1:0] nodes);
      logic [47:0] beat;
      int unsigned ids [NODES];
      bit          pending [NODES];

      pending[0] = 1'b0;

      for (int k = 0; k < INGRESSES; k++)
        if (nodes[NODE_INGRESS + k])
          for (int i = 0; i < INSTANCES; i++)
            if (mask_dirty[k][i] && ring_mask[k][i] != core_mask[k][i]) begin
              hold_inst[k][i] = 1'b1;
              mark_may_drop(k, i, core_mask[k][i] & ~ring_mask[k][i]);
            end
      cycles(4);

      for (int n = 1; n < NODES; n++)
        pending[n] = nodes[n];

      // a node still closing an earlier handshake answers busy
      for (int attempt = 0; attempt < 4; attempt++) begin
        if (pending.sum() with (int'(item)) == 0)
          break;
        for (int n = 1; n < NODES; n++)
          if (pending[n])
            ring_post(OP_WRITE, n, REG_COMMIT, 32'd1, ids[n]);
        for (int n = 1; n < NODES; n++)
          if (pending[n]) begin
            ring_collect(ids[n], beat);
            if (beat[47:44] == OP_WRITE_RSP)
              pending[n] = 1'b0;
            else if (beat[47:44] != OP_BUSY)
              fail($sformatf("commit of node %0d answered with operation %0d", n, beat[47:44]));
          end
        for (int n = 1; n < NODES; n++)
          if (nodes[n] && (attempt == 0 || pending[n]))
            wait_commit_done(n);
      end
      for (int n = 1; n < NODES; n++)
        if (pending[n])
          fail($sformatf("commit of node %0d stays busy", n));

      for (int k = 0; k < INGRESSES; k++)
        if (nodes[NODE_INGRESS + k])
          for (int i = 0; i < INSTANCES; i++)
            if (mask_dirty[k][i]) begin
              core_mask[k][i]  = ring_mask[k][i];
              mask_dirty[k][i] = 1'b0;
              hold_inst[k][i]  = 1'b0;
            end
    endtask

    static task commit_all();
      commit(6'b111110);
    endtask

    // Configuration registers against the ring copy. After a ring reset,
    // STATUS and the counter snapshots must read their reset value too.
    static task check_registers(input bit after_ring_reset);
      int unsigned ids [$];
      int          nodes [$];
      int          addresses [$];
      int unsigned id;
      logic [47:0] beat;
      logic [31:0] value;

      for (int n = 0; n < NODES; n++)
        for (int address = 0; address < 'h50; address++)
          if (model_value(n, address, value) ||
              (after_ring_reset && n != NODE_TOP && address == REG_STATUS) ||
              (after_ring_reset && n != NODE_TOP && address >= REG_COUNTER &&
               address < REG_COUNTER + 8)) begin
            ring_post(OP_READ, n, address, 32'd0, id);
            ids.push_back(id);
            nodes.push_back(n);
            addresses.push_back(address);
          end

      foreach (ids[i]) begin
        ring_collect(ids[i], beat);
        if (!model_value(nodes[i], addresses[i], value))
          value = '0;
        if (beat[47:44] != OP_READ_RSP || beat[31:0] !== value)
          fail($sformatf("node %0d register %02h reads %h, expected %h",
                         nodes[i], addresses[i], beat, value));
      end
    endtask

    // Drop counters through a fresh snapshot
    static task check_counters();
      int unsigned ids [$];
      int          expect_values [$];
      string       names [$];
      int unsigned id;
      logic [47:0] beat;
      logic [31:0] status;

      commit_all();
      for (int n = 1; n < NODES; n++) begin
        ring_read(n, REG_STATUS, status);
        if (status[1:0] != 2'b10)
          fail($sformatf("node %0d STATUS is %h after a commit", n, status));
      end

      for (int p = 0; p < PORTS; p++) begin
        ring_post(OP_READ, NODE_INGRESS + p / 2, REG_COUNTER + 4 * (p % 2) + 0, 32'd0, id);
        ids.push_back(id);
        expect_values.push_back(saturate(count_no_slice[p]));
        names.push_back($sformatf("DROP_NO_SLICE[%0d]", p));
        ring_post(OP_READ, NODE_INGRESS + p / 2, REG_COUNTER + 4 * (p % 2) + 1, 32'd0, id);
        ids.push_back(id);
        expect_values.push_back(saturate(count_protocol[p]));
        names.push_back($sformatf("DROP_PROTOCOL[%0d]", p));
        ring_post(OP_READ, NODE_INGRESS + p / 2, REG_COUNTER + 4 * (p % 2) + 2, 32'd0, id);
        ids.push_back(id);
        expect_values.push_back(saturate(count_mask[p]));
        names.push_back($sformatf("DROP_MASK[%0d]", p));
        ring_post(OP_READ, NODE_INGRESS + p / 2, REG_COUNTER + 4 * (p % 2) + 3, 32'd0, id);
        ids.push_back(id);
        expect_values.push_back(saturate(count_parity[p]));
        names.push_back($sformatf("PARITY[%0d]", p));
      end
      for (int s = 0; s < SLICES; s++) begin
        ring_post(OP_READ, NODE_SWITCH, REG_COUNTER + s, 32'd0, id);
        ids.push_back(id);
        expect_values.push_back(saturate(count_credit[s]));
        names.push_back($sformatf("CREDIT_DROP[%0d]", s));
      end

      foreach (ids[i]) begin
        ring_collect(ids[i], beat);
        if (beat[47:44] != OP_READ_RSP || beat[31:0] != 32'(expect_values[i]))
          fail($sformatf("%s reads %0d, the bench counted %0d",
                         names[i], beat[31:0], expect_values[i]));
      end
    endtask

    // ========================================================================
    // Reset tasks
    // ========================================================================

    static task assert_core_reset();
      expect_t entry;
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n         = 1'b0;
      in_core_reset = 1'b1;
      foreach (expected[tag]) begin
        entry          = expected[tag];
        entry.lossable = 1'b1;
        expected[tag]  = entry;
      end
      for (int s = 0; s < SLICES; s++)
        count_credit[s] = 0;
      for (int p = 0; p < PORTS; p++) begin
        count_no_slice[p] = 0;
        count_protocol[p] = 0;
        count_mask[p]     = 0;
        count_parity[p]   = 0;
      end
      for (int k = 0; k < INGRESSES; k++)
        await_ingress[k] = 1;
      await_switch = 1;
    endtask

    // Nothing accepted before the reset may still arrive once it is released
    static task release_core_reset();
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
      expected.delete();
      for (int q = 0; q < QUEUES; q++)
        order_q[q].delete();
      in_core_reset = 1'b0;
    endtask

    static task wait_ready(input int limit);
      int waited;
      waited = 0;
      while (clu_ready != '1 || slc_ready != '1) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("ready did not rise after reset (clu_ready %b, slc_ready %b)",
                         clu_ready, slc_ready));
          return;
        end
      end
    endtask

    static task core_reset(input int hold);
      ring_ready_must_hold = 1'b1;
      assert_core_reset();
      cycles(hold);
      release_core_reset();
      wait_ready(3000);
      ring_ready_must_hold = 1'b0;
    endtask

    // Beats in flight may leave before the reset acts, or be lost
    static task assert_ring_reset(input bit in_flight_allowed);
      @(posedge ring_clk);
      #1.0;
      if (!in_flight_allowed && (ring_wait_q.size() != 0 || ring_send_q.size() != 0))
        fail("bench error: ring reset with beats in flight");
      foreach (ring_wait_q[i])
        ring_lost[ring_wait_q[i].id] = 1'b1;
      ring_orphans = ring_wait_q.size();
      ring_wait_q.delete();
      ring_rst_n = 1'b0;
      ring_defaults();
    endtask

    static task release_ring_reset();
      @(posedge ring_clk);
      #1.0;
      ring_rst_n      = 1'b1;
      ring_first_beat = -1;
    endtask

    static task wait_ring_ready();
      int waited;
      waited = 0;
      while (!ring_out_ready) begin
        @(posedge ring_clk);
        waited++;
        if (waited > 100) begin
          fail("ring_out_ready did not rise after ring reset");
          return;
        end
      end
      ring_orphans = 0;
    endtask

    // ========================================================================
    // Traffic tasks
    // ========================================================================

    static task stream(input int p, input int st, input int period, input int phase,
                       input logic [15:0] vcs, input logic [7:0] slices, input int count);
      stream_period[p][st]   = period;
      stream_phase[p][st]    = phase;
      stream_vcs[p][st]      = vcs;
      stream_slices[p][st]   = slices;
      stream_left[p][st]     = count;
      stream_owed[p][st]     = 0;
      stream_no_slice[p][st] = 1'b0;
      stream_on[p][st]       = 1'b1;
    endtask

    static task stop_streams();
      for (int p = 0; p < PORTS; p++)
        for (int st = 0; st < 2; st++) begin
          stream_on[p][st]   = 1'b0;
          stream_owed[p][st] = 0;
        end
    endtask

    static task mixed_traffic(input int period);
      for (int p = 0; p < PORTS; p++)
        stream(p, 0, period, p % period, all_vcs(), 8'hFF, -1);
    endtask

    static task push_flit(input int p, input int inst, input int cls, input int target,
                          input bit bad_parity, input bit no_credit, input bit timed);
      send_t d;
      d            = '0;
      d.inst       = 2'(inst);
      d.cls        = 2'(cls);
      d.target     = 4'((target < 0) ? 0 : target);
      d.routed     = (target >= 0);
      d.bad_parity = bad_parity;
      d.no_credit  = no_credit;
      d.timed      = timed;
      force_q[p].push_back(d);
    endtask

    static task wait_forced(input int limit);
      int waited;
      waited = 0;
      for (int p = 0; p < PORTS; p++)
        while (force_q[p].size() != 0) begin
          @(posedge clk);
          waited++;
          if (waited > limit) begin
            fail($sformatf("port %0d could not send its queued flits", p));
            return;
          end
        end
    endtask

    static function bit settled(output string reason);
      foreach (expected[tag])
        if (!expected[tag].may_drop) begin
          reason = $sformatf("flit tag %0d from port %0d VC %0d for slice %0d not delivered",
                             tag, expected[tag].port, expected[tag].vc, expected[tag].slice);
          return 1'b0;
        end
      for (int p = 0; p < PORTS; p++) begin
        if (force_q[p].size() != 0) begin
          reason = $sformatf("port %0d has queued flits", p);
          return 1'b0;
        end
        for (int v = 0; v < VCS; v++)
          if (held[p][v] != core_size[p][v]) begin
            reason = $sformatf("port %0d holds %0d credits of VC %0d, pool is %0d",
                               p, held[p][v], v, core_size[p][v]);
            return 1'b0;
          end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (free_due[s].size() != 0) begin
          reason = $sformatf("slice %0d is still freeing entries", s);
          return 1'b0;
        end
        for (int v = 0; v < VCS; v++)
          if (slice_owed[s][v] != 0 || slice_to_adv[s][v] != 0 || slice_stalled[s][v] != 0) begin
            reason = $sformatf("slice %0d still returns credits of VC %0d", s, v);
            return 1'b0;
          end
      end
      reason = "";
      return 1'b1;
    endfunction

    // Stop traffic and wait for every flit to arrive or be dropped
    static task quiesce(input int limit);
      int    stable;
      int    waited;
      string reason;
      int    pending [$];

      stop_streams();
      stable = 0;
      waited = 0;
      while (stable < 24) begin
        @(posedge clk);
        waited++;
        if (settled(reason))
          stable++;
        else
          stable = 0;
        if (waited > limit) begin
          fail($sformatf("traffic did not drain: %s", reason));
          return;
        end
      end

      foreach (expected[tag])
        pending.push_back(int'(tag));
      foreach (pending[i]) begin
        count_mask[expected[pending[i]].port]++;
        expected.delete(pending[i]);
      end
      for (int q = 0; q < QUEUES; q++)
        order_q[q].delete();
    endtask

    static task wait_drained(input int k, input int inst);
      int waited;
      int queued;
      waited = 0;
      do begin
        queued = 0;
        for (int lp = 0; lp < 2; lp++)
          for (int c = 0; c < CLASSES; c++)
            for (int s = 0; s < SLICES; s++)
              queued += order_q[queue_index(2*k + lp, vc_of(inst, c), s)].size();
        if (queued != 0) begin
          @(posedge clk);
          waited++;
          if (waited > 1000) begin
            fail($sformatf("instance %0d of ingress %0d did not drain", inst, k));
            return;
          end
        end
      end while (queued != 0);
    endtask

    static task wait_credits_back(input int limit);
      string reason;
      int    waited;
      waited = 0;
      while (!settled(reason)) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("credits did not come back: %s", reason));
          return;
        end
      end
    endtask

    // Exactly the switch's credits of (slice, VC) reach a stalled slice
    static task probe_credits(input int s, input int vc, input int p);
      int baseline;
      int expect_count;
      quiesce(1500);
      expect_count = (slice_buffer[s][vc] < core_limit[vc]) ? slice_buffer[s][vc] : core_limit[vc];
      slice_stall[s][vc] = 1'b1;
      baseline = slice_rx[s][vc];
      for (int n = 0; n < expect_count + 6; n++)
        push_flit(p, vc / CLASSES, vc % CLASSES, s, 1'b0, 1'b0, 1'b0);
      wait_forced(600);
      cycles(60);
      if (slice_rx[s][vc] - baseline != expect_count)
        fail($sformatf("slice %0d received %0d flits of VC %0d on its credits, expected %0d",
                       s, slice_rx[s][vc] - baseline, vc, expect_count));
      release_stall(s, vc);
      quiesce(1500);
    endtask

    // One VC of one port to one slice at one flit a cycle
    static task full_rate(input int p, input int vc, input int s);
      int baseline;
      stop_streams();
      stream(p, 0, 1, 0, 16'(1 << vc), 8'(1 << s), -1);
      cycles(150);
      baseline = slice_rx[s][vc];
      cycles(200);
      if (slice_rx[s][vc] - baseline != 200)
        fail($sformatf("VC %0d of port %0d moved %0d flits in 200 cycles to slice %0d",
                       vc, p, slice_rx[s][vc] - baseline, s));
      quiesce(1500);
    endtask

    static task send_timed(input int p, input int inst, input int cls, input int target,
                           input int bound, input string what);
      int waited;
      latency_last = -1;
      push_flit(p, inst, cls, target, 1'b0, 1'b0, 1'b1);
      waited = 0;
      while (latency_last < 0) begin
        @(posedge clk);
        waited++;
        if (waited > bound + 40)
          break;
      end
      if (latency_last < 0 || latency_last > bound)
        fail($sformatf("%s: flit from port %0d to slice %0d took %0d cycles, bound %0d",
                       what, p, target, (latency_last < 0) ? waited : latency_last, bound));
    endtask

    // ========================================================================
    // Start and finish
    // ========================================================================

    static task init_state();
      failed               = 1'b0;
      checks_on            = 1'b0;
      ring_checks_on       = 1'b0;
      cycle                = 0;
      ring_cycle           = 0;
      next_tag             = 1;
      latency_max          = 0;
      latency_last         = -1;
      in_core_reset        = 1'b1;
      reset_age            = 0;
      ring_reset_age       = 0;
      ready_must_hold      = 1'b0;
      ready_must_stay_low  = 1'b0;
      ring_ready_must_hold = 1'b0;
      slice_delay_min      = 1;
      slice_delay_max      = 2;
      ring_next_id         = 1;
      ring_was_ready       = 1'b0;
      ring_ready_rise      = -1;
      ring_first_beat      = -1;
      ring_sent_last       = 0;
      for (int n = 0; n < NODES; n++)
        commit_taken[n] = -1000;
      learn_pool           = 1'b0;
      await_switch         = 1;

      ring_defaults();
      for (int k = 0; k < INGRESSES; k++) begin
        await_ingress[k] = 1;
        hold_inst[k]     = '0;
        for (int i = 0; i < INSTANCES; i++)
          core_mask[k][i] = 8'hFF;
      end
      for (int v = 0; v < VCS; v++)
        core_limit[v] = DEFAULT_LIMIT;
      for (int i = 0; i < INSTANCES; i++)
        delivered_inst[i] = 0;

      for (int p = 0; p < PORTS; p++) begin
        accepted_count[p] = 0;
        count_no_slice[p] = 0;
        count_protocol[p] = 0;
        count_mask[p]     = 0;
        count_parity[p]   = 0;
        port_up[p]        = 1'b0;
        ready_rise[p]     = -1;
        first_credit[p]   = -1;
        first_send[p]     = -1;
        bad_parity_pm[p]  = 0;
        for (int v = 0; v < VCS; v++) begin
          held[p][v]        = 0;
          since_ready[p][v] = 0;
          core_size[p][v]   = DEFAULT_POOL;
        end
        for (int st = 0; st < 2; st++) begin
          stream_on[p][st]       = 1'b0;
          stream_period[p][st]   = 1;
          stream_phase[p][st]    = 0;
          stream_vcs[p][st]      = '0;
          stream_slices[p][st]   = '0;
          stream_left[p][st]     = 0;
          stream_owed[p][st]     = 0;
          stream_no_slice[p][st] = 1'b0;
        end
      end

      for (int s = 0; s < SLICES; s++) begin
        count_credit[s]       = 0;
        slice_up[s]           = 1'b0;
        slice_rise[s]         = -1;
        slice_first[s] = -1;
        slice_rr[s]           = 0;
        slice_pace[s]         = 0;
        slice_last_free[s]    = 0;
        last_flit[s]          = '0;
        last_ready[s]         = 1'b0;
        for (int v = 0; v < VCS; v++) begin
          slice_buffer[s][v]  = DEFAULT_BUFFER;
          slice_stall[s][v]   = 1'b0;
          slice_trickle[s][v] = 0;
          slice_rx[s][v]      = 0;
        end
        for (int p = 0; p < PORTS; p++) begin
          slice_port_rx[s][p]  = 0;
          slice_passed[s][p]   = 0;
          slice_queued[s][p]   = 1'b0;
          slice_wait_max[s][p] = 0;
          for (int v = 0; v < VCS; v++)
            slice_port_vc_rx[s][p][v] = 0;
        end
        slice_discard(s);
      end

      rst_n            = 1'b0;
      ring_rst_n       = 1'b0;
      scan_en          = 1'b0;
      scan_in          = '0;
      clu_in_valid     = '0;
      clu_in_flit      = '0;
      slc_credit_valid = '0;
      slc_credit_vc    = '0;
      ring_in_valid    = 1'b0;
      ring_in_data     = '0;
    endtask

    static task start_up();
      cycles(60);
      release_core_reset();
      release_ring_reset();
      wait_ring_ready();
      wait_ready(3000);
      wait_credits_back(600);
    endtask

    static task finish_run();
      quiesce(3000);
      check_counters();
      if (!failed) begin
        $display("BENCH PASS");
        $finish;
      end
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // ---- workload ---------------------------------------------------------

    static task run_workload();
      int          baseline [PORTS];
      int          start;
      real         rate;
      logic [31:0] value;

      for (int p = 0; p < PORTS; p++)
        bad_parity_pm[p] = 4;
      mixed_traffic(1);
      cycles(500);
      start = cycle;
      foreach (baseline[p])
        baseline[p] = accepted_count[p];

      check_registers(1'b0);
      for (int n = 0; n < 6; n++) begin
        ring_write(NODE_TOP, REG_SCRATCH, rand32());
        ring_read(NODE_TOP, REG_SCRATCH, value);
        if (value !== ring_scratch)
          fail($sformatf("SCRATCH reads %h, written %h", value, ring_scratch));
      end

      while (cycle < 3100)
        @(posedge clk);
      rate = 0.0;
      foreach (baseline[p])
        rate += real'(accepted_count[p] - baseline[p]);
      rate = rate / real'(PORTS) / real'(cycle - start);
      $display("FIGURE workload_flits_per_port %0.4f", rate);
    endtask

    // ---- permutation ------------------------------------------------------

    static task run_permutation();
      int  baseline [PORTS];
      real rate;
      real worst;

      for (int p = 0; p < PORTS; p++)
        stream(p, 0, 1, 0, instance_vcs(p % INSTANCES), 8'(1 << p), -1);
      cycles(500);
      foreach (baseline[p])
        baseline[p] = accepted_count[p];
      cycles(2000);
      worst = 2.0;
      foreach (baseline[p]) begin
        rate = real'(accepted_count[p] - baseline[p]) / 2000.0;
        if (rate < worst)
          worst = rate;
      end
      $display("FIGURE permutation_flits_per_port %0.4f", worst);
      if (worst < 1.0)
        fail($sformatf("permutation moved %0.4f flits per cycle on its slowest port, at least 1.0 needed",
                       worst));
    endtask

    // ---- uniform ----------------------------------------------------------

    // Every port sends on one VC and then on all of its VCs, to
    // random slices, with credits returned one cycle after each flit. One VC
    // must reach the rate of the request window given in interface section
    // 6, and all VCs the rate given there for the allocator.
    static task uniform_rate(input logic all, output real rate);
      int baseline [PORTS];

      for (int p = 0; p < PORTS; p++)
        stream(p, 0, 1, 0, all ? all_vcs() : 16'(1 << vc_of(0, 0)), 8'hFF, -1);
      cycles(500);
      foreach (baseline[p])
        baseline[p] = accepted_count[p];
      cycles(2000);
      rate = 0.0;
      foreach (baseline[p])
        rate += real'(accepted_count[p] - baseline[p]);
      rate = rate / real'(PORTS) / 2000.0;
    endtask

    static task run_uniform();
      real rate;
      real one_min;
      real all_min;

      one_min = (VCS > 8) ? 0.59 : 0.60;
      all_min = 0.84;
      uniform_rate(1'b0, rate);
      $display("FIGURE uniform_flits_per_port %0.4f", rate);
      if (rate < 0.55)
        fail($sformatf("uniform traffic moved %0.4f flits per cycle per port, at least 0.55 needed",
                       rate));
      if (rate < one_min)
        fail($sformatf("uniform traffic on one VC moved %0.4f flits per cycle per port, at least %0.2f needed",
                       rate, one_min));
      quiesce(3000);
      uniform_rate(1'b1, rate);
      $display("FIGURE uniform_all_vcs_flits_per_port %0.4f", rate);
      if (rate < all_min)
        fail($sformatf("uniform traffic on every VC moved %0.4f flits per cycle per port, at least %0.2f needed",
                       rate, all_min));
    endtask

    // ---- isolation --------------------------------------------------------

    static task run_isolation();
      int  start;
      real before_rate;
      real after_rate;
      real change;

      for (int k = 0; k < INGRESSES; k++) begin
        write_mask(k, 0, 8'h0F);
        write_mask(k, 1, 8'hF0);
      end
      commit_all();

      // instance 1 offers a quarter flit per cycle on every port
      for (int p = 0; p < PORTS; p++)
        stream(p, 0, 4, p % 4, instance_vcs(1), 8'hF0, -1);
      cycles(300);
      start = delivered_inst[1];
      cycles(1000);
      before_rate = real'(delivered_inst[1] - start) / 1000.0;

      // instance 0 floods slice 0 from every port
      for (int p = 0; p < PORTS; p++)
        stream(p, 1, 1, 0, instance_vcs(0), 8'h01, -1);
      cycles(300);
      start = delivered_inst[1];
      cycles(1000);
      after_rate = real'(delivered_inst[1] - start) / 1000.0;

      change = (after_rate - before_rate) / before_rate * 100.0;
      if (change < 0.0)
        change = -change;
      $display("FIGURE isolation_change_pct %0.3f", change);
      if (before_rate < 0.25 * PORTS * 0.98)
        fail($sformatf("instance 1 moved only %0.3f flits per cycle before the flood",
                       before_rate));
      if (change >= 5.0)
        fail($sformatf("instance 1 moved %0.3f flits per cycle before the flood and %0.3f during it",
                       before_rate, after_rate));
    endtask

    // ---- latency ----------------------------------------------------------

    // The interface gives an empty VC's latency as exactly 12 cycles.
    static task expect_empty_latency(input int port);
      if (latency_last != 12)
        fail($sformatf("port %0d: empty VC latency %0d cycles, 12 expected", port, latency_last));
    endtask

    static task run_latency();
      latency_max = 0;
      send_timed(0, 0, 0, 0, 14, "empty VC");
      cycles(30);
      expect_empty_latency(0);
      send_timed(3, 2, CLASSES - 1, 6, 14, "empty VC");
      cycles(30);
      expect_empty_latency(3);
      send_timed(6, 3, 0, 1, 14, "empty VC");
      cycles(30);
      expect_empty_latency(6);
      send_timed(7, 1, CLASSES - 1, 7, 14, "empty VC");
      cycles(30);
      expect_empty_latency(7);

      // every VC of every port once
      for (int p = 0; p < PORTS; p++)
        for (int inst = 0; inst < INSTANCES; inst++)
          for (int cls = 0; cls < CLASSES; cls++) begin
            send_timed(p, inst, cls, (p + inst + cls) % SLICES, 14, "empty VC");
            cycles(20);
            expect_empty_latency(p);
          end
      $display("FIGURE empty_vc_latency_cycles %0d", latency_max);
      if (latency_max > 14)
        fail($sformatf("empty VC latency %0d cycles, at most 14 allowed", latency_max));
    endtask

    // ---- core reset -------------------------------------------------------

    static task check_first_access();
      for (int p = 0; p < PORTS; p++)
        if (first_credit[p] < 0 || first_send[p] != first_credit[p] + 1)
          fail($sformatf("port %0d: ready rose in cycle %0d, first credit %0d, first flit %0d",
                         p, ready_rise[p], first_credit[p], first_send[p]));
      for (int s = 0; s < SLICES; s++)
        if (slice_first[s] != slice_rise[s])
          fail($sformatf("slice %0d: slc_ready rose in cycle %0d, first credit %0d",
                         s, slice_rise[s], slice_first[s]));
    endtask

    // A core reset of 8 cycles lands offset cycles after a reference edge,
    // and COMMIT is written again at its release. For an ordinary commit
    // the reference is the ring edge that takes the COMMIT beat of ingress
    // 0, 32 cycles ahead of its ack. For the full commit it is the release
    // of an earlier core reset, 7 cycles ahead of the ack.
    //
    // POOL[0][0] is rewritten before the second COMMIT, so a full load of
    // that commit would change the credits of VC 0 on port 0. In the full
    // case the write reaches the node after the full commit was staged, and
    // a core that takes its stale request keeps the older size, so either
    // size is accepted from the first credit return.
    static task reset_in_handshake(input int offset, input bit after_full);
      int unsigned first_id;
      int unsigned commit_id;
      int unsigned pool_id;
      logic [47:0] beat;
      logic [31:0] pool;
      int          size;
      int          tries;

      size = (offset % 2 == 0) ? DEFAULT_POOL - 4 : DEFAULT_POOL;
      pool = {16'd0, 8'(DEFAULT_POOL / 2), 8'd0};
      write_pool(0, 0, 0, size);
      ring_ready_must_hold = 1'b1;

      if (after_full) begin
        @(posedge ring_clk);
        assert_core_reset();
        ring_post(OP_WRITE, NODE_INGRESS, REG_POOL, pool, pool_id);
        cycles(8);
        release_core_reset();
      end else begin
        ring_post(OP_WRITE, NODE_INGRESS, REG_COMMIT, 32'd1, first_id);
        wait_beat_taken(first_id);
      end
      cycles(offset);
      assert_core_reset();
      cycles(8);
      if (after_full) begin
        learn_pool     = 1'b1;
        learn_port     = 0;
        learn_vc       = 0;
        learn_sizes[0] = size;
        learn_sizes[1] = DEFAULT_POOL / 2;
      end
      release_core_reset();

      if (!after_full)
        ring_post(OP_WRITE, NODE_INGRESS, REG_POOL, pool, pool_id);
      ring_post(OP_WRITE, NODE_INGRESS, REG_COMMIT, 32'd1, commit_id);
      wait_ready(3000);

      // The full commit was staged before the pool write reached the node,
      // so the model takes the write only now.
      ring_collect(pool_id, beat);
      if (beat[47:44] != OP_WRITE_RSP)
        fail($sformatf("pool write answered %h", beat));
      model_write(NODE_INGRESS, REG_POOL, pool);
      if (!after_full) begin
        ring_collect(first_id, beat);
        if (beat[47:44] != OP_WRITE_RSP)
          fail($sformatf("commit before the core reset answered %h", beat));
      end

      tries = 0;
      ring_collect(commit_id, beat);
      while (beat[47:44] == OP_BUSY && tries < 8) begin
        ring_post(OP_WRITE, NODE_INGRESS, REG_COMMIT, 32'd1, commit_id);
        ring_collect(commit_id, beat);
        tries++;
      end
      if (beat[47:44] != OP_WRITE_RSP)
        fail($sformatf("commit after the core reset answered %h", beat));
      wait_commit_done(NODE_INGRESS);
      ring_ready_must_hold = 1'b0;
      cycles(150);
      if (learn_pool)
        fail("port 0 returned no credit of VC 1 after the core reset");
    endtask

    static task run_core_reset();
      logic [31:0] value;
      logic [47:0] beat;
      int unsigned ids [NODES];

      mixed_traffic(1);
      cycles(300);

      // first reset after two handshakes of every node
      write_mask(1, 2, 8'h3C);
      commit_all();
      cycles(200);
      ring_write(NODE_TOP, REG_SCRATCH, 32'hC0DE_0001);
      core_reset(10);
      cycles(20);
      check_first_access();
      ring_read(NODE_TOP, REG_SCRATCH, value);
      if (value != 32'hC0DE_0001)
        fail("SCRATCH lost in a core reset");
      cycles(400);

      // second reset after three handshakes, held long enough to read STATUS
      // of every node, whose bit 1 still comes from the last snapshot
      write_mask(2, 0, 8'hF0);
      commit_all();
      cycles(100);
      commit_all();
      cycles(150);
      ring_ready_must_hold = 1'b1;
      assert_core_reset();
      cycles(8);
      for (int n = NODE_SWITCH; n < NODES; n++)
        ring_post(OP_READ, n, REG_STATUS, 32'd0, ids[n]);
      for (int n = NODE_SWITCH; n < NODES; n++) begin
        ring_collect(ids[n], beat);
        if (beat[47:44] != OP_READ_RSP || !beat[1])
          fail($sformatf("STATUS of node %0d reads %h during a core reset", n, beat));
      end
      if (rst_n !== 1'b0 || reset_age < 20)
        fail("bench error: core reset ended before STATUS was read");
      release_core_reset();
      wait_ready(3000);
      ring_ready_must_hold = 1'b0;
      cycles(20);
      check_first_access();
      cycles(400);

      // core reset across the end of an ordinary and of a full handshake
      for (int offset = 29; offset <= 52; offset++)
        reset_in_handshake(offset, 1'b0);
      for (int offset = 4; offset <= 27; offset++)
        reset_in_handshake(offset, 1'b1);
      cycles(200);
    endtask

    // ---- ring reset -------------------------------------------------------

    // The ingress 1 node raises req five ring edges after the edge that
    // takes its COMMIT beat, and a ring reset reaches the node four edges
    // after the pin. The pin is asserted lag + 1 edges after the beat, so
    // the node is reset lag ring cycles after req rose. The core has loaded
    // the mask by then, and the ring reads its reset value.
    static task ring_reset_after_commit(input int lag);
      int unsigned id;
      logic [7:0]  mask;

      mask = 8'h0F << lag;
      hold_inst[1][0] = 1'b1;
      wait_drained(1, 0);
      write_mask(1, 0, mask);
      ready_must_hold = 1'b1;
      ring_post(OP_WRITE, NODE_INGRESS + 1, REG_COMMIT, 32'd1, id);
      wait_beat_taken(id);
      repeat (lag) @(posedge ring_clk);
      assert_ring_reset(1'b1);
      repeat (10) @(posedge ring_clk);
      release_ring_reset();
      wait_ring_ready();
      cycles(40);
      ready_must_hold = 1'b0;

      core_mask[1][0] = mask;
      hold_inst[1][0] = 1'b0;
      check_registers(1'b1);
      cycles(300);
    endtask

    static task run_ring_reset();
      logic [47:0] beat;
      logic [31:0] value;
      int unsigned id;

      mixed_traffic(1);
      cycles(200);

      // written and committed, then written only
      ring_write(NODE_TOP, REG_SCRATCH, 32'h1234_5678);
      write_mask(1, 1, 8'h0F);
      commit(6'b001000);
      write_mask(1, 3, 8'h3C);
      write_pool(0, 1, DEFAULT_POOL, DEFAULT_POOL / 2);
      ring_write(NODE_SWITCH, REG_LIMIT + 0, 32'd5);
      cycles(50);

      // ring reset under traffic, read sent in the first ready cycle
      ready_must_hold = 1'b1;
      assert_ring_reset(1'b0);
      repeat (10) @(posedge ring_clk);
      ring_post(OP_READ, NODE_TOP, REG_NODE_ID, 32'd0, id);
      release_ring_reset();
      ring_collect(id, beat);
      if (beat[47:44] != OP_READ_RSP || beat[15:0] != {8'(VCS), 8'h00})
        fail($sformatf("first read after ring reset answered %h", beat));
      if (ring_first_beat != ring_ready_rise)
        fail($sformatf("ring_out_ready rose in ring cycle %0d, first beat sent in %0d",
                       ring_ready_rise, ring_first_beat));
      cycles(100);
      ready_must_hold = 1'b0;
      check_registers(1'b1);

      // only the write after the reset is carried, bits above the mask read as zero
      ring_write(NODE_INGRESS + 1, REG_SLICE_MASK + 2, 32'hABCD_12F0);
      commit(6'b001000);
      cycles(300);

      // ring reset in the middle of a commit, whose load may or may not happen
      for (int delay = 1; delay <= 6; delay++) begin
        hold_inst[2][0] = 1'b1;
        wait_drained(2, 0);
        write_mask(2, 0, 8'h55 << delay);
        ready_must_hold = 1'b1;
        ring_post(OP_WRITE, NODE_SWITCH, REG_COMMIT, 32'd1, id);
        ring_post(OP_WRITE, NODE_INGRESS + 2, REG_COMMIT, 32'd1, id);
        repeat (delay) @(posedge ring_clk);
        assert_ring_reset(1'b1);
        repeat (10) @(posedge ring_clk);
        release_ring_reset();
        wait_ring_ready();
        cycles(40);
        ready_must_hold = 1'b0;
        ring_read(NODE_SWITCH, REG_STATUS, value);
        if (value != 0)
          fail($sformatf("STATUS of the switch reads %h after a ring reset", value));
        ring_read(NODE_INGRESS + 2, REG_STATUS, value);
        if (value != 0)
          fail($sformatf("STATUS of node 4 reads %h after a ring reset", value));

        // a fresh commit settles the mask
        write_mask(2, 0, 8'h55 << delay);
        commit(6'b010010);
        hold_inst[2][0] = 1'b0;
        cycles(50);
      end

      // ring reset one and three ring cycles after req
      ring_reset_after_commit(1);
      ring_reset_after_commit(3);
      write_mask(1, 0, 8'hFF);
      commit(6'b001000);
      cycles(100);

      // answers of the ring
      ring_expect(OP_READ,  NODE_TOP, REG_STATUS, 32'd0, OP_ERROR);
      ring_expect(OP_WRITE, NODE_TOP, REG_NODE_ID, 32'd5, OP_ERROR);
      ring_expect(OP_WRITE, NODE_SWITCH, REG_SCRATCH, 32'd5, OP_ERROR);
      ring_expect(OP_WRITE, NODE_INGRESS, REG_STATUS, 32'd1, OP_ERROR);
      ring_expect(OP_WRITE, NODE_INGRESS + 3, REG_COUNTER, 32'd1, OP_ERROR);
      ring_expect(OP_READ,  NODE_INGRESS + 1, 'h30 + VCS, 32'd0, OP_ERROR);
      ring_expect(OP_READ,  NODE_SWITCH, REG_LIMIT + VCS, 32'd0, OP_ERROR);
      ring_expect(OP_READ,  9, REG_NODE_ID, 32'd0, OP_READ);
      ring_expect(4'd5, NODE_SWITCH, REG_STATUS, 32'h1234, 4'd5);

      // a second commit while the first runs is busy
      begin
        int unsigned first_id;
        int unsigned second_id;
        ring_post(OP_WRITE, NODE_SWITCH, REG_COMMIT, 32'd1, first_id);
        ring_post(OP_WRITE, NODE_SWITCH, REG_COMMIT, 32'd1, second_id);
        ring_collect(first_id, beat);
        if (beat[47:44] != OP_WRITE_RSP)
          fail($sformatf("commit answered %h", beat));
        ring_collect(second_id, beat);
        if (beat[47:44] != OP_BUSY || beat[31:0] != 0)
          fail($sformatf("commit during a commit answered %h", beat));
        wait_commit_done(NODE_SWITCH);
      end
      cycles(300);

      // every writable register in both polarities, before and after a commit
      write_registers(1'b0, 1'b0);
      check_registers(1'b0);
      write_registers(1'b0, 1'b1);
      check_registers(1'b0);
      commit_all();
      check_registers(1'b0);

      // Traffic runs under the committed masks, where many addresses hash
      // outside the mask and the fold picks their slice. Pools and limits
      // wait for a core reset and are put back before one can happen.
      cycles(400);
      write_registers(1'b1, 1'b0);
      commit_all();
      check_registers(1'b0);
      cycles(200);
    endtask

    // ---- commits under traffic --------------------------------------------

    static task run_commit_traffic();
      int slice;
      int vc;
      slice = 5;
      vc    = vc_of(1, 0);

      mixed_traffic(1);
      cycles(200);

      // written masks wait for their commit, which drops queued flits of
      // every port and VC
      for (int k = 0; k < INGRESSES; k++)
        for (int i = 0; i < INSTANCES; i++)
          write_mask(k, i, 8'(16'hE7E7 >> (k + 2 * i)));
      cycles(200);
      commit_all();
      cycles(200);

      // queue flits of instance 1 for slice 5 behind a stalled slice
      slice_stall[slice][vc] = 1'b1;
      stream(2, 0, 1, 0, 16'(1 << vc), 8'(1 << slice), -1);
      stream(3, 0, 1, 0, 16'(1 << vc), 8'(1 << slice), -1);
      stream(2, 1, 1, 0, all_vcs(), 8'hFF, -1);
      stream(3, 1, 1, 0, all_vcs(), 8'hFF, -1);
      cycles(150);

      // take slice 5 from instance 1 on ingress 1
      write_mask(1, 1, 8'hFF & ~8'(1 << slice));
      commit(6'b001000);
      cycles(200);

      // the stall ends after the queued flits are gone
      cycles(100);
      release_stall(slice, vc);
      quiesce(2000);
      mixed_traffic(1);
      cycles(100);

      write_mask(1, 1, 8'hFF);
      commit(6'b001000);
      cycles(200);

      // no slice credit lost
      probe_credits(slice, vc, 2);
      full_rate(2, vc, slice);
      check_counters();

      // a smaller limit waits for the core reset
      mixed_traffic(1);
      ring_write(NODE_SWITCH, REG_LIMIT + vc, 32'd8);
      commit(6'b000010);
      cycles(200);
      probe_credits(slice, vc, 3);
      core_reset(10);
      wait_credits_back(600);
      if (core_limit[vc] != 8)
        fail("bench error: the smaller limit was not loaded by the model");
      probe_credits(slice, vc, 2);
      mixed_traffic(1);
      cycles(300);
    endtask

    // ---- pool bounds through a core reset ---------------------------------

    // Sizes around the default pool, two of them empty and two of them odd,
    // adding up to at most 128
    static function int pool_pattern(input int index);
      case (index)
        0, 2:    return DEFAULT_POOL + DEFAULT_POOL / 2;
        6:       return DEFAULT_POOL + DEFAULT_POOL / 2 - 3;
        7:       return DEFAULT_POOL + DEFAULT_POOL / 2 + 3;
        4, 5:    return 0;
        default: return DEFAULT_POOL;
      endcase
    endfunction

    // Pools of every port rotated by the round, loaded through a core reset
    static task load_pools(input int round);
      int          base;
      int          size;
      int unsigned id;
      int unsigned ids [$];
      logic [47:0] beat;

      for (int p = 0; p < PORTS; p++) begin
        base = 0;
        for (int v = 0; v < VCS; v++) begin
          size = pool_pattern((v + p + 2 * round) % VCS);
          ring_post(OP_WRITE, NODE_INGRESS + p / 2, REG_POOL + 16 * (p % 2) + v,
                    {16'd0, 8'(size), 1'b0, 7'(base)}, id);
          ids.push_back(id);
          base += size;
        end
      end
      foreach (ids[i]) begin
        ring_collect(ids[i], beat);
        if (beat[47:44] != OP_WRITE_RSP)
          fail($sformatf("pool write answered %h", beat));
        model_write(int'(beat[43:40]), int'(beat[39:32]), beat[31:0]);
      end
    endtask

    // Cycles from the rise of clu_ready to the last initial credit of a port
    static function int return_bound(input int p);
      int bound;
      bound = 0;
      for (int v = 0; v < VCS; v++)
        bound += core_size[p][v] + 1;
      return bound;
    endfunction

    // Every pool comes back within the bound while VCs 0 to 2 flood
    static task initial_return();
      int done [PORTS];
      int open_ports;
      int waited;
      int worst;
      int delay_max;

      quiesce(1500);
      delay_max = slice_delay_max;
      slice_delay_max = 1;
      ring_ready_must_hold = 1'b1;
      assert_core_reset();
      cycles(8);
      for (int p = 0; p < PORTS; p++)
        stream(p, 0, 1, 0, 16'h0007, 8'(1 << p), -1);
      release_core_reset();
      wait_ready(3000);
      ring_ready_must_hold = 1'b0;

      foreach (done[p])
        done[p] = -1;
      open_ports = PORTS;
      waited = 0;
      while (open_ports > 0 && waited < 400) begin
        @(posedge clk);
        waited++;
        for (int p = 0; p < PORTS; p++)
          if (done[p] < 0) begin
            done[p] = cycle - ready_rise[p];
            for (int v = 0; v < VCS; v++)
              if (since_ready[p][v] < core_size[p][v])
                done[p] = -1;
            if (done[p] >= 0)
              open_ports--;
          end
      end

      worst = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++)
          if (since_ready[p][v] < core_size[p][v])
            fail($sformatf("port %0d returned %0d of %0d initial credits of VC %0d in %0d cycles",
                           p, since_ready[p][v], core_size[p][v], v, cycle - ready_rise[p]));
        if (done[p] > return_bound(p))
          fail($sformatf("port %0d returned its pools in %0d cycles, bound %0d",
                         p, done[p], return_bound(p)));
        if (done[p] > worst)
          worst = done[p];
      end
      if (open_ports == 0)
        $display("initial credits back in %0d cycles", worst);

      quiesce(1500);
      slice_delay_max = delay_max;
    endtask

    static task run_pool_reset();
      initial_return();
      mixed_traffic(1);
      cycles(200);

      ring_write(NODE_SWITCH, REG_LIMIT + 1, 32'd10);
      ring_write(NODE_SWITCH, REG_LIMIT + 4, 32'd20);
      slice_buffer[2][4] = 24;

      for (int round = 0; round < 4; round++) begin
        load_pools(round);
        commit_all();
        cycles(200);

        // nothing changes before the reset
        quiesce(2000);
        if (round == 0)
          probe_credits(3, 1, 1);
        else
          check_counters();

        core_reset(10);
        wait_credits_back(800);

        // a pool of size 0 is always full
        for (int p = 0; p < PORTS; p++)
          for (int v = 0; v < VCS; v++)
            if (core_size[p][v] == 0)
              push_flit(p, v / CLASSES, v % CLASSES, p, 1'b0, 1'b1, 1'b0);
        wait_forced(100);

        if (round == 0) begin
          probe_credits(3, 1, 1);
          probe_credits(2, 4, 2);
        end

        // traffic on the new pools
        mixed_traffic(1);
        cycles(400);
      end
    endtask

    // ---- drops ------------------------------------------------------------

    // Flits that can not be requested, because their slice credits are all
    // taken, are queued on every port and VC. Their slices then leave the
    // masks, and every one of them must be dropped and counted. Instances
    // 0 and 1 lose the slices in low_removed, 2 and 3 those in high_removed.
    static task mask_drops(input logic [7:0] low_removed, input logic [7:0] high_removed);
      logic [7:0] removed [INSTANCES];
      int         baseline [SLICES][VCS];
      int         expect_count;
      int         queued [PORTS];
      int         dropped_before [PORTS];
      int         missing;
      int         waited;
      int         vc;

      quiesce(2000);
      for (int i = 0; i < INSTANCES; i++)
        removed[i] = (i < 2) ? low_removed : high_removed;

      // take every credit of the removed slices
      for (int i = 0; i < INSTANCES; i++)
        for (int c = 0; c < CLASSES; c++)
          for (int s = 0; s < SLICES; s++)
            if (removed[i][s]) begin
              vc = vc_of(i, c);
              slice_stall[s][vc] = 1'b1;
              baseline[s][vc] = slice_rx[s][vc];
              expect_count = (slice_buffer[s][vc] < core_limit[vc]) ? slice_buffer[s][vc] : core_limit[vc];
              for (int n = 0; n < expect_count; n++)
                push_flit(n % PORTS, i, c, s, 1'b0, 1'b0, 1'b0);
            end
      wait_forced(2000);
      waited = 0;
      do begin
        missing = 0;
        for (int i = 0; i < INSTANCES; i++)
          for (int c = 0; c < CLASSES; c++)
            for (int s = 0; s < SLICES; s++)
              if (removed[i][s]) begin
                vc = vc_of(i, c);
                expect_count = (slice_buffer[s][vc] < core_limit[vc]) ? slice_buffer[s][vc] : core_limit[vc];
                missing += expect_count - (slice_rx[s][vc] - baseline[s][vc]);
              end
        if (missing != 0) begin
          @(posedge clk);
          waited++;
          if (waited > 600) begin
            fail($sformatf("%0d flits did not reach their stalled slices", missing));
            return;
          end
        end
      end while (missing != 0);

      // two flits for each removed slice and VC on every port
      for (int p = 0; p < PORTS; p++) begin
        queued[p] = 0;
        for (int i = 0; i < INSTANCES; i++)
          for (int c = 0; c < CLASSES; c++)
            for (int s = 0; s < SLICES; s++)
              if (removed[i][s]) begin
                push_flit(p, i, c, s, 1'b0, 1'b0, 1'b0);
                push_flit(p, i, c, s, 1'b0, 1'b0, 1'b0);
                queued[p] += 2;
              end
      end
      wait_forced(600);
      cycles(40);

      for (int p = 0; p < PORTS; p++)
        dropped_before[p] = count_mask[p];
      for (int k = 0; k < INGRESSES; k++)
        for (int i = 0; i < INSTANCES; i++)
          write_mask(k, i, ~removed[i]);
      commit_all();

      // Credits come back only once the masks have changed, so none of the
      // queued flits can be requested again.
      cycles(20);
      for (int i = 0; i < INSTANCES; i++)
        for (int c = 0; c < CLASSES; c++)
          for (int s = 0; s < SLICES; s++)
            if (removed[i][s])
              release_stall(s, vc_of(i, c));
      quiesce(2000);
      for (int p = 0; p < PORTS; p++)
        if (count_mask[p] - dropped_before[p] != queued[p])
          fail($sformatf("port %0d dropped %0d flits for removed slices, %0d were queued",
                         p, count_mask[p] - dropped_before[p], queued[p]));

      for (int k = 0; k < INGRESSES; k++)
        for (int i = 0; i < INSTANCES; i++)
          write_mask(k, i, 8'hFF);
      commit_all();
    endtask

    // Slice 6 returns a credit of both VCs of instance 2 once in 8 cycles,
    // while both VCs of ports 4 and 5 hold entries for it. Each credit draws
    // requests from four VCs, and those not granted wait at the switch behind
    // a zero counter until they are returned. The round moves the mask change
    // across the phases of that trickle.
    static task mask_in_flight(input int round);
      int slice;
      int vcs [2];
      int baseline [2];
      int expect_count [2];
      int waited;
      int missing;

      slice  = 6;
      vcs[0] = vc_of(2, 0);
      vcs[1] = vc_of(2, 1);
      quiesce(2000);

      // take every credit of both VCs
      foreach (vcs[n]) begin
        slice_stall[slice][vcs[n]] = 1'b1;
        baseline[n] = slice_rx[slice][vcs[n]];
        expect_count[n] = (slice_buffer[slice][vcs[n]] < core_limit[vcs[n]]) ?
                          slice_buffer[slice][vcs[n]] : core_limit[vcs[n]];
        for (int m = 0; m < expect_count[n]; m++)
          push_flit(m % PORTS, 2, n, slice, 1'b0, 1'b0, 1'b0);
      end
      wait_forced(600);
      waited = 0;
      do begin
        missing = 0;
        foreach (vcs[n])
          missing += expect_count[n] - (slice_rx[slice][vcs[n]] - baseline[n]);
        if (missing != 0) begin
          @(posedge clk);
          waited++;
          if (waited > 600) begin
            fail($sformatf("%0d flits did not reach stalled slice %0d", missing, slice));
            return;
          end
        end
      end while (missing != 0);

      // entries of both VCs on both ports, fed by a trickle of credits
      // Twelve of each, or the whole pool if it is smaller (10 entries at 12
      // VCs), because no entry is freed before its grant.
      for (int p = 4; p <= 5; p++)
        for (int m = 0; m < 12; m++)
          foreach (vcs[n])
            if (m < core_size[p][vcs[n]])
              push_flit(p, 2, n, slice, 1'b0, 1'b0, 1'b0);
      wait_forced(600);
      foreach (vcs[n])
        slice_trickle[slice][vcs[n]] = 8;
      cycles(40 + round);

      write_mask(2, 2, 8'hFF & ~8'(1 << slice));
      commit(6'b010000);
      cycles(40);
      foreach (vcs[n]) begin
        slice_trickle[slice][vcs[n]] = 0;
        release_stall(slice, vcs[n]);
      end
      quiesce(2000);

      // no credit of either VC lost or gained
      write_mask(2, 2, 8'hFF);
      commit(6'b010000);
      probe_credits(slice, vcs[0], 4);
      probe_credits(slice, vcs[1], 5);
    endtask

    // Pools of class 0 take 24 entries and the other VCs 4, so that ten
    // flits for a slice without credits fill the window of VC 0 on port 0
    // and the flits behind them wait in the destination table.
    static task mask_pools(input bit defaults);
      int          base;
      int          size;
      int unsigned id;
      int unsigned ids [$];
      logic [47:0] beat;

      for (int p = 0; p < PORTS; p++) begin
        base = 0;
        for (int v = 0; v < VCS; v++) begin
          size = defaults ? DEFAULT_POOL : (v % CLASSES == 0) ? 24 : 4;
          ring_post(OP_WRITE, NODE_INGRESS + p / 2, REG_POOL + 16 * (p % 2) + v,
                    {16'd0, 8'(size), 1'b0, 7'(base)}, id);
          ids.push_back(id);
          base += size;
        end
      end
      foreach (ids[i]) begin
        ring_collect(ids[i], beat);
        if (beat[47:44] != OP_WRITE_RSP)
          fail($sformatf("pool write answered %h", beat));
        model_write(int'(beat[43:40]), int'(beat[39:32]), beat[31:0]);
      end
    endtask

    // Two flits for slice 1 wait behind the window while slice 1 leaves the
    // mask and returns. Both must be dropped, and a flit sent after the
    // return must be delivered.
    static task mask_behind_window();
      int held_slice;
      int open_slice;
      int vc;
      int baseline;
      int dropped;

      held_slice = 0;
      open_slice = 1;
      vc         = vc_of(0, 0);
      quiesce(2000);
      mask_pools(1'b0);
      slice_buffer[held_slice][vc] = 0;
      core_reset(10);
      wait_credits_back(800);

      baseline = slice_rx[open_slice][vc];
      dropped  = count_mask[0];
      for (int n = 0; n < 10; n++)
        push_flit(0, 0, 0, held_slice, 1'b0, 1'b0, 1'b0);
      push_flit(0, 0, 0, open_slice, 1'b0, 1'b0, 1'b0);
      push_flit(0, 0, 0, open_slice, 1'b0, 1'b0, 1'b0);
      wait_forced(100);
      cycles(100);

      write_mask(0, 0, 8'hFF & ~8'(1 << open_slice));
      commit(6'b000100);
      cycles(300);
      write_mask(0, 0, 8'hFF);
      commit(6'b000100);
      push_flit(0, 0, 0, open_slice, 1'b0, 1'b0, 1'b0);
      wait_forced(100);
      cycles(200);

      slice_buffer[held_slice][vc] = 10;
      slice_to_adv[held_slice][vc] = 10;
      quiesce(2000);
      if (slice_rx[open_slice][vc] - baseline != 1 || count_mask[0] - dropped != 2)
        fail($sformatf("slice %0d received %0d flits of VC %0d and %0d were dropped, expected 1 and 2",
                       open_slice, slice_rx[open_slice][vc] - baseline, vc, count_mask[0] - dropped));
      check_counters();

      mask_pools(1'b1);
      slice_buffer[held_slice][vc] = DEFAULT_BUFFER;
      core_reset(10);
      wait_credits_back(800);
    endtask

    // In one of four rounds, every table entry of both ports of ingress 0
    // holds a flit outside the window for a slice that leaves the mask and
    // returns before the flit is refilled. The held slice has no credits,
    // so its flits fill the windows. Slices 7 and 0 alternate as the slice
    // that leaves, and each round moves every pool on by five entries.
    // Pools of ten entries, as at 12 VCs, leave no entry outside the window,
    // and mask_behind_window covers that size instead.
    static task mask_every_entry();
      int held_slice;
      int open_slice;
      int in_window;
      int behind;
      int after;
      int limit;
      int waited;
      int missing;
      int received [VCS];
      int taken [VCS];
      int dropped [2];

      in_window = (DEFAULT_POOL > 10) ? 10 : DEFAULT_POOL;
      behind    = (DEFAULT_POOL > 11) ? DEFAULT_POOL - 11 : 0;
      after     = (behind > 0) ? 1 : 0;
      for (int round = 0; round < 4; round++) begin
        open_slice = (round % 2 == 0) ? 7 : 0;
        held_slice = 7 - open_slice;
        quiesce(2000);

        // take every credit of the held slice through port 2
        for (int v = 0; v < VCS; v++) begin
          slice_stall[held_slice][v] = 1'b1;
          taken[v] = slice_rx[held_slice][v];
          limit = (slice_buffer[held_slice][v] < core_limit[v]) ? slice_buffer[held_slice][v] : core_limit[v];
          for (int n = 0; n < limit; n++)
            push_flit(2, v / CLASSES, v % CLASSES, held_slice, 1'b0, 1'b0, 1'b0);
        end
        wait_forced(2000);
        waited = 0;
        do begin
          missing = 0;
          for (int v = 0; v < VCS; v++) begin
            limit = (slice_buffer[held_slice][v] < core_limit[v]) ? slice_buffer[held_slice][v] : core_limit[v];
            missing += limit - (slice_rx[held_slice][v] - taken[v]);
          end
          if (missing != 0) begin
            @(posedge clk);
            waited++;
            if (waited > 600) begin
              fail($sformatf("%0d flits did not reach stalled slice %0d", missing, held_slice));
              return;
            end
          end
        end while (missing != 0);

        // full windows for the held slice, then flits for the open one
        for (int v = 0; v < VCS; v++)
          received[v] = slice_rx[open_slice][v];
        for (int p = 0; p < 2; p++) begin
          dropped[p] = count_mask[p];
          for (int v = 0; v < VCS; v++) begin
            for (int n = 0; n < in_window; n++)
              push_flit(p, v / CLASSES, v % CLASSES, held_slice, 1'b0, 1'b0, 1'b0);
            for (int n = 0; n < behind; n++)
              push_flit(p, v / CLASSES, v % CLASSES, open_slice, 1'b0, 1'b0, 1'b0);
          end
        end
        wait_forced(1000);
        cycles(40);

        for (int i = 0; i < INSTANCES; i++)
          write_mask(0, i, 8'hFF & ~8'(1 << open_slice));
        commit(6'b000100);
        for (int i = 0; i < INSTANCES; i++)
          write_mask(0, i, 8'hFF);
        commit(6'b000100);
        for (int p = 0; p < 2; p++)
          for (int v = 0; v < VCS; v++)
            for (int n = 0; n < after; n++)
              push_flit(p, v / CLASSES, v % CLASSES, open_slice, 1'b0, 1'b0, 1'b0);
        wait_forced(200);

        for (int v = 0; v < VCS; v++)
          release_stall(held_slice, v);
        quiesce(3000);
        for (int v = 0; v < VCS; v++)
          if (slice_rx[open_slice][v] - received[v] != 2 * after)
            fail($sformatf("slice %0d received %0d flits of VC %0d in round %0d, expected %0d",
                           open_slice, slice_rx[open_slice][v] - received[v], v, round, 2 * after));
        for (int p = 0; p < 2; p++)
          if (count_mask[p] - dropped[p] != behind * VCS)
            fail($sformatf("port %0d dropped %0d flits in round %0d, expected %0d",
                           p, count_mask[p] - dropped[p], round, behind * VCS));

        for (int p = 0; p < 2; p++)
          for (int v = 0; v < VCS; v++)
            for (int n = 0; n < 5; n++)
              push_flit(p, v / CLASSES, v % CLASSES, 3, 1'b0, 1'b0, 1'b0);
        wait_forced(600);
      end
      check_counters();
    endtask

    static task run_drops();
      logic [31:0] value;
      int          vc;

      mixed_traffic(2);
      commit_all();

      // back-to-back classes without a VC, and a few on every other port
      for (int n = 0; n < 100; n++)
        push_flit(1, n % INSTANCES, CLASSES + n % (4 - CLASSES), -1, 1'b0, 1'b1, 1'b0);
      for (int p = 0; p < PORTS; p++)
        for (int n = 0; n < p + 3 && p != 1; n++)
          push_flit(p, (n + p) % INSTANCES, CLASSES, -1, 1'b0, 1'b1, 1'b0);
      wait_forced(400);

      // the snapshot does not move until the next commit
      cycles(20);
      ring_read(NODE_INGRESS, REG_COUNTER + 4 + 1, value);
      if (value != 0)
        fail($sformatf("DROP_PROTOCOL[1] reads %0d before a commit", value));

      // back-to-back flits of an instance with an empty mask
      write_mask(2, 3, 8'h00);
      commit(6'b010000);
      for (int n = 0; n < 100; n++)
        push_flit(4, 3, n % CLASSES, -1, 1'b0, 1'b0, 1'b0);
      stream(5, 1, 1, 0, instance_vcs(3), 8'hFF, 60);
      stream_no_slice[5][1] = 1'b1;
      wait_forced(600);
      cycles(100);
      write_mask(2, 3, 8'hFF);
      commit(6'b010000);

      // an empty mask of a different instance on every ingress
      for (int k = 0; k < INGRESSES; k++)
        write_mask(k, k % 3, 8'h00);
      commit_all();
      for (int p = 0; p < PORTS; p++)
        for (int n = 0; n < 2 * p + 1; n++)
          push_flit(p, (p / 2) % 3, n % CLASSES, -1, 1'b0, 1'b0, 1'b0);
      wait_forced(600);
      cycles(50);
      for (int k = 0; k < INGRESSES; k++)
        write_mask(k, k % 3, 8'hFF);
      commit_all();

      // parity errors are delivered and counted
      for (int n = 0; n < 50; n++)
        push_flit(6, n % INSTANCES, n % CLASSES, n % SLICES, 1'b1, 1'b0, 1'b0);
      for (int p = 0; p < PORTS; p++)
        for (int n = 0; n < p + 1 && p < 6; n++)
          push_flit(p, (n + p) % INSTANCES, n % CLASSES, (n + 3 * p) % SLICES, 1'b1, 1'b0, 1'b0);
      bad_parity_pm[7] = 100;
      wait_forced(600);
      cycles(100);
      bad_parity_pm[7] = 0;

      // a flit sent without a credit into a full pool
      quiesce(2000);
      vc = vc_of(0, 1);
      slice_stall[3][vc] = 1'b1;
      for (int n = 0; n < DEFAULT_LIMIT + DEFAULT_POOL; n++)
        push_flit(0, 0, 1, 3, 1'b0, 1'b0, 1'b0);
      wait_forced(600);
      cycles(60);
      if (held[0][vc] != 0)
        fail($sformatf("port 0 still holds %0d credits of VC %0d", held[0][vc], vc));
      for (int n = 0; n < 5; n++)
        push_flit(0, 0, 1, 3, 1'b0, 1'b1, 1'b0);
      wait_forced(100);
      cycles(20);
      release_stall(3, vc);
      quiesce(2000);
      check_counters();

      // odd and even slices leave the masks of queued flits on every VC
      mask_drops(8'hAA, 8'h55);
      mask_drops(8'h55, 8'hAA);
      check_counters();

      // mask change with requests waiting behind a zero credit
      for (int round = 0; round < 8; round++)
        mask_in_flight(round);
      check_counters();

      // a slice leaves the mask and returns while flits for it wait behind
      // the window
      mask_behind_window();
      mask_every_entry();

      mixed_traffic(1);
      cycles(200);
    endtask

    // ---- starvation -------------------------------------------------------

    static function int fewest(input logic [7:0] ports, input int count [PORTS]);
      fewest = -1;
      for (int p = 0; p < PORTS; p++)
        if (ports[p] && (fewest < 0 || count[p] < fewest))
          fewest = count[p];
    endfunction

    // The ports in shared send VC vc and those in others one VC each, from
    // the next VC up, all to slice s. With pace set, the slice frees one entry at most
    // every pace cycles, and with delay set up to delay cycles after it
    // arrived. It returns the credits in the order of the flits. Every shared
    // port must get at least share percent of an even part of the flits of
    // VC vc. With bound set, no port may see more than bound flits of others
    // between two of its own while it has one queued.
    static task scarce_share(input int s, input int vc, input int pace, input int delay,
                             input logic [7:0] shared, input logic [7:0] others,
                             input int share, input int bound);
      int baseline [PORTS];
      int count    [PORTS];
      int other_vc;
      int total;
      int shared_count;
      int delay_min;
      int delay_max;

      other_vc = vc;
      for (int p = 0; p < PORTS; p++)
        if (shared[p])
          stream(p, 0, 1, 0, 16'(1 << vc), 8'(1 << s), -1);
        else if (others[p]) begin
          other_vc = (other_vc + 1) % VCS;
          stream(p, 0, 1, 0, 16'(1 << other_vc), 8'(1 << s), -1);
        end
      delay_min     = slice_delay_min;
      delay_max     = slice_delay_max;
      slice_pace[s] = pace;
      if (delay > 0) begin
        slice_delay_min = 0;
        slice_delay_max = delay;
      end
      cycles(300);
      for (int p = 0; p < PORTS; p++) begin
        baseline[p]          = slice_port_rx[s][p];
        slice_wait_max[s][p] = 0;
      end
      cycles(1200);

      total        = 0;
      shared_count = $countones(shared);
      for (int p = 0; p < PORTS; p++) begin
        count[p] = slice_port_rx[s][p] - baseline[p];
        if (shared[p])
          total += count[p];
      end
      for (int p = 0; p < PORTS; p++) begin
        if (shared[p] && 100 * shared_count * count[p] < share * total)
          fail($sformatf("port %0d sent %0d of the %0d flits of VC %0d to slice %0d, pace %0d",
                         p, count[p], total, vc, s, pace));
        if (others[p] && count[p] == 0)
          fail($sformatf("port %0d sent no flit to slice %0d, pace %0d", p, s, pace));
        if (bound >= 0 && (shared[p] || others[p]) && slice_wait_max[s][p] > bound)
          fail($sformatf("port %0d waited %0d flits of slice %0d, at most %0d allowed, pace %0d",
                         p, slice_wait_max[s][p], s, bound, pace));
      end
      $display("starvation: slice %0d pace %0d, %0d flits of VC %0d, fewest %0d from one port",
               s, pace, total, vc, fewest(shared, count));

      slice_pace[s]   = 0;
      slice_delay_min = delay_min;
      slice_delay_max = delay_max;
      quiesce(3000);
    endtask

    // Port 0 sends VCs vc and other_vc and port 1 VC vc alone, all to slice
    // s, which frees its entries as in scarce_share. The slice then returns
    // credits of the two VCs in turn.
    static task mixed_share(input int s, input int vc, input int other_vc,
                            input int pace, input int delay);
      int baseline [2][2];
      int count    [2][2];
      int total;
      int floor;
      int delay_min;
      int delay_max;

      stream(0, 0, 1, 0, 16'((1 << vc) | (1 << other_vc)), 8'(1 << s), -1);
      stream(1, 0, 1, 0, 16'(1 << vc), 8'(1 << s), -1);
      delay_min     = slice_delay_min;
      delay_max     = slice_delay_max;
      slice_pace[s] = pace;
      if (delay > 0) begin
        slice_delay_min = 0;
        slice_delay_max = delay;
      end
      cycles(200);
      for (int p = 0; p < 2; p++) begin
        baseline[p][0] = slice_port_vc_rx[s][p][vc];
        baseline[p][1] = slice_port_vc_rx[s][p][other_vc];
      end
      cycles(800);

      for (int p = 0; p < 2; p++) begin
        count[p][0] = slice_port_vc_rx[s][p][vc] - baseline[p][0];
        count[p][1] = slice_port_vc_rx[s][p][other_vc] - baseline[p][1];
      end
      total = count[0][0] + count[1][0];

      // The slice passes its last credit of VC vc between the two ports, so
      // each gets half of VC vc at a steady pace and a third or more with
      // random delays.
      floor = (delay > 0) ? 30 : 40;
      for (int p = 0; p < 2; p++)
        if (total == 0 || 100 * count[p][0] < floor * total)
          fail($sformatf("port %0d sent %0d of the %0d flits of VC %0d to slice %0d beside VC %0d, pace %0d",
                         p, count[p][0], total, vc, s, other_vc, pace));
      if (count[0][1] == 0)
        fail($sformatf("port 0 sent no flit of VC %0d to slice %0d, pace %0d", other_vc, s, pace));
      $display("starvation: slice %0d pace %0d, VC %0d %0d and %0d from ports 0 and 1, VC %0d %0d from port 0",
               s, pace, vc, count[0][0], count[1][0], other_vc, count[0][1]);

      slice_pace[s]   = 0;
      slice_delay_min = delay_min;
      slice_delay_max = delay_max;
      quiesce(3000);
    endtask

    // The slices of one parity at once: port s + shift sends VCs vc and vc
    // + 1 to slice s, and port s + shift + step VC vc alone, so with an odd
    // step every port sends to one slice. Every slice frees one entry each
    // pace cycles and passes its last credit of a VC between the ports that
    // share it, so each port needs 45 percent of the shared VC.
    static task mixed_every_slice(input int parity, input int shift, input int step,
                                  input int vc, input int pace);
      int first    [SLICES];
      int second   [SLICES];
      int baseline [SLICES][3];
      int count    [SLICES][3];
      int total;
      int fewest;
      int most;

      for (int s = parity; s < SLICES; s += 2) begin
        first[s]  = (s + shift) % PORTS;
        second[s] = (s + shift + step) % PORTS;
        stream(first[s], 0, 1, 0, 16'((1 << vc) | (1 << ((vc + 1) % VCS))), 8'(1 << s), -1);
        stream(second[s], 0, 1, 0, 16'(1 << vc), 8'(1 << s), -1);
        slice_pace[s] = pace;
      end
      cycles(200);
      for (int s = parity; s < SLICES; s += 2) begin
        baseline[s][0] = slice_port_vc_rx[s][first[s]][vc];
        baseline[s][1] = slice_port_vc_rx[s][second[s]][vc];
        baseline[s][2] = slice_port_vc_rx[s][first[s]][(vc + 1) % VCS];
      end
      cycles(800);

      fewest = -1;
      most   = 0;
      for (int s = parity; s < SLICES; s += 2) begin
        count[s][0] = slice_port_vc_rx[s][first[s]][vc] - baseline[s][0];
        count[s][1] = slice_port_vc_rx[s][second[s]][vc] - baseline[s][1];
        count[s][2] = slice_port_vc_rx[s][first[s]][(vc + 1) % VCS] - baseline[s][2];
        total       = count[s][0] + count[s][1];
        if (total == 0 || 100 * count[s][0] < 45 * total || 100 * count[s][1] < 45 * total)
          fail($sformatf("slice %0d took %0d flits of VC %0d from port %0d and %0d from port %0d",
                         s, count[s][0], vc, first[s], count[s][1], second[s]));
        if (count[s][2] == 0)
          fail($sformatf("port %0d sent no flit of VC %0d to slice %0d", first[s], (vc + 1) % VCS, s));
        for (int k = 0; k < 2; k++) begin
          if (fewest < 0 || count[s][k] < fewest)
            fewest = count[s][k];
          if (count[s][k] > most)
            most = count[s][k];
        end
        slice_pace[s] = 0;
      end
      $display("starvation: slices of parity %0d, shift %0d step %0d, %0d to %0d flits of VC %0d from each port",
               parity, shift, step, fewest, most, vc);
      quiesce(3000);
    endtask

    // Slices quarter and quarter + 4 at once: three ports share one VC at
    // each, spaced two apart, and a fourth port sends the next VC there,
    // which moves the pointer past the waiting ports. Each of the three must
    // send a quarter of the shared VC, against an even third.
    static task three_every_slice(input int quarter, input int shift, input int vc, input int pace,
                                  input int delay);
      int slices [2];
      int ports  [2][4];
      int baseline [2][3];
      int count    [2][3];
      int total;
      int fewest;
      int most;
      int delay_min;
      int delay_max;
      int other_base [2];

      slices = '{quarter, quarter + 4};
      for (int g = 0; g < 2; g++) begin
        for (int k = 0; k < 4; k++)
          ports[g][k] = (quarter + shift + g + 2 * k) % PORTS;
        for (int k = 0; k < 3; k++)
          stream(ports[g][k], 0, 1, 0, 16'(1 << vc), 8'(1 << slices[g]), -1);
        stream(ports[g][3], 0, 1, 0, 16'(1 << ((vc + 1) % VCS)), 8'(1 << slices[g]), -1);
        slice_pace[slices[g]] = pace;
      end
      delay_min = slice_delay_min;
      delay_max = slice_delay_max;
      if (delay > 0) begin
        slice_delay_min = 0;
        slice_delay_max = delay;
      end
      cycles(200);
      for (int g = 0; g < 2; g++) begin
        for (int k = 0; k < 3; k++)
          baseline[g][k] = slice_port_vc_rx[slices[g]][ports[g][k]][vc];
        other_base[g] = slice_port_vc_rx[slices[g]][ports[g][3]][(vc + 1) % VCS];
      end
      cycles(900);

      fewest = -1;
      most   = 0;
      for (int g = 0; g < 2; g++) begin
        total = 0;
        for (int k = 0; k < 3; k++) begin
          count[g][k] = slice_port_vc_rx[slices[g]][ports[g][k]][vc] - baseline[g][k];
          total += count[g][k];
        end
        if (slice_port_vc_rx[slices[g]][ports[g][3]][(vc + 1) % VCS] == other_base[g])
          fail($sformatf("port %0d sent no flit of VC %0d to slice %0d", ports[g][3], (vc + 1) % VCS,
                         slices[g]));
        for (int k = 0; k < 3; k++) begin
          if (total == 0 || 4 * count[g][k] < total)
            fail($sformatf("port %0d sent %0d of the %0d flits of VC %0d to slice %0d among three ports",
                           ports[g][k], count[g][k], total, vc, slices[g]));
          if (fewest < 0 || count[g][k] < fewest)
            fewest = count[g][k];
          if (count[g][k] > most)
            most = count[g][k];
        end
        slice_pace[slices[g]] = 0;
      end
      $display("starvation: slices %0d and %0d, shift %0d, %0d to %0d flits of VC %0d from each of three ports",
               slices[0], slices[1], shift, fewest, most, vc);
      slice_delay_min = delay_min;
      slice_delay_max = delay_max;
      quiesce(3000);
    endtask

    // Every slice at once stalls VC vc of port s + shift, which also sends
    // the next VC there. The stalled VC has no credit once its first flits
    // fill the slice, so the port must not request it and the other VC
    // keeps most of the port's rate.
    static task stalled_beside(input int shift);
      int ports    [SLICES];
      int vcs      [SLICES];
      int baseline [SLICES];
      int count;
      int fewest;

      for (int s = 0; s < SLICES; s++) begin
        ports[s] = (s + shift) % PORTS;
        vcs[s]   = (s + shift) % VCS;
        slice_stall[s][vcs[s]] = 1'b1;
        stream(ports[s], 0, 1, 0, 16'(1 << vcs[s]), 8'(1 << s), -1);
        stream(ports[s], 1, 1, 0, 16'(1 << ((vcs[s] + 1) % VCS)), 8'(1 << s), -1);
      end
      cycles(300);
      for (int s = 0; s < SLICES; s++)
        baseline[s] = slice_port_vc_rx[s][ports[s]][(vcs[s] + 1) % VCS];
      cycles(500);

      fewest = -1;
      for (int s = 0; s < SLICES; s++) begin
        count = slice_port_vc_rx[s][ports[s]][(vcs[s] + 1) % VCS] - baseline[s];
        if (count < 450)
          fail($sformatf("port %0d sent %0d flits of VC %0d to slice %0d in 500 cycles beside stalled VC %0d",
                         ports[s], count, (vcs[s] + 1) % VCS, s, vcs[s]));
        if (fewest < 0 || count < fewest)
          fewest = count;
      end
      $display("starvation: stalled VC beside another, shift %0d, fewest %0d flits in 500 cycles", shift, fewest);

      stop_streams();
      for (int s = 0; s < SLICES; s++)
        release_stall(s, vcs[s]);
      quiesce(3000);
    endtask

    // Five ports share VC vc at slice s, one of them also sending other_vc,
    // and a sixth port sends other_vc, so several ports wait for VC vc at
    // once and its last credits go to the least recently served first.
    // Each port must send a twentieth of the shared VC, against an even
    // fifth, and the run must drain.
    static task crowd_share(input int s, input int first, input int vc, input int other_vc,
                            input int pace);
      int ports    [6];
      int baseline [6];
      int count    [6];
      int total;
      int fewest;

      ports = '{first % PORTS, (first + 1) % PORTS, (first + 3) % PORTS, (first + 7) % PORTS,
                (first + 2) % PORTS, (first + 6) % PORTS};
      for (int k = 0; k < 4; k++)
        stream(ports[k], 0, 1, 0, 16'(1 << vc), 8'(1 << s), -1);
      stream(ports[4], 0, 1, 0, 16'((1 << vc) | (1 << other_vc)), 8'(1 << s), -1);
      stream(ports[5], 0, 1, 0, 16'(1 << other_vc), 8'(1 << s), -1);
      slice_pace[s] = pace;
      cycles(200);
      for (int k = 0; k < 5; k++)
        baseline[k] = slice_port_vc_rx[s][ports[k]][vc];
      baseline[5] = slice_port_vc_rx[s][ports[5]][other_vc];
      cycles(900);

      total  = 0;
      fewest = -1;
      for (int k = 0; k < 5; k++) begin
        count[k] = slice_port_vc_rx[s][ports[k]][vc] - baseline[k];
        total += count[k];
      end
      count[5] = slice_port_vc_rx[s][ports[5]][other_vc] - baseline[5];
      for (int k = 0; k < 5; k++) begin
        if (total == 0 || 20 * count[k] < total)
          fail($sformatf("port %0d sent %0d of the %0d flits of VC %0d to slice %0d among five ports",
                         ports[k], count[k], total, vc, s));
        if (fewest < 0 || count[k] < fewest)
          fewest = count[k];
      end
      if (count[5] == 0)
        fail($sformatf("port %0d sent no flit of VC %0d to slice %0d", ports[5], other_vc, s));
      $display("starvation: slice %0d, five ports on VC %0d, %0d of %0d flits at least from each",
               s, vc, fewest, total);
      slice_pace[s] = 0;
      quiesce(3000);
    endtask

    // Slices first and first + 4 at once, with three ports each, sending to
    // it VCs a and c, b and a, and c, a and b. Each slice frees one entry
    // each pace cycles, delay cycles after its flit at the least, taking
    // the VCs of its received flits in turn, so that the credits of the
    // three VCs come in turn. Every port must send at
    // least 70 percent of an even share of each VC that it sends.
    static task three_vc_share(input int first, input int shift, input int a, input int b,
                               input int c, input int pace, input int delay);
      int            slices   [2];
      int            ports    [2][3];
      logic [15:0]   sets     [3];
      int            baseline [2][3][3];
      int            count    [2][3][3];
      int            vcs      [3];
      int            total;
      int            sharing;
      int            fewest;
      int            delay_min;
      int            delay_max;

      slices = '{first, first + 4};
      vcs    = '{a, b, c};
      sets   = '{16'((1 << a) | (1 << c)), 16'((1 << b) | (1 << a)), 16'((1 << c) | (1 << a) | (1 << b))};
      for (int g = 0; g < 2; g++) begin
        for (int k = 0; k < 3; k++) begin
          ports[g][k] = (shift + 3 * g + k) % PORTS;
          stream(ports[g][k], 0, 1, 0, sets[k], 8'(1 << slices[g]), -1);
        end
        slice_pace[slices[g]]  = pace;
        slice_turns[slices[g]] = 1'b1;
      end
      delay_min       = slice_delay_min;
      delay_max       = slice_delay_max;
      slice_delay_min = delay;
      slice_delay_max = delay;
      cycles(300);
      for (int g = 0; g < 2; g++)
        for (int k = 0; k < 3; k++)
          for (int n = 0; n < 3; n++)
            baseline[g][k][n] = slice_port_vc_rx[slices[g]][ports[g][k]][vcs[n]];
      cycles(1500);

      fewest = -1;
      for (int g = 0; g < 2; g++) begin
        for (int n = 0; n < 3; n++) begin
          total   = 0;
          sharing = 0;
          for (int k = 0; k < 3; k++) begin
            count[g][k][n] = slice_port_vc_rx[slices[g]][ports[g][k]][vcs[n]] - baseline[g][k][n];
            total += count[g][k][n];
            if (sets[k][vcs[n]])
              sharing++;
          end
          for (int k = 0; k < 3; k++) begin
            if (!sets[k][vcs[n]])
              continue;
            if (total == 0 || 10 * sharing * count[g][k][n] < 7 * total)
              fail($sformatf("port %0d sent %0d of the %0d flits of VC %0d to slice %0d among %0d ports",
                             ports[g][k], count[g][k][n], total, vcs[n], slices[g], sharing));
            if (fewest < 0 || count[g][k][n] < fewest)
              fewest = count[g][k][n];
          end
        end
        slice_pace[slices[g]]  = 0;
        slice_turns[slices[g]] = 1'b0;
      end
      $display("starvation: slices %0d and %0d, VCs %0d, %0d and %0d, at least %0d flits of each VC from each port",
               slices[0], slices[1], a, b, c, fewest);
      slice_delay_min = delay_min;
      slice_delay_max = delay_max;
      quiesce(3000);
    endtask

    // Every port sends VC vc to slice s alone, and the slice frees one entry
    // every pace cycles, so each credit of the VC reaches an empty counter
    // and every port requests it. Each such credit is the slice's last, and
    // goes to the port served least recently on the VC. The ports start one
    // by one in a scrambled order, each once the credits are scarce, so
    // that order differs from the grant pointer's. Once every port has
    // been served, each eight deliveries in a row must come from eight
    // different ports, and each credit must bring a flit within the pace.
    static task rotation(input int s, input int vc, input int pace);
      int seen;
      int first;
      int port;

      slice_pace[s] = pace;
      for (int k = 0; k < PORTS; k++) begin
        port = (3 * k + s + vc) % PORTS;
        stream(port, 0, 1, 0, 16'(1 << vc), 8'(1 << s), -1);
        cycles((k == 0) ? 4 * pace : 3 * pace);
      end
      cycles(2 * pace * PORTS);
      slice_log[s].delete();
      slice_log_cycle[s].delete();
      slice_logging[s] = 1'b1;
      cycles(pace * 4 * PORTS);
      slice_logging[s] = 1'b0;

      // one flit for each credit, each taken as soon as it can be: a credit
      // left unused shows as a gap longer than the pace
      if (slice_log[s].size() < 4 * PORTS - 1)
        fail($sformatf("slice %0d took %0d flits of VC %0d in %0d cycles at pace %0d, against %0d credits",
                       s, slice_log[s].size(), vc, pace * 4 * PORTS, pace, 4 * PORTS));
      for (int n = 1; n < slice_log_cycle[s].size(); n++)
        if (slice_log_cycle[s][n] - slice_log_cycle[s][n - 1] > pace + 2)
          fail($sformatf("slice %0d VC %0d: %0d cycles between deliveries %0d and %0d at pace %0d",
                         s, vc, slice_log_cycle[s][n] - slice_log_cycle[s][n - 1], n - 1, n, pace));
      first = -1;
      for (int n = 0; n + PORTS <= slice_log[s].size() && first < 0; n++) begin
        seen = 0;
        for (int k = 0; k < PORTS; k++)
          seen |= 1 << slice_log[s][n + k];
        if (seen != (1 << PORTS) - 1)
          first = n;
      end
      if (first >= 0) begin
        string ports;
        ports = "";
        for (int k = 0; k < PORTS; k++)
          ports = {ports, $sformatf(" %0d", slice_log[s][first + k])};
        fail($sformatf("slice %0d VC %0d: deliveries %0d to %0d came from ports%s, not eight different ones",
                       s, vc, first, first + PORTS - 1, ports));
      end
      slice_pace[s] = 0;
      quiesce(3000);
    endtask

    // Every port sends VC vc to slice s alone at full rate, with the slice
    // freeing its entries at once. The slice grants round-robin, and each
    // port keeps requests queued, so each must send at least 80% of an even
    // eighth of the slice's flits.
    static task hot_share(input int s, input int vc);
      int baseline [PORTS];
      int count;
      int total;
      int fewest;

      for (int p = 0; p < PORTS; p++)
        stream(p, 0, 1, 0, 16'(1 << vc), 8'(1 << s), -1);
      cycles(200);
      for (int p = 0; p < PORTS; p++)
        baseline[p] = slice_port_rx[s][p];
      cycles(400);
      total = 0;
      for (int p = 0; p < PORTS; p++)
        total += slice_port_rx[s][p] - baseline[p];
      fewest = -1;
      for (int p = 0; p < PORTS; p++) begin
        count = slice_port_rx[s][p] - baseline[p];
        if (total == 0 || 10 * PORTS * count < 8 * total)
          fail($sformatf("port %0d sent %0d of the %0d flits of VC %0d to slice %0d among eight ports",
                         p, count, total, vc, s));
        if (fewest < 0 || count < fewest)
          fewest = count;
      end
      $display("starvation: slice %0d, eight ports on VC %0d at full rate, %0d of %0d flits at least from each",
               s, vc, fewest, total);
      quiesce(3000);
    endtask

    static task run_starvation();
      int slice;
      slice = 3;

      // another VC: at most four grants of the slice go first
      for (int p = 1; p <= 4; p++)
        stream(p, 0, 1, 0, 16'(1 << vc_of(0, 0)), 8'(1 << slice), -1);
      cycles(200);
      for (int n = 0; n < 5; n++) begin
        send_timed(0, 1, 0, slice, 16, "starvation on its own VC");
        cycles(7 + n);
      end

      // the same VC: four rounds of the credit loop
      for (int n = 0; n < 5; n++) begin
        send_timed(0, 0, 0, slice, 64, "starvation on a shared VC");
        cycles(11 + n);
      end
      $display("starvation: worst latency %0d cycles", latency_max);

      // credits of VC 0 scarce, then eight VCs with credits to spare
      quiesce(1500);
      scarce_share(5, 0, 3, 0, 8'b0000_0011, 8'b0000_0100, 95, -1);
      scarce_share(2, 0, 2, 0, 8'b0100_1001, 8'b1011_0110, 50, -1);
      scarce_share(6, 0, 6, 60, 8'b0000_1111, 8'b1111_0000, 50, -1);
      scarce_share(1, 0, 0, 0, 8'b0000_0001, 8'b1111_1110, 100, 7);
      // the smallest case again, with the pointer passing port 3 at slice 0
      scarce_share(0, 0, 3, 0, 8'b0000_1100, 8'b0001_0000, 95, -1);

      // three ports sharing a VC on every slice
      for (int s = 0; s < SLICES; s++)
        scarce_share(s, s % VCS, 3, 0, 8'((1 << s) | (1 << ((s + 2) % 8)) | (1 << ((s + 4) % 8))),
                     8'(1 << ((s + 1) % 8)), 85, -1);

      // a second VC beside the shared one
      mixed_share(4, vc_of(1, 0), vc_of(1, 1), 4, 0);
      mixed_share(7, vc_of(3, CLASSES - 1), vc_of(0, 0), 4, 0);
      mixed_share(4, vc_of(1, 0), vc_of(1, 1), 3, 40);
      mixed_share(7, vc_of(3, CLASSES - 1), vc_of(0, 0), 3, 40);
      for (int shift = 0; shift < SLICES; shift++)
        for (int parity = 0; parity < 2; parity++)
          mixed_every_slice(parity, shift, 1 + 2 * (shift % 4), (shift + parity) % VCS, 4);
      for (int shift = 0; shift < 4; shift++)
        for (int quarter = 0; quarter < 4; quarter++)
          three_every_slice(quarter, shift, (shift + quarter) % VCS, 3, 0);
      for (int s = 0; s < SLICES; s++)
        crowd_share(s, s + 1, s % VCS, (s + 5) % VCS, 3);
      for (int shift = 0; shift < SLICES; shift++)
        stalled_beside(shift);

      // Every port on one VC at one slice with credits to spare
      for (int s = 0; s < SLICES; s++)
        hot_share(s, (s + 3) % VCS);

      // Every port on one VC at one slice with one credit at a time, for
      // every slice and VC
      for (int vc = 0; vc < VCS; vc++)
        for (int s = 0; s < SLICES; s++)
          rotation(s, vc, 9);
      $display("starvation: every slice and VC, eight ports in turn on each last credit");

      // A port with three VCs for one slice beside ports with two of them
      for (int first = 0; first < 4; first++)
        three_vc_share(first, 2 * first, vc_of(0, 1), vc_of(1, 1), vc_of(2, 1), 7, 0);
      three_vc_share(1, 1, vc_of(0, 0), vc_of(3, 0), vc_of(2, CLASSES - 1), 7, 11);

      // Two VCs of one port share a slice with a third VC of the next port.
      // The slice serves each port every other cycle, so the port's request
      // slot opens only on its grants, and the two VCs must still alternate.
      quiesce(1500);
      for (int round = 0; round < 2 * SLICES; round++) begin
        int low_vc;
        int high_vc;
        int other_vc;
        int baseline [SLICES][2];
        int low_count;
        int high_count;

        low_vc   = vc_of(0, 1);
        high_vc  = vc_of(3, 0);
        other_vc = vc_of(1, CLASSES - 1);
        for (int p = round / SLICES; p < PORTS; p += 2) begin
          slice = (p + round) % SLICES;
          stream(p, 0, 1, 0, 16'((1 << low_vc) | (1 << high_vc)), 8'(1 << slice), -1);
          stream(p ^ 1, 0, 1, 0, 16'(1 << other_vc), 8'(1 << slice), -1);
        end
        cycles(100);
        for (int s = 0; s < SLICES; s++) begin
          baseline[s][0] = slice_rx[s][low_vc];
          baseline[s][1] = slice_rx[s][high_vc];
        end
        cycles(200);
        for (int p = round / SLICES; p < PORTS; p += 2) begin
          slice      = (p + round) % SLICES;
          low_count  = slice_rx[slice][low_vc] - baseline[slice][0];
          high_count = slice_rx[slice][high_vc] - baseline[slice][1];
          if (low_count + high_count < 80 || 3 * low_count < low_count + high_count ||
              3 * high_count < low_count + high_count)
            fail($sformatf("port %0d sent %0d flits of VC %0d and %0d of VC %0d to slice %0d in 200 cycles",
                           p, low_count, low_vc, high_count, high_vc, slice));
        end
        quiesce(1500);
      end
    endtask

    // ---- crossed resets ---------------------------------------------------

    // The full commit after a core reset raises req three ring edges after
    // the edge ahead of the rst_n pin, and a ring reset reaches the node
    // four edges after its pin. The two pins are placed so that the node
    // is reset lag ring cycles after req rose. The core is out of reset by
    // then and has loaded the values from before the ring reset.
    static task ring_reset_after_full(input int lag);
      int core_wait;
      int ring_wait;

      write_mask(2, 1, (lag == 1) ? 8'h3C : 8'hC3);
      write_pool(5, 2, 2 * DEFAULT_POOL, DEFAULT_POOL - 2 * lag);
      ring_write(NODE_SWITCH, REG_LIMIT + 3, 32'(DEFAULT_LIMIT - 2 * lag));

      core_wait = (lag < 2) ? 2 - lag : 0;
      ring_wait = core_wait + lag - 2;
      @(posedge ring_clk);
      fork
        begin
          repeat (core_wait) @(posedge ring_clk);
          // The core takes the new values only through the full commit
          // after the reset, so flits sent before the reset are expected
          // on the old masks.
          assert_core_reset();
          for (int k = 0; k < INGRESSES; k++)
            load_ingress(k);
          load_switch();
          for (int k = 0; k < INGRESSES; k++)
            await_ingress[k] = 0;
          await_switch = 0;
          cycles(8);
          release_core_reset();
        end
        begin
          repeat (ring_wait) @(posedge ring_clk);
          assert_ring_reset(1'b0);
          repeat (10) @(posedge ring_clk);
          release_ring_reset();
        end
      join
      wait_ring_ready();
      wait_ready(3000);
      cycles(40);
      check_registers(1'b1);
      cycles(300);
    endtask

    // Protocol drops on port 0, counted by ingress 0
    static task protocol_drops(input int count);
      for (int n = 0; n < count; n++)
        push_flit(0, n % INSTANCES, CLASSES, -1, 1'b0, 1'b1, 1'b0);
      wait_forced(200);
      cycles(20);
    endtask

    // The rst_n pin falls offset + 1 cycles after the ring edge that takes
    // the COMMIT beat of the node. From an offset of 9 at the switch and 29
    // at ingress 0, four ring stops further, the core has acknowledged before
    // the reset reaches it. The ring must then copy the counts from before
    // the reset with STATUS bit 1 set, and keep them until the full commit
    // after the reset brings the cleared counts. The first three offsets
    // land between the acknowledge and the ring's copy.
    //
    // The ring reads STATUS and a counter of the node in turn, one beat a
    // ring cycle, from before the acknowledge to past the full commit. The
    // ingress counter is DROP_PROTOCOL[0], the switch counter CREDIT_DROP[0].
    static task snapshot_across_reset(input int node, input int offset);
      int unsigned commit_id;
      int unsigned id;
      int unsigned ids [$];
      logic [47:0] beat;
      logic [31:0] data;
      int          counter;
      int          older;
      int          newer;
      int          stage;
      int          value;

      counter = (node == NODE_SWITCH) ? REG_COUNTER : REG_COUNTER + 1;
      if (node != NODE_SWITCH)
        protocol_drops(1 + offset % 3);
      commit(6'(1 << node));
      older = saturate((node == NODE_SWITCH) ? count_credit[0] : count_protocol[0]);
      if (node != NODE_SWITCH)
        protocol_drops(2);
      newer = saturate((node == NODE_SWITCH) ? count_credit[0] : count_protocol[0]);

      // commit, reads and reset
      ring_ready_must_hold = 1'b1;
      ring_post(OP_WRITE, node, REG_COMMIT, 32'd1, commit_id);
      wait_beat_taken(commit_id);
      for (int n = 0; n < 20; n++) begin
        ring_post(OP_READ, node, REG_STATUS, 32'd0, id);
        ids.push_back(id);
        ring_post(OP_READ, node, counter, 32'd0, id);
        ids.push_back(id);
      end
      cycles(offset);
      assert_core_reset();
      cycles(8);
      release_core_reset();

      ring_collect(commit_id, beat);
      if (beat[47:44] != OP_WRITE_RSP)
        fail($sformatf("commit of node %0d answered %h", node, beat));

      // old snapshot, then this commit's, then the full commit's
      stage = 0;
      foreach (ids[i]) begin
        ring_collect(ids[i], beat);
        value = int'(beat[15:0]);
        if (beat[47:44] != OP_READ_RSP)
          fail($sformatf("read %0d of node %0d answered %h", i, node, beat));
        else if (i % 2 == 0) begin
          if (!beat[1])
            fail($sformatf("reset %0d cycles after the commit: node %0d STATUS reads %h",
                           offset, node, beat));
        end else if (value == newer && stage <= 1)
          stage = 1;
        else if (value == 0 && stage >= 1)
          stage = 2;
        else if (value != older || stage != 0)
          fail($sformatf("reset %0d cycles after the commit: node %0d counter %02h reads %0d out of the order %0d, %0d, 0",
                         offset, node, counter, value, older, newer));
      end
      if (stage == 0)
        fail($sformatf("reset %0d cycles after the commit: node %0d counter %02h never read %0d",
                       offset, node, counter, newer));

      wait_ready(3000);
      ring_ready_must_hold = 1'b0;
      wait_commit_done(node);
      ring_read(node, REG_STATUS, data);
      if (data[1:0] != 2'b10)
        fail($sformatf("node %0d STATUS reads %h after the full commit", node, data));
      ring_read(node, counter, data);
      if (data != 0)
        fail($sformatf("node %0d counter %02h reads %0d after the full commit", node, counter, data));
      cycles(100);
    endtask

    static task run_reset_cross();
      int unsigned commit_id;
      int unsigned pool_id;
      logic [47:0] beat;

      mixed_traffic(1);
      cycles(200);

      // ring reset while the full commit is pending: defaults are loaded
      // The ring reset leads, because a node that already sees the core's
      // full request starts the commit at once and loads the old values.
      write_mask(0, 1, 8'h0F);
      write_pool(1, 0, 0, 4);
      ring_write(NODE_SWITCH, REG_LIMIT + 0, 32'd4);
      assert_ring_reset(1'b0);
      repeat (3) @(posedge ring_clk);
      assert_core_reset();
      cycles(12);
      release_core_reset();
      ready_must_stay_low = 1'b1;
      repeat (12) @(posedge ring_clk);
      release_ring_reset();
      @(posedge ring_clk);
      ready_must_stay_low = 1'b0;
      wait_ring_ready();
      wait_ready(3000);
      cycles(400);

      // core reset in the middle of a partial commit
      hold_inst[1][2] = 1'b1;
      wait_drained(1, 2);
      write_mask(1, 2, 8'hF0);
      ring_post(OP_WRITE, NODE_INGRESS + 1, REG_COMMIT, 32'd1, commit_id);
      ring_post(OP_WRITE, NODE_INGRESS + 1, REG_POOL + 16 + 0, {16'd0, 8'd4, 1'b0, 7'd0}, pool_id);
      repeat (5) @(posedge ring_clk);
      ring_ready_must_hold = 1'b1;
      assert_core_reset();
      ring_collect(commit_id, beat);
      if (beat[47:44] != OP_WRITE_RSP)
        fail($sformatf("commit answered %h", beat));
      ring_collect(pool_id, beat);
      if (beat[47:44] != OP_WRITE_RSP)
        fail($sformatf("pool write answered %h", beat));
      model_write(NODE_INGRESS + 1, REG_POOL + 16, {16'd0, 8'd4, 1'b0, 7'd0});
      cycles(40);
      release_core_reset();
      wait_ready(3000);
      ring_ready_must_hold = 1'b0;
      hold_inst[1][2] = 1'b0;
      cycles(400);

      // A ring reset abandons the full commit that a core still in reset
      // waits for, so the core loads the reset values afterwards.
      write_mask(3, 2, 8'h3C);
      write_pool(6, VCS - 1, DEFAULT_POOL * (VCS - 1), DEFAULT_POOL / 2);
      ring_write(NODE_SWITCH, REG_LIMIT + 2, 32'd6);
      assert_core_reset();
      repeat (6) @(posedge ring_clk);
      assert_ring_reset(1'b0);
      repeat (10) @(posedge ring_clk);
      release_ring_reset();
      wait_ring_ready();
      repeat (10) @(posedge ring_clk);
      release_core_reset();
      wait_ready(3000);
      check_registers(1'b0);
      cycles(400);
      quiesce(3000);
      check_counters();
      mixed_traffic(1);
      cycles(200);

      // ring reset one and three ring cycles after the full commit's req
      ring_reset_after_full(1);
      ring_reset_after_full(3);

      // core reset from the acknowledge to the end of the handshake
      for (int step = 0; step < 8; step++) begin
        snapshot_across_reset(NODE_SWITCH, 9 + ((step < 4) ? step : 5 * step - 12));
        snapshot_across_reset(NODE_INGRESS, 29 + ((step < 4) ? step : 5 * step - 12));
      end
    endtask

  endclass

  // ==========================================================================
  // Sequence and watchdog
  // ==========================================================================

  initial begin
    int seed;
    Bench::init_state();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slice_delay=%d", slice_delay_max));
    rng_state = 32'h9E37_79B9 ^ 32'(seed);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    Bench::start_up();
    case (test_name)
      "workload":       Bench::run_workload();
      "permutation":    Bench::run_permutation();
      "uniform":        Bench::run_uniform();
      "isolation":      Bench::run_isolation();
      "latency":        Bench::run_latency();
      "core_reset":     Bench::run_core_reset();
      "ring_reset":     Bench::run_ring_reset();
      "commit_traffic": Bench::run_commit_traffic();
      "pool_reset":     Bench::run_pool_reset();
      "drops":          Bench::run_drops();
      "starvation":     Bench::run_starvation();
      "reset_cross":    Bench::run_reset_cross();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    Bench::finish_run();
  end

  initial begin
    int limit;
    limit = 400000;
    void'($value$plusargs("watchdog=%d", limit));
    #1;
    repeat (limit) @(posedge clk);
    fail("watchdog expired");
  end

endmodule
