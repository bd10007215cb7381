-- Request protocol between bhc and the intersection units

const
  SLOTS: 2;
  RAYS: 2;
  STACK_ENTRIES: 1;
  MAX_LEAF_COUNT: 1;
  MAX_HITS: 4;
  ROOT: 1;

type
  Slot: scalarset(SLOTS);
  Ray: scalarset(RAYS);
  Node: 1..3;
  Depth: 0..STACK_ENTRIES;
  LeafCount: 0..MAX_LEAF_COUNT;
  HitCount: 0..MAX_HITS;
  Pattern: 0..4;

  Stack: record
    depth: Depth;
    entry: array[1..STACK_ENTRIES] of Node;
  end;

  BoxKind: enum { BeamStart, Inner, LeafClosed };

  BoxResult: record
    kind: BoxKind;
    slot: Slot;
    ray: Ray;
    -- false only on a beam start held at the port across a reset
    tag: boolean;
    root: Node;
    child0: Node;
    child1: Node;
    hit0: boolean;
    hit1: boolean;
    near1: boolean;
    count: LeafCount;
  end;

  RequestKind: enum { TestNode, SlotFree };

  NodeRequest: record
    valid: boolean;
    kind: RequestKind;
    slot: Slot;
    ray: Ray;
    node: Node;
  end;

  -- Announcing means free with the slot-free request not sent yet
  SlotState: enum { Announcing, Free, Active, Closing };
  SubrayState: enum { Finished, Waiting, Sending, Outstanding };

  UnitSlot: enum { Unknown, Freed, Busy };
  UnitRay: enum { Done, Expected, Asked, LeafTested };


var
  -- block: beam table and hit side
  slot_state: array[Slot] of SlotState;
  beam_tag: array[Slot] of boolean;
  ray_done: array[Slot] of array[Ray] of boolean;
  hit_count: array[Slot] of HitCount;
  leaf_sum: array[Slot] of HitCount;

  -- block: box side and dispatcher
  subray: array[Slot] of array[Ray] of SubrayState;
  stack: array[Slot] of array[Ray] of Stack;
  pending: array[Slot] of array[Ray] of Node;
  free_flag: array[Slot] of boolean;
  node_out: NodeRequest;
  ports_ready: boolean;

  -- intersection units
  unit_slot: array[Slot] of UnitSlot;
  unit_ray: array[Slot] of array[Ray] of UnitRay;
  unit_node: array[Slot] of array[Ray] of Node;
  unit_count: array[Slot] of array[Ray] of LeafCount;
  unit_stack: array[Slot] of array[Ray] of Stack;
  hits_unsent: array[Slot] of HitCount;
  hits_total: array[Slot] of HitCount;
  record_seen: array[Slot] of boolean;

  -- records held at the input ports across a reset
  held_box_valid: boolean;
  held_box: BoxResult;
  held_hit_valid: boolean;
  held_hit_slot: Slot;

-- Tree shape

function is_leaf(n: Node): boolean;
begin
  return n >= 2;
end;

function child(n: Node; which: 0..1): Node;
begin
  return 2 * n + which;
end;

procedure empty_stack(var s: Stack);
begin
  s.depth := 0;
  undefine s.entry;
end;

-- Block: box side

procedure request(b: Slot; r: Ray; n: Node);
begin
  assert isundefined(pending[b][r]) "a box result found the request slot of its sub-ray taken";
  pending[b][r] := n;
  subray[b][r] := Waiting;
end;

procedure pop(b: Slot; r: Ray);
var
  top: Node;
begin
  if stack[b][r].depth = 0 then
    subray[b][r] := Finished;
    ray_done[b][r] := true;
  else
    top := stack[b][r].entry[stack[b][r].depth];
    undefine stack[b][r].entry[stack[b][r].depth];
    stack[b][r].depth := stack[b][r].depth - 1;
    request(b, r, top);
  end;
end;

procedure push(b: Slot; r: Ray; n: Node);
begin
  -- a full stack drops the pushed entry
  if stack[b][r].depth < STACK_ENTRIES then
    stack[b][r].depth := stack[b][r].depth + 1;
    stack[b][r].entry[stack[b][r].depth] := n;
  end;
end;

procedure block_box(result: BoxResult; var accepted: boolean);
var
  b: Slot;
  r: Ray;
  near: Node;
  far: Node;
begin
  b := result.slot;
  if result.kind = BeamStart then
    accepted := slot_state[b] = Free;
    if accepted then
      slot_state[b] := Active;
      beam_tag[b] := result.tag;
      hit_count[b] := 0;
      leaf_sum[b] := 0;
      for i: Ray do
        assert subray[b][i] = Finished "beam start in a slot with a sub-ray still running";
        ray_done[b][i] := false;
        empty_stack(stack[b][i]);
        request(b, i, result.root);
      end;
    end;
  else
    r := result.ray;
    accepted := subray[b][r] = Outstanding;
    if accepted then
      if result.kind = LeafClosed then
        leaf_sum[b] := leaf_sum[b] + result.count;
        pop(b, r);
      elsif result.hit0 & result.hit1 then
        if result.near1 then
          near := result.child1;
          far := result.child0;
        else
          near := result.child0;
          far := result.child1;
        end;
        push(b, r, far);
        request(b, r, near);
      elsif result.hit0 then
        request(b, r, result.child0);
      elsif result.hit1 then
        request(b, r, result.child1);
      else
        pop(b, r);
      end;
    end;
  end;
end;

-- Block: hit side

procedure block_hit(b: Slot; var accepted: boolean);
begin
  accepted := slot_state[b] = Active;
  if accepted then
    assert hit_count[b] < MAX_HITS "more hits than leaves can count";
    hit_count[b] := hit_count[b] + 1;
  end;
end;

procedure reset_block();
begin
  for b: Slot do
    slot_state[b] := Announcing;
    undefine beam_tag[b];
    undefine ray_done[b];
    undefine hit_count[b];
    undefine leaf_sum[b];
    free_flag[b] := true;
    for r: Ray do
      subray[b][r] := Finished;
      undefine stack[b][r];
      undefine pending[b][r];
    end;
  end;
  node_out.valid := false;
  undefine node_out.kind;
  undefine node_out.slot;
  undefine node_out.ray;
  undefine node_out.node;
  ports_ready := false;
end;

-- Intersection units: reference traversal

procedure unit_pop(b: Slot; r: Ray);
begin
  if unit_stack[b][r].depth = 0 then
    unit_ray[b][r] := Done;
    undefine unit_stack[b][r];
    undefine unit_node[b][r];
  else
    unit_ray[b][r] := Expected;
    unit_node[b][r] := unit_stack[b][r].entry[unit_stack[b][r].depth];
    undefine unit_stack[b][r].entry[unit_stack[b][r].depth];
    unit_stack[b][r].depth := unit_stack[b][r].depth - 1;
  end;
end;

procedure unit_inner(b: Slot; r: Ray; n: Node; p: Pattern);
begin
  switch p
  case 0:
    unit_pop(b, r);
  case 1:
    unit_ray[b][r] := Expected;
    unit_node[b][r] := child(n, 0);
  case 2:
    unit_ray[b][r] := Expected;
    unit_node[b][r] := child(n, 1);
  case 3, 4:
    unit_ray[b][r] := Expected;
    unit_node[b][r] := child(n, p - 3);
    if unit_stack[b][r].depth < STACK_ENTRIES then
      unit_stack[b][r].depth := unit_stack[b][r].depth + 1;
      unit_stack[b][r].entry[unit_stack[b][r].depth] := child(n, 4 - p);
    end;
  end;
end;

procedure reset_units();
begin
  for b: Slot do
    unit_slot[b] := Unknown;
    undefine hits_unsent[b];
    undefine hits_total[b];
    undefine record_seen[b];
    for r: Ray do
      unit_ray[b][r] := Done;
      undefine unit_node[b][r];
      undefine unit_count[b][r];
      undefine unit_stack[b][r];
    end;
  end;
end;

function inner_result(b: Slot; r: Ray; n: Node; p: Pattern): BoxResult;
var
  result: BoxResult;
begin
  undefine result;
  result.kind := Inner;
  result.slot := b;
  result.ray := r;
  result.child0 := child(n, 0);
  result.child1 := child(n, 1);
  result.hit0 := p = 1 | p >= 3;
  result.hit1 := p >= 2;
  result.near1 := p = 4;
  return result;
end;

function leaf_result(b: Slot; r: Ray; count: LeafCount): BoxResult;
var
  result: BoxResult;
begin
  undefine result;
  result.kind := LeafClosed;
  result.slot := b;
  result.ray := r;
  result.count := count;
  return result;
end;

function start_result(b: Slot; tag: boolean): BoxResult;
var
  result: BoxResult;
begin
  undefine result;
  result.kind := BeamStart;
  result.slot := b;
  result.tag := tag;
  result.root := ROOT;
  return result;
end;

-- Intersection units

ruleset b: Slot do
  rule "start a beam in a freed slot"
    unit_slot[b] = Freed & ports_ready
  ==>
  var
    accepted: boolean;
  begin
    block_box(start_result(b, true), accepted);
    assert accepted "beam start in a freed slot discarded";
    unit_slot[b] := Busy;
    hits_unsent[b] := 0;
    hits_total[b] := 0;
    record_seen[b] := false;
    for r: Ray do
      unit_ray[b][r] := Expected;
      unit_node[b][r] := ROOT;
      empty_stack(unit_stack[b][r]);
    end;
  end;
end;

rule "take a node request"
  node_out.valid
==>
var
  b: Slot;
  r: Ray;
begin
  b := node_out.slot;
  if node_out.kind = TestNode then
    r := node_out.ray;
    assert subray[b][r] = Sending "node register holds a request its sub-ray does not know";
    subray[b][r] := Outstanding;
    assert unit_slot[b] = Busy "test-node request for a slot without a beam";
    assert unit_ray[b][r] = Expected "test-node request for a sub-ray that expects none";
    assert unit_node[b][r] = node_out.node "test-node request for the wrong node";
    unit_ray[b][r] := Asked;
  else
    assert slot_state[b] = Announcing "slot-free request for a slot that is not free";
    slot_state[b] := Free;
    assert unit_slot[b] != Freed "second slot-free request for a slot";
    if unit_slot[b] = Busy then
      assert record_seen[b] "slot freed before its record was written";
    end;
    unit_slot[b] := Freed;
    undefine hits_unsent[b];
    undefine hits_total[b];
  end;
  node_out.valid := false;
  undefine node_out.kind;
  undefine node_out.slot;
  undefine node_out.ray;
  undefine node_out.node;
end;

ruleset b: Slot; r: Ray do
  ruleset p: Pattern do
    rule "answer an inner node"
      unit_ray[b][r] = Asked & !is_leaf(unit_node[b][r]) & ports_ready
    ==>
    var
      accepted: boolean;
      n: Node;
    begin
      n := unit_node[b][r];
      block_box(inner_result(b, r, n, p), accepted);
      assert accepted "inner-node result for an outstanding request discarded";
      unit_inner(b, r, n, p);
    end;
  end;

  ruleset count: LeafCount do
    rule "test a leaf"
      unit_ray[b][r] = Asked & is_leaf(unit_node[b][r])
    ==>
    begin
      unit_ray[b][r] := LeafTested;
      undefine unit_node[b][r];
      unit_count[b][r] := count;
      hits_unsent[b] := hits_unsent[b] + count;
      hits_total[b] := hits_total[b] + count;
    end;
  end;

  rule "close a leaf"
    unit_ray[b][r] = LeafTested & ports_ready
  ==>
  var
    accepted: boolean;
  begin
    block_box(leaf_result(b, r, unit_count[b][r]), accepted);
    assert accepted "leaf-closed result for an outstanding request discarded";
    undefine unit_count[b][r];
    unit_pop(b, r);
  end;
end;

ruleset b: Slot do
  rule "send a hit"
    unit_slot[b] = Busy & hits_unsent[b] > 0 & ports_ready
  ==>
  var
    accepted: boolean;
  begin
    block_hit(b, accepted);
    assert accepted "hit of a running beam discarded";
    hits_unsent[b] := hits_unsent[b] - 1;
  end;
end;

-- Block: dispatcher

ruleset b: Slot; r: Ray do
  rule "load a test-node request"
    !node_out.valid & subray[b][r] = Waiting
  ==>
  begin
    node_out.valid := true;
    node_out.kind := TestNode;
    node_out.slot := b;
    node_out.ray := r;
    node_out.node := pending[b][r];
    undefine pending[b][r];
    subray[b][r] := Sending;
  end;
end;

ruleset b: Slot do
  -- No slot-free request is offered before the input ports are ready, so that a
  -- record held at a port across a reset always meets a slot that is not free.
  rule "load a slot-free request"
    !node_out.valid & free_flag[b] & ports_ready
  ==>
  begin
    node_out.valid := true;
    node_out.kind := SlotFree;
    node_out.slot := b;
    free_flag[b] := false;
  end;
end;

-- Block: completion and record

ruleset b: Slot do
  rule "finish a beam"
    slot_state[b] = Active
    & (forall r: Ray do ray_done[b][r] end)
    & hit_count[b] = leaf_sum[b]
  ==>
  begin
    slot_state[b] := Closing;
  end;

  rule "write the record"
    slot_state[b] = Closing
  ==>
  begin
    assert unit_slot[b] = Busy "record for a slot without a beam";
    assert !record_seen[b] "second record for one beam";
    assert beam_tag[b] "record carries the tag of a beam started before the reset";
    assert forall r: Ray do unit_ray[b][r] = Done end "record before every sub-ray finished";
    assert hits_unsent[b] = 0 & hit_count[b] = hits_total[b] "record before every hit was counted";
    record_seen[b] := true;

    slot_state[b] := Announcing;
    undefine beam_tag[b];
    undefine ray_done[b];
    undefine hit_count[b];
    undefine leaf_sum[b];
    free_flag[b] := true;
  end;
end;

-- Reset of the clk domain

-- A reset clears every state of the block and of the intersection units but
-- a record held at an input port, so the states after a reset in mid-traffic
-- are the start states below.
procedure reset();
begin
  reset_block();
  reset_units();
  held_box_valid := false;
  undefine held_box;
  held_hit_valid := false;
  undefine held_hit_slot;
end;

startstate "reset"
begin
  reset();
end;

ruleset b: Slot do
  startstate "reset with a beam start held"
  begin
    reset();
    held_box_valid := true;
    held_box := start_result(b, false);
  end;

  startstate "reset with a hit held"
  begin
    reset();
    held_hit_valid := true;
    held_hit_slot := b;
  end;
end;

ruleset b: Slot; r: Ray; leaf: boolean do
  startstate "reset with a result held"
  begin
    reset();
    held_box_valid := true;
    if leaf then
      held_box := leaf_result(b, r, 1);
    else
      held_box := inner_result(b, r, ROOT, 3);
    end;
  end;
end;

rule "input ports ready after reset"
  !ports_ready
==>
var
  accepted: boolean;
begin
  ports_ready := true;

  if held_box_valid then
    block_box(held_box, accepted);
    assert !accepted "box result held across the reset taken as new work";
    held_box_valid := false;
    undefine held_box;
  end;

  if held_hit_valid then
    block_hit(held_hit_slot, accepted);
    assert !accepted "hit held across the reset counted";
    held_hit_valid := false;
    undefine held_hit_slot;
  end;
end;

-- Properties

invariant "one request per sub-ray"
  forall b: Slot do forall r: Ray do
    (subray[b][r] = Waiting) = !isundefined(pending[b][r])
    & (subray[b][r] = Outstanding -> (unit_ray[b][r] = Asked | unit_ray[b][r] = LeafTested))
    & ((unit_ray[b][r] = Asked | unit_ray[b][r] = LeafTested) -> subray[b][r] = Outstanding)
  end end;

invariant "slot states agree"
  forall b: Slot do
    (slot_state[b] = Free) = (unit_slot[b] = Freed)
    & (free_flag[b] -> slot_state[b] = Announcing)
  end;

-- The block changes state only for records it accepts, so these states are
-- where a result, beam start or hit that breaks the protocol must be refused.
invariant "protocol errors are refused"
  forall b: Slot do
    (unit_slot[b] != Freed -> slot_state[b] != Free)
    & (unit_slot[b] != Busy -> slot_state[b] != Active)
    & forall r: Ray do
        (unit_ray[b][r] = Done | unit_ray[b][r] = Expected) -> subray[b][r] != Outstanding
      end
  end;

invariant "hits never pass the leaf counts"
  forall b: Slot do
    slot_state[b] = Active -> hit_count[b] + hits_unsent[b] = hits_total[b]
  end;

liveness "all slots free and announced"
  !node_out.valid
  & forall b: Slot do slot_state[b] = Free & unit_slot[b] = Freed end;
