Interface of bhc
================

The block ``bhc`` talks to the intersection units over three streams on its
south edge, to the point-cloud packer over one stream on its north edge, and
to the system over a register port on its west edge. Everything in this
document is seen at the ports. The testbench and the reference model are
written from it.

The parameter ``BEAMS`` is the number of beam slots (6 to 12, 8 as built).
There are ``8 * BEAMS`` sub-rays. A sub-ray number is 7 bits wide: the upper
four bits are the slot and the lower three bits are the ray within the beam.
A slot number of ``BEAMS`` or more is never valid.

Ranges are 24-bit unsigned numbers in units of 2^-15 m (0 to 511.99997 m).
Intensities are 12-bit unsigned numbers.

Ports
-----

All stream ports are synchronous to ``clk``. The register port is
synchronous to ``reg_clk``. Every input of a stream is registered inside the
block, and every output of a stream comes from a register.

=================  =====  =====  ==========================================
Port               Dir    Width  Description
=================  =====  =====  ==========================================
``clk``            in     1      main clock, 937.5 MHz
``rst_n``          in     1      reset of the ``clk`` domain, active low
``reg_clk``        in     1      register-port clock, 250 MHz
``reg_rst_n``      in     1      reset of the ``reg_clk`` domain, active low
``box_valid``      in     1      box result stream
``box_ready``      out    1
``box_data``       in     96     box result record
``hit_valid``      in     1      triangle hit stream
``hit_ready``      out    1
``hit_data``       in     96     triangle hit record
``node_valid``     out    1      next-node request stream
``node_ready``     in     1
``node_data``      out    64     next-node request record
``rec_valid``      out    1      return record stream to the packer
``rec_ready``      in     1
``rec_data``       out    128    return record
``cfg_req``        in     1      register request level
``cfg_write``      in     1      1 for a write, 0 for a read
``cfg_addr``       in     6      register word address
``cfg_wdata``      in     32     write data
``cfg_ack``        out    1      register acknowledge level
``cfg_rdata``      out    32     read data, valid while ``cfg_ack`` is 1
``scan_en``        in     1      scan shift enable, 0 in functional use
``scan_in``        in     8      scan chain inputs
``scan_out``       out    8      scan chain outputs
=================  =====  =====  ==========================================

Streams
~~~~~~~

Each stream uses the usual valid/ready rule. A record moves on a rising edge
of ``clk`` at which both ``valid`` and ``ready`` are 1. A sender keeps
``valid`` and the data stable until the record moves. The block never makes
``node_valid`` or ``rec_valid`` depend on ``node_ready`` or ``rec_ready`` in
the same cycle.

Outside reset, ``box_ready`` and ``hit_ready`` are always 1. Neither input
stream is ever stalled by ``node_ready`` or ``rec_ready``, because every
sub-ray has its own request slot in the dispatcher and a finished beam waits
in its slot, not in the hit path. ``rec_ready`` may fall in any cycle.

The scan ports carry no function in normal operation. ``scan_en`` must be 0
outside scan test. ``scan_out`` is driven by the scan chains that are added
in the layout.

Record formats
--------------

Bits that a format marks as reserved are ignored on inputs and are 0 on
outputs.

Box result (``box_data``, 96 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===========  ====================================================
Bits       Field        Meaning
=========  ===========  ====================================================
95:94      kind         0 beam start, 1 inner node, 2 leaf closed, 3 invalid
93:90      slot         beam slot
89:87      ray          ray within the beam (ignored for a beam start)
86:0       payload      depends on the kind, below
=========  ===========  ====================================================

Beam start payload:

=========  ===========  ====================================================
79:64      tag          beam tag, returned in the record
31:0       root         pointer of the root node
others     reserved
=========  ===========  ====================================================

Inner node payload:

=========  ===========  ====================================================
66         near1        1 when child 1 is nearer than child 0
65         hit1         the sub-ray hits child 1
64         hit0         the sub-ray hits child 0
63:32      child1       pointer of child 1
31:0       child0       pointer of child 0
others     reserved
=========  ===========  ====================================================

Leaf closed payload:

=========  ===========  ====================================================
7:0        count        number of triangle hits sent for this leaf
others     reserved
=========  ===========  ====================================================

Triangle hit (``hit_data``, 96 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===========  ====================================================
95:43      reserved
42:39      slot         beam slot
38:36      ray          ray within the beam, not read by the block
35:12      range        distance, 2^-15 m units
11:0       intensity
=========  ===========  ====================================================

Next-node request (``node_data``, 64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===========  ====================================================
63:62      kind         0 test node, 1 slot free (2 and 3 are never sent)
61:58      slot         beam slot
57:55      ray          ray within the beam, 0 for a slot free
54:32      reserved
31:0       node         pointer of the node to test, 0 for a slot free
=========  ===========  ====================================================

Return record (``rec_data``, 128 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===================  ============================================
127:112    tag                  beam tag from the beam start
111        reserved
110        has_first            the first return is present
109        has_strong           the strongest return is present
108        has_last             the last return is present
107:84     first range
83:72      first intensity
71:48      strongest range
47:36      strongest intensity
35:12      last range
11:0       last intensity
=========  ===================  ============================================

A return that is not present has its range and intensity fields at 0.

Beam protocol
-------------

The block owns ``BEAMS`` slots. A slot is free, active or closing.

1. After reset the block sends one slot-free request for every slot. The
   order of these requests is free.
2. The intersection units start a beam only in a slot that the block has
   freed, with one beam-start result. The block samples the window and the
   return mode for the beam at that moment.
3. The block answers a beam start with one test-node request for the root
   of each of the eight sub-rays. From then on every sub-ray has at most one
   request outstanding, and the intersection units send exactly one box
   result (inner node or leaf closed) for each test-node request.
4. Triangle hits of a beam may arrive at any time after the block has sent
   the first root request of the beam and until the beam finishes, in any
   interleaving with box results and with other beams. The leaf-closed
   result of a leaf carries the number of hits sent for that leaf. Hits may
   arrive before or after the leaf-closed result that counts them, and after
   the last leaf-closed result of the beam.
5. The beam is finished when every one of its eight sub-rays is finished and
   the number of its hits that have passed the insert-merge step equals the
   sum of the counts of its leaf-closed results (both counted modulo 2^32).
   From release 1.3 a hit removed by the intensity floor counts as one that
   has passed the insert-merge step. The block then writes one return record
   and sends one slot-free request for the slot.

Traversal of one sub-ray
~~~~~~~~~~~~~~~~~~~~~~~~

Every sub-ray has a stack of node pointers: a top entry and up to 16 entries
below it, 17 in all. A beam start empties the stacks of its eight sub-rays.

==========================  ==================================================
Box result                  Action
==========================  ==================================================
beam start                  request ``root`` for each ray of the slot
inner, both children hit    request the nearer child, push the farther one
inner, one child hit        request that child
inner, no child hit         pop
leaf closed                 add ``count`` to the beam's leaf sum, then pop
==========================  ==================================================

A pop requests the top entry and removes it. A pop of an empty stack
finishes the sub-ray and sends nothing. A push onto a stack that already
holds 17 entries is dropped (the farther child is lost) and sets the sticky
stack-overflow flag. The nearer child is still requested.

Requests of different sub-rays may leave in any order. The requests of one
sub-ray leave in the order of its box results. Waiting requests leave in
round-robin order over the slots and, within a slot, over its rays and its
slot-free request, so each leaves within 9 x ``BEAMS`` transfers on
``node_data``. A request counts as sent from
the edge at which it moves, so a box result that moves on that same edge is
accepted. The same holds for a beam start that moves on the edge at which
its slot's slot-free request moves.

Protocol errors
~~~~~~~~~~~~~~~

The following inputs are discarded, counted in ``PROTOCOL_ERRORS`` and set a
sticky flag. They never change the state of another sub-ray or beam.

* A box result of kind 3, or with a slot of ``BEAMS`` or more.
* A beam start for a slot that is not free, or whose slot-free request has
  not been sent yet.
* An inner-node or leaf-closed result for a sub-ray that has no request
  outstanding (sent on ``node_data`` and not yet answered).
* A triangle hit for a slot that is not active, or with a slot of ``BEAMS``
  or more. A hit that arrives after its beam has finished is such a hit. A
  beam has finished from the ``clk`` edge after the one at which its last box
  result or counted hit moves.

Hit list
--------

Every active beam has a list of up to eight entries, each a range and an
intensity, sorted by range with the nearest first. A beam start empties it.
Let ``w`` be the beam's window. A hit with range ``r`` and intensity ``i``
is applied as follows.

1. An entry with range ``e`` contains the hit when
   ``max(0, e - w) <= r <= min(2^24 - 1, e + w)``.
2. If one or more entries contain the hit, it merges into the one nearest the
   head of the list. That entry's intensity becomes ``min(4095, i + ie)`` and
   its range becomes ``min(r, e)``. The order of the list does not change.
3. Otherwise the hit is inserted in front of the first entry whose range is
   greater than ``r``, or at the end. If the list already held eight
   entries, the last entry (entry 7) is dropped first and ``HITS_DROPPED``
   counts it. The hit is always inserted, even when it is farther than every
   entry, in which case it replaces entry 7.

Example, window 0: a full list at 10, 20, ... 80 m and a hit at 95 m give
10, 20, ... 70, 95 m, and 80 m is dropped.

Hits of one beam are applied in the order in which they are accepted at
``hit_data``. Hits of different beams are independent.

Intensity floor
~~~~~~~~~~~~~~~

From release 1.3 the register ``INTENSITY_FLOOR`` sets the lowest intensity
of a hit that reaches the list. A hit is accepted at ``hit_data`` as before,
and ``hit_ready`` does not change. A hit whose intensity is below the floor
(``i < INTENSITY_FLOOR``, unsigned) is then removed by the floor. It neither
merges nor is inserted, so the list does not change. A hit whose intensity
equals the floor is kept.

A hit removed by the floor sets no flag and moves no counter. In particular
it is not counted in ``HITS_DROPPED``, because no entry leaves the list. It
still counts towards the beam's hit total for completion (rule 5 of the beam
protocol), because the intersection units counted it in a leaf-closed result.
A hit that is a protocol error is discarded and counted as one whatever its
intensity, and the floor plays no part in it.

The floor is applied to each hit as it is accepted. Entries that are already
in a list stay there and are reported, even when a later write raises the
floor above their intensity. With the floor at 0, its reset value, no hit is
removed and the block behaves as in release 1.2.

Example, window 0.5 m (``0x4000``): a beam's list holds 10 m with intensity
100 and 20 m with intensity 200. A hit at 10.2 m with intensity 40 lies
within the window of the first entry, so with the floor at 0 it merges, and
the entry becomes 10 m with intensity 140. With ``INTENSITY_FLOOR`` at 50 the
hit is removed by the floor instead. The list stays at 10 m with intensity
100 and 20 m with intensity 200, ``HITS_DROPPED`` does not move, and the hit
still counts towards the beam's hit total.

Return record
~~~~~~~~~~~~~

When a beam finishes, its record is built from the final list.

* First is entry 0.
* Last is the highest valid entry (entry 0 when only one is valid).
* Strongest is the entry with the greatest intensity. Among equal
  intensities the entry nearest the head of the list wins.

The beam's return mode selects which returns are present: 0 first only,
1 strongest only, 2 last only, 3 all three. A beam with an empty list has no
return present. Records leave in the order in which their beams finish,
where the beams finish at least ``BEAMS`` cycles apart and the output stage
is not full in between. The order of other records is free.

While ``rec_ready`` is low, records of finished beams are stored until the
output stage is full. From an idle block that takes 260 or 261 records (three
in the prefetch buffer, one or two in the read bank and 256 in the write
bank). If the read bank was full when ``rec_ready`` fell, it takes 515. Further finished
beams then wait in their slots, and no slot-free request is sent for them
until records move again.

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``.

1. The requester sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` on the
   edge at which it raises ``cfg_req``, or earlier, and then holds all four
   until ``cfg_ack`` is 1.
2. The block performs the access in the ``clk`` domain and raises
   ``cfg_ack``. For a read, ``cfg_rdata`` is valid from the same edge and
   stays stable while ``cfg_ack`` is 1.
3. The requester lowers ``cfg_req``. The block then lowers ``cfg_ack``.
4. The requester raises ``cfg_req`` again only once ``cfg_ack`` is 0.

Each rise of ``cfg_req`` is one access, which the block acknowledges once,
however long ``cfg_req`` stays 1. It performs the access once, except where a
reset of the ``clk`` domain cuts it before its acknowledge (see below).

``cfg_ack`` and ``cfg_rdata`` change only on rising edges of ``reg_clk``.
An access takes 5 to 7 ``reg_clk`` cycles from ``cfg_req`` to ``cfg_ack`` at
the nominal clocks, and at most 7 ``reg_clk`` cycles plus 8 ``clk`` cycles at
other rates. ``cfg_rdata`` is 0 while ``cfg_ack`` is 0.

Register map
~~~~~~~~~~~~

Addresses are word addresses on ``cfg_addr``. A read of an unlisted address
returns 0 and a write to it, or to a read-only register, is ignored. From
release 1.3 address 0x07 holds ``INTENSITY_FLOOR``, so the unlisted addresses
are 0x08 to 0x3F, where up to release 1.2 they began at 0x07. All registers
are in the ``clk`` domain and are reset by ``rst_n`` only.

=======  ===================  ====  ==========  ===================================
Address  Name                 Type  Reset       Fields
=======  ===================  ====  ==========  ===================================
0x00     ``WINDOW``           RW    0x00004000  23:0 range-gate window (0.5 m)
0x01     ``MODE``             RW    0x00000003  1:0 return mode
0x02     ``FLAGS``            W1C   0x00000000  0 stack overflow, 1 box protocol
                                                error, 2 hit protocol error
0x03     ``STATUS``           RO    see text    11:0 slot busy, from the beam
                                                start until its record is
                                                written, 27:24 ``BEAMS``
0x04     ``BEAMS_DONE``       RO    0           count of return records written
0x05     ``HITS_DROPPED``     RO    0           count of entries dropped from a
                                                full list
0x06     ``PROTOCOL_ERRORS``  RO    0           count of box results and hits
                                                discarded as protocol errors
0x07     ``INTENSITY_FLOOR``  RW    0x00000000  11:0 lowest intensity of an
                                                arriving hit that reaches the
                                                list (from release 1.3, see
                                                `Intensity floor`_)
=======  ===================  ====  ==========  ===================================

A read shows every input accepted at least 24 ``clk`` cycles before
``cfg_req`` rises. Bits outside the listed fields read 0. Writing a 1 to a
``FLAGS`` bit clears it. A flag set in the same cycle as the clear stays set. The counters are 32
bits and wrap. A box result and a hit discarded as protocol errors in the
same cycle count 2.

Configuration changes during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``WINDOW`` and ``MODE`` are sampled per beam when its beam start is
accepted, so a write never splits a beam. A beam whose start is accepted
before ``cfg_req`` rises for a write uses the old value. A beam whose start
is accepted after ``cfg_ack`` rises uses the new value. A beam started in
between may use either.

From release 1.3 ``INTENSITY_FLOOR`` is applied to each hit instead. A write
is performed on one rising edge of ``clk`` after ``cfg_req`` rises and before
``cfg_ack`` rises. Hits accepted at that edge or later are judged against
the new floor, and hits accepted earlier against the old one. A hit accepted
before ``cfg_req`` rises therefore uses the old floor, and a hit accepted
after ``cfg_ack`` rises uses the new one. A hit accepted in between may use
either, but there is a single switch point in acceptance order, so once a
hit has used the new floor every later hit does too. Unlike a write of
``WINDOW`` or ``MODE``, a write of the floor during traffic can split a beam,
whose earlier hits are then judged against the old floor and its later hits
against the new one.

Resets
------

Both resets are active low and asynchronous at the pins. Each is taken into
its own domain by a two-stage reset synchronizer, whose output falls at once
and rises on the second rising clock edge after the pin rises. Each reset
also reaches the other domain through a two-flop synchronizer on both edges,
where it clears only the register-port handshake state. Both clocks must run
during a reset. Outside reset either clock may stop; a register access
completes once both run again.

``rst_n`` (the ``clk`` domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of the ``clk`` domain drops every beam in flight, empties every
stack, list and output bank, clears all requests waiting in the dispatcher
and sets every register to its reset value. ``box_ready`` and ``hit_ready``
fall as ``rst_n`` falls and ``node_valid`` and ``rec_valid`` are 0 from the
first ``clk`` edge in reset. A request or record offered before that edge
moves at it if its ready is 1, and none moves after it until the domain
leaves reset. ``box_ready`` and ``hit_ready`` rise again within four
``clk`` cycles after ``rst_n`` rises, and a record offered earlier waits for
them. The block then sends one slot-free request for every slot. The first
of them moves at least one edge after the edge at which ``box_ready`` and
``hit_ready`` rise, so a record held at an input port across the reset moves
while no slot is free and no request is outstanding, and is discarded as a
protocol error.

The intersection units must drop their outstanding work for the block at the
same reset. A box result that refers to a request sent before the reset is
discarded as a protocol error.

A register access in progress is aborted. ``cfg_ack`` is 0 from the third
``reg_clk`` edge after ``rst_n`` falls until the domain is out of reset. An
access whose ``cfg_ack`` rose before that edge is not performed again. If
``cfg_ack`` rose after ``rst_n`` fell, the access was performed before the
reset, which then sets the registers to their reset values. If ``cfg_req`` is
held through the reset, ``cfg_ack`` stays 0 until ``cfg_req`` falls, and the
next access begins at the next rise of ``cfg_req``. An access whose
``cfg_ack`` had not risen by that edge, and whose ``cfg_req`` is still 1, is
performed after the reset, also where the ``clk`` domain had performed it
before the reset. A ``FLAGS`` clear performed so clears again any flag set
between the end of the reset and that access.

From release 1.3 ``rst_n`` also sets ``INTENSITY_FLOOR`` to 0. A write of the
floor that was aborted by ``rst_n`` and whose ``cfg_req`` is still 1 is
performed after the reset, as above. Hits accepted between the end of the
reset and the edge at which that write is performed are judged against a
floor of 0.

``reg_rst_n`` (the ``reg_clk`` domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of the ``reg_clk`` domain clears only the register-port handshake, on
both sides. The registers keep their values, and the streams and beams are
not affected. ``cfg_ack`` and ``cfg_rdata`` are 0 from the first ``reg_clk``
edge in reset. A write that was in progress either takes effect whole or not
at all, and no partial value is ever seen. A request raised at any time
after ``reg_rst_n`` rises is performed once both domains are out of reset.
The requester is reset with its domain: ``cfg_req`` is 0 from the first
``reg_clk`` edge at which ``reg_rst_n`` is low until it rises.

From release 1.3 this includes ``INTENSITY_FLOOR``, which ``reg_rst_n`` keeps.
A write of the floor that is cut by ``reg_rst_n`` takes effect whole or not
at all, and if it takes effect, it does so on an edge before ``reg_rst_n``
rises. Hits accepted after ``reg_rst_n`` rises are therefore judged against
the value that a read returns afterwards.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 16 ns, and for at least four
``reg_clk`` cycles and 15 ``clk`` cycles where a clock runs slower than
rated. This is long enough for the gated clocks (one ``clk`` cycle for the
gate latch and one for the flops), the two-flop synchronizer of the reset in
the other domain (three cycles of the other clock) and the handshake state
behind it.

Latency
-------

Without contention, that is with no other request waiting to leave on
``node_data`` and ``node_ready`` held at 1, a next-node request leaves at
most 5 cycles after the box result that caused it. The count is taken from the rising edge of
``clk`` at which the box result moves to the first edge at which the request
moves with ``node_ready`` held at 1. Seven of the eight root requests of a
beam start wait for the dispatcher and count as contended.
