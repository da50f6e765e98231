-- =============================================================================
-- history_protocol.m : flow hold, history write and commit messages
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

-- The ticket modulus is two per engine, as 3-bit tickets are for four engines.
-- A data packet is reduced to one fetch, one history write, one reorder word
-- and one commit, because more of each only repeat the same message order.
const
  ENGINES       : 3;
  FLOWS         : 2;
  PACKETS       : 6;
  FLOW_RESETS   : 1;
  TICKETS       : 6;
  SLOTS         : 2;
  CHANNEL       : 2;
  WRITE_CREDITS : 2;
  STEP_LIMIT    : 10 * PACKETS;

type
  engine_t  : scalarset(ENGINES);
  flow_t    : scalarset(FLOWS);
  ticket_t  : 0..TICKETS-1;
  seq_t     : 0..PACKETS;
  arrival_t : 0..PACKETS-1;
  count_t   : 0..PACKETS;
  slot_t    : 0..SLOTS-1;
  held_t    : 0..SLOTS;
  channel_t : 0..CHANNEL;
  credit_t  : 0..WRITE_CREDITS;

  kind_t  : enum { DATA, FLOW_RESET };
  phase_t : enum { EMPTY, HELD, FETCHING, WRITING, OUTPUT, COMMITTING };

-- -----------------------------------------------------------------------------
-- Messages
-- -----------------------------------------------------------------------------

  -- seq counts the packets of one flow from 1, so the history state of a flow
  -- is the seq of its last committed packet.
  packet_t : record
    flow    : flow_t;
    kind    : kind_t;
    seq     : seq_t;
    arrival : arrival_t;
  end;

  go_t : record
    flow  : flow_t;
    last  : seq_t;
    valid : boolean;
  end;

  write_t : record
    commit : boolean;
    flow   : flow_t;
    kind   : kind_t;
    seq    : seq_t;
  end;

  packet_channel_t : record
    count : channel_t;
    entry : array [0..CHANNEL-1] of packet_t;
  end;

  write_channel_t : record
    count : channel_t;
    entry : array [0..CHANNEL-1] of write_t;
  end;

  fetch_t : record
    full : boolean;
    flow : flow_t;
  end;

  rob_word_t : record
    full    : boolean;
    arrival : arrival_t;
  end;

-- -----------------------------------------------------------------------------
-- Agents
-- -----------------------------------------------------------------------------

  flow_entry_t : record
    ticket  : ticket_t;
    commits : ticket_t;
    last    : seq_t;
    valid   : boolean;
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

  engine_slot_t : record
    phase   : phase_t;
    loaded  : boolean;
    packet  : packet_t;
    granted : boolean;
    go      : go_t;
  end;

  engine_state_t : record
    slot          : array [slot_t] of engine_slot_t;
    write_credits : credit_t;
    rob_credit    : boolean;
  end;

var
  -- packet source
  remaining   : count_t;
  resets_left : 0..FLOW_RESETS;
  arrivals    : count_t;
  dispatched  : array [flow_t] of seq_t;

  -- dispatcher
  flow_table   : array [flow_t] of flow_entry_t;
  engine_table : array [engine_t] of engine_table_t;
  order_count  : count_t;
  order        : array [0..PACKETS-1] of engine_t;

  -- channels
  disp_channel  : array [engine_t] of packet_channel_t;
  hreq_channel  : array [engine_t] of fetch_t;
  hwr_channel   : array [engine_t] of write_channel_t;
  rob_channel   : array [engine_t] of rob_word_t;

  -- engines, banks and drain
  engine  : array [engine_t] of engine_state_t;
  bank    : array [flow_t] of seq_t;
  drained : count_t;

  -- observers
  started : array [flow_t] of seq_t;
  steps   : 0..STEP_LIMIT;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

procedure clear_slot(var slot : engine_slot_t);
begin
  slot.phase := EMPTY;
  slot.loaded := false;
  slot.granted := false;
  undefine slot.packet;
  undefine slot.go;
end;

procedure initialise();
begin
  remaining := PACKETS;
  resets_left := FLOW_RESETS;
  arrivals := 0;
  order_count := 0;
  drained := 0;
  steps := 0;
  undefine order;

  for f : flow_t do
    dispatched[f] := 0;
    started[f] := 0;
    bank[f] := 0;
    flow_table[f].ticket := 0;
    flow_table[f].commits := 0;
    flow_table[f].last := 0;
    flow_table[f].valid := false;
  end;

  for e : engine_t do
    engine_table[e].held := 0;
    engine_table[e].waiting := 0;
    undefine engine_table[e].entry;

    disp_channel[e].count := 0;
    undefine disp_channel[e].entry;
    hwr_channel[e].count := 0;
    undefine hwr_channel[e].entry;

    hreq_channel[e].full := false;
    undefine hreq_channel[e].flow;
    rob_channel[e].full := false;
    undefine rob_channel[e].arrival;

    for s : slot_t do
      clear_slot(engine[e].slot[s]);
    end;
    engine[e].write_credits := WRITE_CREDITS;
    engine[e].rob_credit := true;
  end;
end;

function any_idle() : boolean;
begin
  return exists e : engine_t do engine_table[e].held = 0 endexists;
end;

function quiescent() : boolean;
begin
  return remaining = 0
       & order_count = 0
       & forall e : engine_t do
           engine_table[e].held = 0
         & engine[e].slot[0].phase = EMPTY
         & hwr_channel[e].count = 0
         endforall;
end;

-- Packets of flow f between go and commit return: started slots and commits
-- on their way to the bank.
function owners(f : flow_t) : count_t;
var count : count_t;
begin
  count := 0;
  for e : engine_t do
    for s : slot_t do
      if engine[e].slot[s].phase != EMPTY
       & engine[e].slot[s].phase != HELD
       & engine[e].slot[s].packet.flow = f then
        count := count + 1;
      end;
    end;
    for i : 0..CHANNEL-1 do
      if i < hwr_channel[e].count then
        if hwr_channel[e].entry[i].commit & hwr_channel[e].entry[i].flow = f then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

startstate "reset"
begin
  initialise();
end;

-- -----------------------------------------------------------------------------
-- Dispatcher
-- -----------------------------------------------------------------------------

-- The engine choice is free among the idle engines, else among the engines
-- with a free waiting slot, so every select policy of the RTL is covered.
ruleset f : flow_t; k : kind_t; e : engine_t do
  rule "dispatch packet"
    remaining > 0
  & (k = DATA | resets_left > 0)
  & (engine_table[e].held = 0 | (engine_table[e].held < SLOTS & !any_idle()))
  ==>
  var seq : seq_t;
  begin
    steps := steps + 1;
    assert disp_channel[e].count < CHANNEL "dispatch channel overflow";
    seq := dispatched[f] + 1;
    dispatched[f] := seq;

    alias message : disp_channel[e].entry[disp_channel[e].count] do
      message.flow := f;
      message.kind := k;
      message.seq := seq;
      message.arrival := arrivals;
    end;
    disp_channel[e].count := disp_channel[e].count + 1;

    alias table : engine_table[e] do
      table.entry[table.waiting].flow := f;
      table.entry[table.waiting].ticket := flow_table[f].ticket;
      table.waiting := table.waiting + 1;
      table.held := table.held + 1;
    end;
    flow_table[f].ticket := (flow_table[f].ticket + 1) % TICKETS;

    order[order_count] := e;
    order_count := order_count + 1;
    arrivals := arrivals + 1;
    remaining := remaining - 1;
    if k = FLOW_RESET then
      resets_left := resets_left - 1;
    end;
  end;
end;

-- Only the engine's oldest packet without a go is looked at. The go is a
-- registered pulse into the engine, so it can pass the packet's words, which
-- are still in the dispatch channel.
ruleset e : engine_t do
  rule "send go"
    engine_table[e].waiting > 0
  & engine_table[e].entry[0].ticket = flow_table[engine_table[e].entry[0].flow].commits
  ==>
  var placed : boolean;
  begin
    steps := steps + 1;
    alias table : engine_table[e]; f : engine_table[e].entry[0].flow do
      placed := false;
      for s : slot_t do
        if !placed & !engine[e].slot[s].granted then
          alias slot : engine[e].slot[s] do
            slot.granted := true;
            slot.go.flow := f;
            slot.go.last := flow_table[f].last;
            slot.go.valid := flow_table[f].valid;
            if slot.phase = EMPTY then
              slot.phase := HELD;
            end;
          end;
          placed := true;
        end;
      end;
      if !placed then
        error "go with no packet waiting for one";
      end;

      table.entry[0] := table.entry[1];
      undefine table.entry[1];
      table.waiting := table.waiting - 1;
    end;
  end;
end;

-- The bank arbiter hands a performed commit to the flow table.
procedure take_commit(e : engine_t; f : flow_t; k : kind_t; seq : seq_t);
begin
  if seq != flow_table[f].last + 1 then
    error "commit return out of the flow's order";
  end;
  if engine_table[e].held = 0 then
    error "commit return from an engine that holds no packet";
  end;
  flow_table[f].commits := (flow_table[f].commits + 1) % TICKETS;
  flow_table[f].last := seq;
  flow_table[f].valid := k = DATA;
  engine_table[e].held := engine_table[e].held - 1;
end;

-- -----------------------------------------------------------------------------
-- Engines
-- -----------------------------------------------------------------------------

ruleset e : engine_t do
  rule "engine takes packet words"
    disp_channel[e].count > 0
  ==>
  var placed : boolean;
  begin
    steps := steps + 1;
    placed := false;
    for s : slot_t do
      if !placed & !engine[e].slot[s].loaded then
        engine[e].slot[s].loaded := true;
        engine[e].slot[s].packet := disp_channel[e].entry[0];
        if engine[e].slot[s].phase = EMPTY then
          engine[e].slot[s].phase := HELD;
        end;
        placed := true;
      end;
    end;
    if !placed then
      error "packet words with both slots loaded";
    end;

    disp_channel[e].entry[0] := disp_channel[e].entry[1];
    undefine disp_channel[e].entry[1];
    disp_channel[e].count := disp_channel[e].count - 1;
  end;
end;

ruleset e : engine_t do
  rule "engine starts packet"
    engine[e].slot[0].phase = HELD
  & engine[e].slot[0].loaded
  & engine[e].slot[0].granted
  ==>
  begin
    steps := steps + 1;
    alias slot : engine[e].slot[0]; f : engine[e].slot[0].packet.flow do
      if slot.go.flow != f then
        error "go of another flow";
      end;
      if owners(f) > 0 then
        error "ownership: two packets of a flow between go and commit";
      end;
      if slot.packet.seq != started[f] + 1 then
        error "order: flow starts out of dispatch order";
      end;
      if slot.go.last + 1 != slot.packet.seq then
        error "data: go carries a history state other than the previous packet's";
      end;
      started[f] := slot.packet.seq;

      if slot.packet.kind = DATA then
        assert !hreq_channel[e].full "fetch channel overflow";
        hreq_channel[e].full := true;
        hreq_channel[e].flow := f;
        slot.phase := FETCHING;
      else
        slot.phase := OUTPUT;
      end;
    end;
  end;
end;

-- The last history write and the last reorder word leave together.
ruleset e : engine_t do
  rule "engine writes output"
    (engine[e].slot[0].phase = WRITING & engine[e].write_credits > 0 | engine[e].slot[0].phase = OUTPUT)
  & engine[e].rob_credit
  ==>
  begin
    steps := steps + 1;
    alias slot : engine[e].slot[0] do
      if slot.phase = WRITING then
        assert hwr_channel[e].count < CHANNEL "write channel overflow";
        alias message : hwr_channel[e].entry[hwr_channel[e].count] do
          message.commit := false;
          message.flow := slot.packet.flow;
          message.kind := slot.packet.kind;
          message.seq := slot.packet.seq;
        end;
        hwr_channel[e].count := hwr_channel[e].count + 1;
        engine[e].write_credits := engine[e].write_credits - 1;
      end;

      assert !rob_channel[e].full "reorder channel overflow";
      rob_channel[e].full := true;
      rob_channel[e].arrival := slot.packet.arrival;
      engine[e].rob_credit := false;
      slot.phase := COMMITTING;
    end;
  end;
end;

ruleset e : engine_t do
  rule "engine sends commit"
    engine[e].slot[0].phase = COMMITTING
  & engine[e].write_credits > 0
  ==>
  begin
    steps := steps + 1;
    alias slot : engine[e].slot[0] do
      assert hwr_channel[e].count < CHANNEL "write channel overflow";
      alias message : hwr_channel[e].entry[hwr_channel[e].count] do
        message.commit := true;
        message.flow := slot.packet.flow;
        message.kind := slot.packet.kind;
        message.seq := slot.packet.seq;
      end;
      hwr_channel[e].count := hwr_channel[e].count + 1;
      engine[e].write_credits := engine[e].write_credits - 1;
    end;
    engine[e].slot[0] := engine[e].slot[1];
    clear_slot(engine[e].slot[1]);
  end;
end;

-- -----------------------------------------------------------------------------
-- Bank arbiter
-- -----------------------------------------------------------------------------

-- Fetches and writes of different engines are taken in any order, and each
-- engine's writes and commits in their own order.
ruleset e : engine_t do
  rule "bank answers fetch"
    hreq_channel[e].full
  ==>
  begin
    steps := steps + 1;
    alias slot : engine[e].slot[0]; f : hreq_channel[e].flow do
      if slot.phase != FETCHING then
        error "fetch response with no fetch outstanding";
      end;
      if slot.go.valid & bank[f] + 1 != slot.packet.seq then
        error "data: fetch reads a history other than the previous packet's";
      end;
      slot.phase := WRITING;
    end;
    hreq_channel[e].full := false;
    undefine hreq_channel[e].flow;
  end;
end;

ruleset e : engine_t do
  rule "bank performs write or commit"
    hwr_channel[e].count > 0
  ==>
  begin
    steps := steps + 1;
    alias message : hwr_channel[e].entry[0]; f : hwr_channel[e].entry[0].flow do
      if message.commit then
        take_commit(e, f, message.kind, message.seq);
      else
        if message.seq != started[f] then
          error "ownership: write from a packet that does not hold its flow";
        end;
        bank[f] := message.seq;
      end;
    end;

    hwr_channel[e].entry[0] := hwr_channel[e].entry[1];
    undefine hwr_channel[e].entry[1];
    hwr_channel[e].count := hwr_channel[e].count - 1;
    engine[e].write_credits := engine[e].write_credits + 1;
  end;
end;

-- -----------------------------------------------------------------------------
-- Reorder drain
-- -----------------------------------------------------------------------------

rule "drain captures word"
  order_count > 0
& rob_channel[order[0]].full
==>
begin
  steps := steps + 1;
  alias e : order[0] do
    if rob_channel[e].arrival != drained then
      error "egress: word of a packet other than the oldest";
    end;
    rob_channel[e].full := false;
    undefine rob_channel[e].arrival;
    engine[e].rob_credit := true;
  end;
  drained := drained + 1;

  for i : 0..PACKETS-2 do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    end;
  end;
  undefine order[order_count - 1];
  order_count := order_count - 1;
end;

-- -----------------------------------------------------------------------------
-- Restart
-- -----------------------------------------------------------------------------

rule "last packet drained, start again"
  quiescent()
==>
begin
  initialise();
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

-- Every rule but the restart moves one packet one step on, and a packet
-- takes at most ten steps, so a cycle that never drains would break this.
invariant "bounded progress: every packet commits and drains"
  steps <= STEP_LIMIT;

-- One engine runs a packet of one flow with the other flow
-- waiting behind it, and both other engines hold the other flow ahead of the
-- first flow.
cover "each flow queued behind the other"
  exists a : engine_t do
    engine[a].slot[0].phase != HELD
  & engine[a].slot[0].loaded
  & engine[a].slot[1].loaded
  & engine[a].slot[0].packet.flow != engine[a].slot[1].packet.flow
  & forall b : engine_t do
      b = a
    | ( engine[b].slot[0].loaded
      & engine[b].slot[1].loaded
      & engine[b].slot[0].packet.flow = engine[a].slot[1].packet.flow
      & engine[b].slot[1].packet.flow = engine[a].slot[0].packet.flow)
    endforall
  endexists;
