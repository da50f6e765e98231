-- =============================================================================
-- dispatch_cycle.m : dispatcher, flow hold and reorder drain per cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

-- The ticket modulus is two per engine, as 3-bit tickets are for four engines,
-- and seven packets let one flow wrap it. Each engine has one reorder word of
-- space and ends a packet in any cycle after it starts, which stands for the
-- history fetch, the bank arbiter and any stall on reorder credits.
const
  ENGINES       : 3;
  FLOWS         : 2;
  PACKETS       : 7;
  TICKETS       : 6;
  SLOTS         : 2;
  ORDER_DEPTH   : 6;
  RETURN_STAGES : 2;
  FINISH_MASKS  : 1 << ENGINES;

type
  engine_t  : 0..ENGINES-1;
  flow_t    : scalarset(FLOWS);
  ticket_t  : 0..TICKETS-1;
  seq_t     : 0..PACKETS;
  arrival_t : 0..PACKETS-1;
  count_t   : 0..PACKETS;
  slot_t    : 0..SLOTS-1;
  held_t    : 0..SLOTS;
  order_t   : 0..ORDER_DEPTH;
  stage_t   : 0..RETURN_STAGES-1;
  mask_t    : 0..FINISH_MASKS-1;

-- -----------------------------------------------------------------------------
-- Registers
-- -----------------------------------------------------------------------------

  -- seq counts the packets of one flow from 1, so the history state of a flow
  -- (head and valid length) is the seq of its last committed packet.
  packet_t : record
    flow    : flow_t;
    seq     : seq_t;
    arrival : arrival_t;
  end;

  flow_entry_t : record
    ticket  : ticket_t;
    commits : ticket_t;
    last    : seq_t;
  end;

  waiting_t : record
    flow   : flow_t;
    ticket : ticket_t;
  end;

  engine_table_t : record
    held    : held_t;
    waiting : held_t;
    entry   : array [slot_t] of waiting_t;
  end;

  go_t : record
    full : boolean;
    flow : flow_t;
    last : seq_t;
  end;

  commit_t : record
    full : boolean;
    flow : flow_t;
    seq  : seq_t;
  end;

  engine_slot_t : record
    full    : boolean;
    packet  : packet_t;
    granted : boolean;
    last    : seq_t;
    started : boolean;
  end;

  engine_state_t : record
    slot       : array [slot_t] of engine_slot_t;
    rob_credit : boolean;
  end;

  rob_word_t : record
    full    : boolean;
    arrival : arrival_t;
  end;

  drain_read_t : record
    full    : boolean;
    engine  : engine_t;
    arrival : arrival_t;
  end;

  state_t : record
    -- packet source
    remaining   : count_t;
    arrivals    : count_t;
    dispatched  : array [flow_t] of seq_t;

    -- dispatcher
    next_full    : boolean;
    next_engine  : engine_t;
    flow_table   : array [flow_t] of flow_entry_t;
    engine_table : array [engine_t] of engine_table_t;
    go           : array [engine_t] of go_t;
    order_count  : order_t;
    order        : array [0..ORDER_DEPTH-1] of engine_t;

    -- commit return pipeline, one per engine
    commit : array [engine_t] of array [stage_t] of commit_t;

    -- engines
    engine : array [engine_t] of engine_state_t;

    -- reorder banks and drain
    rob_word      : array [engine_t] of rob_word_t;
    drain_read    : drain_read_t;
    credit_return : array [engine_t] of boolean;

    -- observers
    started : array [flow_t] of seq_t;
    drained : count_t;
  end;

var
  now : state_t;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

procedure clear_slot(var slot : engine_slot_t);
begin
  slot.full := false;
  slot.granted := false;
  slot.started := false;
  undefine slot.packet;
  undefine slot.last;
end;

procedure clear_commit(var commit : commit_t);
begin
  commit.full := false;
  undefine commit.flow;
  undefine commit.seq;
end;

procedure clear_go(var go : go_t);
begin
  go.full := false;
  undefine go.flow;
  undefine go.last;
end;

procedure initialise(var s : state_t);
begin
  undefine s;
  s.remaining := PACKETS;
  s.arrivals := 0;
  s.next_full := false;
  s.order_count := 0;
  s.drain_read.full := false;
  s.drained := 0;

  for f : flow_t do
    s.dispatched[f] := 0;
    s.started[f] := 0;
    s.flow_table[f].ticket := 0;
    s.flow_table[f].commits := 0;
    s.flow_table[f].last := 0;
  end;

  for e : engine_t do
    s.engine_table[e].held := 0;
    s.engine_table[e].waiting := 0;
    clear_go(s.go[e]);
    for i : stage_t do
      clear_commit(s.commit[e][i]);
    end;
    for i : slot_t do
      clear_slot(s.engine[e].slot[i]);
    end;
    s.engine[e].rob_credit := true;
    s.rob_word[e].full := false;
    s.credit_return[e] := false;
  end;
end;

function finishes(mask : mask_t; e : engine_t) : boolean;
begin
  return ((mask >> e) & 1) = 1;
end;

-- Only engines that run a packet may end one, so equal cycles are not
-- enumerated twice.
function mask_allowed(mask : mask_t) : boolean;
begin
  return forall e : engine_t do
           !finishes(mask, e) | (now.engine[e].slot[0].started & now.engine[e].rob_credit)
         endforall;
end;

-- A packet is dispatched in this cycle when one is offered, an engine has
-- been chosen and the order queue has room. These are the only two stalls.
function dispatching(offered : boolean) : boolean;
begin
  return offered & now.remaining > 0 & now.next_full & now.order_count < ORDER_DEPTH;
end;

-- The choice for the next packet is made while the current one is
-- dispatched, so it counts the current packet against its engine.
function held_after(offered : boolean; e : engine_t) : held_t;
begin
  if dispatching(offered) & now.next_engine = e then
    return now.engine_table[e].held + 1;
  end;
  return now.engine_table[e].held;
end;

-- The engine for the next packet is chosen when none is held, or while the
-- current packet is dispatched, and then kept until that packet comes. Any
-- idle engine may be chosen, else any with a free waiting slot. When no
-- choice is made only pick 0 is enabled, so the cycle is enumerated once.
function choosing(offered : boolean) : boolean;
begin
  return (!now.next_full | dispatching(offered))
       & now.remaining - (dispatching(offered) ? 1 : 0) > 0
       & exists e : engine_t do held_after(offered, e) < SLOTS endexists;
end;

function pick_allowed(offered : boolean; pick : engine_t) : boolean;
begin
  if !choosing(offered) then
    return pick = 0;
  end;
  if exists e : engine_t do held_after(offered, e) = 0 endexists then
    return held_after(offered, pick) = 0;
  end;
  return held_after(offered, pick) < SLOTS;
end;

function flow_active(f : flow_t) : boolean;
begin
  return exists e : engine_t do
           exists i : slot_t do
             now.engine[e].slot[i].full
           & now.engine[e].slot[i].started
           & now.engine[e].slot[i].packet.flow = f
           endexists
         | exists i : stage_t do
             now.commit[e][i].full & now.commit[e][i].flow = f
           endexists
         endexists;
end;

function quiescent() : boolean;
begin
  return now.remaining = 0 & now.drained = PACKETS & !now.drain_read.full;
end;

-- -----------------------------------------------------------------------------
-- One clock_core cycle
-- -----------------------------------------------------------------------------

-- Every register of the next state is computed from the registers of this
-- one. The only same-cycle paths are the commit into the go decision, which
-- the flow table takes first, and the current packet into the engine choice.
procedure clock(offered : boolean; f : flow_t; mask : mask_t; pick : engine_t);
var
  n        : state_t;
  post     : array [flow_t] of flow_entry_t;
  placed   : boolean;
  e        : engine_t;
  seq      : seq_t;
  read_now : boolean;
begin
  n := now;

  -- commit return into the flow table
  post := now.flow_table;
  for c : engine_t do
    alias commit : now.commit[c][RETURN_STAGES - 1] do
      if commit.full then
        if commit.seq != post[commit.flow].last + 1 then
          error "commit return out of the flow's order";
        end;
        post[commit.flow].commits := (post[commit.flow].commits + 1) % TICKETS;
        post[commit.flow].last := commit.seq;
        n.engine_table[c].held := n.engine_table[c].held - 1;
      end;
    end;
    for i := RETURN_STAGES - 1 to 1 by -1 do
      n.commit[c][i] := now.commit[c][i - 1];
    end;
    clear_commit(n.commit[c][0]);
  end;
  for g : flow_t do
    n.flow_table[g].commits := post[g].commits;
    n.flow_table[g].last := post[g].last;
  end;

  -- go for each engine's oldest packet without one
  for c : engine_t do
    clear_go(n.go[c]);
    alias table : now.engine_table[c] do
      if table.waiting > 0 then
        if table.entry[0].ticket = post[table.entry[0].flow].commits then
          n.go[c].full := true;
          n.go[c].flow := table.entry[0].flow;
          n.go[c].last := post[table.entry[0].flow].last;
          n.engine_table[c].entry[0] := table.entry[1];
          undefine n.engine_table[c].entry[1];
          n.engine_table[c].waiting := table.waiting - 1;
        end;
      end;
    end;
  end;

  -- drain read, one cycle ahead of the capture
  read_now := false;
  n.drain_read.full := false;
  undefine n.drain_read.engine;
  undefine n.drain_read.arrival;
  if now.order_count > 0 then
    e := now.order[0];
    if now.rob_word[e].full & !(now.drain_read.full & now.drain_read.engine = e) then
      read_now := true;
      n.drain_read.full := true;
      n.drain_read.engine := e;
      n.drain_read.arrival := now.rob_word[e].arrival;
      for i : 0..ORDER_DEPTH-2 do
        if i + 1 < now.order_count then
          n.order[i] := now.order[i + 1];
        end;
      end;
      undefine n.order[now.order_count - 1];
      n.order_count := now.order_count - 1;
    end;
  end;

  -- drain capture, reorder space returned after it
  for c : engine_t do
    n.credit_return[c] := false;
    if now.credit_return[c] then
      n.engine[c].rob_credit := true;
    end;
  end;
  if now.drain_read.full then
    if now.drain_read.arrival != now.drained then
      error "egress: word of a packet other than the oldest";
    end;
    n.drained := now.drained + 1;
    n.rob_word[now.drain_read.engine].full := false;
    undefine n.rob_word[now.drain_read.engine].arrival;
    n.credit_return[now.drain_read.engine] := true;
  end;

  -- engines
  for c : engine_t do
    alias engine_now : now.engine[c]; engine_next : n.engine[c] do

      -- end of the running packet
      if engine_now.slot[0].started & finishes(mask, c) & engine_now.rob_credit then
        if now.rob_word[c].full then
          error "reorder word written over one not yet drained";
        end;
        if read_now & now.order[0] = c then
          error "reorder write and drain read on one address in one cycle";
        end;
        n.rob_word[c].full := true;
        n.rob_word[c].arrival := engine_now.slot[0].packet.arrival;
        engine_next.rob_credit := false;

        n.commit[c][0].full := true;
        n.commit[c][0].flow := engine_now.slot[0].packet.flow;
        n.commit[c][0].seq := engine_now.slot[0].packet.seq;

        engine_next.slot[0] := engine_now.slot[1];
        clear_slot(engine_next.slot[1]);
      end;

      -- start of the oldest packet once its go is in
      if engine_now.slot[0].full & engine_now.slot[0].granted & !engine_now.slot[0].started then
        alias packet : engine_now.slot[0].packet do
          if flow_active(packet.flow) then
            error "ownership: two packets of a flow between go and commit";
          end;
          if packet.seq != now.started[packet.flow] + 1 then
            error "order: flow starts out of dispatch order";
          end;
          if engine_now.slot[0].last + 1 != packet.seq then
            error "data: go carries a history state other than the previous packet's";
          end;
          n.started[packet.flow] := packet.seq;
        end;
        engine_next.slot[0].started := true;
      end;

      -- go taken by the oldest packet without one
      if now.go[c].full then
        placed := false;
        for i : slot_t do
          if !placed & engine_next.slot[i].full & !engine_next.slot[i].granted then
            if engine_next.slot[i].packet.flow != now.go[c].flow then
              error "go of another flow";
            end;
            engine_next.slot[i].granted := true;
            engine_next.slot[i].last := now.go[c].last;
            placed := true;
          end;
        end;
        if !placed then
          error "go with no packet waiting for one";
        end;
      end;
    end;
  end;

  -- dispatch of the offered packet
  if dispatching(offered) then
    e := now.next_engine;
    seq := now.dispatched[f] + 1;
    n.dispatched[f] := seq;

    placed := false;
    for i : slot_t do
      if !placed & !n.engine[e].slot[i].full then
        n.engine[e].slot[i].full := true;
        n.engine[e].slot[i].packet.flow := f;
        n.engine[e].slot[i].packet.seq := seq;
        n.engine[e].slot[i].packet.arrival := now.arrivals;
        placed := true;
      end;
    end;
    if !placed then
      error "packet words with both slots loaded";
    end;

    alias table : n.engine_table[e] do
      table.entry[table.waiting].flow := f;
      table.entry[table.waiting].ticket := now.flow_table[f].ticket;
      table.waiting := table.waiting + 1;
      table.held := table.held + 1;
    end;
    n.flow_table[f].ticket := (now.flow_table[f].ticket + 1) % TICKETS;

    n.order[n.order_count] := e;
    n.order_count := n.order_count + 1;
    n.arrivals := now.arrivals + 1;
    n.remaining := now.remaining - 1;
  end;

  -- engine for the next packet
  if choosing(offered) then
    n.next_full := true;
    n.next_engine := pick;
  elsif dispatching(offered) then
    n.next_full := false;
    undefine n.next_engine;
  end;

  now := n;
end;

startstate "reset"
begin
  initialise(now);
end;

-- -----------------------------------------------------------------------------
-- Cycles
-- -----------------------------------------------------------------------------

-- A flow with no packet offered is still passed, as its value is unused.
ruleset f : flow_t; mask : mask_t; pick : engine_t do
  rule "cycle, no packet offered"
    pick_allowed(false, pick)
  & mask_allowed(mask)
  & !quiescent()
  ==>
  begin
    clock(false, f, mask, pick);
  end;
end;

ruleset f : flow_t; mask : mask_t; pick : engine_t do
  rule "cycle, packet offered"
    now.remaining > 0
  & pick_allowed(true, pick)
  & mask_allowed(mask)
  ==>
  begin
    clock(true, f, mask, pick);
  end;
end;

rule "last packet drained, start again"
  quiescent()
==>
begin
  initialise(now);
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

cover "ingress stalls, no slot free"
  now.remaining > 0
& forall e : engine_t do now.engine_table[e].held = SLOTS endforall;

cover "one flow holds every slot"
  exists f : flow_t do now.dispatched[f] - now.flow_table[f].last = TICKETS endexists;

cover "ingress stalls, order queue full"
  now.remaining > 0
& now.order_count = ORDER_DEPTH;

cover "commit return and go of one flow in one cycle"
  exists e : engine_t do
    exists c : engine_t do
      now.commit[c][RETURN_STAGES - 1].full
    & now.engine_table[e].waiting > 0
    & now.engine_table[e].entry[0].flow = now.commit[c][RETURN_STAGES - 1].flow
    & now.engine_table[e].entry[0].ticket
      = (now.flow_table[now.commit[c][RETURN_STAGES - 1].flow].commits + 1) % TICKETS
    endexists
  endexists;

-- One engine runs a packet of one flow with the other flow
-- waiting behind it, and both other engines hold the other flow ahead of the
-- first flow.
cover "each flow queued behind the other"
  exists a : engine_t do
    now.engine[a].slot[0].started
  & now.engine[a].slot[1].full
  & now.engine[a].slot[0].packet.flow != now.engine[a].slot[1].packet.flow
  & forall b : engine_t do
      b = a
    | ( now.engine[b].slot[0].full
      & now.engine[b].slot[1].full
      & now.engine[b].slot[0].packet.flow = now.engine[a].slot[1].packet.flow
      & now.engine[b].slot[1].packet.flow = now.engine[a].slot[0].packet.flow)
    endforall
  endexists;
