-- ============================================================================
-- credit_protocol.m : credit, ready and commit messages across resets
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  VCS           : 2;    -- classes of one instance on one port
  POOL_LARGE    : 2;    -- POOL[0] may be 1 or 2, POOL[1] is 1
  CREDIT_LIMIT  : 1;    -- also the slice buffer of each VC
  LINK_DEPTH : 1;

type
  vc_t       : 0..VCS-1;
  count_t    : 0..POOL_LARGE;
  credit_t   : 0..CREDIT_LIMIT;
  pool_t     : 1..POOL_LARGE;
  depth_t    : 0..LINK_DEPTH;

  message_kind_t : enum { ReadyUp, Credit, Flit };

  message_t : record
    kind : message_kind_t;
    vc   : vc_t;
  end;

  link_t : record
    length : depth_t;
    slot   : array [0..LINK_DEPTH-1] of message_t;
  end;

  node_state_t : enum { NodeIdle, NodeRequest, NodeRelease, NodeReset, NodeWaitAck };

  registers_t : record
    pool0 : pool_t;
    mask  : boolean;
  end;

  staging_t : record
    value   : registers_t;
    written : boolean;
    full    : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- cluster
  cluster_ready   : boolean;
  cluster_credits : array [vc_t] of count_t;

  -- slice
  slice_ready : boolean;
  slice_used  : array [vc_t] of credit_t;
  slice_owed  : array [vc_t] of credit_t;

  -- links, cleared by a core reset because both ends are core registers
  to_cluster : link_t;
  to_core    : link_t;
  to_slice   : link_t;
  to_switch  : link_t;

  -- core
  core_reset     : boolean;
  core_ready     : boolean;
  core_config    : registers_t;
  queued         : array [vc_t] of count_t;
  granted        : array [vc_t] of count_t;
  credit_due     : array [vc_t] of count_t;
  initial_return : array [vc_t] of count_t;
  slice_counter  : array [vc_t] of credit_t;

  -- commit handshake, core side
  full_req     : boolean;
  ack          : boolean;
  req_seen     : boolean;

  -- commit handshake, ring side
  node_state   : node_state_t;
  req          : boolean;
  ack_seen     : boolean;
  full_seen    : boolean;
  ring_value   : registers_t;
  ring_written : boolean;
  staging      : staging_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function pool_size(config : registers_t; vc : vc_t) : count_t;
begin
  if vc = 0 then
    return config.pool0;
  end;
  return 1;
end;

function default_registers() : registers_t;
var value : registers_t;
begin
  value.pool0 := POOL_LARGE;
  value.mask  := true;
  return value;
end;

procedure push(var link : link_t; kind : message_kind_t; vc : vc_t);
begin
  assert link.length < LINK_DEPTH "link overflow";
  link.slot[link.length].kind := kind;
  link.slot[link.length].vc   := vc;
  link.length := link.length + 1;
end;

procedure pop(var link : link_t);
begin
  for i : 0..LINK_DEPTH-1 do
    if i + 1 < link.length then
      link.slot[i] := link.slot[i + 1];
    end;
  end;
  link.length := link.length - 1;
  undefine link.slot[link.length];
end;

procedure empty(var link : link_t);
begin
  link.length := 0;
  undefine link.slot;
end;

function in_flight(link : link_t; kind : message_kind_t; vc : vc_t) : depth_t;
var total : depth_t;
begin
  total := 0;
  for i : 0..LINK_DEPTH-1 do
    if i < link.length then
      if link.slot[i].kind = kind & link.slot[i].vc = vc then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function head_is(link : link_t; kind : message_kind_t) : boolean;
begin
  return link.length > 0 & link.slot[0].kind = kind;
end;

procedure start_commit(full : boolean);
begin
  -- The core may sample the staging register while its synchronized req is
  -- high and ack is still low, so a new commit must not overwrite it then.
  assert !(req_seen & !ack & !core_reset) "staging overwritten while the core can sample it";
  staging.value   := ring_value;
  staging.written := ring_written;
  staging.full    := full;
  ring_written    := false;
  req             := true;
  node_state      := NodeRequest;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "both domains leave reset"
begin
  cluster_ready := false;
  slice_ready   := false;
  for v : vc_t do
    cluster_credits[v] := 0;
    slice_used[v]      := 0;
    slice_owed[v]      := 0;
    queued[v]          := 0;
    granted[v]         := 0;
    credit_due[v]      := 0;
    initial_return[v]  := 0;
    slice_counter[v]   := 0;
  end;
  empty(to_cluster);
  empty(to_core);
  empty(to_slice);
  empty(to_switch);

  core_reset := false;
  core_ready := false;
  undefine core_config;
  full_req   := true;
  ack        := false;
  req_seen   := false;

  node_state   := NodeIdle;
  req          := false;
  ack_seen     := false;
  full_seen    := false;
  ring_value   := default_registers();
  ring_written := false;
  undefine staging;
end;

-- ----------------------------------------------------------------------------
-- Cluster
-- ----------------------------------------------------------------------------

ruleset v : vc_t do
  rule "cluster sends a flit"
    cluster_ready & cluster_credits[v] > 0 & to_core.length < LINK_DEPTH
  ==>
  begin
    cluster_credits[v] := cluster_credits[v] - 1;
    push(to_core, Flit, v);
  end;
end;

rule "cluster takes a message"
  to_cluster.length > 0
==>
var message : message_t;
begin
  message := to_cluster.slot[0];
  pop(to_cluster);
  switch message.kind
  case ReadyUp:
    assert !cluster_ready "clu_ready rises twice";
    cluster_ready := true;
  case Credit:
    assert cluster_ready "cluster credit while clu_ready is low";
    assert cluster_credits[message.vc] < POOL_LARGE "cluster credit beyond any pool";
    cluster_credits[message.vc] := cluster_credits[message.vc] + 1;
  else
    error "unexpected message at the cluster";
  end;
end;

-- ----------------------------------------------------------------------------
-- Ingress
-- ----------------------------------------------------------------------------

rule "ingress takes a flit"
  to_core.length > 0
==>
var vc : vc_t;
begin
  assert head_is(to_core, Flit) "unexpected message at the ingress";
  assert !core_reset & core_ready "flit accepted while the port is not ready";
  vc := to_core.slot[0].vc;
  pop(to_core);
  assert queued[vc] + granted[vc] + credit_due[vc] < pool_size(core_config, vc) "flit beyond the pool";
  if core_config.mask then
    queued[vc] := queued[vc] + 1;
  else
    credit_due[vc] := credit_due[vc] + 1;
  end;
end;

rule "ingress returns a credit"
  !core_reset & core_ready & to_cluster.length < LINK_DEPTH
  & exists v : vc_t do credit_due[v] > 0 | initial_return[v] > 0 end
==>
var chosen : vc_t;
var found  : boolean;
begin
  -- the initial return holds the output until every pool is back
  found := false;
  for v : vc_t do
    if !found & initial_return[v] > 0 then
      chosen := v;
      found  := true;
    end;
  end;
  if found then
    initial_return[chosen] := initial_return[chosen] - 1;
  else
    for v : vc_t do
      if !found & credit_due[v] > 0 then
        chosen := v;
        found  := true;
      end;
    end;
    credit_due[chosen] := credit_due[chosen] - 1;
  end;
  push(to_cluster, Credit, chosen);
end;

ruleset v : vc_t do
  rule "mask drops a queued entry"
    !core_reset & core_ready & !core_config.mask & queued[v] > 0 & granted[v] = 0
  ==>
  begin
    queued[v]     := queued[v] - 1;
    credit_due[v] := credit_due[v] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Switch
-- ----------------------------------------------------------------------------

ruleset v : vc_t do
  rule "switch grants"
    !core_reset & core_ready & core_config.mask & queued[v] > 0 & slice_counter[v] > 0
  ==>
  begin
    slice_counter[v] := slice_counter[v] - 1;
    queued[v]        := queued[v] - 1;
    granted[v]       := granted[v] + 1;
  end;

  rule "granted slot reaches the slice"
    !core_reset & core_ready & granted[v] > 0 & to_slice.length < LINK_DEPTH
  ==>
  begin
    granted[v]    := granted[v] - 1;
    credit_due[v] := credit_due[v] + 1;
    if core_config.mask then
      push(to_slice, Flit, v);
    else
      -- empty slot, the switch restores the credit
      assert slice_counter[v] < CREDIT_LIMIT "restored credit above the cap";
      slice_counter[v] := slice_counter[v] + 1;
    end;
  end;
end;

rule "switch takes a slice credit"
  to_switch.length > 0
==>
var vc : vc_t;
begin
  assert head_is(to_switch, Credit) "unexpected message at the switch";
  assert !core_reset & core_ready "slice credit accepted while slc_ready is low";
  vc := to_switch.slot[0].vc;
  pop(to_switch);
  assert slice_counter[vc] < CREDIT_LIMIT "slice credit above the cap";
  slice_counter[vc] := slice_counter[vc] + 1;
end;

-- ----------------------------------------------------------------------------
-- Slice
-- ----------------------------------------------------------------------------

rule "slice takes a message"
  to_slice.length > 0
==>
var message : message_t;
begin
  message := to_slice.slot[0];
  pop(to_slice);
  switch message.kind
  case ReadyUp:
    assert !slice_ready "slc_ready rises twice";
    slice_ready := true;
    for v : vc_t do
      slice_owed[v] := CREDIT_LIMIT - slice_used[v];
    end;
  case Flit:
    assert slice_ready "flit at the slice while slc_ready is low";
    assert slice_used[message.vc] < CREDIT_LIMIT "slice buffer overflow";
    slice_used[message.vc] := slice_used[message.vc] + 1;
  else
    error "unexpected message at the slice";
  end;
end;

ruleset v : vc_t do
  rule "slice frees an entry"
    slice_used[v] > 0
  ==>
  begin
    slice_used[v] := slice_used[v] - 1;
    if slice_ready then
      slice_owed[v] := slice_owed[v] + 1;
    end;
  end;

  rule "slice returns a credit"
    slice_ready & slice_owed[v] > 0 & to_switch.length < LINK_DEPTH
  ==>
  begin
    slice_owed[v] := slice_owed[v] - 1;
    push(to_switch, Credit, v);
  end;
end;

-- ----------------------------------------------------------------------------
-- Core side of the commit
-- ----------------------------------------------------------------------------

rule "core synchronizes req"
  req_seen != req
==>
begin
  req_seen := req;
end;

rule "core takes a commit"
  !core_reset & req_seen & !ack
==>
begin
  if staging.full then
    assert full_req "full commit loaded while the core is configured";
    core_config := staging.value;
    full_req    := false;
    assert !core_ready "ready already high at a full commit";
    core_ready := true;
    push(to_cluster, ReadyUp, 0);
    push(to_slice, ReadyUp, 0);
    for v : vc_t do
      initial_return[v] := pool_size(core_config, v);
    end;
  elsif !full_req then
    if staging.written then
      core_config.mask := staging.value.mask;
    end;
  end;
  cover "core takes a req that has already fallen" !req;
  ack := true;
end;

rule "core drops ack"
  !core_reset & !req_seen & ack
==>
begin
  ack := false;
end;

-- ----------------------------------------------------------------------------
-- Ring side of the commit
-- ----------------------------------------------------------------------------

-- The core synchronizes req within three of its cycles and answers in the
-- next, less than one ring cycle, so every ring step finds req_seen caught up
-- and, out of core reset, ack answered. A core reset released just after a
-- change of req can still leave req_seen stale for a cycle or two.
function core_quiet() : boolean;
begin
  return req_seen = req & (core_reset | ack = req);
end;

-- ack and full_req change in the same core cycle and pass through equal
-- synchronizers, so full_seen is never older than ack_seen. A skew of one
-- ring cycle is hidden by the release phase, which lasts longer.
rule "node synchronizes ack"
  core_quiet() & ack_seen != ack
==>
begin
  ack_seen  := ack;
  full_seen := full_req;
end;

rule "node synchronizes full_req"
  core_quiet() & full_seen != full_req
==>
begin
  full_seen := full_req;
end;

ruleset value : pool_t do
  rule "ring writes POOL"
    core_quiet() & node_state != NodeReset & ring_value.pool0 != value
  ==>
  begin
    ring_value.pool0 := value;
  end;
end;

rule "ring writes SLICE_MASK"
  core_quiet() & node_state != NodeReset
==>
begin
  ring_value.mask := !ring_value.mask;
  ring_written    := true;
end;

rule "ring writes COMMIT"
  core_quiet() & node_state = NodeIdle
==>
begin
  start_commit(full_seen);
end;

rule "node starts a full commit"
  core_quiet() & node_state = NodeIdle & full_seen
==>
begin
  start_commit(true);
end;

rule "node sees ack"
  core_quiet() & node_state = NodeRequest & ack_seen
==>
begin
  req        := false;
  node_state := NodeRelease;
end;

rule "node sees ack low"
  core_quiet() & (node_state = NodeRelease | node_state = NodeWaitAck) & !ack_seen
==>
begin
  if node_state = NodeRelease & staging.written & core_ready then
    assert core_config.mask = staging.value.mask "commit lost";
  end;
  node_state := NodeIdle;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

rule "core reset asserted"
  !core_reset
==>
begin
  core_reset := true;
  core_ready := false;
  undefine core_config;
  for v : vc_t do
    queued[v]         := 0;
    granted[v]        := 0;
    credit_due[v]     := 0;
    initial_return[v] := 0;
    slice_counter[v]  := 0;
  end;
  empty(to_cluster);
  empty(to_core);
  empty(to_slice);
  empty(to_switch);
  full_req := true;
  ack      := false;

  -- the neighbours see ready fall and discard their credit state
  cluster_ready := false;
  slice_ready   := false;
  for v : vc_t do
    cluster_credits[v] := 0;
    slice_owed[v]      := 0;
  end;
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

rule "ring reset asserted"
  core_quiet() & node_state != NodeReset
==>
begin
  cover "ring reset after the core took the commit" req & ack;
  node_state  := NodeReset;
  req         := false;
  ring_value  := default_registers();
  ring_written := false;
end;

-- ring_rst_n is held for eight ring cycles or more and the synchronizers
-- have no reset, so a fall of full_req during the reset, which can only come
-- from a load at its start, has reached full_seen by the release.
rule "ring reset released"
  core_quiet() & node_state = NodeReset & !(full_seen & !full_req)
==>
begin
  node_state := NodeWaitAck;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "cluster credits conserved"
  forall v : vc_t do
    core_ready & cluster_ready
    ->
    cluster_credits[v] + in_flight(to_cluster, Credit, v) + in_flight(to_core, Flit, v)
    + queued[v] + granted[v] + credit_due[v] + initial_return[v]
    = pool_size(core_config, v)
  end;

invariant "no cluster credit before clu_ready"
  forall v : vc_t do
    !cluster_ready
    ->
    cluster_credits[v] = 0 & in_flight(to_core, Flit, v) = 0
    & queued[v] = 0 & granted[v] = 0 & credit_due[v] = 0
  end;

invariant "slice credits conserved"
  forall v : vc_t do
    core_ready & slice_ready
    ->
    slice_counter[v] + granted[v] + in_flight(to_slice, Flit, v) + slice_used[v]
    + slice_owed[v] + in_flight(to_switch, Credit, v)
    = CREDIT_LIMIT
  end;

invariant "no slice credit before slc_ready"
  forall v : vc_t do
    !slice_ready
    ->
    slice_counter[v] = 0 & granted[v] = 0 & slice_owed[v] = 0
    & in_flight(to_slice, Flit, v) = 0 & in_flight(to_switch, Credit, v) = 0
  end;

invariant "ready only after a full commit"
  core_ready -> !full_req;

invariant "nothing moves in core reset"
  core_reset
  ->
  !core_ready & !cluster_ready & !slice_ready & to_core.length = 0 & to_switch.length = 0;

liveness "port back in full service"
  core_ready & cluster_ready & slice_ready & node_state = NodeIdle
  & forall v : vc_t do
      cluster_credits[v] = pool_size(core_config, v) & slice_counter[v] = CREDIT_LIMIT
    end;

cover "flit dropped for an empty mask" core_ready & !core_config.mask & credit_due[0] > 0;
cover "core reset during a commit" core_reset & req;
cover "ring reset while a full commit is awaited" node_state = NodeReset & full_req & !core_reset;
