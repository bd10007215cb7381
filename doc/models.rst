Protocol and pipeline models
============================

Two Murphi models in ``murphi/`` check the parts of the block where requests
meet: the request protocol between the block and the intersection units, and
the two pipelines that read protocol state and write it back later, the
traversal stack of the box path and the ping-pong banks of the output stage.
``make model`` runs both with Rumur, compiling the generated checker with
``-O2 -mcx16`` and running it on two threads. It is not part of CI.

Both models are written at the smallest size at which requests collide, and
leave every idle field undefined so that it does not add states. A message
that a process does not expect in its state is an error in both.

Request protocol
----------------

``request_protocol.m`` follows "Beam protocol", "Traversal of one sub-ray"
and "Protocol errors" of the interface. It has two slots of two sub-rays
each. The block side holds the slot table (announcing, free, active,
closing), the done mask, hit count and leaf sum of each slot, the stack of
each sub-ray, the dispatcher with one waiting request per sub-ray and one
slot-free flag per slot, and the node output register. The intersection
units answer every request, test leaves, send hits and start beams in freed
slots, and keep a reference traversal of each sub-ray. Every rule is one
atomic step, so any latency and any backpressure on ``node_ready`` is
covered.

The tree is a root with two leaf children. Each leaf sends zero or one hit,
and a stack holds one entry, so the second push of a sub-ray is dropped.
Hits are sent at any time after the leaf is tested, before or after its
leaf-closed result. The model starts from a reset of the ``clk`` domain,
with nothing, a beam start, an inner-node or leaf-closed result, or a hit
held at an input port across it. A reset clears everything else, so these
start states also stand for a reset in mid-traffic.

The model checks that

* every test-node request carries the node that the traversal rules give
  for its sub-ray, and a sub-ray never has two requests waiting or
  outstanding,
* a box result never finds the request slot of its sub-ray taken, so
  ``box_ready`` can stay at 1 while ``node_ready`` is held low,
* a beam starts only in a slot whose slot-free request has moved,
* the record of a beam is written once, after every sub-ray has finished
  and every hit has been counted, with the hit count of that beam,
* the slot-free request of a slot follows the record of its last beam,
* a result with no request outstanding, a beam start in a slot that was not
  freed, a hit for a slot with no beam, and a record held across a reset are
  refused,
* from every state, the state in which every slot is free and announced can
  still be reached.

We had to decide the following.

* A request is outstanding from the edge at which it moves on ``node_data``
  until its box result is accepted. A result for a sub-ray whose request
  still waits in the dispatcher or the node register is a protocol error.
* Hits are counted whenever they arrive while the beam is active, so a hit
  may follow the last leaf-closed result of its beam, and the beam finishes
  only when it has arrived.
* After a reset the block offers no slot-free request before ``box_ready``
  and ``hit_ready`` are 1. A record held at an input port across the reset
  then moves while no slot is free and no request is outstanding, and is
  refused.
* The hit side makes a slot active in the same step in which the box side
  queues the root requests of the beam. In the RTL the start reaches the
  beam table before any root request can leave, so no hit of the beam can
  arrive first.

The model leaves out the hit list and the record contents, the register
port, ``BEAMS`` above two, and the ``rec_ready``
backpressure, which only delays the record and is checked by the second
model.

Stack and output pipelines
--------------------------

``stack_output_pipeline.m`` steps both pipelines one clock cycle per rule.
They share no state, so each starts from its own start state and the model
checks their sum, not their product.

The stack pipeline has sub-ray 0 of slots 0 and 1, which share stack bank 0
in different words. Each sub-ray has a top-of-stack flop and two entries in
one bank word, three entries in all. The registers are the box port
register (cycle 1), the decoded result with the top and depth read in cycle
2, the fill read issued in cycle 2 at depth - 1 and returned in cycle 3, the
request slots and slot-free flags of the dispatcher, and the node output
register (cycle 4). Cycle 3 spills the old top on a push, loads the fill
into the top on a pop, and drops a push onto a full stack. The model has no
stall and no bypass, because the specification states none. A finished
sub-ray stands for a finished beam and sets its slot-free flag at once.

The intersection units answer a request in the cycle in which it moves or
any later cycle, with any inner-node result over two pointer values or a
leaf-closed result, and may send a leaf-closed result with no request
outstanding or a beam start in a slot that was not freed. ``node_ready``
takes any value in every cycle, and the dispatcher picks any waiting
request.

The output stage has two banks of two records and the three-entry prefetch
buffer of the RTL, a ring of entries with a write select, a read select, a
count and a valid flop. The classifier offers a record in any cycle, and
``rec_ready`` takes any value in every cycle. The banks swap only when every
record of the read bank has been read and the write bank holds a record, and
the classifier stalls while the write bank is full and no swap is possible.
A bank read is issued while the count and the read in flight leave an entry
free. The record that leaves in the same cycle is not counted, as in the
RTL, where ``rec_ready`` therefore reaches no SRAM pin.

The model checks that

* every popped pointer is the one pushed, in last-in first-out order, and a
  push onto a full stack loses only the pushed entry (the block stack is
  compared with a reference stack whenever no result of its sub-ray is in
  flight),
* the depth of a sub-ray does not change between its read in cycle 2 and
  its write-back in cycle 3, and no bank word is spilled and filled in one
  cycle,
* the protocol check in cycle 2 accepts exactly the legal results,
* the records from the prefetch buffer back to the classifier always carry
  consecutive numbers, so none is lost, duplicated or reordered,
* the prefetch buffer never overflows: its count and the read in flight add
  up to three at most, so the two-bit sum in the RTL never wraps, and a
  returning read never lands on an entry that still holds a record,
* the write select stays the count ahead of the read select, and the valid
  flop is 1 exactly when the count is not 0,
* both pipelines can always drain.

We had to decide the following.

* The protocol check in cycle 2 clears the outstanding flag of the sub-ray
  (or the announced flag of the slot) in the same cycle, so that a second
  result right behind the first is refused.
* A box result that moves at the same edge as the request it answers, or a
  beam start that moves at the same edge as the slot-free request of its
  slot, is accepted, because the flag it needs is set at that edge and read
  one cycle later.
* A record written in a swap cycle goes into the bank that is handed over,
  as its last record, as in the RTL. When that bank is full the record waits
  one cycle and goes to entry 0 of the new write bank. Each bank's single
  port therefore serves one access per cycle, because the read bank is not
  read in a swap cycle and the write bank is never read.

The model leaves out the other six rays of each slot, stacks deeper than
three entries, the record contents, and the hit side between a finished
sub-ray and its slot-free request.

Results
-------

=========================  ==========  ==========  =========================
Model                      States      Run time    Result
=========================  ==========  ==========  =========================
``request_protocol``       665,765     31 s        no error
``stack_output_pipeline``  209,660     95 s        no error
=========================  ==========  ==========  =========================

Run times are on two threads, most of them spent proving the drain
property. Each model is also run with one rule broken on purpose. The
changes are patches in ``murphi/planted/``, and ``make model-planted``
applies each one to a copy of its model, which passes only when the checker
stops with the error named below. All six take 29 s together.

.. list-table::
   :header-rows: 1

   * - Change
     - Error found
   * - slot-free request offered before the ports are ready
     - box result held across the reset taken as new work
   * - protocol flags cleared in cycle 3
     - protocol check gave the wrong answer
   * - fill read at depth - 2
     - stack matches the reference stack
   * - read issued without counting the read in flight
     - prefetch buffer never overflows
   * - read issued one entry too early, while the buffer and the read in
       flight already take all three entries
     - prefetch buffer never overflows, after 8 cycles with ``rec_ready`` low
   * - banks swapped whenever the write bank is full
     - no record lost, duplicated or reordered

Cases for the testbench
-----------------------

Every counterexample that the models found is a directed case.

``held_start_across_reset``
   Hold a beam start for a freed slot on ``box_data`` with ``box_valid`` at
   1 while ``rst_n`` pulses, with ``node_ready`` at 1. The start must be
   counted in ``PROTOCOL_ERRORS``, no root request may follow, and one
   slot-free request per slot must follow. Repeat with an inner-node result,
   a leaf-closed result and a hit held at their ports.

``answer_at_request_edge``
   Send the box result of a request on the edge after ``node_valid`` and
   ``node_ready`` are both 1, driving ``box_valid`` from ``node_valid`` in
   the same cycle. The result must be accepted. Repeat with a beam start
   sent on the edge at which the slot-free request of its slot moves.

``duplicate_result``
   Send the box result of a request and the same result again on the next
   edge. The second must be counted as a protocol error and the sub-ray's
   next request must be the one the first result gives. Repeat with two
   beam starts for one slot on consecutive edges.
