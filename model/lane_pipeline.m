-- Lane tag pipeline model

const
  -- rules added to the plan, each turned off in one counterexample run
  MARK_SAME_CYCLE_READS : true;
  FILL_WAKES_E4 : true;
  FILL_TAKES_PORT : true;
  FAULT_PER_OPERATION : true;

  -- budgets that bound every run
  ELEMENTS : 4;
  CHANGES : 2;
  QUEUE_DEPTH : 2;

type
  SlotIndex : 0..1;
  EntryIndex : 0..1;
  Line : enum { LINE_A, LINE_B };
  OpNumber : 0..1;
  Input : enum { NO_ELEMENT, PASS_A, PASS_B, FAIL_OP0, FAIL_OP1 };

  Element : record
    full : boolean;
    pass : boolean;
    line : Line;
    op : OpNumber;
    lost : boolean;
    marked : boolean;
    fresh : boolean;
    read_valid : boolean;
    read_line : Line;
    read_tag : boolean;
  end;

  EntryState : enum { FREE, L1_WAIT, FILL_WAIT, LOOKUP, COMPARE };
  Entry : record
    state : EntryState;
    line : Line;
    tag : boolean;
    marked : boolean;
    read_valid : boolean;
    read_line : Line;
    read_tag : boolean;
  end;

  ResponseKind : enum { FILL, INVALIDATE };
  Response : record
    full : boolean;
    kind : ResponseKind;
    line : Line;
    data : boolean;
    waited : 0..3;
  end;

var
  -- slot pipelines, E1 holding the registered index
  e1 : array [SlotIndex] of Element;
  e2 : array [SlotIndex] of Element;
  e3 : array [SlotIndex] of Element;
  e4 : array [SlotIndex] of Element;

  -- tracking entries
  entry : array [EntryIndex] of Entry;

  -- bank: valid flop, address tag and tag bit of the one index both lines use
  bank_valid : boolean;
  bank_line : Line;
  bank_tag : boolean;
  miss_full : boolean;
  miss_line : Line;

  -- fault records
  fault_out : boolean;
  fault_held : array [OpNumber] of boolean;

  -- response register and the link queue in front of it
  response : Response;
  queue : array [0..QUEUE_DEPTH - 1] of Response;
  queue_count : 0..QUEUE_DEPTH;

  -- tag controller
  mem : array [Line] of boolean;
  tc_miss : array [Line] of boolean;
  tc_round : boolean;
  tc_round_line : Line;
  tc_ack : boolean;

  -- budgets
  elements_left : 0..ELEMENTS;
  changes_left : 0..CHANGES;
  idle_phase : boolean;

procedure Empty(var e : Element);
begin
  undefine e;
  e.full := false;
end;

procedure FreeEntry(var n : Entry);
begin
  undefine n;
  n.state := FREE;
end;

function EntryFree() : boolean;
begin
  return exists i : EntryIndex do entry[i].state = FREE end;
end;

procedure Allocate(e : Element; state : EntryState; tag : boolean; var taken : EntryIndex);
var
  done : boolean;
begin
  done := false;
  for i : EntryIndex do
    if !done & entry[i].state = FREE then
      taken := i;
      entry[i].state := state;
      entry[i].line := e.line;
      entry[i].marked := false;
      if state = L1_WAIT then
        entry[i].tag := tag;
      end;
      done := true;
    end;
  end;
  assert done "no free tracking entry";
end;

procedure Miss(l : Line);
begin
  if !miss_full then
    miss_full := true;
    miss_line := l;
    tc_miss[l] := true;
  end;
end;

procedure Push(kind : ResponseKind; line : Line; data : boolean);
begin
  assert queue_count < QUEUE_DEPTH "link queue overflow";
  queue[queue_count].full := true;
  queue[queue_count].kind := kind;
  queue[queue_count].line := line;
  if kind = FILL then
    queue[queue_count].data := data;
  end;
  queue[queue_count].waited := 0;
  queue_count := queue_count + 1;
end;

function Quiescent() : boolean;
begin
  return elements_left = 0 & changes_left = 0 & !tc_round & queue_count = 0
    & !response.full & !fault_out
    & (forall s : SlotIndex do !e1[s].full & !e2[s].full & !e3[s].full & !e4[s].full end)
    & (forall i : EntryIndex do entry[i].state = FREE end)
    & (forall o : OpNumber do !fault_held[o] end);
end;

startstate
begin
  for s : SlotIndex do
    Empty(e1[s]);
    Empty(e2[s]);
    Empty(e3[s]);
    Empty(e4[s]);
  end;
  for i : EntryIndex do
    FreeEntry(entry[i]);
  end;
  bank_valid := false;
  undefine bank_line;
  undefine bank_tag;
  miss_full := false;
  undefine miss_line;
  fault_out := false;
  for o : OpNumber do
    fault_held[o] := false;
  end;
  undefine response;
  response.full := false;
  undefine queue;
  queue_count := 0;
  for l : Line do
    mem[l] := false;
    tc_miss[l] := false;
  end;
  tc_round := false;
  undefine tc_round_line;
  tc_ack := false;
  elements_left := ELEMENTS;
  changes_left := CHANGES;
  idle_phase := false;
end;

-- one clock cycle of the lane

ruleset in0 : Input; in1 : Input; done0 : boolean; done1 : boolean do
  rule "clock"
    (in0 = NO_ELEMENT | !e1[0].full)
    & (in1 = NO_ELEMENT | !e1[1].full)
    & (in0 = NO_ELEMENT | elements_left > 0)
    & (in1 = NO_ELEMENT | elements_left > 0)
    & (in0 = NO_ELEMENT | in1 = NO_ELEMENT | elements_left > 1)
    & (!done0 | entry[0].state = L1_WAIT)
    & (!done1 | entry[1].state = L1_WAIT)
  ==>
  var
    inputs : array [SlotIndex] of Input;
    done : array [EntryIndex] of boolean;
    leaves : array [SlotIndex] of boolean;
    reads : array [SlotIndex] of boolean;
    fill_wants : boolean;
    fill_port : boolean;
    lookup_port : boolean;
    lookup_entry : EntryIndex;
    moves : array [SlotIndex] of boolean;
    new_entry : array [EntryIndex] of boolean;
    taken : EntryIndex;
    fault_ops : array [OpNumber] of boolean;
    fill_written : boolean;
    invalidate : boolean;
    invalidate_line : Line;
    winner : SlotIndex;
    cycle_start_valid : boolean;
    cycle_start_line : Line;
    cycle_start_tag : boolean;
  begin
    inputs[0] := in0;
    inputs[1] := in1;
    done[0] := done0;
    done[1] := done1;
    cycle_start_valid := bank_valid;
    if bank_valid then
      cycle_start_line := bank_line;
      cycle_start_tag := bank_tag;
    else
      undefine cycle_start_line;
      undefine cycle_start_tag;
    end;
    fill_written := false;
    invalidate := false;
    undefine invalidate_line;

    -- send the fault record registered last cycle
    fault_out := false;

    -- take L1 responses
    for i : EntryIndex do
      if done[i] then
        if entry[i].marked then
          cover "entry repeats its lookup after an invalidation" true;
          entry[i].state := LOOKUP;
          entry[i].marked := false;
        else
          assert entry[i].tag = mem[entry[i].line] "tag returned that memory does not hold";
          cover "element returns a tag of 1" entry[i].tag;
          FreeEntry(entry[i]);
        end;
      end;
    end;

    -- compare the lookups that tracking entries repeated last cycle
    for i : EntryIndex do
      if entry[i].state = COMPARE then
        if entry[i].marked then
          entry[i].state := LOOKUP;
          entry[i].marked := false;
        elsif entry[i].read_valid & entry[i].read_line = entry[i].line then
          entry[i].state := L1_WAIT;
          entry[i].tag := entry[i].read_tag;
        else
          entry[i].state := FILL_WAIT;
          Miss(entry[i].line);
        end;
        undefine entry[i].read_valid;
        undefine entry[i].read_line;
        undefine entry[i].read_tag;
      end;
    end;

    -- E4: fault record of failing elements
    for o : OpNumber do
      fault_ops[o] := false;
    end;
    for i : EntryIndex do
      new_entry[i] := false;
    end;
    for s : SlotIndex do
      leaves[s] := false;
      if e4[s].full & !e4[s].pass then
        fault_ops[e4[s].op] := true;
      end;
    end;
    cover "both slots fail on different operations" fault_ops[0] & fault_ops[1];
    if FAULT_PER_OPERATION then
      for o : OpNumber do
        if fault_ops[o] then
          fault_held[o] := true;
        end;
      end;
      for s : SlotIndex do
        if e4[s].full & !e4[s].pass then
          leaves[s] := true;
        end;
      end;

      -- send one held record a cycle, older operation first
      if fault_held[0] then
        fault_held[0] := false;
        fault_out := true;
      elsif fault_held[1] then
        fault_held[1] := false;
        fault_out := true;
      end;
    else
      for s : SlotIndex do
        if e4[s].full & !e4[s].pass then
          if e4[s].op = 0 | !fault_ops[0] then
            leaves[s] := true;
            fault_out := true;
          else
            error "failing element waits for the fault record";
          end;
        end;
      end;
    end;

    -- E4: compare and take a tracking entry
    for s : SlotIndex do
      if e4[s].full & e4[s].pass & EntryFree() then
        leaves[s] := true;
        if e4[s].marked then
          Allocate(e4[s], LOOKUP, false, taken);
        elsif e4[s].read_valid & e4[s].read_line = e4[s].line then
          Allocate(e4[s], L1_WAIT, e4[s].read_tag, taken);
        else
          Allocate(e4[s], FILL_WAIT, false, taken);
          new_entry[taken] := true;
          Miss(e4[s].line);
        end;
      end;
    end;
    for s : SlotIndex do
      if leaves[s] then
        Empty(e4[s]);
      end;
    end;

    -- SRAM port: a fill that has waited, then an entry repeating its lookup,
    -- then E3, then a fill
    fill_wants := response.full & response.kind = FILL;
    if fill_wants then
      fill_wants := miss_full & miss_line = response.line;
    end;
    fill_port := fill_wants & FILL_TAKES_PORT & response.waited > 0;
    lookup_port := false;
    undefine lookup_entry;
    if !fill_port then
      for i : EntryIndex do
        if !lookup_port & entry[i].state = LOOKUP then
          lookup_port := true;
          lookup_entry := i;
        end;
      end;
    end;

    -- E3: two slots on different lines, the younger waits
    for s : SlotIndex do
      reads[s] := e3[s].full & e3[s].pass & !e4[s].full & !fill_port & !lookup_port;
    end;
    if reads[0] & reads[1] & e3[0].line != e3[1].line then
      if e3[1].lost then
        winner := 1;
      else
        winner := 0;
      end;
      cover "two slots on different lines" true;
      reads[1 - winner] := false;
      e3[1 - winner].lost := true;
    end;
    for s : SlotIndex do
      if e3[s].full & e3[s].pass & !e4[s].full & !reads[s] then
        e3[s].lost := true;
      end;
    end;
    if fill_wants & !fill_port & !lookup_port & !reads[0] & !reads[1] then
      fill_port := true;
    end;

    -- SRAM read of an entry
    if lookup_port then
      entry[lookup_entry].state := COMPARE;
      entry[lookup_entry].read_valid := cycle_start_valid;
      if cycle_start_valid then
        entry[lookup_entry].read_line := cycle_start_line;
        entry[lookup_entry].read_tag := cycle_start_tag;
      end;
    end;

    -- E3 to E4, the SRAM read landing in E4
    for s : SlotIndex do
      moves[s] := !e4[s].full & e3[s].full & (reads[s] | !e3[s].pass);
      if moves[s] then
        e4[s] := e3[s];
        e4[s].lost := false;
        e4[s].fresh := true;
        if e3[s].pass then
          e4[s].read_valid := cycle_start_valid;
          if cycle_start_valid then
            e4[s].read_line := cycle_start_line;
            e4[s].read_tag := cycle_start_tag;
          end;
        end;
        Empty(e3[s]);
      end;
    end;

    -- apply the response at the head
    if response.full then
      if response.kind = FILL then
        assert fill_wants "fill that no entry waits for";
        if fill_port then
          cover "fill written after waiting for the port" response.waited > 0;
          fill_written := true;
          bank_valid := true;
          bank_line := response.line;
          bank_tag := response.data;
          miss_full := false;
          undefine miss_line;
          undefine response;
          response.full := false;
        elsif response.waited < 3 then
          response.waited := response.waited + 1;
        end;
      else
        invalidate := true;
        invalidate_line := response.line;
        bank_valid := false;
        undefine bank_line;
        undefine bank_tag;
        tc_ack := true;
        undefine response;
        response.full := false;
      end;
    end;

    -- wake the entries waiting for a fill
    if fill_written then
      for i : EntryIndex do
        cover "fill wakes the element that missed in the same cycle" entry[i].state = FILL_WAIT & new_entry[i];
        if entry[i].state = FILL_WAIT & (FILL_WAKES_E4 | !new_entry[i]) then
          entry[i].state := LOOKUP;
        end;
      end;
    end;

    -- mark what has read the invalidated line
    if invalidate then
      for i : EntryIndex do
        if entry[i].state = L1_WAIT | (entry[i].state = COMPARE & MARK_SAME_CYCLE_READS) then
          if entry[i].line = invalidate_line then
            cover "invalidation marks a lookup read in the same cycle" entry[i].state = COMPARE;
            entry[i].marked := true;
          end;
        end;
      end;
      for s : SlotIndex do
        cover "invalidation marks an E3 read in the same cycle" e4[s].full & e4[s].pass & e4[s].line = invalidate_line & e4[s].fresh;
        cover "invalidation marks a stalled E4 element" e4[s].full & e4[s].pass & e4[s].line = invalidate_line & !e4[s].fresh;
        if e4[s].full & e4[s].pass & e4[s].line = invalidate_line & (MARK_SAME_CYCLE_READS | !e4[s].fresh) then
          e4[s].marked := true;
        end;
      end;
    end;
    for s : SlotIndex do
      if e4[s].full then
        e4[s].fresh := false;
      end;
    end;

    -- E2 to E3
    for s : SlotIndex do
      if !e3[s].full & e2[s].full then
        e3[s] := e2[s];
        Empty(e2[s]);
      end;
    end;

    -- E1 to E2, and new elements into E1
    for s : SlotIndex do
      if !e2[s].full & e1[s].full then
        e2[s] := e1[s];
        Empty(e1[s]);
      end;
      if inputs[s] != NO_ELEMENT then
        elements_left := elements_left - 1;
        undefine e1[s];
        e1[s].full := true;
        e1[s].pass := inputs[s] = PASS_A | inputs[s] = PASS_B;
        if e1[s].pass then
          if inputs[s] = PASS_A then
            e1[s].line := LINE_A;
          else
            e1[s].line := LINE_B;
          end;
          e1[s].op := 0;
        elsif inputs[s] = FAIL_OP0 then
          e1[s].op := 0;
        else
          e1[s].op := 1;
        end;
        e1[s].lost := false;
        e1[s].marked := false;
      end;
    end;

    -- load the next response from the link
    if !response.full & queue_count > 0 then
      response := queue[0];
      if queue_count = 2 then
        queue[0] := queue[1];
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;
  end;
end;

-- tag controller

ruleset l : Line do

  rule "controller answers a miss"
    tc_miss[l] & !(tc_round & tc_round_line = l) & queue_count < QUEUE_DEPTH
  ==>
  begin
    Push(FILL, l, mem[l]);
    tc_miss[l] := false;
  end;

  rule "controller invalidates a line"
    changes_left > 0 & !tc_round & !tc_ack & queue_count < QUEUE_DEPTH
  ==>
  begin
    changes_left := changes_left - 1;
    Push(INVALIDATE, l, false);
    tc_round := true;
    tc_round_line := l;
  end;

end;

rule "controller changes the tag"
  tc_round & tc_ack
==>
begin
  mem[tc_round_line] := !mem[tc_round_line];
  tc_round := false;
  undefine tc_round_line;
  tc_ack := false;
end;

-- The clock rule always fires, so a deadlock shows as a state whose only
-- successor is itself. This rule keeps the finished state from looking so.
rule "everything finished"
  Quiescent()
==>
begin
  idle_phase := !idle_phase;
end;

-- properties

invariant "bank holds only what memory holds"
  bank_valid -> bank_tag = mem[bank_line];

invariant "fill waits at most one cycle for the SRAM port"
  !(response.full & response.kind = FILL & response.waited > 1);
