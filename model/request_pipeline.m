-- ============================================================================
-- request_pipeline.m : request window and grant pipeline by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  INPUTS       : 2;
  VCS          : 2;
  SLICES       : 2;
  POOL         : 2;    -- input 0; input 1 holds one flit
  WINDOW       : 2;
  LIMIT        : 2;    -- requests in flight per port and slice, and queue depth
  CREDIT_LIMIT : 1;
  DELAY        : 2;    -- allocation register to crossbar output, cut from 4

type
  input_t  : 0..INPUTS-1;
  vc_t     : 0..VCS-1;
  slice_t  : 0..SLICES-1;
  entry_t  : 0..POOL-1;
  count_t  : 0..POOL;
  window_t : 0..WINDOW;
  flight_t : 0..LIMIT;
  credit_t : 0..CREDIT_LIMIT;
  stage_t  : 0..DELAY-1;

  entry_record_t : record
    slice     : slice_t;
    requested : boolean;
    sent      : boolean;
  end;

  pool_record_t : record
    count  : count_t;
    window : window_t;
    entry  : array [entry_t] of entry_record_t;
  end;

  port_register_t : record
    valid : boolean;
    vc    : vc_t;
    hash  : slice_t;
  end;

  request_t : record
    valid : boolean;
    vc    : vc_t;
  end;

  grant_t : record
    valid : boolean;
    slice : slice_t;
    vc    : vc_t;
  end;

  -- slot on the read path, one for each grant, empty for a dropped entry
  slot_t : record
    valid : boolean;
    empty : boolean;
    slice : slice_t;
    vc    : vc_t;
  end;

  queue_t : record
    length : flight_t;
    vc     : array [0..LIMIT-1] of vc_t;
  end;

  delayed_t : record
    valid : boolean;
    input : input_t;
    vc    : vc_t;
  end;

  ingress_t : record
    port_register : port_register_t;
    pool          : array [vc_t] of pool_record_t;
    request       : array [slice_t] of request_t;
    in_flight     : array [slice_t] of flight_t;
    pointer       : array [slice_t] of vc_t;
    credit_shown  : array [slice_t] of array [vc_t] of boolean;
    grant         : grant_t;
    nack          : array [slice_t] of request_t;
    read          : slot_t;
  end;

  crossbar_t : record
    queue          : array [input_t] of array [slice_t] of queue_t;
    grant          : array [input_t] of grant_t;
    nack           : array [input_t] of array [slice_t] of request_t;
    grant_pointer  : array [slice_t] of input_t;
    accept_pointer : array [input_t] of slice_t;
    counter        : array [slice_t] of array [vc_t] of credit_t;
    available      : array [slice_t] of array [vc_t] of boolean;
    delayed        : array [slice_t] of array [stage_t] of delayed_t;
  end;

  system_t : record
    ingress  : array [input_t] of ingress_t;
    crossbar : crossbar_t;
    mask     : array [vc_t] of array [slice_t] of boolean;
    used     : array [slice_t] of array [vc_t] of credit_t;
    passed   : array [input_t] of array [slice_t] of 0..INPUTS-1;
  end;

var
  now : system_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function room(i : input_t; v : vc_t) : boolean;
var limit : count_t;
begin
  limit := (i = 0 ? POOL : 1);
  return now.ingress[i].pool[v].count
         + (now.ingress[i].port_register.valid & now.ingress[i].port_register.vc = v ? 1 : 0)
         < limit;
end;

function fold(vc : vc_t; hash : slice_t) : 0..SLICES;
begin
  if now.mask[vc][hash] then
    return hash;
  end;
  if now.mask[vc][1 - hash] then
    return 1 - hash;
  end;
  return SLICES;
end;

-- oldest unsent window entry of a VC for a slice, unrequested if asked, or POOL
function oldest(i : input_t; v : vc_t; slice : slice_t; unrequested : boolean) : 0..POOL;
begin
  alias pool : now.ingress[i].pool[v] do
    for e : entry_t do
      if e < pool.window then
        if pool.entry[e].slice = slice & !pool.entry[e].sent
           & (!unrequested | !pool.entry[e].requested) then
          return e;
        end;
      end;
    end;
  end;
  return POOL;
end;

function youngest_requested(i : input_t; v : vc_t; slice : slice_t) : 0..POOL;
var found : 0..POOL;
begin
  found := POOL;
  alias pool : now.ingress[i].pool[v] do
    for e : entry_t do
      if e < pool.window then
        if pool.entry[e].slice = slice & !pool.entry[e].sent & pool.entry[e].requested then
          found := e;
        end;
      end;
    end;
  end;
  return found;
end;

function requested_count(i : input_t; v : vc_t; slice : slice_t) : 0..POOL;
var total : 0..POOL;
begin
  total := 0;
  alias pool : now.ingress[i].pool[v] do
    for e : entry_t do
      if e < pool.window then
        if pool.entry[e].slice = slice & !pool.entry[e].sent & pool.entry[e].requested then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

function requests_in_flight(input : input_t; vc : vc_t; slice : slice_t) : 0..8;
var total : 0..8;
begin
  total := 0;
  if now.ingress[input].request[slice].valid & now.ingress[input].request[slice].vc = vc then
    total := total + 1;
  end;
  for k : 0..LIMIT-1 do
    if k < now.crossbar.queue[input][slice].length then
      if now.crossbar.queue[input][slice].vc[k] = vc then
        total := total + 1;
      end;
    end;
  end;
  if now.crossbar.nack[input][slice].valid & now.crossbar.nack[input][slice].vc = vc then
    total := total + 1;
  end;
  if now.crossbar.grant[input].valid & now.crossbar.grant[input].slice = slice
     & now.crossbar.grant[input].vc = vc then
    total := total + 1;
  end;
  if now.ingress[input].nack[slice].valid & now.ingress[input].nack[slice].vc = vc then
    total := total + 1;
  end;
  if now.ingress[input].grant.valid & now.ingress[input].grant.slice = slice
     & now.ingress[input].grant.vc = vc then
    total := total + 1;
  end;
  return total;
end;

function credits_out(slice : slice_t; vc : vc_t) : 0..8;
var total : 0..8;
begin
  total := 0;
  for i : input_t do
    if now.crossbar.grant[i].valid & now.crossbar.grant[i].slice = slice & now.crossbar.grant[i].vc = vc then
      total := total + 1;
    end;
  end;
  for k : stage_t do
    if now.crossbar.delayed[slice][k].valid & now.crossbar.delayed[slice][k].vc = vc then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure remove_head(var pool : pool_record_t);
begin
  for e : entry_t do
    if e + 1 < pool.count then
      pool.entry[e] := pool.entry[e + 1];
    end;
  end;
  pool.count  := pool.count - 1;
  pool.window := pool.window - 1;
  undefine pool.entry[pool.count];
end;

procedure mark_sent(var pool : pool_record_t; e : entry_t);
begin
  assert !pool.entry[e].sent "entry consumed twice";
  pool.entry[e].sent := true;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "after reset"
begin
  for i : input_t do
    now.ingress[i].port_register.valid := false;
    undefine now.ingress[i].port_register.vc;
    undefine now.ingress[i].port_register.hash;
    for v : vc_t do
      now.ingress[i].pool[v].count  := 0;
      now.ingress[i].pool[v].window := 0;
      undefine now.ingress[i].pool[v].entry;
    end;
    for s : slice_t do
      now.ingress[i].request[s].valid := false;
      undefine now.ingress[i].request[s].vc;
      now.ingress[i].in_flight[s] := 0;
      now.ingress[i].pointer[s]   := 0;
      now.ingress[i].nack[s].valid := false;
      undefine now.ingress[i].nack[s].vc;
      for v : vc_t do
        now.ingress[i].credit_shown[s][v] := true;
      end;
      now.crossbar.queue[i][s].length := 0;
      undefine now.crossbar.queue[i][s].vc;
      now.crossbar.nack[i][s].valid := false;
      undefine now.crossbar.nack[i][s].vc;
      now.passed[i][s] := 0;
    end;
    now.ingress[i].grant.valid := false;
    undefine now.ingress[i].grant.slice;
    undefine now.ingress[i].grant.vc;
    now.ingress[i].read.valid := false;
    undefine now.ingress[i].read.empty;
    undefine now.ingress[i].read.slice;
    undefine now.ingress[i].read.vc;
    now.crossbar.grant[i] := now.ingress[i].grant;
    now.crossbar.accept_pointer[i] := 0;
  end;
  for s : slice_t do
    now.crossbar.grant_pointer[s] := 0;
    for v : vc_t do
      now.crossbar.counter[s][v]   := CREDIT_LIMIT;
      now.crossbar.available[s][v] := true;
      now.used[s][v]               := 0;
    end;
    for k : stage_t do
      now.crossbar.delayed[s][k].valid := false;
      undefine now.crossbar.delayed[s][k].input;
      undefine now.crossbar.delayed[s][k].vc;
    end;
  end;
  for v : vc_t do
    for s : slice_t do
      now.mask[v][s] := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- One edge of clk
-- ----------------------------------------------------------------------------

-- arrival0 is 0 for no flit, otherwise VC (arrival0-1)/2 with hash
-- (arrival0-1)%2, and VC 1 uses hash 0 only. Input 1 sends VC 0 flits with
-- hash 0. give is 0, or one slice credit for slice (give-1)/2 and VC
-- (give-1)%2. toggle commits a new slice 1 bit for instance 0. A slice credit
-- or a commit takes a cycle without arrivals, to keep the branching small.
ruleset arrival0 : 0..3; arrival1 : boolean; give : 0..4; toggle : boolean do
rule "clock"
  (give = 0 & !toggle | arrival0 = 0 & !arrival1 & !(give != 0 & toggle))
  & (arrival0 = 0 | room(0, (arrival0 - 1) / 2))
  & (!arrival1 | room(1, 0))
  & (give = 0 | now.used[(give - 1) / 2][(give - 1) % 2] > 0)
==>
var next       : system_t;
    slice      : 0..SLICES;
    e          : 0..POOL;
    chosen     : 0..VCS;
    candidate  : vc_t;
    head_vc    : vc_t;
    requesting : array [input_t] of array [slice_t] of boolean;
    granted_to : array [slice_t] of 0..INPUTS;
    accepted   : array [input_t] of 0..SLICES;
    done       : boolean;
    restored   : array [slice_t] of array [vc_t] of credit_t;
begin
  next := now;

  for i : input_t do

    -- edge 1: port register
    next.ingress[i].port_register.valid := false;
    undefine next.ingress[i].port_register.vc;
    undefine next.ingress[i].port_register.hash;
    if i = 0 & arrival0 != 0 then
      next.ingress[i].port_register.valid := true;
      next.ingress[i].port_register.vc    := (arrival0 - 1) / 2;
      next.ingress[i].port_register.hash  := (arrival0 - 1) % 2;
    end;
    if i = 1 & arrival1 then
      next.ingress[i].port_register.valid := true;
      next.ingress[i].port_register.vc    := 0;
      next.ingress[i].port_register.hash  := 0;
    end;

    -- edge 2: decode and write
    if now.ingress[i].port_register.valid then
      candidate := now.ingress[i].port_register.vc;
      slice := fold(candidate, now.ingress[i].port_register.hash);
      if slice != SLICES then
        alias p : now.ingress[i].pool[candidate]; q : next.ingress[i].pool[candidate] do
          q.entry[p.count].slice := slice;
          if p.window = p.count & p.window < WINDOW then
            q.entry[p.count].requested := false;
            q.entry[p.count].sent      := false;
            q.window := q.window + 1;
          end;
          q.count := q.count + 1;
        end;
      end;
    end;

    -- window refill, one entry per port
    done := false;
    for v : vc_t do
      alias p : now.ingress[i].pool[v]; q : next.ingress[i].pool[v] do
        if !done & p.window < WINDOW & p.count > p.window then
          q.entry[p.window].requested := false;
          q.entry[p.window].sent      := false;
          q.window := q.window + 1;
          done := true;
        end;
      end;
    end;

    -- edge 7: grant reads the oldest unsent entry of its VC for its slice
    next.ingress[i].read.valid := false;
    undefine next.ingress[i].read.empty;
    undefine next.ingress[i].read.slice;
    undefine next.ingress[i].read.vc;
    if now.ingress[i].grant.valid then
      alias g : now.ingress[i].grant do
        e := oldest(i, g.vc, g.slice, false);
        assert e != POOL "grant finds no unsent entry";
        assert now.ingress[i].pool[g.vc].entry[e].requested "grant reads an unrequested entry";
        for older : entry_t do
          if older < e then
            assert now.ingress[i].pool[g.vc].entry[older].slice != g.slice
                   | now.ingress[i].pool[g.vc].entry[older].sent "grant skips an older entry";
          end;
        end;
        mark_sent(next.ingress[i].pool[g.vc], e);
        next.ingress[i].read.valid := true;
        next.ingress[i].read.empty := !now.mask[g.vc][g.slice];
        next.ingress[i].read.slice := now.ingress[i].pool[g.vc].entry[e].slice;
        next.ingress[i].read.vc    := g.vc;
        next.ingress[i].in_flight[g.slice] := next.ingress[i].in_flight[g.slice] - 1;
      end;
    end;

    -- returned request clears the youngest requested entry
    for s : slice_t do
      if now.ingress[i].nack[s].valid then
        candidate := now.ingress[i].nack[s].vc;
        e := youngest_requested(i, candidate, s);
        assert e != POOL "return finds no requested entry";
        next.ingress[i].pool[candidate].entry[e].requested := false;
        next.ingress[i].in_flight[s] := next.ingress[i].in_flight[s] - 1;
      end;
    end;

    -- edge 3: one request per slice, round-robin over the VCs
    for s : slice_t do
      next.ingress[i].request[s].valid := false;
      undefine next.ingress[i].request[s].vc;
      chosen := VCS;
      if now.ingress[i].in_flight[s] < LIMIT then
        for step : 0..VCS-1 do
          candidate := (now.ingress[i].pointer[s] + step) % VCS;
          if chosen = VCS & now.mask[candidate][s]
             & now.ingress[i].credit_shown[s][candidate]
             & oldest(i, candidate, s, true) != POOL then
            chosen := candidate;
          end;
        end;
      end;
      if chosen != VCS then
        e := oldest(i, chosen, s, true);
        next.ingress[i].pool[chosen].entry[e].requested := true;
        next.ingress[i].request[s].valid := true;
        next.ingress[i].request[s].vc    := chosen;
        next.ingress[i].pointer[s]       := (chosen + 1) % VCS;
        next.ingress[i].in_flight[s]     := next.ingress[i].in_flight[s] + 1;
      end;
    end;

    -- entries whose slice left the mask, once none of their requests is in flight
    done := false;
    for v : vc_t do
      for s : slice_t do
        if !done & !now.mask[v][s] & requested_count(i, v, s) = 0 then
          e := oldest(i, v, s, false);
          if e != POOL then
            mark_sent(next.ingress[i].pool[v], e);
            done := true;
          end;
        end;
      end;
    end;

    -- head moves over one sent entry per port
    done := false;
    for v : vc_t do
      if !done & now.ingress[i].pool[v].window > 0 then
        if now.ingress[i].pool[v].entry[0].sent then
          remove_head(next.ingress[i].pool[v]);
          done := true;
        end;
      end;
    end;

    -- edge 6: grant and returns registered at the ingress
    next.ingress[i].grant := now.crossbar.grant[i];
    for s : slice_t do
      next.ingress[i].nack[s] := now.crossbar.nack[i][s];
      for v : vc_t do
        next.ingress[i].credit_shown[s][v] := now.crossbar.available[s][v];
      end;
    end;
  end;

  -- edge 5: allocation on the queue heads
  for i : input_t do
    accepted[i] := SLICES;
    for s : slice_t do
      requesting[i][s] := false;
      next.crossbar.nack[i][s].valid := false;
      undefine next.crossbar.nack[i][s].vc;
      if now.crossbar.queue[i][s].length > 0 then
        head_vc := now.crossbar.queue[i][s].vc[0];
        if now.crossbar.counter[s][head_vc] = 0 then
          next.crossbar.nack[i][s].valid := true;
          next.crossbar.nack[i][s].vc    := head_vc;
        else
          requesting[i][s] := true;
        end;
      end;
    end;
  end;

  for s : slice_t do
    granted_to[s] := INPUTS;
    for step : 0..INPUTS-1 do
      if granted_to[s] = INPUTS & requesting[(now.crossbar.grant_pointer[s] + step) % INPUTS][s] then
        granted_to[s] := (now.crossbar.grant_pointer[s] + step) % INPUTS;
      end;
    end;
  end;

  for i : input_t do
    for step : 0..SLICES-1 do
      if accepted[i] = SLICES & granted_to[(now.crossbar.accept_pointer[i] + step) % SLICES] = i then
        accepted[i] := (now.crossbar.accept_pointer[i] + step) % SLICES;
      end;
    end;
  end;

  for s : slice_t do
    for v : vc_t do
      restored[s][v] := 0;
    end;
  end;

  for i : input_t do
    next.crossbar.grant[i].valid := false;
    undefine next.crossbar.grant[i].slice;
    undefine next.crossbar.grant[i].vc;
    if accepted[i] != SLICES then
      head_vc := now.crossbar.queue[i][accepted[i]].vc[0];
      next.crossbar.grant[i].valid := true;
      next.crossbar.grant[i].slice := accepted[i];
      next.crossbar.grant[i].vc    := head_vc;
      next.crossbar.grant_pointer[accepted[i]] := (i + 1) % INPUTS;
      next.crossbar.accept_pointer[i] := (accepted[i] + 1) % SLICES;
      next.crossbar.counter[accepted[i]][head_vc] := next.crossbar.counter[accepted[i]][head_vc] - 1;
    end;

    -- bounded wait: a requesting input is passed over at most INPUTS-1 times
    for s : slice_t do
      if accepted[i] = s | !requesting[i][s] then
        next.passed[i][s] := 0;
      elsif granted_to[s] != INPUTS & accepted[granted_to[s]] = s then
        assert now.passed[i][s] < INPUTS - 1 "input starved at a slice";
        next.passed[i][s] := now.passed[i][s] + 1;
      end;
    end;
  end;

  -- edge 4: queues pop their heads and take new requests
  for i : input_t do
    for s : slice_t do
      alias q : next.crossbar.queue[i][s] do
        if accepted[i] = s | next.crossbar.nack[i][s].valid then
          for k : 0..LIMIT-1 do
            if k + 1 < q.length then
              q.vc[k] := q.vc[k + 1];
            end;
          end;
          q.length := q.length - 1;
          undefine q.vc[q.length];
        end;
        if now.ingress[i].request[s].valid then
          assert q.length < LIMIT "request queue overflow";
          q.vc[q.length] := now.ingress[i].request[s].vc;
          q.length := q.length + 1;
        end;
      end;
    end;
  end;

  -- crossbar output takes the slot of the delayed grant
  for i : input_t do
    if now.ingress[i].read.valid then
      assert exists s : slice_t do
        now.crossbar.delayed[s][DELAY-1].valid & now.crossbar.delayed[s][DELAY-1].input = i
      end "slot without a grant";
    end;
  end;
  for s : slice_t do
    alias d : now.crossbar.delayed[s][DELAY-1] do
      if d.valid then
        alias slot : now.ingress[d.input].read do
          assert slot.valid "grant without a slot";
          assert slot.vc = d.vc & slot.slice = s "slot of another grant";
          if slot.empty then
            restored[s][d.vc] := restored[s][d.vc] + 1;
          else
            assert now.used[s][d.vc] < CREDIT_LIMIT "slice buffer overflow";
            next.used[s][d.vc] := next.used[s][d.vc] + 1;
          end;
        end;
      end;
    end;

    -- delay line, fed from the allocation register
    for k : 0..DELAY-2 do
      next.crossbar.delayed[s][k + 1] := now.crossbar.delayed[s][k];
    end;
    next.crossbar.delayed[s][0].valid := false;
    undefine next.crossbar.delayed[s][0].input;
    undefine next.crossbar.delayed[s][0].vc;
    for i : input_t do
      if now.crossbar.grant[i].valid & now.crossbar.grant[i].slice = s then
        next.crossbar.delayed[s][0].valid := true;
        next.crossbar.delayed[s][0].input := i;
        next.crossbar.delayed[s][0].vc    := now.crossbar.grant[i].vc;
      end;
    end;
  end;

  -- slice credits and restored credits, capped
  if give != 0 then
    next.used[(give - 1) / 2][(give - 1) % 2] := next.used[(give - 1) / 2][(give - 1) % 2] - 1;
    restored[(give - 1) / 2][(give - 1) % 2] := restored[(give - 1) / 2][(give - 1) % 2] + 1;
  end;
  for s : slice_t do
    for v : vc_t do
      assert next.crossbar.counter[s][v] + restored[s][v] <= CREDIT_LIMIT "slice credit above the cap";
      next.crossbar.counter[s][v] := next.crossbar.counter[s][v] + restored[s][v];
      next.crossbar.available[s][v] := now.crossbar.counter[s][v] != 0;
    end;
  end;

  -- commit of a slice mask
  if toggle then
    next.mask[0][1] := !now.mask[0][1];
  end;

  now := next;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "slice credits conserved"
  forall s : slice_t do forall v : vc_t do
    now.crossbar.counter[s][v] + credits_out(s, v) + now.used[s][v] = CREDIT_LIMIT
  end end;

invariant "requested flags match requests in flight"
  forall i : input_t do forall v : vc_t do forall s : slice_t do
    requested_count(i, v, s) = requests_in_flight(i, v, s)
  end end end;

invariant "in-flight count matches the pipeline"
  forall i : input_t do forall s : slice_t do
    now.ingress[i].in_flight[s] = requests_in_flight(i, 0, s) + requests_in_flight(i, 1, s)
  end end;


cover "entry waits with its slice out of the mask"
  !now.mask[0][1] & exists e : entry_t do
    e < now.ingress[0].pool[0].window
    & now.ingress[0].pool[0].entry[e].slice = 1 & !now.ingress[0].pool[0].entry[e].sent
  end;
cover "empty slot restores a credit"
  exists s : slice_t do
    now.crossbar.delayed[s][DELAY-1].valid & now.ingress[now.crossbar.delayed[s][DELAY-1].input].read.valid
    & now.ingress[now.crossbar.delayed[s][DELAY-1].input].read.empty
  end;
