-- Stack pipeline of the box path and bank handover of the output stage

const
  SUBRAYS: 2;
  STACK_WORDS: 1;
  BANK_RECORDS: 2;
  PREFETCH_ENTRIES: 3;
  SEQUENCE: 8;
  ROOT: 1;

type
  -- The two pipelines share no state, so each is explored from its own start
  -- state instead of as a product.
  Part: enum { StackPart, OutputPart };

  -- Sub-ray 0 of slots 0 and 1, which share stack bank 0
  Subray: 0..SUBRAYS-1;
  Pointer: 1..2;
  Depth: 0..2 * STACK_WORDS;
  Word: 0..STACK_WORDS-1;
  Half: 0..1;
  Pattern: 0..4;

  BoxKind: enum { BeamStart, Inner, LeafClosed };

  BoxPort: record
    valid: boolean;
    kind: BoxKind;
    subray: Subray;
    child0: Pointer;
    child1: Pointer;
    hit0: boolean;
    hit1: boolean;
    near1: boolean;
    legal: boolean;
  end;

  Operation: enum { Start, Push, Request, Pop };

  Decoded: record
    valid: boolean;
    operation: Operation;
    subray: Subray;
    near: Pointer;
    far: Pointer;
    top: Pointer;
    depth: Depth;
  end;

  RequestKind: enum { TestNode, SlotFree };

  NodeRequest: record
    valid: boolean;
    kind: RequestKind;
    subray: Subray;
    node: Pointer;
  end;

  UnitSlot: enum { Unknown, Freed, Busy };
  UnitRay: enum { Done, Expected, Asked };

  GhostStack: record
    count: 0..2 * STACK_WORDS + 1;
    entry: array[1..2 * STACK_WORDS + 1] of Pointer;
  end;

  Sequence: 0..SEQUENCE-1;
  Bank: 0..1;
  BankIndex: 0..BANK_RECORDS;
  Entry: 0..PREFETCH_ENTRIES-1;
  EntryCount: 0..PREFETCH_ENTRIES;

var
  part: Part;

  -- stack pipeline: registers
  box_port: BoxPort;
  decoded: Decoded;
  fill_valid: boolean;
  fill_data: Pointer;
  node_out: NodeRequest;

  -- stack pipeline: tables
  top: array[Subray] of Pointer;
  depth: array[Subray] of Depth;
  bank: array[Subray] of array[Word] of array[Half] of Pointer;
  outstanding: array[Subray] of boolean;
  announced: array[Subray] of boolean;
  pending: array[Subray] of Pointer;
  free_flag: array[Subray] of boolean;

  -- stack pipeline: intersection units with the reference stack
  unit_slot: array[Subray] of UnitSlot;
  unit_ray: array[Subray] of UnitRay;
  unit_node: array[Subray] of Pointer;
  unit_stack: array[Subray] of GhostStack;

  -- output stage
  classify_valid: boolean;
  classify_record: Sequence;
  record_bank: array[Bank] of array[0..BANK_RECORDS-1] of Sequence;
  write_bank: Bank;
  write_count: BankIndex;
  read_count: BankIndex;
  read_index: BankIndex;
  read_valid: boolean;
  read_data: Sequence;
  entry: array[Entry] of Sequence;
  write_select: Entry;
  read_select: Entry;
  buffer_count: EntryCount;
  valid_out: boolean;

  -- output stage: classifier and packer sequence numbers
  next_record: Sequence;
  packer_record: Sequence;

-- Stack mapping

function word_of(d: Depth): Word;
begin
  return d / 2;
end;

function half_of(d: Depth): Half;
begin
  return d % 2;
end;

-- Reference traversal

procedure unit_pop(s: Subray);
begin
  if unit_stack[s].count = 0 then
    unit_ray[s] := Done;
    undefine unit_node[s];
    undefine unit_stack[s];
  else
    unit_ray[s] := Expected;
    unit_node[s] := unit_stack[s].entry[unit_stack[s].count];
    undefine unit_stack[s].entry[unit_stack[s].count];
    unit_stack[s].count := unit_stack[s].count - 1;
  end;
end;

procedure unit_push(s: Subray; n: Pointer);
begin
  -- a full stack drops the pushed entry
  if unit_stack[s].count < 2 * STACK_WORDS + 1 then
    unit_stack[s].count := unit_stack[s].count + 1;
    unit_stack[s].entry[unit_stack[s].count] := n;
  end;
end;

function stack_matches(s: Subray): boolean;
begin
  if unit_ray[s] = Done then
    return isundefined(top[s]) & depth[s] = 0;
  end;
  if unit_stack[s].count = 0 then
    return isundefined(top[s]) & depth[s] = 0;
  end;
  if isundefined(top[s]) then
    return false;
  end;
  if top[s] != unit_stack[s].entry[unit_stack[s].count] | depth[s] + 1 != unit_stack[s].count then
    return false;
  end;
  for d: Depth do
    if d < depth[s] then
      if bank[s][word_of(d)][half_of(d)] != unit_stack[s].entry[d + 1] then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Intersection units: a request is seen in the cycle in which it moves, and
-- may be answered in that same cycle.

function moving(node_ready: boolean; kind: RequestKind; s: Subray): boolean;
begin
  return node_out.valid & node_ready & node_out.kind = kind & node_out.subray = s;
end;

function asked(node_ready: boolean; s: Subray): boolean;
begin
  return unit_ray[s] = Asked | moving(node_ready, TestNode, s);
end;

function freed(node_ready: boolean; s: Subray): boolean;
begin
  return unit_slot[s] = Freed | moving(node_ready, SlotFree, s);
end;

procedure unit_receive(node_ready: boolean);
var
  s: Subray;
begin
  if node_out.valid & node_ready then
    s := node_out.subray;
    if node_out.kind = TestNode then
      assert unit_slot[s] = Busy "test-node request for a slot without a beam";
      assert unit_ray[s] = Expected "test-node request for a sub-ray that expects none";
      assert unit_node[s] = node_out.node "test-node request for the wrong node";
      unit_ray[s] := Asked;
    else
      assert unit_slot[s] != Freed "second slot-free request for a slot";
      assert unit_slot[s] = Unknown | unit_ray[s] = Done "slot freed while its sub-ray runs";
      unit_slot[s] := Freed;
    end;
  end;
end;

-- Stack pipeline: one clock cycle

procedure request(s: Subray; n: Pointer);
begin
  assert isundefined(pending[s]) "a box result found the request slot of its sub-ray taken";
  pending[s] := n;
end;

procedure clock_stack(incoming: BoxPort; node_ready: boolean; pick: 0..2 * SUBRAYS);
var
  next_decoded: Decoded;
  next_fill_valid: boolean;
  next_fill_data: Pointer;
  moved: boolean;
  accepted: boolean;
  s: Subray;
  fill_depth: Depth;
  spill_depth: Depth;
  spill_valid: boolean;
begin
  undefine next_decoded;
  next_decoded.valid := false;
  next_fill_valid := false;
  undefine next_fill_data;
  spill_valid := false;

  moved := node_out.valid & node_ready;

  -- cycle 2: check, read the top and issue the fill read at depth - 1
  if box_port.valid then
    s := box_port.subray;
    if box_port.kind = BeamStart then
      accepted := announced[s];
    else
      accepted := outstanding[s];
    end;
    assert accepted = box_port.legal "protocol check gave the wrong answer";

    if accepted then
      -- The check clears its own flag here, not in cycle 3, so that a second
      -- result right behind this one is already refused.
      if box_port.kind = BeamStart then
        announced[s] := false;
      else
        outstanding[s] := false;
      end;

      next_decoded.valid := true;
      next_decoded.subray := s;
      next_decoded.depth := depth[s];
      if !isundefined(top[s]) then
        next_decoded.top := top[s];
      end;

      if box_port.kind = BeamStart then
        next_decoded.operation := Start;
        next_decoded.near := ROOT;
      elsif box_port.kind = LeafClosed then
        next_decoded.operation := Pop;
      elsif box_port.hit0 & box_port.hit1 then
        next_decoded.operation := Push;
        if box_port.near1 then
          next_decoded.near := box_port.child1;
          next_decoded.far := box_port.child0;
        else
          next_decoded.near := box_port.child0;
          next_decoded.far := box_port.child1;
        end;
      elsif box_port.hit0 then
        next_decoded.operation := Request;
        next_decoded.near := box_port.child0;
      elsif box_port.hit1 then
        next_decoded.operation := Request;
        next_decoded.near := box_port.child1;
      else
        next_decoded.operation := Pop;
      end;

      if depth[s] > 0 then
        fill_depth := depth[s] - 1;
        next_fill_valid := true;
        next_fill_data := bank[s][word_of(fill_depth)][half_of(fill_depth)];
      end;
    end;
  end;

  -- cycle 3: choose the next node and write the stack back
  if decoded.valid then
    s := decoded.subray;
    assert depth[s] = decoded.depth "stack depth changed between read and write-back";

    switch decoded.operation
    case Start:
      undefine top[s];
      depth[s] := 0;
      undefine bank[s];
      request(s, decoded.near);

    case Push:
      if isundefined(decoded.top) then
        top[s] := decoded.far;
      elsif decoded.depth < 2 * STACK_WORDS then
        spill_valid := true;
        spill_depth := decoded.depth;
        bank[s][word_of(spill_depth)][half_of(spill_depth)] := decoded.top;
        depth[s] := decoded.depth + 1;
        top[s] := decoded.far;
      end;
      request(s, decoded.near);

    case Request:
      request(s, decoded.near);

    case Pop:
      if isundefined(decoded.top) then
        free_flag[s] := true;
      else
        request(s, decoded.top);
        if decoded.depth > 0 then
          assert fill_valid "pop without a fill read";
          top[s] := fill_data;
          depth[s] := decoded.depth - 1;
          undefine bank[s][word_of(decoded.depth - 1)][half_of(decoded.depth - 1)];
        else
          undefine top[s];
        end;
      end;
    end;
  end;

  -- a request that moved is outstanding from the next cycle on
  if moved then
    if node_out.kind = TestNode then
      outstanding[node_out.subray] := true;
    else
      announced[node_out.subray] := true;
    end;
  end;

  if spill_valid & next_fill_valid & box_port.subray = decoded.subray then
    error "spill and fill of one bank word in the same cycle";
  end;

  -- cycle 4: dispatcher loads the node output register
  if moved then
    node_out.valid := false;
    undefine node_out.kind;
    undefine node_out.subray;
    undefine node_out.node;
  end;
  if pick < SUBRAYS then
    assert !node_out.valid "arbiter loaded a full node register";
    node_out.valid := true;
    node_out.kind := TestNode;
    node_out.subray := pick;
    node_out.node := pending[pick];
    undefine pending[pick];
  elsif pick < 2 * SUBRAYS then
    assert !node_out.valid "arbiter loaded a full node register";
    node_out.valid := true;
    node_out.kind := SlotFree;
    node_out.subray := pick - SUBRAYS;
    free_flag[pick - SUBRAYS] := false;
  end;

  decoded := next_decoded;
  fill_valid := next_fill_valid;
  if next_fill_valid then
    fill_data := next_fill_data;
  else
    undefine fill_data;
  end;
  box_port := incoming;
end;

-- The arbiter picks any waiting request when the node register is free or
-- moving, and idles only when nothing waits.
function pick_allowed(node_ready: boolean; pick: 0..2 * SUBRAYS): boolean;
var
  free: boolean;
begin
  free := !node_out.valid | node_ready;
  if pick < SUBRAYS then
    return free & !isundefined(pending[pick]);
  elsif pick < 2 * SUBRAYS then
    return free & free_flag[pick - SUBRAYS];
  else
    return !free | forall t: Subray do isundefined(pending[t]) & !free_flag[t] end;
  end;
end;

function no_input(): BoxPort;
var
  result: BoxPort;
begin
  undefine result;
  result.valid := false;
  return result;
end;

function box_input(kind: BoxKind; s: Subray; legal: boolean): BoxPort;
var
  result: BoxPort;
begin
  undefine result;
  result.valid := true;
  result.kind := kind;
  result.subray := s;
  result.legal := legal;
  return result;
end;

-- Output stage: one clock cycle

procedure clock_output(rec_ready: boolean; offer: boolean);
var
  read_bank: Bank;
  occupied: 0..PREFETCH_ENTRIES + 1;
  swap: boolean;
  issue: boolean;
  pop: boolean;
  write_now: boolean;
  returning: 0..1;
  popped: 0..1;
begin
  read_bank := 1 - write_bank;

  -- A read is issued while the buffer and the read in flight leave an entry
  -- free. The record that leaves in this cycle is not counted, so rec_ready
  -- reaches no bank pin.
  returning := 0;
  if read_valid then
    returning := 1;
  end;
  occupied := buffer_count + returning;
  swap := read_index = read_count & write_count > 0;
  issue := read_index < read_count & occupied < PREFETCH_ENTRIES;
  pop := valid_out & rec_ready;
  write_now := classify_valid & write_count < BANK_RECORDS;

  -- packer side of the prefetch buffer
  popped := 0;
  if pop then
    assert entry[read_select] = packer_record "packer received a record out of order";
    packer_record := (packer_record + 1) % SEQUENCE;
    undefine entry[read_select];
    read_select := (read_select + 1) % PREFETCH_ENTRIES;
    popped := 1;
  end;

  -- read data lands in the entry at the write select one cycle after its address
  if read_valid then
    assert isundefined(entry[write_select]) "returned read overwrote a record";
    entry[write_select] := read_data;
    write_select := (write_select + 1) % PREFETCH_ENTRIES;
  end;
  valid_out := read_valid | buffer_count > popped;
  buffer_count := buffer_count + returning - popped;

  -- bank read
  if issue then
    read_valid := true;
    read_data := record_bank[read_bank][read_index];
    read_index := read_index + 1;
  else
    read_valid := false;
    undefine read_data;
  end;

  -- Write side. A record written in the swap cycle goes into the bank that
  -- is handed over, as its last record.
  if write_now then
    record_bank[write_bank][write_count] := classify_record;
  end;
  if swap then
    undefine record_bank[read_bank];
    read_count := write_count;
    if write_now then
      read_count := write_count + 1;
    end;
    read_index := 0;
    write_count := 0;
    write_bank := read_bank;
  elsif write_now then
    write_count := write_count + 1;
  end;

  -- the record register holds its record while the write bank is full
  if write_now then
    classify_valid := false;
    undefine classify_record;
  end;
  if !classify_valid & offer then
    classify_valid := true;
    classify_record := next_record;
    next_record := (next_record + 1) % SEQUENCE;
  end;
end;

-- Start states

startstate "stack pipeline after reset"
begin
  undefine box_port;
  undefine decoded;
  undefine fill_data;
  undefine node_out;
  undefine top;
  undefine bank;
  undefine pending;
  undefine unit_node;
  undefine unit_stack;
  undefine classify_record;
  undefine record_bank;
  undefine write_bank;
  undefine write_count;
  undefine read_count;
  undefine read_index;
  undefine read_data;
  undefine entry;
  undefine write_select;
  undefine read_select;
  undefine buffer_count;
  undefine valid_out;
  undefine next_record;
  undefine packer_record;
  undefine classify_valid;
  undefine read_valid;

  part := StackPart;
  box_port.valid := false;
  decoded.valid := false;
  fill_valid := false;
  node_out.valid := false;
  for s: Subray do
    depth[s] := 0;
    outstanding[s] := false;
    announced[s] := false;
    free_flag[s] := true;
    unit_slot[s] := Unknown;
    unit_ray[s] := Done;
  end;
end;

startstate "output stage after reset"
begin
  undefine box_port;
  undefine decoded;
  undefine fill_valid;
  undefine fill_data;
  undefine node_out;
  undefine top;
  undefine depth;
  undefine bank;
  undefine outstanding;
  undefine announced;
  undefine pending;
  undefine free_flag;
  undefine unit_slot;
  undefine unit_ray;
  undefine unit_node;
  undefine unit_stack;
  undefine classify_record;
  undefine record_bank;
  undefine read_data;
  undefine entry;

  part := OutputPart;
  classify_valid := false;
  write_bank := 0;
  write_count := 0;
  read_count := 0;
  read_index := 0;
  read_valid := false;
  write_select := 0;
  read_select := 0;
  buffer_count := 0;
  valid_out := false;
  next_record := 0;
  packer_record := 0;
end;

-- Stack pipeline rules, one per choice of the intersection units

ruleset node_ready: boolean; pick: 0..2 * SUBRAYS do
  rule "no box result"
    part = StackPart & pick_allowed(node_ready, pick)
  ==>
  begin
    unit_receive(node_ready);
    clock_stack(no_input(), node_ready, pick);
  end;

  ruleset s: Subray do
    rule "beam start in a freed slot"
      part = StackPart & pick_allowed(node_ready, pick) & freed(node_ready, s)
    ==>
    begin
      unit_receive(node_ready);
      unit_slot[s] := Busy;
      unit_ray[s] := Expected;
      unit_node[s] := ROOT;
      unit_stack[s].count := 0;
      clock_stack(box_input(BeamStart, s, true), node_ready, pick);
    end;

    rule "beam start in a slot that was not freed"
      part = StackPart & pick_allowed(node_ready, pick) & !freed(node_ready, s)
    ==>
    begin
      unit_receive(node_ready);
      clock_stack(box_input(BeamStart, s, false), node_ready, pick);
    end;

    rule "leaf closed"
      part = StackPart & pick_allowed(node_ready, pick) & asked(node_ready, s)
    ==>
    begin
      unit_receive(node_ready);
      unit_pop(s);
      clock_stack(box_input(LeafClosed, s, true), node_ready, pick);
    end;

    rule "leaf closed with no request outstanding"
      part = StackPart & pick_allowed(node_ready, pick) & !asked(node_ready, s)
    ==>
    begin
      unit_receive(node_ready);
      clock_stack(box_input(LeafClosed, s, false), node_ready, pick);
    end;

    ruleset pattern: Pattern; near: Pointer; far: Pointer do
      rule "inner node"
        part = StackPart & pick_allowed(node_ready, pick) & asked(node_ready, s)
        & (pattern = 0 -> (near = 1 & far = 1))
        & (pattern = 1 | pattern = 2 -> far = 1)
      ==>
      var
        incoming: BoxPort;
      begin
        unit_receive(node_ready);
        incoming := box_input(Inner, s, true);
        incoming.hit0 := pattern = 1 | pattern >= 3;
        incoming.hit1 := pattern >= 2;
        incoming.near1 := pattern = 4;
        switch pattern
        case 0:
          unit_pop(s);
        case 1:
          incoming.child0 := near;
          unit_ray[s] := Expected;
          unit_node[s] := near;
        case 2:
          incoming.child1 := near;
          unit_ray[s] := Expected;
          unit_node[s] := near;
        case 3:
          incoming.child0 := near;
          incoming.child1 := far;
          unit_push(s, far);
          unit_ray[s] := Expected;
          unit_node[s] := near;
        case 4:
          incoming.child1 := near;
          incoming.child0 := far;
          unit_push(s, far);
          unit_ray[s] := Expected;
          unit_node[s] := near;
        end;
        clock_stack(incoming, node_ready, pick);
      end;
    end;
  end;
end;

-- Output stage rule

ruleset rec_ready: boolean; offer: boolean do
  rule "output stage cycle"
    part = OutputPart
  ==>
  begin
    clock_output(rec_ready, offer);
  end;
end;

-- Properties

invariant "stack matches the reference stack"
  part = StackPart ->
    forall s: Subray do
      (box_port.valid & box_port.subray = s)
      | (decoded.valid & decoded.subray = s)
      | stack_matches(s)
    end;

invariant "one request per sub-ray"
  part = StackPart ->
    forall s: Subray do
      (!isundefined(pending[s]) -> unit_ray[s] = Expected)
      & (node_out.valid & node_out.kind = TestNode & node_out.subray = s
         -> isundefined(pending[s]))
    end;

-- The records in the output path, from the packer back to the classifier,
-- carry consecutive sequence numbers.
function output_in_order(): boolean;
var
  expected: Sequence;
  read_bank: Bank;
begin
  expected := packer_record;
  read_bank := 1 - write_bank;
  for i: Entry do
    if i < buffer_count then
      if entry[(read_select + i) % PREFETCH_ENTRIES] != expected then return false; end;
      expected := (expected + 1) % SEQUENCE;
    end;
  end;
  if read_valid then
    if read_data != expected then return false; end;
    expected := (expected + 1) % SEQUENCE;
  end;
  for i: 0..BANK_RECORDS-1 do
    if i >= read_index & i < read_count then
      if record_bank[read_bank][i] != expected then return false; end;
      expected := (expected + 1) % SEQUENCE;
    end;
  end;
  for i: 0..BANK_RECORDS-1 do
    if i < write_count then
      if record_bank[write_bank][i] != expected then return false; end;
      expected := (expected + 1) % SEQUENCE;
    end;
  end;
  if classify_valid then
    if classify_record != expected then return false; end;
    expected := (expected + 1) % SEQUENCE;
  end;
  return expected = next_record;
end;

invariant "no record lost, duplicated or reordered"
  part = OutputPart -> output_in_order();

-- The read in flight is counted, so the RTL's two-bit sum of count and
-- return never wraps.
invariant "prefetch buffer never overflows"
  part = OutputPart ->
    buffer_count + (read_valid ? 1 : 0) <= PREFETCH_ENTRIES;

-- The ring needs no separate empty flag: the write select runs the count
-- ahead of the read select, and the valid flop follows the count.
invariant "prefetch buffer pointers and valid agree with its count"
  part = OutputPart ->
    (write_select = (read_select + buffer_count) % PREFETCH_ENTRIES
     & valid_out = (buffer_count > 0));

liveness "pipelines drain"
  (part = StackPart
   & !box_port.valid & !decoded.valid & !node_out.valid
   & forall s: Subray do unit_slot[s] = Freed & announced[s] end)
  | (part = OutputPart
     & !classify_valid & write_count = 0 & read_index = read_count
     & !read_valid & buffer_count = 0);
