Tinikling-BHC specification
===========================

Tinikling-BHC (block ``bhc``) collects the hits of lidar beams traced
through a bounding-volume tree. Each beam is traced as eight diverging
sub-rays. The block takes box-test results and triangle hits from the
intersection units at one of each per cycle, keeps every sub-ray's traversal
stack, sends the next node of each sub-ray back to the intersection units,
keeps a sorted and merged list of up to eight hits for every beam in flight,
and writes the first, strongest and last returns of each finished beam to
the point-cloud packer. It is one flat ASAP7 hard macro closed at 937.5 MHz.

What is seen at the ports and registers is specified in :doc:`interface`.
This document covers the design behind the ports: clocks and resets, the
units and their pipelines, the memories, the floorplan and the physical
design. :doc:`units` lists the signals between the units, :doc:`models` the
Murphi models of the protocols, :doc:`design_review` the review findings
and :doc:`integration` the notes for chip integration.

Main figures
------------

=============================  ============================================
Item                           Value
=============================  ============================================
Main clock ``clk``             1.0666 ns (937.5 MHz), all units and SRAMs
Register clock ``reg_clk``     4.0 ns (250 MHz), asynchronous to ``clk``
Beam slots ``BEAMS``           8 (6 to 12 accepted)
Sub-rays                       ``8 * BEAMS`` = 64
Stack per sub-ray              1 entry in flops and 16 in SRAM
Hit list per beam              8 entries of range and intensity
Throughput                     one hit and one box result per cycle
Box result to next request     4 cycles without contention (limit 5)
SRAM macros                    ``ceil(BEAMS / 2)`` x fakeregfile_128x64,
                               4 x fakeram_256x64 (two per output bank)
=============================  ============================================

Clocks, resets and modes
------------------------

There are two clocks. ``clk`` runs every unit and all SRAMs. ``reg_clk``
runs only the register-port half of ``bhc_regs``. The two are asynchronous
and every signal between them passes a two-flop synchronizer or is held
stable while a synchronized level qualifies it.

There are two modes. In ``func`` the clocks run at their full rates. In
``shift`` both run at 10 ns, ``scan_en`` is 1 by case analysis and both
resets are held inactive. Setup uncertainty is 30 ps and hold uncertainty
8 ps in both modes, with 5% early and late derates on cells and nets and
10% on the SRAM cells, whose Liberty view is typical only.

Both resets are active low. Each enters its own domain through
``bhc_reset_sync``, two flops with an asynchronous clear whose output falls
at once and rises on the second clock edge after the pin rises. These are
the only flops with an asynchronous clear, because no ASAP7 scan flop has
one. Every other flop uses a synchronous reset from that output. Each clock
gate's enable is forced on while its domain is in reset, so that gated
flops see the edges that reset them.

The register-port handshake has state on both sides. Each reset therefore
also reaches the other domain, through a plain two-flop synchronizer that
is synchronous on both edges, and there clears only the handshake state.
An asynchronous assertion across the domains would change the inputs of
the other domain's handshake flops at any phase of its clock.

A reset of the ``clk`` domain alone returns the port side to idle while the
requester may still hold ``cfg_req`` at 1 after its acknowledge. One flop on
the port side, ``request_served``, is set when ``cfg_ack`` rises, cleared only
when ``cfg_req`` is 0 or by ``reg_rst_n``, and keeps the port from taking a
request while it is set. An acknowledged access is therefore never performed
a second time, and an access that the reset cut before its acknowledge is
still performed once the domain is back.

The minimum reset length in :doc:`interface` follows from the slowest
chain. A reset of ``rst_n`` must reach the ``reg_clk`` side through its
synchronizer, which takes up to three ``reg_clk`` cycles (12 ns), and the
``clk`` side needs two ``clk`` cycles for the gate latch and the flops
behind it. Four ``reg_clk`` cycles cover both with a cycle to spare.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Stages
   * - Ingress
     - ``bhc_ingress``
     - port registers of both input streams
     - 1
   * - Traversal stack manager
     - ``bhc_stack``
     - decode, protocol checks, top of stack per sub-ray in flops, spill
       and fill to the stack banks, overflow flag
     - 2
   * - Dispatcher
     - ``bhc_dispatch``
     - one pending request per sub-ray and one slot-free flag per slot,
       round-robin arbiter, output register
     - 1
   * - Insert-merge engine
     - ``bhc_merge``
     - beam table, list store, gate bounds, the one-cycle insert-merge
       loop, completion
     - 3
   * - Return classifier
     - ``bhc_classify``
     - first, strongest and last return of a finished beam
     - 2
   * - Output stage
     - ``bhc_output``
     - record assembly, ping-pong SRAM banks, prefetch buffer, packer stream
     - 3
   * - Register block
     - ``bhc_regs``
     - register port, handshake crossing, configuration and counters
     -

Box path
~~~~~~~~

A box result is registered at the port (cycle 1). In cycle 2 it is decoded
and checked, the sub-ray's top of stack and depth are read through a
64-to-1 multiplexer, and the stack bank is read at the entry below the top
in case the result pops. In cycle 3 the next node is chosen, the stack is
updated and the request is written into the sub-ray's pending slot in the
dispatcher. The dispatcher's output register sends it in cycle 4.

A push writes the old top to the bank (spill) and a pop takes the fill
read of cycle 2 into the top flop. The fill always lands before the same
sub-ray's next result can read it, because that result cannot arrive before
the request has left. A push onto a full stack drops the farther child and
sets the sticky overflow flag.

The dispatcher keeps one pending request for every sub-ray and one
slot-free flag for every slot. A box result only ever arrives for a sub-ray
whose request has left, so its pending slot is always free and the box path
never waits for ``node_ready``. The intersection units may size their ray
contexts below the number of sub-rays without any risk of deadlock (review
row D1).

Stack banks
~~~~~~~~~~~

Each sub-ray has 16 entries of 32 bits in SRAM beyond its top flop. A
two-port 128x64 bank holds two entries per word, so one bank serves two
beam slots: 2 slots x 8 rays x 16 entries = 256 entries = 128 words. The
bank is ``slot / 2``, the word is ``{slot[0], ray, depth[3:1]}`` and the
write mask picks the half by ``depth[0]``. With ``ceil(BEAMS / 2)`` banks
the mapping holds for every ``BEAMS`` from 6 to 12, and an odd ``BEAMS``
leaves half of the last bank unused. One box result per cycle gives at most
one spill and one fill per cycle, which the separate read and write ports
always serve. A spill and a fill in the same cycle can address the same
word, but never the same half.

Hit path
~~~~~~~~

A hit is registered at the port (cycle 1). In cycle 2 it is decoded, its
gate bounds are computed and its beam's list is prefetched from the list
store together with the bounds of every entry. Cycle 3 is the insert-merge
loop, which works on a working list register that carries each entry's
bounds. The window adders and the beam multiplexer therefore stay outside
the loop. If the hit ahead is for the same beam and was kept, the working
register takes the loop's result, otherwise the prefetched list. A hit two
places behind always finds the store up to date, because the store is
written in the same edge as the working register.

In the loop the new range is compared with the bounds and the ranges of all
eight entries in parallel, the saturated intensity sums of all eight are
formed in parallel, and one-hot selects choose the entry to merge into or
the place to insert. The loop has no multicycle path or other exception.

From release 1.3 the hit path also applies the intensity floor. The 12-bit
register ``intensity_floor`` in ``bhc_regs`` is written on the same commit
edge as ``WINDOW`` and ``MODE`` and goes straight to the merge engine. As a
hit enters the fetch stage of cycle 2, the flop ``fetch_keep`` takes the
compare of its intensity with the floor (``hit_in_intensity >=
intensity_floor``). At the bounds stage ``loop_valid`` is loaded with
``fetch_valid & fetch_keep``, and a new flop ``loop_drop`` with
``fetch_valid & ~fetch_keep``. Like ``loop_valid``, ``loop_drop`` is loaded
on every ``clk`` edge and cleared by the ``clk`` domain's reset, so it marks a
removed hit for one cycle only. A removed hit leaves ``loop_accept`` at 0, so
the list store is not written and ``HITS_DROPPED`` does not move. Both
bypass selects (``fetch_bypass`` and ``bounds_bypass``) are formed from
``loop_accept``, so a bypass is taken only behind a kept hit of the same
beam. A second term, ``drop_accept``, is ``loop_drop`` with the same slot
tests as ``loop_accept`` (slot legal, active and not finished). It counts the
removed hit against its slot's pending hits, and a removed hit that fails
these tests raises the hit protocol error, as a kept hit does. The pending
counts, finished flags and ``hit_error`` are on the free clock, so no clock
gate's enable changes. A hit accepted at edge A stays in the ingress
register until edge A+1, at which ``fetch_keep`` samples the compare. The
hit therefore sees a new floor exactly when the floor register took it at A
or earlier, which gives the switch edge that :doc:`interface` states.

The compare is a 12-bit comparison between two registers, the hit's ingress
register and the floor register, with a full cycle at SS (about 985 ps, see
`Sizes and margins`_). The register block stands at the west edge, away from
the merge engine, and the cycle leaves room for that wire. ``loop_valid`` and
``loop_drop`` each take one more gate in cycle 2, and the one-cycle
insert-merge loop is unchanged.

Beam completion and output
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot is free, active or closing. A beam is finished when all eight
sub-rays are finished and the number of hits that have left the loop equals
the sum of its leaf counts. A hit removed by the intensity floor counts too,
through ``drop_accept``, although it writes nothing. Each slot keeps one
32-bit count of its pending hits, the leaf counts less the hits, so both
sums are taken modulo 2^32. An intersection unit would have to hold back
2^32 hits of one beam, over four seconds at one hit per cycle, to finish a
beam early. The finished flag needs the pending count's next value to be
zero. That test must not wait for the 32-bit carry chain, because
``loop_accept`` closes the insert-merge loop and arrives late, so it is
taken from the bits of the two operands directly (a sum is zero exactly when
each bit of ``a ^ b`` equals ``a | b`` one bit down), once for a cycle with
a hit and once without, and ``loop_accept`` selects between them last. The
slot then turns closing, so completion fires once, and the classifier reads
the final list. Once the record is written to the output bank, the slot's
list and counts are cleared and the dispatcher sends the slot-free request.

Records are written into one 256x128 single-port bank while the other is
read towards the packer. Each bank is two fakeram_256x64 macros side by
side, one for each half of the record, because a fakeram_256x128 is taller
than the die and its pins cannot be reached when it is turned (see
``runs/place_r90.rst``). The block therefore has eight SRAM macros, four
stack banks and four output halves, where the plan had six. The banks swap
only when the read bank has been read out and the write bank holds at least
one record (review row R1). When
the write bank is full and no swap is possible, the classifier stalls and
finished beams wait in their slots. The hit path never stalls. Reads pass a
three-entry prefetch buffer of flops, so that ``rec_ready`` may fall at any
time. A read is issued while the buffer and the read in flight leave an
entry free, without counting the record that leaves in the same cycle. With
``rec_ready`` high one record still leaves every cycle, and ``rec_ready``
moves only the buffer's read select, count and valid flops and reaches no
SRAM pin (review row B4).

At one record every 24 cycles a bank fills in 6,144 cycles (6.6 us), which
is the longest time the packer may hold ``rec_ready`` low before the
intersection units see no freed slots.

Sizes and margins
-----------------

The clock period is 1,066.6 ps. After 30 ps of setup uncertainty and a 5%
late derate on the data path, a register-to-register path has about 985 ps
for clock-to-output, logic, wires and setup at SS. The insert-merge loop is
the longest path that cannot be cut: 24-bit comparisons against all eight
entries, a one-hot select and one multiplexer level, about 20 cell levels.

Hold at the fast corner keeps a margin of the block's own. Flat timing of a
chip in OpenSTA, with each block's netlist and parasitics inside the chip's,
has read hold inside an ASAP7 block 4 to 6 ps worse than the block timed
alone (the signoff command's notes on closing, section "asap7, at 20,000
cells and more"): the chip's tree delivers the clock to the block's pin with
its own slew, and the block's edge nets see the chip's loads. The block
therefore keeps at least 6 ps of hold slack at FF in both modes after
sign-off extraction, on top of the 8 ps hold uncertainty of the constraints
(goal ``hold_slack_ns``, at least 0.006 ns), so that the chip needs no flat
hold check of the block's inside. The flow reaches it in two steps. Hold
repair on the placement and global-route estimates works to 15 ps
(``HOLD_MARGIN``); in release 1.1 that left every endpoint but two scan hops
at 10 ps or more once extracted (run ``signoff_e``). The ECO stage, on its
own extraction, which reads hold within 0.01 ps of sign-off's, then swaps
cells to reach 7 ps (``HOLD_GOAL``), 1 ps above the goal.

Each stream port is registered at the edge. The intersection units use
480 ps of the cycle outside the block and the packer 420 ps, which leaves
about 560 ps from an input pin to its port register and about 620 ps from
an output register to the pin. The register port has 2.2 ns of its 4 ns
cycle outside.

========================================  ========================================
Item                                      Size at ``BEAMS`` = 8
========================================  ========================================
Stack SRAM                                8 x 8 x 16 x 32 bits = 32,768 bits,
                                          four 128x64 banks, all used
Top-of-stack and pending pointers         2 x 64 x 32 = 4,096 flops
List store                                8 beams x 8 entries x 37 bits = 2,368
                                          flops
Output banks                              2 x 256 records of 128 bits
Beam interval at 24 hits per beam         24 cycles (25.6 ns)
Time to fill an output bank               256 x 24 = 6,144 cycles (6.55 us)
========================================  ========================================

The number of beam slots sets the size. Synthesis gave 38,267 cells at
``BEAMS`` = 7, 42,646 at 8 and 47,543 at 9, about 4,400 cells a slot. The
size target of about 48,000 placed cells counts the cells that scan, the
tree and repair add. With the first clock tree they added 23%, most of it
hold buffers on the scan paths and the SRAM inputs, and ``BEAMS`` = 7 came
nearest (run ``size_beams``). The balanced tree of release 1.0 adds about
10%, so ``BEAMS`` is now 8, the planned eight beams in flight, with
47,172 placed cells in release 1.1 (run ``signoff_e``) and 47,185 in
release 1.2 (run ``signoff_h``). The stack fills all four banks.

Floorplan
---------

The die is a 4:1 rectangle sized for 54% utilization of cells, taps and
macros at the start, with the flops counted as scan flops. At ``BEAMS`` = 8
that is 7,079 um2 of cells, 108 um2 of taps and 3,933 um2 of macros in the
first synthesis, which gives 264 rows. The row count was then frozen
(``DIE_ROWS``), so the outline no longer follows the synthesized area:

=====================  ==========================================
Outline                Size
=====================  ==========================================
Die                    289.44 x 72.36 um, 20,944 um2 (``die_area_um2``)
Core                   288.36 x 71.28 um, 0.54 um from each die edge
Rows                   264 of 0.27 um
Starting utilization   54.0% of the core's 20,554 um2, after scan replacement
=====================  ==========================================

Release 1.0 at ``BEAMS`` = 7 had 256 rows, a die of 280.80 x 70.20 um.

The patched RTL of release 1.4 synthesizes to 206 um2 more cells, with its
32-bit pending counts, and at 264 rows it started at 55.03% (run
``signoff_l``). Its outline therefore has 266 rows (``ECO_DIE_ROWS`` in the
top Makefile), the most that ``die_area_um2`` <= 21,258 allows: a die of
291.60 x 72.90 um (21,257.6 um2) and a core of 290.52 x 71.82 um. The
floorplan rules and pin regions are the same.

The four stack banks stand in the south-east corner as two facing pairs
(R0 and MY) whose pin edges face a shared channel for the bank interface
logic. The top-of-stack flops, the stack control and the box ingress lie
west of them, over the box and node pins. The output banks' four halves
stand upright along the north edge, a few rows in, as two facing pairs with
the classifier and output stage below them. The insert-merge engine sits in
the centre-west over the hit pins, and the register block and its
synchronizers at the west edge.

=====================================  =======================
Ports                                  Edge
=====================================  =======================
``hit_*``                              south, centre-west
``box_*``, ``node_*``                  south, east
``rec_*``                              north
``cfg_*``, clocks, resets, ``scan_*``  west
=====================================  =======================

Every macro has a 2 um halo, and the channels between macros carry soft
placement blockages. The floorplan script finds every object by query, so
the macro count follows ``BEAMS``.

The grid has M1 and M2 rails, M5 and M6 straps and M7 supply pins. M8 and
M9 stay empty for the chip's grid. The SRAMs' M4 supply pins are reached by
M5 straps in macro grids.

Both clocks enter on the west edge. The tree of ``clk`` uses BUFx4 to BUFx12
buffers, with its wires estimated on M5 and routed on M4 to M7. Before the
tree is built, every clock gate is split by location into copies of at most
48 flops, each placed at the middle of its flops, so that every gated
branch has the same two buffer levels below its gate. The tree builder's
delay chains, which matched the separate tree of the free flops to the
gates' tree, are taken out, and tree buffers that drive more than six
buffers are split. Each gate or free leaf whose flops arrive more than 16 ps
early then gets one more buffer at its clock input, round by round (see
``runs/clock_tree_balance.rst``). The SRAMs' clock pins are taken off the
clock before the tree is built, and each SRAM then gets its own buffer
beside its clock pin, driven from one level above the nearest leaf of the
register tree, and is held 10 ps ahead of the flops, which gives its inputs
the hold time they need. After the tree every scan chain is reordered leaf
by leaf, so that neighbours in a chain share a clock leaf and need no hold
buffer. A buffer that feeds logic as well as the chain stays where it is,
and the stage compares what every logic pin reads before and after the
reordering (``runs/signoff_c.rst``). The port budgets count from the mean arrival at the port registers,
so the constraints are read again once the tree is built.

The tree of the patched RTL (``CLOCK_TREE_REVISION`` = 2, which the top
Makefile sets for ``make final``; release 1.2 builds revision 1) takes four
more steps once the constraints are read again, in
``flow/scripts/cts_drive.tcl`` and in the balancing of
``flow/scripts/cts.tcl``:

* The ``clk`` pin moves to the free M4 track of the west edge nearest the
  height of the tree's root, and the trunk's repeater stands on the straight
  line from the pin to the root, a third of the way. The pin placer had put
  ``clk`` at the north end of the west edge, about 40 um above the root.
* Each clock gate drives the second level of its own tree, and the root
  buffer that the tree builder put beside it is taken out, so a gated flop
  sits two stages below its gate in place of three.
* Every clock buffer or gate whose loads see more than 35 ps of slew at SS
  (``CLOCK_SLEW_GOAL``) takes the next size up, BUFx4 to BUFx24 and ICGx1
  to ICGx4, for up to four rounds. The SRAMs' own buffers keep their size,
  since a faster SRAM buffer would only add to the skew.
* The balancing judges each group by the latest mean at or below it,
  delays no group in a round in which a group above it is delayed, and
  takes a delay out again once any flop below it passes the target by more
  than 6 ps. A buffer of the register tree that drives flops as well as the
  leaf buffers of other groups gets a delay for its own flops alone.

At the floorplan of 266 rows, the balancing's target (the 98th percentile of
``clk`` at SS, with the derates, after the tree is built) fell from 388.8 ps
with the steps of release 1.2 (run ``rows_266``) to 353.1 ps (run
``signoff_m``).

Power
-----

The power estimate of the SRAMs is 1.5 mW for each fakeregfile_128x64 and
2.1 mW for each fakeram_256x64 half. The plan's figures are 1.5 mW for an
8 kbit 128x64 and 3.0 mW for a 32 kbit 256x128, which grows as the square
root of the bits. Each half of an output bank is a 16 kbit macro with its own
decoder and control, so it takes that scale's 2.1 mW, and a bank 4.2 mW
instead of the 3.0 mW of one 256x128. The power check runs the bench's
sustained workload on the final netlist at the signed-off period, and the
static IR drop is read with the grid fed at the assumed crossings of the
chip's M8 straps with our M7 pins (20 um pitch). Both rails must stay within
2% of the supply. The SRAM figures are estimates, so the power and drop
are estimates too.

RTL freeze
----------

The RTL is frozen at commit ``dee7ad8`` (``BEAMS`` = 7). After the freeze an
RTL change needs a reason from a report, a review or a failing test, which
its commit message and its run record give. Two changes followed. The
three-entry prefetch buffer of the output stage (commit ``8a2dd0b``) has
review row B4 and ``runs/rec_ready.rst`` as its reason. ``BEAMS`` went from 7
to 8 (commit ``3a674ce``) because the balanced clock tree left 42,830 placed
cells at 7, 10.8% under the size target, and ``runs/size_beams.rst`` gives
the counts.

Patched RTL and releases
------------------------

Release 1.3 added the intensity floor (:doc:`interface`, section "Intensity
floor"), and release 1.4 adds two repairs: the ``request_served`` flop of
the register port and the 32-bit pending-hit count of each slot
(`Clocks, resets and modes`_ and `Beam completion and output`_). The frozen
RTL, model, testbench and case generator of release 1.2 stay as they are,
so that ``make base-final`` still rebuilds release 1.2. The changes to them
are patches in ``eco/`` (``rtl.patch``, ``model.patch``, ``testbench.patch``
and ``cases.patch``), which the Makefile applies to a copy under
``build/eco/src``. Since release 1.4 the whole flow lays out the patched RTL
in ``build/eco/flow``, with release 1.2's floorplan settings, pin regions
and scan settings, an outline of 266 rows (`Floorplan`_) and the clock tree
of revision 2 (both in `Floorplan`_), and ``signoff/bhc_eco.toml``
signs it off against the same limits. The pending count replaces two 16-bit counts of
every slot with one 32-bit count and its adders, which is a larger patch
than the cone copy below was sized for, so release 1.4 is a new layout.

Release 1.3 itself was a functional ECO on the routed layout of release
1.2, made by the stage in ``flow/eco``, which runs at commit ``2a797b2``
(``make eco`` there) and is no longer part of the build. It added 14 scan
flops (``intensity_floor``, ``fetch_keep`` and ``loop_drop``) and changed the
cones of ``loop_valid``, ``hit_error``, the slot hit counts and finished
flags and the read-back register. Its size bound and stage follow.

Release 1.3 ECO size
~~~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized by the base's own script, and
``flow/eco/eco_cones.py`` then takes the fan-in cone of every changed and
new register from that netlist (the registers are named in
``eco/registers.txt``). A cone ends where the layout already has the net:
at register and macro outputs, at input ports, and at the data input of a
register whose logic did not change. The synthesized cones hold 1,830 gates
(among them 239 XOR and XNOR gates and 54 majority gates of the hit-count
adders and compares) and the 14 new flops, and they reach 624 nets of the
layout. The cones of ``slot_hits`` and ``slot_finished`` are most of it,
because the count and its compare with the leaf sum are one cone for each
slot.

The stage adds a few cells of its own. Each of the 15 scan hops into,
between and out of the new flops goes through a delay cell, and one buffer
takes scan enable to them. Isolation buffers on start nets with little
setup slack and delay cells on the patch's hold endpoints are left to the
repair, and we allow 2% of the cone for them. So the bound on
``cells_added`` is 1,830 + 14 + 16 + 37 = 1,897. The gates that fed only
the old logic of the changed registers are swept, and the fill around the
patch is not counted.

Release 1.3 ECO stage
~~~~~~~~~~~~~~~~~~~~~

Synthesis of the patched RTL groups some register arrays otherwise than
the frozen RTL's synthesis did. The 64 bits of ``slot_done`` (eight 8-bit
words) are four 16-bit groups in the layout and two 32-bit groups in the
new netlist, so that ``slot_done[1][0]`` is a bit of slot 2 in one and of
slot 4 in the other. ``eco_cones.py`` pairs every bit of such an array by
its place in the whole array, and stops unless each pair's next-state logic
reads the same registers and ports in both netlists. It also writes the new
netlist with those bits under the layout's names
(``1_synth_layout_names.v``), which the ECO's sign-off compares with the
final netlist, since its equivalence check pairs registers by name.

The patch is placed with every start cell fixed, and fill then goes into
every free site, as in the base's fill stage. The routing keeps no wire of
release 1.2: every net is routed again from global routing on, with the
placement, the power grid and the tree's cells kept. Routing only the nets
that the patch touched, with the old wires kept, stopped five times when the
router ripped up an untouched net whose pins then had no access point
(``runs/eco_trials.rst``). The base's last-swap, final, GDS and view stages
then run on the routed patch unchanged.

Verification
------------

The Python reference model in ``model/`` is bit-exact with
:doc:`interface`. The top-level testbench in ``tb/`` was written from that
document alone and checks every output against the model's results, read
from case files in ``tests/cases/`` that ``tests/make_cases.py`` writes
with the model. The protocol with the intersection units and the stack and
output pipelines are model-checked in Murphi (:doc:`models`).

Verification results
--------------------

Each test below names the testbench run that performs it (its entry of
``plusargs`` in ``design.json``) or the script, and its last result with the
run that gave it. Two runs stand behind the table, and run ``signoff_i``
repeated the second.

===============  =============================================================
Run              What ran
===============  =============================================================
``function_rr``  ``make model-test``, ``make model`` and ``make model-planted``,
                 which do not depend on the RTL
``signoff_h``    ``make signoff`` of commit ``f939bc5`` at ``BEAMS`` = 8 from an
                 empty ``build/``: the build, the whole sign-off with all
                 twelve bench runs, coverage and mutants, and
                 ``scripts/own_checks.sh``; signed off again at ``b3f1754``,
                 which holds its record
``signoff_i``    the same in a second clone and build folder: the same
                 layout, figures and check results as ``signoff_h``
===============  =============================================================

.. list-table::
   :header-rows: 1
   :widths: 22 30 34 14

   * - Test
     - Bench run or script
     - Result
     - Run
   * - Reference model
     - ``make model-test``
     - 54 unit tests pass
     - ``function_rr``
   * - Sustained workload and insertion rate
     - ``+test=workload +seed=1``
     - 300 beams in 7,566 cycles, then a same-beam burst of 240 hits in 240
       cycles, one insertion per cycle
     - ``signoff_h``
   * - Power from the workload's activity
     - sign-off check ``power``
     - 60.98 mW at TT, SRAMs on the specification's estimates
     - ``signoff_h``
   * - Box result to next-node request
     - ``+test=latency +seed=2``
     - 4 cycles (limit 5)
     - ``signoff_h``
   * - Hit lists: insert, merge and drop
     - ``+test=lists +seed=3``
     - pass
     - ``signoff_h``
   * - Stacks: spill, fill and overflow
     - ``+test=stack +seed=4``, ``+test=stack +seed=12``
     - pass
     - ``signoff_h``
   * - Back-pressure and a full output stage
     - ``+test=backpressure +seed=5``
     - pass, 260 records held from idle and 515 with both banks full
     - ``signoff_h``
   * - Configuration changes in traffic
     - ``+test=config +seed=6``
     - pass
     - ``signoff_h``
   * - Protocol errors and the cases from the Murphi counterexamples
     - ``+test=errors +seed=7``
     - pass
     - ``signoff_h``
   * - Round-robin order within a slot
     - every run: no sub-ray of a beam sends a second request before all
       eight roots of the beam have left
     - pass
     - ``signoff_h``
   * - ``rst_n`` alone, in mid-traffic
     - ``+test=reset_clk +seed=8``, ``+test=reset_clk +seed=11``
     - pass
     - ``signoff_h``
   * - ``reg_rst_n`` alone, in mid-traffic
     - ``+test=reset_reg +seed=9``, each pulse during a write of ``WINDOW``
       or ``MODE``
     - pass
     - ``signoff_h``
   * - Both resets together
     - ``+test=reset_both +seed=10``, and the first reset of every run
     - pass
     - ``signoff_h``
   * - Each reset at its minimum length
     - the three reset runs: the first reset, two of the three resets in
       traffic, about half of the ``reg_rst_n`` pulses and every third pulse of the
       sweep below last exactly the minimum length
     - pass
     - ``signoff_h``
   * - Resets from a random start state
     - ``+verilator+rand+reset+2`` in the runs with seeds 8, 9, 10 and 12,
       all ones (``+verilator+rand+reset+1``) in seed 11
     - pass
     - ``signoff_h``
   * - Resets in each cycle of a transfer between the clocks
     - the three reset runs start a reset in each of the ten ``reg_clk``
       cycles of a register write and of a read; ``+test=errors +seed=7``
       moves the release of ``rst_n`` over a ``reg_clk`` cycle with a beam
       start held at the box port
     - pass
     - ``signoff_h``
   * - An access in the first cycle after each reset
     - the three reset runs raise a register access in the first ``reg_clk``
       cycle after the reset; after ``rst_n`` a stale box result and hit are
       offered in the first ``clk`` cycle, and ``+test=reset_clk`` offers a
       beam start before any slot-free request
     - pass
     - ``signoff_h``
   * - Murphi models
     - ``make model``
     - no error: ``request_protocol`` 665,765 states in 31 s,
       ``stack_output_pipeline`` 209,660 states in 95 s
     - ``function_rr``
   * - Murphi models on planted faults
     - ``make model-planted``
     - each of the six patched copies fails with its named error
     - ``function_rr``
   * - Four-state reset simulation (Icarus)
     - ``scripts/reset_x.sh``
     - RTL: pass, 237 samples known, and final netlist: pass
     - ``signoff_h``
   * - Scan shift through every chain
     - ``scripts/scan_shift.sh``
     - pass, 8 chains shifted at 10 ns on the final netlist
     - ``signoff_h``
   * - Gate-level runs
     - sign-off check ``gatesim``: all twelve runs on the synthesized and the
       final netlist, from three random starts and all ones
     - 24 of 24 pass
     - ``signoff_h``
   * - Line and branch coverage
     - sign-off check ``coverage``
     - 99.3% of lines (569 of 573), 99.0% of branches (194 of 196)
     - ``signoff_h``
   * - Mutants
     - sign-off check ``mutants``
     - 30 of 30 caught (one set aside), 19 of 20 in control logic, one
       survivor (mutant 108)
     - ``signoff_h``
   * - Vt mix, utilization and outline
     - ``scripts/own_checks.sh``
     - pass: 0 SLVT cells (one RVT, the rest LVT), 54.03% utilization, die
       4.0000:1
     - ``signoff_h``
   * - Clock tree of ``clk`` against our own targets
     - ``scripts/own_checks.sh``
     - pass: 343.3 ps of insertion and 42.6 ps of skew at SS against 350
       and 60 ps
     - ``signoff_h``
   * - Change of ``scan_en`` between shift and capture
     - ``scripts/own_checks.sh`` (``scripts/scan_enable.sh``)
     - pass: 10,847 of 10,847 test-enable pins timed, hold +32.9 ps at SS
       and +23.8 ps at FF, setup over 5.2 ns
     - ``signoff_h``
   * - Flat timing across a hierarchy
     - none, because the block is one flat macro and the sign-off timing
       check is already flat
     - no such test
     - none

Release 1.4
~~~~~~~~~~~

The sign-off configuration of the released design, ``signoff/bhc_eco.toml``,
runs the same checks on the patched copy in ``build/eco/src``. Its bench is
the patched testbench with the twelve runs of ``design.json`` unchanged
except that ``test=errors`` uses 0x08 as its unlisted address, and eight
more runs, listed as an extra bench, which the sign-off command runs under
``coverage`` and ``mutants`` (``--only bench`` runs only the twelve). Every
figure in this table is from run ``signoff_m``: ``make signoff`` of commit
``54652a2``, and ``signoff run --record`` and ``--release`` on that build at
commit ``38b3b3c`` (``runs/signoff_m.rst``). The failures on the RTL of
release 1.3 came from the same bench runs on the RTL and model of commit
``2a797b2``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 34 14

   * - Test
     - Bench run or script
     - Result
     - Run
   * - Patched reference model
     - ``make eco-source`` (pytest of the patched model)
     - 67 unit tests pass
     - ``signoff_m``
   * - The twelve runs of release 1.2 on the patched RTL, floor at 0
     - ``design.json`` runs on ``eco/design.json``
     - 12 of 12 pass; the workload still inserts 240 hits in 240 cycles
     - ``signoff_m``
   * - Floor rule, read-back, protocol errors below the floor, forced
       bypass sequences (review rows F1, F3, F4)
     - ``+test=floor +seed=13``
     - pass
     - ``signoff_m``
   * - Floor writes in traffic, one switch point (F7)
     - ``+test=floor_split +seed=14``, ``+seed=16``
     - pass
     - ``signoff_m``
   * - Each reset during a floor write, access in the first cycle after
       each reset (F2, F6)
     - ``+test=floor_reset +seed=15``
     - pass
     - ``signoff_m``
   * - An acknowledged access of each RW register and a read, with
       ``cfg_req`` held 12 to 30 ``reg_clk`` cycles and ``rst_n`` falling 0 to
       2 cycles after ``cfg_ack``, fields kept or changed; no second
       ``cfg_ack``, reset values read back, an access cut before its
       acknowledge performed after the reset
     - ``+test=cfg_rst_hold``, seeds 17, 18 (random start state) and 19
     - pass; all three seeds fail on the RTL of release 1.3
     - ``signoff_m``
   * - One beam with 65,536 hits held back past its last sub-ray, record
       against the model, sent with the leaf results first and then with
       the hits first
     - ``+test=count_wrap +seed=20``
     - pass; fails on the RTL of release 1.3 with an empty record
     - ``signoff_m``
   * - Coverage, all runs
     - sign-off check ``coverage``
     - 98.8% of lines (591 of 598), 98.0% of branches (199 of 203)
     - ``signoff_m``
   * - Mutants of the patched RTL
     - sign-off check ``mutants``
     - 30 of 30, control 19 of 20 (survivor 108, below)
     - ``signoff_m``
   * - Gate-level runs of the synthesized and the final netlist
     - sign-off check ``gatesim``: the twelve runs of ``design.json`` (floor
       at 0) on each netlist, from four start states; the eight runs of the
       extra bench do not run at gate level
     - 24 of 24
     - ``signoff_m``
   * - Final netlist against the synthesized netlist and the patched RTL
     - sign-off checks ``equiv`` and ``rtl``
     - pass, 6 of 6 items each
     - ``signoff_m``
   * - The layout checks, timing, power and drop
     - the whole sign-off of ``signoff/bhc_eco.toml``
     - ``SIGNOFF PASS bhc_eco: 29 passed`` with ``--release``
     - ``signoff_m``
   * - Our own checks on the final database
     - ``scripts/own_checks.sh --eco``
     - 6 passed, 0 failed: utilization 54.21%, ``clk`` insertion 326.4 ps
       and skew 43.8 ps at SS, ``scan_en`` hold +14.8 ps at SS and +1.0 ps
       at FF
     - ``signoff_m``

Release 1.3's ECO was judged by the same checks in run ``eco_k``
(``runs/eco_k.rst``), with the first four runs of the extra bench.

Mutants
~~~~~~~

Two control mutants survived run ``signoff_b7``. At ``BEAMS`` = 8, in run
``signoff_e``, they are mutants 93 and 108, and the bench catches 93.

Mutant 93 loads the round-robin mask of a slot in every cycle instead of
only when the slot is served. A slot that waits while another slot is
served then skips one of its sub-rays, and a sub-ray can be served twice
while another one of its beam still waits. The testbench checks the
round-robin order within a slot in every run, and the mutant fails eleven
of the twelve runs (all but ``+test=latency +seed=2``).

Mutant 108 loads the held ``cfg_write`` of the register port on every
``reg_clk`` edge instead of only at the edge that takes a request. The held
copy is read twice, by the ``clk`` side when it stages the access and by the
port side at the edge that raises ``cfg_ack``, where it chooses between the
read data and 0. Both reads fall between the edge that takes the request
and the edge that raises ``cfg_ack``. The handshake requires ``cfg_write``
to be held from before ``cfg_req`` rises until ``cfg_ack`` is 1, so a copy
loaded on every edge holds the same value whenever it is read. After
``cfg_ack`` the requester may change the fields, but no side reads the copy
again before the next request is taken, and ``request_served`` keeps a
``cfg_req`` held after its acknowledge from being taken again, also through
a reset of the ``clk`` domain. An access that such a reset cuts before its
acknowledge is taken again while the fields are still held. No sequence
allowed at the ports tells mutant 108 from the design, and it stays a
survivor.

The sign-off command set aside mutant 5, the test pin of a clock gate stuck
at 0, which shows only in scan mode. At ``BEAMS`` = 7 it also proved one
control mutant equivalent, which took the reset out of the clock-gate enable
of one sub-ray's request entry. The draw at eight beams has no such mutant.
