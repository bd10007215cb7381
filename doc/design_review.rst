Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below was
shown with a failing case, and the plan was fixed before the RTL was
written. A second reading of the plan against the requirements added the
rows D1 and D2. Every row names the test or run that covers it.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Row
     - Failing case
     - Fix
     - Covered by
   * - R1
     - With ``rec_ready`` held low and a record every 24 cycles, the old
       rule "swap when the write bank is full" overwrote a record that was
       still waiting in the read bank, and "stall when both banks are full"
       never fired.
     - Swap only when the read bank is read out completely and the write
       bank holds a record. Stall the classifier while the write bank is
       full and no swap is possible.
     - Bench run ``test=backpressure``, which holds ``rec_ready`` low until
       both banks are full and checks every record. Murphi model
       ``stack_output_pipeline.m``.
   * - R2
     - With one start result per sub-ray, a sub-ray whose root missed could
       finish before its neighbours had started, so an empty record went
       out and the slot was freed twice.
     - One beam-start result per beam, which starts all eight sub-rays
       together, and slot states free, active and closing so that
       completion fires exactly once.
     - Bench run ``test=workload``, whose traffic mixes in beams whose root
       misses on every ray. Murphi model ``request_protocol.m``.
   * - R3
     - Completion counted only merged hits, so a beam with more than eight
       separate hits never finished and eight such beams deadlocked the
       block.
     - Count every hit that leaves the insert-merge loop, whether merged,
       inserted or dropped.
     - Bench runs ``test=workload`` (beams of 24 hits) and ``test=lists``
       (beams of 20 separate hits).
   * - R4
     - The plan dropped the farthest of nine candidates. With a full list at
       10 to 80 m and a hit at 95 m, 80 m stayed as the last return, which
       contradicts the requirements.
     - A full list drops entry 7 and the hit is always inserted.
     - Model unit test ``test_full_list_far_hit`` and bench run
       ``test=lists``.
   * - R5
     - After ``rst_n`` alone, a stale box result was accepted and pushed
       onto an empty stack while the intersection units started a new beam
       in the same slot.
     - The intersection units drop their work at the same reset (see the
       integration notes). A box result with no request outstanding and a
       hit for an inactive slot are discarded and counted as protocol
       errors.
     - Bench run ``test=reset_clk``, which drives stale results after
       release and reads ``PROTOCOL_ERRORS`` back.
   * - R6
     - At ``BEAMS`` above 8 the stack overflowed four banks (word 143 of
       128 at ``BEAMS`` = 9).
     - ``ceil(BEAMS / 2)`` banks, bank = slot / 2, with an elaboration-time
       check of the range.
     - Elaboration at ``BEAMS`` = 6, 7, 8 and 12 in CI.
   * - R7
     - A window write commits in ``clk`` one ``reg_clk`` cycle plus two or
       three ``clk`` cycles after ``cfg_req`` rises, so beams started
       around a write could not be predicted bit-exactly.
     - Beams started before ``cfg_req`` rises use the old value, those
       started after ``cfg_ack`` rises the new one, and those in between
       either. The bench accepts either there.
     - Bench run ``test=config``.
   * - R8
     - A synchronous reset behind a clock gate never took effect, because
       the gate's enable stayed 0 during reset.
     - Every gate's enable is forced on while its domain's reset is
       asserted, and the gate latch is counted in the minimum reset length.
     - The bench's reset runs from random start states
       (``test=reset_clk``, ``reset_both`` and ``stack`` with Verilator's
       random initial values), which fail when the reset term of a list
       store's gate enable is removed. The four-state simulation
       ``scripts/reset_x.sh`` shows no control output unknown after reset,
       on the RTL and on the netlist, but it does not see that fault,
       because the gated registers hold only data.
   * - R9
     - The four stack SRAMs did not fit in a row along the south edge with
       their halos.
     - One compact group of two facing pairs in the south-east corner.
     - The first floorplan run and the floorplan check in CI.
   * - D1
     - With a short shared request queue and fewer ray contexts in the
       intersection units than sub-rays, root requests filled the queue,
       the box path waited for queue space and the contexts waited for
       ``box_ready``. The block hung.
     - One pending request per sub-ray and one slot-free flag per slot in
       the dispatcher. ``box_ready`` never depends on ``node_ready``.
     - Bench run ``test=backpressure``, whose intersection-unit model has
       only 16 ray contexts and starts beams in slots 0, 1 and 2 right after
       reset, and which holds ``node_ready`` low while box results keep
       arriving. Murphi model ``request_protocol.m``.
   * - D2
     - Each reset's copy in the other domain asserted asynchronously, so a
       ``reg_rst_n`` near a ``clk`` edge could load part of a window write,
       and ``cfg_ack`` was forced low at any phase of ``reg_clk``.
     - Each reset reaches the other domain through a two-flop synchronizer
       on both edges. ``cfg_ack`` and ``cfg_rdata`` come only from
       ``reg_clk`` flops. A write is staged in ``clk`` and committed only
       if the synchronized request and reset still permit it three cycles
       later.
     - Bench run ``test=reset_reg``, which sweeps ``reg_rst_n`` over every
       cycle of a write and checks that the register holds the old or the
       new value. The crossings check, which passes on the routed layout
       (run ``signoff_b8``).

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Row
     - Failing case
     - Fix
     - Covered by
   * - M1
     - A hit at 0.25 m with a 0.5 m window gave a lower bound of -8,192,
       which wraps in 24 bits.
     - Clamp the bounds to 0 and 2^24 - 1.
     - Model unit tests of the extremes and bench run ``test=lists``.
   * - M2
     - Each reset crossed into the other domain without a synchronizer.
     - Synchronize each reset in the other domain for the handshake state
       (see also D2).
     - The crossings check, which passes on the routed layout (run
       ``signoff_b8``), and the reset sweep over a register access in
       ``test=reset_reg``.
   * - M3
     - The SDC lacked the 10% derate on the SRAMs, which have only a
       typical view.
     - A 10% early and late cell derate on both SRAM cells in both modes.
     - ``signoff run --early`` in CI.
   * - M4
     - Nothing held SLVT to 25% of the cells.
     - Synthesis with LVT only. SLVT is allowed only in repair after the
       clock tree and is barred at the cap.
     - The Vt-mix check ``scripts/vt_mix.tcl`` in ``make signoff``: no SLVT
       cell in the routed layout of run ``route_b8``.
   * - M5
     - The cell area was underestimated, giving a core of 270 x 68 um.
     - Size from the first synthesis and set ``BEAMS`` from the placed
       count.
     - The first synthesis and placement run, and ``runs/size_beams.rst``,
       which set ``BEAMS`` to 7 on the layout count of the first tree and
       to 8 on that of the balanced tree (run ``signoff_e``).
   * - M6
     - One start result per sub-ray used a third of the box stream.
     - One beam-start result per beam.
     - ``test=workload``, whose beams take one start result each.

Output-bank split
-----------------

Each 256x128 output bank was built as two ``fakeram_256x64`` halves, because
the turned ``fakeram_256x128`` has no pin access on ASAP7 (run
``place_r90``). The block therefore has eight SRAM macros where the plan has
six. A review of that change found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 30 25

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - Serious
     - Power and static IR drop had never run with eight macros, because
       the estimate named a macro the layout does not have.
     - The estimate names ``fakeram_256x64``, and both checks run on the
       final layout.
     - The power and ir checks of the whole sign-off (run ``power_b7`` on
       the ``route_b7`` layout, run ``signoff_a`` on the prefetch-buffer
       RTL, run ``signoff_d``, release 1.0: 60.36 mW, 1.65% on the worst
       rail, and run ``signoff_e`` at eight beams: 60.99 mW, 1.62%).
   * - B2
     - Serious
     - 1.5 mW for each half understated the split bank, since each half has
       its own decoder, control and periphery.
     - 2.1 mW for each half (4.2 mW a bank), from the square-root scaling of
       the specification's 1.5 mW for an 8 kbit 128x64 and 3.0 mW for a
       32 kbit 256x128.
     - The power check (run ``power_b7``: 59.4 mW in total, 45.7 mW of it in
       the SRAMs).
   * - B3
     - Moderate
     - The top cell rows over the output halves (y from 68.6 to 69.7 um, x
       from 91 to 190 um) have no M6 strap, because the macro grid blocks
       the core's M5 straps over each half and its halo. Those rows are fed
       only along the M1 and M2 rails, up to 41 um between feeds.
     - None needed. The static drop in those rows is 0.9 mV on VDD and
       2.1 mV on VSS, against 7.5 and 11.5 mV at the worst point of the
       block, which lies at the south-east stack SRAMs.
     - The ir check, with ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
       read over that area (run ``power_b7``).
   * - B4
     - Serious
     - ``rec_ready`` was not registered, although every stream port should
       be. It drove the pop of the head register and, through the read
       issue, the chip enables of both halves of the read bank and the
       bank's read pointer. At SS with the SRAM derate its worst path had
       44.7 ps of setup slack (to the read pointer), under 10% of the
       period, and the SRAM pins rest on a typical-only model.
     - A three-entry prefetch buffer of flops. A read is issued without
       regard to the record leaving in the same cycle, so ``rec_ready``
       moves only the buffer's read select, count and valid flops. The
       record rate is unchanged. This is the one RTL change after the
       freeze.
     - Run record ``rec_ready``, all bench runs on the RTL, and the
       gate-level runs (24 of 24) and equivalence of run ``signoff_a``.

Release 1.3 change
------------------

Release 1.3 adds the intensity floor (``INTENSITY_FLOOR``). The change was
reviewed before the RTL patch was written, by a reviewer who had no part in
it and was given only the requirements, the specification and the change.
Rows F1 to F8 are its findings, each shown with a failing case. The switch
edge, a full list, the protocol-error cases and the worked example held.
Row F9 is the one change that the floor needed in an existing bench run.
The new bench runs are ``test=floor`` (seed 13), ``test=floor_split`` (seeds
14 and 16) and ``test=floor_reset`` (seed 15), and the model unit tests are
those of the patched model.

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 30 25

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - Moderate
     - Floor 50, and a box result of kind 3 and a legal hit of intensity 10
       for an active slot accepted on one edge. The floor rule called the
       hit "discarded", and the register map counted discarded box results
       and hits in ``PROTOCOL_ERRORS``, two in one cycle as 2. Read
       literally, the counter rose by 2 instead of 1, and by one for every
       hit below the floor.
     - A hit below the floor is "removed by the floor". ``PROTOCOL_ERRORS``
       counts box results and hits discarded as protocol errors, and a
       removed hit sets no flag and moves no counter.
     - Bench run ``test=floor``, which reads the counters and flags after
       every group and after hits below the floor for free, missing and
       finished slots. Model unit test
       ``test_floor_protocol_error_whatever_the_intensity``.
   * - F2
     - Moderate
     - Floor 100, and a write of 200 cut by ``rst_n`` while ``cfg_req``
       stays 1. The reset sets the floor to 0, and the write is performed
       again only some cycles after the reset. A hit of intensity 60 of a
       new beam in that gap is kept, although the change gave only 100 or
       200 as its floor.
     - The interface states that ``rst_n`` sets the floor to 0, that the cut
       write is performed after the reset, and that hits accepted before it
       are judged against 0.
     - Bench run ``test=floor_reset``, which cuts a floor write by ``rst_n``
       in each ``reg_clk`` cycle of the access and checks the value read
       back. In four more rounds it sends one hit per cycle from the end of
       the reset until after ``cfg_ack``, and checks that the record fits a
       single switch from floor 0 to the written value. Both bounds of that
       switch were seen to fail on planted faults: a floor that ``rst_n``
       does not clear while the register port is busy, which fails the
       first round ("fits no switch point"), and, in scratch run
       ``eco_plant_ack`` (seed 15, the patched RTL of commit ``d523e7d``),
       a floor that reaches the hit path 18 ``clk`` cycles after the
       write's commit edge, past ``cfg_ack``, which fails the same round.
       The same fault with a delay of 12 cycles still switches before
       ``cfg_ack`` and passes, as it should.
   * - F3
     - Moderate
     - Slot 0 with all sub-rays finished and a leaf sum of 3, floor 50, and
       a hit of intensity 40 followed by no hit for five edges. Had
       ``loop_drop`` been loaded only with the loop's gated registers, it
       would have stayed 1, and ``drop_accept`` would have counted the hit
       three times and finished the beam early with an empty list.
     - ``loop_drop`` is loaded on every ``clk`` edge and cleared by the
       ``clk`` domain's reset, like ``loop_valid`` (specification, hit
       path).
     - Bench run ``test=floor``, which runs every group a second time with
       its hits sent only after all eight sub-rays have finished, and sends
       a hit below the floor 1 to 16 cycles after the last hit of its beam. Model unit test
       ``test_floor_discarded_hit_completes_beam``.
   * - F4
     - Moderate
     - K1 for beam 1, D for beam 2 below the floor and K2 for beam 2,
       accepted on three edges in a row. A bypass select formed from
       ``fetch_valid`` would give K2 the working register, which holds beam
       1's list.
     - Both bypass selects are formed from ``loop_accept``, which uses
       ``loop_valid``, so a bypass follows only a kept hit of the same beam.
       The specification's hit path says so.
     - Bench run ``test=floor``, which forces this sequence and three like
       it onto consecutive ``clk`` edges, with each removed hit inside the
       gate window of the kept hit behind it. Bench run ``test=floor_split``
       interleaves such hits in traffic.
   * - F5
     - Moderate
     - Slot 0 with all sub-rays finished and a leaf sum of 1, floor 50, and
       one hit of intensity 10. A hit count behind a clock gate enabled by
       ``loop_accept`` would get no edge, so the beam would never finish and
       the slot would never be freed.
     - The slot hit counts, finished flags and ``hit_error`` are on the free
       clock, so no gate enable needed ``drop_accept``. The ECO's register
       list names them.
     - Bench run ``test=floor``, whose floor-4095 group has beams with every
       hit below the floor. Model unit test
       ``test_floor_maximum_keeps_only_saturated_hits``. Equivalence of the
       patched RTL and the ECO netlist in the ECO's sign-off.
   * - F6
     - Minor
     - A floor write cut by ``reg_rst_n`` could take effect with no
       ``cfg_ack`` to bound it, so the bench could not tell from which hit
       on the value read back applied.
     - The interface states that such a write takes effect whole or not at
       all, and if it does, before ``reg_rst_n`` rises.
     - Bench run ``test=floor_reset``, which cuts a floor write by
       ``reg_rst_n`` in each ``reg_clk`` cycle of the access and accepts only
       the old or the new value, and reads the floor in the first
       ``reg_clk`` cycle after each ``reg_rst_n`` pulse in traffic.
   * - F7
     - Minor
     - An entry of intensity 30 listed under floor 0, and the floor then set
       to 50 before the beam ends in mode 0. The field text "lowest
       intensity that is kept" suggested that the entry is filtered, but the
       record reports it.
     - The register map describes the field as the lowest intensity of an
       arriving hit that reaches the list, and the interface states that
       entries already in a list are kept and reported.
     - Model unit test ``test_floor_raised_above_listed_entry``, and bench
       run ``test=floor_split``, whose records are checked against the model
       for every switch point of each floor write.
   * - F8
     - Minor
     - The change left out what an ECO needs: patches applied to a copy, its
       own sign-off configuration, the chain position and hold repair of the
       new scan flops, the limit of 48 flops per gate copy, the crossing of
       the new register and the new tests.
     - The ECO stage (``flow/eco``) and its sign-off configuration
       (``signoff/bhc_eco.toml``) cover it, with the RTL, model and test
       changes as patches in ``eco/`` applied to a copy (specification,
       release 1.3 ECO). The floor is loaded from the staged write data in
       the ``clk`` domain, so it adds no crossing.
     - The sign-off of ``signoff/bhc_eco.toml`` in ``make signoff``, and the
       three floor runs.
   * - F9
     - Minor
     - Bench run ``test=errors`` wrote all ones to 0x07 as an unlisted
       register and expected 0 back, which fails once 0x07 holds
       ``INTENSITY_FLOOR``.
     - The patched bench uses 0x08 for that check. It is the only change to
       an existing run.
     - Bench run ``test=errors`` (seed 7) on the patched RTL, and
       ``test=floor``, which checks the unlisted addresses one bit away from
       0x07.
