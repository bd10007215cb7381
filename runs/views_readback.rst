Hand-off views read back
========================

The build of record (run ``signoff_d``, commit ``855ea5c``, one ``make
signoff`` from a clean checkout on 14 threads) wrote the hand-off views with
the views target of ``make final``, and ``make -C flow read_views`` then
read them back as a top-level team would. The LEF and each Liberty model
went into a one-instance top at SS and at FF, timed against the
specification's port budgets, beside the block's own timing from the
delivered netlist, SPEF and SDC. Paths through the SRAMs rest on their
typical-only views, so every figure here is an estimate.

What the views hold
-------------------

===================  =========================================================
View                 Checked in the written file
===================  =========================================================
``bhc.gds``          top cell ``bhc``, 280.8 x 70.2 um, no shape on V7, M8, V8
                     or M9, 156 M7 pin shapes with ``VDD`` and ``VSS`` labels,
                     the cells of the eight SRAM instances empty
``bhc.lef``          392 pins on M5 (south, north), 94 on M4 (west), 26
                     ``VDD`` and 26 ``VSS`` pins on M7, metal blockages on M1
                     to M7 only
``bhc.v``            no TAPCELL, FILLER or FILLERxp5 cell, 34 tie cells kept
``bhc_physical.v``   all 3,175 taps and 225,389 fill cells, supply pins wired
``bhc.spef``         the flow's extraction, equal to sign-off's for SS, FF
                     and TT but for the date line
``bhc_*.lib``        arcs to ``clk`` or ``reg_clk`` on every port but 97,
                     clock pins 11.72 and 3.23 fF (SS), area 19,712.16 um2,
                     ``VDD`` and ``VSS`` as supply pins
===================  =========================================================

The 97 ports without arcs are the 71 reserved input bits, the 25 constant
output bits and ``scan_en``. These are the ports that the block leaves
unread, ties, or holds by case analysis.

Fixes
-----

The views scripts were first run on the database of run ``route_b7`` in a
scratch folder, where two faults were found and fixed. The models gave the
sum of the cell areas as the area and listed ``VDD`` and ``VSS`` as signal
inputs. They now give the die's area and declare both as supply pins, and
the physical netlist was added at the same time.

``timing_model.tcl`` printed the mean register arrival before it wrote the
model. The timer then kept the SDC's 4 fF output loads in the reduced
parasitics, and every clock-to-output arc came out 11.7 ps long. The print
now follows the model.

The abstract's blockage covers each used layer whole, pins included. An
abstract with the pin shapes cut out of it made no difference to OpenROAD's
router or to ``pdngen``, so the writer's abstract stays. With the block at
(20, 20) um, off the common grid of the M4 to M9 tracks, the router stopped
at the first pin::

    [ERROR DRT-0073] No access point for block/box_data[0] (bhc).

Read-back
---------

The block's own timing from the delivered views equals the sign-off's. Its
worst setup and hold slack are +32.78 ps and +32.73 ps at SS and +290.77 ps
and +6.70 ps at FF, and all 424 port endpoints of sign-off's ``sta.tsv``
agree within 0.01 ps at both corners. The top took the block's mean
register arrival (315.2 ps at SS, 192.9 ps at FF) as the clock of the
registers on the other side of each port, and 5% derates of its own.

With the block at (9.6, 9.6) um, pin access found 2,242 access points and
no pin without one, and ``pdngen`` put 78 vias from the M8 straps onto the
M7 pins of each supply net. Two lines of the log, at SS and at FF::

    read_views: stream inputs    setup 132 ports, worst 61.4 ps in the block and 119.0 in the model, model less block 39.2 to 57.6; without OCV 114.0, 120.0, 5.0 to 6.0
    read_views: packer outputs   hold  129 ports, worst 62.3 ps in the block and 58.8 in the model, model less block -3.5 to 135.8; without OCV 66.0, 72.4, 6.5 to 153.1

The table gives setup at SS and hold at FF, the worst port of each group,
and the range of model less block over the group's ports.

================  =====  ==========  ==========  ================  ============
Ports             Check  Block (ps)  Model (ps)  Model less block  Same, no OCV
================  =====  ==========  ==========  ================  ============
stream inputs     setup  61.4        119.0       39.2 to 57.6      5.0 to 6.0
stream outputs    setup  239.2       220.3       -18.9 to -18.8    -3.0 to -2.9
packer input      setup  270.9       320.1       49.2              5.0
packer outputs    setup  182.1       163.2       -18.9 to -18.8    -3.0 to -2.9
register inputs   setup  1,449.9     1,470.0     11.1 to 20.0      -0.5 to 0.7
register outputs  setup  1,598.3     1,599.3     0.8 to 1.2        3.6 to 3.9
scan inputs       setup  331.2       378.1       10.5 to 47.0      -0.5 to 6.4
scan outputs      setup  269.1       250.4       -19.0 to 1.0      -3.1 to 3.7
stream inputs     hold   15.0        38.8        23.2 to 26.4      1.2 to 1.8
stream outputs    hold   46.6        41.9        -4.8 to 37.9      5.1 to 50.1
packer input      hold   46.2        71.6        25.4              1.6
packer outputs    hold   62.3        58.8        -3.5 to 135.8     6.5 to 153.1
register inputs   hold   16.8        24.0        7.2 to 9.3        2.0 to 2.7
register outputs  hold   50.2        49.4        -0.8 to 0.8       1.0 to 2.6
scan inputs       hold   22.3        41.7        8.7 to 26.1       1.1 to 2.6
scan outputs      hold   43.6        42.8        -3.0 to -0.5      1.0 to 9.6
================  =====  ==========  ==========  ================  ============

Without OCV on either side, they agree within 10 ps on every input and
within 4 ps on output setup. Those few ps lie mostly in the edges at the
pins, which the models take as ideal, where the block sees its BUFx2 and
BUFx4 drivers. With OCV, they do not agree. OpenSTA leaves the SDC's derates
out of a model, so that the top's are not counted twice. The block, however,
counts each budget from the late arrival of its reference register with the
derate (337.6 ps at SS, against the mean of 315.2 ps that the top used), and
derates its own data paths and capturing clock tree. None of that is in the
arcs, so the model reads up to 58 ps more input slack at SS than the block's
sign-off, and up to 19 ps less output setup slack, whose required time the
block moves out with that late arrival.

The second cause is in the hold of the outputs. The model has only the
latest clock-to-output change, so it reads more hold slack than there is.
Without OCV that is up to 78 ps (SS) and 50 ps (FF) at ``box_ready`` and
``hit_ready``, up to 243 ps (SS) and 153 ps (FF) at ``rec_data``, and up to
12 ps at the others. ``rec_data`` is the prefetch buffer's three entries
selected by the one-hot ``read_select``, so its earliest change comes
straight from an entry register and its latest comes through the select. The
integration notes therefore hold the chip to the budgets, or to flat timing,
and leave the models for planning.

The ``shift`` mode has no model, and ``read_views`` does not time it. The
only figures for it come from a session of ``time_views.tcl`` on the shift
constraints with ``scan_en`` released, run on the views of ``route_b7``.
There, the paths of ``scan_en`` to the ``clk`` scan flops and clock gates
kept 5,366.1 ps of setup slack at SS and 5,579.8 ps at FF, and 23.1 ps and
8.5 ps of hold. The 69 flops of chain 7 show as misses there (-3,747.6 ps
at SS), because the shift constraints time ``scan_en`` on ``clk`` and the
bound of one ``clk`` period between the clocks then applies. The signal
itself arrives 0.38 ns after the pin. That session was not repeated on the
views of ``signoff_d``.

Not checked
-----------

The resets, which the block bounds by a maximum delay, were not compared
with the models, nor was any port at TT. The shift mode was not timed on
these views. The read-back found pin access but did not route to the pins,
and the routing test and the off-grid test were single runs on the views of
``route_b7``. The GDS was not merged into a chip nor run through DRC or LVS
there. The abstract was read by OpenROAD alone. ``make -C flow read_views``
took 1 minute 41 seconds.
