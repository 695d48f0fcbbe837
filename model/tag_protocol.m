-- Tag protocol model

const
  -- rules added to the plan, each turned off in one counterexample run
  RESERVE_LINE : true;
  REPLAY_STORES : true;
  STORE_AFTER_LOAD_DONE : true;
  WRITE_ACTIVE_GRANULES : true;
  HOLD_MISS_IN_ROUND : true;
  TAG_CHANGE_AFTER_GATE : true;
  DROP_INVALIDATE_IN_RESET : true;
  RELEASE_ON_RESET : true;
  CHECK_GENERATION : true;

  -- sizes
  CHANNEL_DEPTH : 3;
  QUEUE_DEPTH : 3;
  ROUTE_DEPTH : 4;
  RESETS : 1;
  OPERATIONS : 2;
  OTHER_STORES : 2;

type
  Granule : 0..1;
  Lane : 0..1;
  Slot : 0..1;
  Tags : array [Granule] of boolean;
  Sources : array [Granule] of Slot;

  OpKind : enum { CAP_LOAD, DATA_STORE, CAP_STORE, UNIT_STORE };
  Step : enum {
    WAIT_LOOKUP,
    WAIT_FILL,
    TAG_READ,
    WAIT_CLEAR_ACK,
    CLEARED,
    WAIT_GRANT,
    GRANTED,
    WAIT_SEQUENCER,
    L1_BUSY,
    SEND_WRITE,
    WAIT_WRITE_ACK,
    DONE
  };
  SequencerWrite : enum { SEQ_NONE, SEQ_QUEUED, SEQ_SENT, SEQ_GRANTED, SEQ_RELEASE_SENT, SEQ_ACKED };

  Element : record
    active : boolean;
    granule : Granule;
    step : Step;
    tag : boolean;
    replay : boolean;
    issued : boolean;
    then_write : boolean;
    seen_tag : boolean;
    seen_cap : boolean;
  end;

  Operation : record
    valid : boolean;
    kind : OpKind;
    elem : array [Lane] of Element;
    sequencer : SequencerWrite;
    changed : Tags;
  end;

  Bank : record
    valid : boolean;
    pending : boolean;
    tags : Tags;
  end;

  RequestKind : enum { MISS, WRITE, RESERVE, INV_ACK };
  Request : record
    full : boolean;
    kind : RequestKind;
    mask : Tags;
    value : Tags;
    gen : boolean;
    source : Sources;
  end;

  ResponseKind : enum { FILL, INVALIDATE, WRITE_ACK, GRANT };
  Response : record
    kind : ResponseKind;
    tags : Tags;
    gen : boolean;
  end;

  Route : record
    lanes : array [Lane] of boolean;
    sequencer : boolean;
    op : Slot;
  end;

  LaneFifo : record
    slot : array [0..1] of Slot;
    count : 0..2;
  end;

  RouteFifo : record
    entry : array [0..ROUTE_DEPTH - 1] of Route;
    count : 0..ROUTE_DEPTH;
  end;

  Agent : enum { UNIT, OTHER };
  Change : record
    agent : Agent;
    kind : RequestKind;
    mask : Tags;
    value : Tags;
    gen : boolean;
    source : Sources;
  end;

  ControllerState : enum { TC_IDLE, TC_ROUND, TC_HELD };
  OtherStep : enum { OTHER_IDLE, OTHER_QUEUED, OTHER_SET, OTHER_CLEAR, OTHER_CLEAR_DATA };

var
  -- memory behind the tag controller
  mem_tag : Tags;
  mem_cap : Tags;

  -- tag controller
  tc_state : ControllerState;
  tc_holder : Agent;
  tc_reserved : Tags;
  tc_queue : array [0..QUEUE_DEPTH - 1] of Change;
  tc_count : 0..QUEUE_DEPTH;
  tc_invalidations : 0..2;
  tc_held : array [boolean] of boolean;
  channel : array [0..CHANNEL_DEPTH - 1] of Response;
  channel_count : 0..CHANNEL_DEPTH;

  -- other agent
  other_step : OtherStep;
  other_granule : Granule;
  other_set : boolean;

  -- unit
  active : boolean;
  generation : boolean;
  resets_left : 0..RESETS;
  ops_left : 0..OPERATIONS;
  other_left : 0..OTHER_STORES;
  idle_phase : boolean;
  ops : array [Slot] of Operation;
  head : Slot;
  bank : array [Lane] of Bank;
  lane_request : array [Lane] of Request;
  owe_ack : array [Lane] of boolean;
  lane_writes : array [Lane] of LaneFifo;
  lane_reserves : array [Lane] of LaneFifo;
  link_writes : RouteFifo;
  link_reserves : RouteFifo;
  link_ack : array [Lane] of boolean;
  request : Request;

-- operation order

function Older(a : Slot; b : Slot) : boolean;
begin
  return a != b & ops[a].valid & ops[b].valid & a = head;
end;

function IsStore(k : OpKind) : boolean;
begin
  return k != CAP_LOAD;
end;

function NeedsChange(k : OpKind; tag : boolean) : boolean;
begin
  if k = CAP_STORE then
    return !tag;
  end;
  return k != CAP_LOAD & tag;
end;

function OpIssued(o : Slot) : boolean;
begin
  for l : Lane do
    if ops[o].elem[l].active & !ops[o].elem[l].issued then
      return false;
    end;
  end;
  return true;
end;

function OpDone(o : Slot) : boolean;
begin
  if ops[o].sequencer != SEQ_NONE & ops[o].sequencer != SEQ_ACKED then
    return false;
  end;
  for l : Lane do
    if ops[o].elem[l].active & ops[o].elem[l].step != DONE then
      return false;
    end;
  end;
  return true;
end;

function OpWrites(o : Slot; g : Granule) : boolean;
begin
  for l : Lane do
    if ops[o].elem[l].active & ops[o].elem[l].granule = g then
      return true;
    end;
  end;
  return false;
end;

-- an element that has no tag write outstanding or still to come
function Settled(k : OpKind; e : Element) : boolean;
begin
  if !e.active then
    return true;
  end;
  switch e.step
  case TAG_READ:
    return !NeedsChange(k, e.tag);
  case CLEARED, DONE:
    return true;
  case L1_BUSY:
    return !e.then_write;
  else
    return false;
  end;
end;

function OpSettled(o : Slot) : boolean;
begin
  if ops[o].sequencer != SEQ_NONE & ops[o].sequencer != SEQ_ACKED then
    return false;
  end;
  for l : Lane do
    if !Settled(ops[o].kind, ops[o].elem[l]) then
      return false;
    end;
  end;
  return true;
end;

-- gates

function LookupGate(o : Slot) : boolean;
begin
  for p : Slot do
    if Older(p, o) & IsStore(ops[p].kind) & !OpSettled(p) then
      return false;
    end;
  end;
  return true;
end;

function LoadGate(o : Slot) : boolean;
begin
  for p : Slot do
    if Older(p, o) & IsStore(ops[p].kind) & !OpIssued(p) then
      return false;
    end;
  end;
  return true;
end;

function StoreGate(o : Slot) : boolean;
begin
  for p : Slot do
    if Older(p, o) then
      if !OpIssued(p) then
        return false;
      end;
      if STORE_AFTER_LOAD_DONE & ops[p].kind = CAP_LOAD & !OpDone(p) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- order checks of a capability load

procedure CheckYoungerStores(o : Slot; g : Granule);
begin
  for p : Slot do
    if Older(o, p) & IsStore(ops[p].kind) then
      assert !ops[p].changed[g] "load sees the tag of a younger store";
      for l : Lane do
        if ops[p].elem[l].active & ops[p].elem[l].granule = g then
          assert !ops[p].elem[l].issued "load sees the data of a younger store";
        end;
      end;
    end;
  end;
end;

-- response channel

procedure Send(kind : ResponseKind; tags : Tags; gen : boolean);
begin
  assert channel_count < CHANNEL_DEPTH "response channel overflow";
  channel[channel_count].kind := kind;
  if kind = FILL then
    channel[channel_count].tags := tags;
  end;
  if kind != INVALIDATE then
    channel[channel_count].gen := gen;
  end;
  channel_count := channel_count + 1;
end;

procedure PopChannel();
begin
  for i : 0..CHANNEL_DEPTH - 2 do
    if i + 1 < channel_count then
      channel[i] := channel[i + 1];
    end;
  end;
  channel_count := channel_count - 1;
  undefine channel[channel_count];
end;

procedure DropInvalidates();
var
  kept : array [0..CHANNEL_DEPTH - 1] of Response;
  count : 0..CHANNEL_DEPTH;
begin
  undefine kept;
  count := 0;
  for i : 0..CHANNEL_DEPTH - 1 do
    if i < channel_count then
      if channel[i].kind != INVALIDATE then
        kept[count] := channel[i];
        count := count + 1;
      end;
    end;
  end;
  channel := kept;
  channel_count := count;
end;

-- controller queue

procedure PushChange(agent : Agent; kind : RequestKind; mask : Tags; value : Tags; gen : boolean; source : Sources);
begin
  assert tc_count < QUEUE_DEPTH "controller queue overflow";
  tc_queue[tc_count].agent := agent;
  tc_queue[tc_count].kind := kind;
  tc_queue[tc_count].mask := mask;
  tc_queue[tc_count].value := value;
  if agent = UNIT then
    tc_queue[tc_count].gen := gen;
    for g : Granule do
      if mask[g] then
        tc_queue[tc_count].source[g] := source[g];
      end;
    end;
  end;
  tc_count := tc_count + 1;
end;

procedure PopChange();
begin
  for i : 0..QUEUE_DEPTH - 2 do
    if i + 1 < tc_count then
      tc_queue[i] := tc_queue[i + 1];
    end;
  end;
  tc_count := tc_count - 1;
  undefine tc_queue[tc_count];
end;

procedure DropUnitReservations();
var
  kept : array [0..QUEUE_DEPTH - 1] of Change;
  count : 0..QUEUE_DEPTH;
begin
  undefine kept;
  count := 0;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < tc_count then
      if tc_queue[i].agent = OTHER | tc_queue[i].kind != RESERVE then
        kept[count] := tc_queue[i];
        count := count + 1;
      end;
    end;
  end;
  tc_queue := kept;
  tc_count := count;
end;

-- tag changes at the controller

procedure ApplyTag(agent : Agent; g : Granule; value : boolean; gen : boolean; source : Slot);
begin
  if agent = UNIT & active & gen = generation then
    if ops[source].valid then
      if !value & mem_tag[g] & !OpWrites(source, g) then
        error "tag lost by a store that does not write its granule";
      end;
      ops[source].changed[g] := true;
    end;
  end;
  mem_tag[g] := value;
end;

procedure ApplyChange(c : Change; clears_only : boolean);
begin
  for g : Granule do
    if c.mask[g] & (!clears_only | !c.value[g]) then
      if c.agent = UNIT then
        ApplyTag(UNIT, g, c.value[g], c.gen, c.source[g]);
      else
        mem_tag[g] := c.value[g];
      end;
    end;
  end;
end;

procedure Release();
begin
  tc_state := TC_IDLE;
  undefine tc_holder;
  undefine tc_reserved;
end;

-- unit side

procedure ClearRequest(var r : Request);
begin
  undefine r;
  r.full := false;
end;

procedure LaneSend(l : Lane; kind : RequestKind; g : Granule; value : boolean; o : Slot);
begin
  assert !lane_request[l].full "lane request register busy";
  lane_request[l].full := true;
  lane_request[l].kind := kind;
  lane_request[l].gen := generation;
  if kind = WRITE | kind = RESERVE then
    for h : Granule do
      lane_request[l].mask[h] := h = g;
      lane_request[l].value[h] := value;
    end;
    lane_request[l].source[g] := o;
  end;
end;

procedure PushSlot(var f : LaneFifo; o : Slot);
begin
  assert f.count < 2 "lane acknowledgement list overflow";
  f.slot[f.count] := o;
  f.count := f.count + 1;
end;

procedure PopSlot(var f : LaneFifo; var o : Slot);
begin
  o := f.slot[0];
  if f.count = 2 then
    f.slot[0] := f.slot[1];
  end;
  f.count := f.count - 1;
  undefine f.slot[f.count];
end;

procedure PushRoute(var f : RouteFifo; r : Route);
begin
  assert f.count < ROUTE_DEPTH "link acknowledgement list overflow";
  f.entry[f.count] := r;
  f.count := f.count + 1;
end;

procedure PopRoute(var f : RouteFifo; var r : Route);
begin
  r := f.entry[0];
  for i : 0..ROUTE_DEPTH - 2 do
    if i + 1 < f.count then
      f.entry[i] := f.entry[i + 1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.entry[f.count];
end;

procedure ResetUnit();
begin
  for o : Slot do
    undefine ops[o];
    ops[o].valid := false;
  end;
  head := 0;
  for l : Lane do
    undefine bank[l];
    bank[l].valid := false;
    bank[l].pending := false;
    ClearRequest(lane_request[l]);
    owe_ack[l] := false;
    undefine lane_writes[l];
    lane_writes[l].count := 0;
    undefine lane_reserves[l];
    lane_reserves[l].count := 0;
    link_ack[l] := false;
  end;
  undefine link_writes;
  link_writes.count := 0;
  undefine link_reserves;
  link_reserves.count := 0;
  ClearRequest(request);
end;

procedure StartOp(o : Slot; k : OpKind);
begin
  undefine ops[o];
  ops[o].valid := true;
  ops[o].kind := k;
  ops[o].sequencer := SEQ_NONE;
  for g : Granule do
    ops[o].changed[g] := false;
  end;
end;

procedure StartElement(var e : Element; g : Granule; step : Step);
begin
  undefine e;
  e.active := true;
  e.granule := g;
  e.step := step;
  e.replay := false;
  e.issued := false;
end;

procedure IdleElement(var e : Element);
begin
  undefine e;
  e.active := false;
end;

function FreeSlot() : Slot;
begin
  if !ops[head].valid then
    return head;
  end;
  return 1 - head;
end;

startstate
begin
  for g : Granule do
    mem_tag[g] := false;
    mem_cap[g] := false;
  end;
  tc_state := TC_IDLE;
  undefine tc_holder;
  undefine tc_reserved;
  undefine tc_queue;
  tc_count := 0;
  tc_invalidations := 0;
  for b : boolean do
    tc_held[b] := false;
  end;
  undefine channel;
  channel_count := 0;
  other_step := OTHER_IDLE;
  undefine other_granule;
  undefine other_set;
  active := true;
  generation := false;
  resets_left := RESETS;
  ops_left := OPERATIONS;
  other_left := OTHER_STORES;
  idle_phase := false;
  ResetUnit();
end;

-- new operations

ruleset k : OpKind; l : Lane; g : Granule do
  rule "new single-element operation"
    active & ops_left > 0 & k != UNIT_STORE & !(ops[0].valid & ops[1].valid)
  ==>
  var
    o : Slot;
  begin
    ops_left := ops_left - 1;
    o := FreeSlot();
    StartOp(o, k);
    StartElement(ops[o].elem[l], g, WAIT_LOOKUP);
    IdleElement(ops[o].elem[1 - l]);
  end;
end;

ruleset m0 : boolean; m1 : boolean do
  rule "new masked unit-stride store"
    active & ops_left > 0 & (m0 | m1) & !(ops[0].valid & ops[1].valid)
  ==>
  var
    o : Slot;
    step : Step;
  begin
    ops_left := ops_left - 1;
    o := FreeSlot();
    StartOp(o, UNIT_STORE);
    if WRITE_ACTIVE_GRANULES then
      step := WAIT_LOOKUP;
    else
      ops[o].sequencer := SEQ_QUEUED;
      step := WAIT_SEQUENCER;
    end;

    -- place granule l in lane l
    if m0 then
      StartElement(ops[o].elem[0], 0, step);
    else
      IdleElement(ops[o].elem[0]);
    end;
    if m1 then
      StartElement(ops[o].elem[1], 1, step);
    else
      IdleElement(ops[o].elem[1]);
    end;
  end;
end;

rule "retire oldest operation"
  active & ops[head].valid & OpDone(head)
==>
begin
  undefine ops[head];
  ops[head].valid := false;
  if ops[1 - head].valid then
    head := 1 - head;
  else
    head := 0;
  end;
end;

-- element steps

ruleset o : Slot; l : Lane do

  rule "look up tag"
    active & ops[o].valid & ops[o].elem[l].active & ops[o].elem[l].step = WAIT_LOOKUP
    & LookupGate(o)
    & (bank[l].valid | bank[l].pending | !lane_request[l].full)
  ==>
  begin
    alias e : ops[o].elem[l] do
      if bank[l].valid then
        e.tag := bank[l].tags[e.granule];
        e.step := TAG_READ;
      elsif bank[l].pending then
        e.step := WAIT_FILL;
      else
        LaneSend(l, MISS, e.granule, false, o);
        bank[l].pending := true;
        e.step := WAIT_FILL;
      end;
    end;
  end;

  rule "capability load reads L1"
    active & ops[o].valid & ops[o].kind = CAP_LOAD
    & ops[o].elem[l].active & ops[o].elem[l].step = TAG_READ
    & LoadGate(o)
  ==>
  begin
    alias e : ops[o].elem[l] do
      CheckYoungerStores(o, e.granule);
      e.seen_tag := mem_tag[e.granule];
      e.seen_cap := mem_cap[e.granule];
      e.issued := true;
      e.step := L1_BUSY;
    end;
  end;

  rule "store asks for a tag change"
    active & ops[o].valid & IsStore(ops[o].kind)
    & ops[o].elem[l].active & ops[o].elem[l].step = TAG_READ
    & NeedsChange(ops[o].kind, ops[o].elem[l].tag)
    & (RESERVE_LINE | ops[o].kind != CAP_STORE)
    & (!TAG_CHANGE_AFTER_GATE | StoreGate(o))
    & !lane_request[l].full
  ==>
  begin
    alias e : ops[o].elem[l] do
      if RESERVE_LINE then
        LaneSend(l, RESERVE, e.granule, ops[o].kind = CAP_STORE, o);
        PushSlot(lane_reserves[l], o);
        e.step := WAIT_GRANT;
      else
        LaneSend(l, WRITE, e.granule, false, o);
        PushSlot(lane_writes[l], o);
        e.step := WAIT_CLEAR_ACK;
      end;
    end;
  end;

  rule "store writes L1"
    active & ops[o].valid & IsStore(ops[o].kind)
    & ops[o].elem[l].active & StoreGate(o)
    & (ops[o].elem[l].step = CLEARED | ops[o].elem[l].step = GRANTED
       | (ops[o].elem[l].step = TAG_READ
          & (!NeedsChange(ops[o].kind, ops[o].elem[l].tag)
             | (!RESERVE_LINE & ops[o].kind = CAP_STORE))))
  ==>
  begin
    alias e : ops[o].elem[l] do
      e.then_write := false;
      if e.step = GRANTED then
        e.then_write := true;
      elsif e.step = TAG_READ then
        if ops[o].kind = CAP_STORE then
          if e.tag then
            cover "capability store over a tagged granule" true;
            assert mem_tag[e.granule] "capability store lost its tag";
          else
            e.then_write := true;
          end;
        end;
      end;
      mem_cap[e.granule] := ops[o].kind = CAP_STORE;
      e.issued := true;
      e.step := L1_BUSY;
    end;
  end;

  rule "L1 responds"
    active & ops[o].valid & ops[o].elem[l].active & ops[o].elem[l].step = L1_BUSY
  ==>
  begin
    alias e : ops[o].elem[l] do
      if ops[o].kind = CAP_LOAD then
        if e.replay then
          cover "capability load replays after its L1 read" true;
          e.replay := false;
          undefine e.tag;
          undefine e.seen_tag;
          undefine e.seen_cap;
          e.step := WAIT_LOOKUP;
        else
          assert e.tag = e.seen_tag "tag returned that memory did not hold";
          assert !e.tag | e.seen_cap "tag returned on plain data";
          cover "capability load returns a tag" e.tag;
          e.step := DONE;
        end;
      elsif e.then_write then
        e.step := SEND_WRITE;
      else
        e.step := DONE;
      end;
    end;
  end;

  rule "store sends its tag write"
    active & ops[o].valid & ops[o].elem[l].active & ops[o].elem[l].step = SEND_WRITE
    & !lane_request[l].full
  ==>
  begin
    alias e : ops[o].elem[l] do
      LaneSend(l, WRITE, e.granule, ops[o].kind = CAP_STORE, o);
      PushSlot(lane_writes[l], o);
      e.step := WAIT_WRITE_ACK;
    end;
  end;

end;

-- lanes and link

ruleset l : Lane do

  rule "lane acknowledges invalidation"
    active & owe_ack[l] & !lane_request[l].full
  ==>
  begin
    LaneSend(l, INV_ACK, 0, false, 0);
    owe_ack[l] := false;
  end;

  rule "link takes one lane"
    active & lane_request[l].full
    & (lane_request[l].kind = INV_ACK | !request.full)
  ==>
  var
    r : Route;
  begin
    if lane_request[l].kind = INV_ACK then
      assert !link_ack[l] "second INV_ACK from a lane";
      link_ack[l] := true;
    else
      request := lane_request[l];
      if request.kind != MISS then
        undefine r;
        r.lanes[l] := true;
        r.lanes[1 - l] := false;
        r.sequencer := false;
        if request.kind = WRITE then
          PushRoute(link_writes, r);
        else
          PushRoute(link_reserves, r);
        end;
      end;
    end;
    ClearRequest(lane_request[l]);
  end;

end;

rule "link merges both lanes"
  active & lane_request[0].full & lane_request[1].full & !request.full
  & lane_request[0].kind = lane_request[1].kind & lane_request[0].kind != INV_ACK
  & (lane_request[0].kind = MISS
     | !(exists g : Granule do lane_request[0].mask[g] & lane_request[1].mask[g] end))
==>
var
  r : Route;
begin
  request := lane_request[0];
  if request.kind != MISS then
    for g : Granule do
      if lane_request[1].mask[g] then
        request.mask[g] := true;
        request.value[g] := lane_request[1].value[g];
        request.source[g] := lane_request[1].source[g];
      end;
    end;
    undefine r;
    r.lanes[0] := true;
    r.lanes[1] := true;
    r.sequencer := false;
    if request.kind = WRITE then
      PushRoute(link_writes, r);
    else
      PushRoute(link_reserves, r);
    end;
  end;
  ClearRequest(lane_request[0]);
  ClearRequest(lane_request[1]);
end;

rule "link sends INV_ACK"
  active & link_ack[0] & link_ack[1] & !request.full
==>
begin
  undefine request;
  request.full := true;
  request.kind := INV_ACK;
  link_ack[0] := false;
  link_ack[1] := false;
end;

ruleset o : Slot do

  rule "sequencer sends unit-stride tag write"
    active & ops[o].valid & ops[o].sequencer = SEQ_QUEUED & !request.full
    & !(Older(1 - o, o) & ops[1 - o].sequencer = SEQ_QUEUED)
    & (!TAG_CHANGE_AFTER_GATE | StoreGate(o))
  ==>
  var
    r : Route;
  begin
    undefine request;
    request.full := true;
    request.gen := generation;
    for g : Granule do
      request.mask[g] := true;
      request.value[g] := false;
      request.source[g] := o;
    end;
    undefine r;
    r.lanes[0] := false;
    r.lanes[1] := false;
    r.sequencer := true;
    r.op := o;
    if RESERVE_LINE then
      request.kind := RESERVE;
      PushRoute(link_reserves, r);
    else
      request.kind := WRITE;
      PushRoute(link_writes, r);
    end;
    ops[o].sequencer := SEQ_SENT;
  end;

  rule "sequencer releases unit-stride reservation"
    active & ops[o].valid & ops[o].sequencer = SEQ_GRANTED & !request.full
    & forall l : Lane do !ops[o].elem[l].active | ops[o].elem[l].step = DONE end
  ==>
  var
    r : Route;
  begin
    undefine request;
    request.full := true;
    request.kind := WRITE;
    request.gen := generation;
    for g : Granule do
      request.mask[g] := true;
      request.value[g] := false;
      request.source[g] := o;
    end;
    undefine r;
    r.lanes[0] := false;
    r.lanes[1] := false;
    r.sequencer := true;
    r.op := o;
    PushRoute(link_writes, r);
    ops[o].sequencer := SEQ_RELEASE_SENT;
  end;

end;

-- responses into the unit

rule "unit takes a response"
  active & channel_count > 0
==>
var
  m : Response;
  r : Route;
  s : Slot;
begin
  m := channel[0];
  PopChannel();
  switch m.kind

  case FILL:
    cover "fill of an earlier generation dropped" m.gen != generation;
    cover "fill that no bank waits for dropped" m.gen = generation & !bank[0].pending & !bank[1].pending;
    if !CHECK_GENERATION | m.gen = generation then
      for l : Lane do
        if bank[l].pending then
          bank[l].valid := true;
          bank[l].pending := false;
          bank[l].tags := m.tags;
          for o : Slot do
            if ops[o].valid & ops[o].elem[l].active & ops[o].elem[l].step = WAIT_FILL then
              ops[o].elem[l].step := WAIT_LOOKUP;
            end;
          end;
        end;
      end;
    end;

  case INVALIDATE:
    for l : Lane do
      cover "invalidation while a miss is out" bank[l].pending;
      bank[l].valid := false;
      undefine bank[l].tags;
      assert !owe_ack[l] "INVALIDATE while an INV_ACK is owed";
      owe_ack[l] := true;

      -- mark elements that have read the old tags
      for o : Slot do
        alias e : ops[o].elem[l] do
          if ops[o].valid & e.active then
            if e.step = TAG_READ & (ops[o].kind = CAP_LOAD | REPLAY_STORES) then
              cover "store repeats its lookup" ops[o].kind != CAP_LOAD;
              undefine e.tag;
              e.step := WAIT_LOOKUP;
            elsif e.step = L1_BUSY & ops[o].kind = CAP_LOAD then
              e.replay := true;
            end;
          end;
        end;
      end;
    end;

  case WRITE_ACK:
    if !CHECK_GENERATION | m.gen = generation then
      if link_writes.count = 0 then
        error "unexpected WRITE_ACK";
      end;
      PopRoute(link_writes, r);
      if r.sequencer then
        assert ops[r.op].valid "WRITE_ACK for no sequencer write";
        if ops[r.op].sequencer = SEQ_SENT then
          for l : Lane do
            if ops[r.op].elem[l].active then
              ops[r.op].elem[l].step := CLEARED;
            end;
          end;
        elsif ops[r.op].sequencer != SEQ_RELEASE_SENT then
          error "WRITE_ACK for no sequencer write";
        end;
        ops[r.op].sequencer := SEQ_ACKED;
      end;
      for l : Lane do
        if r.lanes[l] then
          assert lane_writes[l].count > 0 "WRITE_ACK for a lane with no write";
          PopSlot(lane_writes[l], s);
          alias e : ops[s].elem[l] do
            if e.step = WAIT_CLEAR_ACK then
              e.step := CLEARED;
            elsif e.step = WAIT_WRITE_ACK then
              e.step := DONE;
            else
              error "WRITE_ACK for an element not waiting for it";
            end;
          end;
        end;
      end;
    end;

  case GRANT:
    if !CHECK_GENERATION | m.gen = generation then
      if link_reserves.count = 0 then
        error "unexpected GRANT";
      end;
      PopRoute(link_reserves, r);
      if r.sequencer then
        if !(ops[r.op].valid & ops[r.op].sequencer = SEQ_SENT) then
          error "GRANT for no sequencer reservation";
        end;
        ops[r.op].sequencer := SEQ_GRANTED;
        for l : Lane do
          if ops[r.op].elem[l].active then
            ops[r.op].elem[l].step := CLEARED;
          end;
        end;
      end;
      for l : Lane do
        if r.lanes[l] then
          assert lane_reserves[l].count > 0 "GRANT for a lane with no reservation";
          PopSlot(lane_reserves[l], s);
          if ops[s].elem[l].step = WAIT_GRANT then
            ops[s].elem[l].step := GRANTED;
          else
            error "GRANT for an element not waiting for it";
          end;
        end;
      end;
    end;

  end;
end;

-- tag controller

rule "controller takes a request"
  request.full
  & (request.kind != MISS | (HOLD_MISS_IN_ROUND & tc_state != TC_IDLE) | channel_count < CHANNEL_DEPTH)
  & (request.kind != WRITE | !RESERVE_LINE | channel_count < CHANNEL_DEPTH)
==>
var
  c : Change;
begin
  switch request.kind

  case MISS:
    if HOLD_MISS_IN_ROUND & tc_state != TC_IDLE then
      cover "miss held during a reservation" tc_state = TC_HELD;
      tc_held[request.gen] := true;
    else
      Send(FILL, mem_tag, request.gen);
    end;

  case WRITE:
    if RESERVE_LINE then
      if !(tc_state = TC_HELD & tc_holder = UNIT) then
        error "WRITE without a reservation";
      end;
      for g : Granule do
        if request.mask[g] then
          assert tc_reserved[g] "WRITE outside its reservation";
          tc_reserved[g] := false;
        end;
      end;
      undefine c;
      c.agent := UNIT;
      c.kind := WRITE;
      c.mask := request.mask;
      c.value := request.value;
      c.gen := request.gen;
      c.source := request.source;
      ApplyChange(c, false);
      Send(WRITE_ACK, mem_tag, request.gen);

      -- release the line once every reserved granule is written
      if !(exists g : Granule do tc_reserved[g] end) then
        Release();
      end;
    else
      PushChange(UNIT, WRITE, request.mask, request.value, request.gen, request.source);
    end;

  case RESERVE:
    PushChange(UNIT, RESERVE, request.mask, request.value, request.gen, request.source);

  case INV_ACK:
    if tc_invalidations = 0 then
      error "unexpected INV_ACK";
    end;
    tc_invalidations := tc_invalidations - 1;

  end;
  ClearRequest(request);
end;

rule "controller starts an invalidation round"
  tc_state = TC_IDLE & tc_count > 0 & (!active | channel_count < CHANNEL_DEPTH)
==>
begin
  if active then
    Send(INVALIDATE, mem_tag, false);
    assert tc_invalidations < 2 "too many invalidations outstanding";
    tc_invalidations := tc_invalidations + 1;
  end;
  tc_state := TC_ROUND;
end;

rule "controller ends an invalidation round"
  tc_state = TC_ROUND & tc_invalidations = 0
  & (tc_queue[0].agent = OTHER | channel_count < CHANNEL_DEPTH)
==>
var
  c : Change;
begin
  c := tc_queue[0];
  PopChange();
  if c.kind = WRITE then
    ApplyChange(c, false);
    tc_state := TC_IDLE;
    if c.agent = UNIT then
      Send(WRITE_ACK, mem_tag, c.gen);
    elsif other_set then
      other_step := OTHER_IDLE;
      undefine other_granule;
      undefine other_set;
    else
      other_step := OTHER_CLEAR_DATA;
    end;
  else
    cover "reservation of two lanes' granules" c.agent = UNIT & c.mask[0] & c.mask[1];
    ApplyChange(c, true);
    tc_state := TC_HELD;
    tc_holder := c.agent;
    tc_reserved := c.mask;
    if c.agent = UNIT then
      Send(GRANT, mem_tag, c.gen);
    elsif other_set then
      other_step := OTHER_SET;
    else
      other_step := OTHER_CLEAR;
    end;
  end;
end;

ruleset b : boolean do
  rule "controller answers a held miss"
    tc_state = TC_IDLE & tc_held[b] & channel_count < CHANNEL_DEPTH
  ==>
  begin
    Send(FILL, mem_tag, b);
    tc_held[b] := false;
  end;
end;

-- other agent

ruleset g : Granule; cap : boolean do

  rule "other agent stores without a tag change"
    other_step = OTHER_IDLE & other_left > 0 & mem_tag[g] = cap
    & (!HOLD_MISS_IN_ROUND | tc_state = TC_IDLE)
  ==>
  begin
    other_left := other_left - 1;
    mem_cap[g] := cap;
  end;

  rule "other agent starts a tag change"
    other_step = OTHER_IDLE & other_left > 0 & tc_count < QUEUE_DEPTH
    & (RESERVE_LINE | (mem_tag[g] != cap & (!HOLD_MISS_IN_ROUND | tc_state = TC_IDLE)))
  ==>
  var
    mask : Tags;
    value : Tags;
    source : Sources;
  begin
    other_left := other_left - 1;
    other_granule := g;
    other_set := cap;
    undefine source;
    for h : Granule do
      mask[h] := h = g;
      value[h] := cap;
    end;
    if RESERVE_LINE then
      PushChange(OTHER, RESERVE, mask, value, false, source);
    else
      if cap then
        mem_cap[g] := true;
      end;
      PushChange(OTHER, WRITE, mask, value, false, source);
    end;
    other_step := OTHER_QUEUED;
  end;

end;

rule "other agent writes data after its clear"
  other_step = OTHER_CLEAR_DATA
==>
begin
  mem_cap[other_granule] := false;
  other_step := OTHER_IDLE;
  undefine other_granule;
  undefine other_set;
end;

rule "other agent finishes its reserved store"
  other_step = OTHER_SET | other_step = OTHER_CLEAR
==>
begin
  mem_cap[other_granule] := other_set;
  mem_tag[other_granule] := other_set;
  Release();
  other_step := OTHER_IDLE;
  undefine other_granule;
  undefine other_set;
end;

-- core reset

rule "core reset starts"
  active & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  active := false;
  generation := !generation;
  ResetUnit();

  -- count the unit out of the round in progress
  tc_invalidations := 0;
  if DROP_INVALIDATE_IN_RESET then
    DropInvalidates();
  end;
  if RELEASE_ON_RESET then
    if tc_state = TC_HELD & tc_holder = UNIT then
      cover "reset releases the unit's reservation" true;
      Release();
    end;
    if tc_state = TC_ROUND & tc_queue[0].agent = UNIT & tc_queue[0].kind = RESERVE then
      tc_state := TC_IDLE;
    end;
    DropUnitReservations();
  end;
end;

rule "core reset ends"
  !active
==>
begin
  active := true;
end;

-- properties

invariant "plain data is never tagged"
  forall g : Granule do mem_tag[g] -> mem_cap[g] end;

-- Every run is bounded by the budgets above, so a state in which no rule
-- makes progress is either the finished one or a deadlock, which the checker
-- reports. This rule keeps the finished state from looking like one.
rule "everything finished"
  ops_left = 0 & other_left = 0 & resets_left = 0 & active
  & !ops[0].valid & !ops[1].valid & tc_state = TC_IDLE & tc_count = 0
  & other_step = OTHER_IDLE
==>
begin
  idle_phase := !idle_phase;
end;
