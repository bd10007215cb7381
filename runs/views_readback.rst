Hand-off views read back
========================

The build of record (run ``signoff_e``, ``BEAMS`` = 8, flow scripts of
commit ``ec0bbe6``, 14 threads) wrote the hand-off views with the views
target of ``make final``, which ``make signoff`` runs first. ``make -C flow
read_views`` then read them back as a top-level team would. The LEF and
each Liberty model went into a one-instance top at SS and at FF, timed
against the specification's port budgets, beside the block's own timing
from the delivered netlist, SPEF and SDC. Paths through the SRAMs rest on their
typical-only views, so every figure here is an estimate.

The release build, run ``signoff_g`` (commit ``8c52e94`` from an empty
``build/``), wrote the same views: ``bhc.v``, ``bhc_physical.v``,
``bhc.lef``, both SDC files and both Liberty models are the same files,
``bhc.spef`` differs only in its ``*DATE`` line and ``bhc.gds`` only in its
time stamps. ``make -C flow read_views`` on that build took 1 min 36 s and
printed the same 40 result lines as on ``signoff_e``.

Release 1.2
-----------

The release 1.2 build, run ``signoff_h`` (commit ``f939bc5`` from an empty
``build/``), wrote its views in the same ``make signoff``, and ``make -C flow
read_views`` on them, in its clone at ``b3f1754``, took 2 min 14 s (beside a
detailed routing on the same machine). The block's own timing from the
delivered netlist, SPEF and SDC equals that build's sign-off: worst setup
and hold of +29.09 ps and +24.35 ps at SS and +285.98 ps and +8.76 ps at
FF. ``pdngen`` again put 81 vias onto ``VDD`` and 108 onto ``VSS``, and 97
ports have no arcs. The mean register arrival that the top used was
314.9 ps at SS and 193.8 ps at FF. Its table, as below for ``signoff_e``:

================  =====  ==========  ==========  ================  ============
Ports             Check  Block (ps)  Model (ps)  Model less block  Same, no OCV
================  =====  ==========  ==========  ================  ============
stream inputs     setup  55.7        110.9       38.8 to 55.3      4.9 to 6.8
stream outputs    setup  209.2       190.5       -18.8 to -18.7    -2.9 to -2.8
packer input      setup  271.1       319.2       48.1              4.8
packer outputs    setup  185.3       166.6       -18.8 to -18.6    -2.9 to -2.7
register inputs   setup  1,453.7     1,473.9     10.9 to 20.2      -0.6 to 1.1
register outputs  setup  1,611.6     1,612.8     0.9 to 1.4        3.6 to 4.1
scan inputs       setup  316.5       362.2       10.4 to 45.7      -0.6 to 6.1
scan outputs      setup  256.3       237.5       -18.8 to 1.1      -2.9 to 3.8
stream inputs     hold   26.9        51.2        24.3 to 26.4      2.3 to 2.9
stream outputs    hold   53.3        47.9        -5.6 to 39.9      4.3 to 52.2
packer input      hold   45.4        71.1        25.6              2.8
packer outputs    hold   60.9        67.3        -4.6 to 134.7     5.4 to 152.0
register inputs   hold   15.6        22.4        6.8 to 9.4        1.9 to 2.7
register outputs  hold   46.5        46.0        -0.5 to 0.7       1.3 to 2.5
scan inputs       hold   25.6        43.6        8.7 to 27.1       2.3 to 2.9
scan outputs      hold   44.0        43.4        -3.4 to -0.6      1.2 to 8.7
================  =====  ==========  ==========  ================  ============

Without OCV the two agree within 10 ps on every input and within 5 ps on
output setup, and the causes below are unchanged. The stream inputs'
setup is +55.7 ps against +3.9 ps, because the ``node_ready`` path no
longer carries a hold buffer (``runs/hold_margin.rst``). The rest of this
record describes the views and the read-back of run ``signoff_e``; the
files of ``signoff_h`` were not checked again one by one beyond what is
said here.

What the views hold
-------------------

===================  =========================================================
View                 Checked in the written file
===================  =========================================================
``bhc.gds``          top cell ``bhc``, 289.44 x 72.36 um, no shape on V7, M8,
                     V8 or M9, 162 M7 pin shapes with ``VDD`` and ``VSS``
                     labels, the cells of the eight SRAM instances empty
``bhc.lef``          392 pins on M5 (south, north), 94 on M4 (west), 27
                     ``VDD`` and 27 ``VSS`` pins on M7, metal blockages on M1
                     to M7 only
``bhc.v``            no TAPCELL, FILLER or FILLERxp5 cell, 34 tie cells kept
``bhc_physical.v``   all 3,262 taps and 244,431 fill cells, supply pins wired
``bhc.spef``         the flow's extraction, equal to sign-off's for SS, FF
                     and TT but for the date line
``bhc_*.lib``        arcs to ``clk`` or ``reg_clk`` on every port but 97,
                     clock pins 11.26 and 3.18 fF (SS), area 20,943.88 um2,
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
worst setup and hold slack are +3.85 ps and +24.35 ps at SS and +252.93 ps
and +2.65 ps at FF, and all 424 port endpoints of sign-off's ``sta.tsv``
agree within 0.01 ps at both corners. The top took the block's mean
register arrival (317.9 ps at SS, 195.9 ps at FF) as the clock of the
registers on the other side of each port, and 5% derates of its own.

With the block at (9.6, 9.6) um, pin access found 1,982 access points and
no pin without one. ``pdngen`` put 81 vias from the M8 straps onto the M7
pins of ``VDD`` and 108 onto those of ``VSS``. Four rows of the top's
straps met the 27 ``VSS`` pins and three rows the 27 ``VDD`` pins, the other
way round from the feed points of the IR-drop analysis (108 on ``VDD``, 81
on ``VSS``). The read-back therefore shows only that the straps connect.
Two lines of the log, at SS and at FF::

    read_views: stream inputs    setup 132 ports, worst 3.9 ps in the block and 61.7 in the model, model less block 39.3 to 57.9; without OCV 56.7, 62.7, 5.2 to 7.4
    read_views: packer outputs   hold  129 ports, worst 55.9 ps in the block and 67.4 in the model, model less block -3.3 to 134.9; without OCV 59.3, 81.7, 6.8 to 152.3

The table gives setup at SS and hold at FF, the worst port of each group,
and the range of model less block over the group's ports.

================  =====  ==========  ==========  ================  ============
Ports             Check  Block (ps)  Model (ps)  Model less block  Same, no OCV
================  =====  ==========  ==========  ================  ============
stream inputs     setup  3.9         61.7        39.3 to 57.9      5.2 to 7.4
stream outputs    setup  209.4       190.3       -19.2 to -19.0    -3.2 to -2.9
packer input      setup  268.9       317.6       48.7              5.1
packer outputs    setup  168.6       149.4       -19.2 to -19.0    -3.2 to -3.0
register inputs   setup  1,452.6     1,472.9     11.0 to 20.2      -0.6 to 1.0
register outputs  setup  1,612.2     1,613.3     0.8 to 1.2        3.6 to 3.9
scan inputs       setup  318.8       364.8       10.5 to 46.0      -0.5 to 6.6
scan outputs      setup  260.6       241.4       -19.2 to 1.0      -3.2 to 3.7
stream inputs     hold   24.4        47.8        23.4 to 25.2      0.8 to 1.6
stream outputs    hold   51.6        47.5        -4.4 to 37.3      5.7 to 49.6
packer input      hold   46.6        71.3        24.6              1.5
packer outputs    hold   55.9        67.4        -3.3 to 134.9     6.8 to 152.3
register inputs   hold   15.3        22.3        7.0 to 9.3        2.0 to 2.7
register outputs  hold   46.8        46.3        -0.5 to 0.6       1.3 to 2.5
scan inputs       hold   30.3        43.4        8.8 to 25.5       1.0 to 2.7
scan outputs      hold   43.7        43.0        -4.3 to -0.2      1.2 to 10.1
================  =====  ==========  ==========  ================  ============

Without OCV on either side, they agree within 10 ps on every input and
within 4 ps on output setup. Those few ps lie mostly in the edges at the
pins, which the models take as ideal, where the block sees its BUFx2 and
BUFx4 drivers. With OCV, they do not agree. OpenSTA leaves the SDC's derates
out of a model, so that the top's are not counted twice. The block, however,
counts each budget from the late arrival of its reference register with the
derate (340.3 ps at SS, against the mean of 317.9 ps that the top used), and
derates its own data paths and capturing clock tree. None of that is in the
arcs, so the model reads up to 58 ps more input slack at SS than the block's
sign-off, and up to 19 ps less output setup slack, whose required time the
block moves out with that late arrival.

The second cause is in the hold of the outputs. The model has only the
latest clock-to-output change, so it reads more hold slack than there is.
Without OCV that is up to 68 ps (SS) and 50 ps (FF) at ``box_ready`` and
``hit_ready``, up to 233 ps (SS) and 152 ps (FF) at ``rec_data``, and up to
13 ps at the others. ``rec_data`` is the prefetch buffer's three entries
selected by the one-hot ``read_select``, so its earliest change comes
straight from an entry register and its latest comes through the select. The
integration notes therefore hold the chip to the budgets, or to flat timing,
and leave the models for planning.

The ``shift`` mode has no model, and ``read_views`` does not time it. The
change of ``scan_en`` between shift and capture is timed by our own check
``scan_enable`` instead, on the final database that the views were written
from, with the same SPEF. It releases ``scan_en`` in the shift constraints
and launches it from both clocks, so that every pin is timed at the 10 ns
clock of its own chain (``reg_clk`` for chain 7). In run ``signoff_e`` it
reached and timed all 10,846 test-enable pins at SS and FF::

    PASS scan_enable: setup at SS, clk: worst slack 5309.8 ps at merge.slot[0].start_gate.gate_copy1/SE
    PASS scan_enable: hold at FF, clk: worst slack 28.9 ps at merge.slot[0].list_range[0][58]$_DFF_P_/SE
    PASS scan_enable: SS, clk: latest scan_en arrival 474.8 ps after its input delay (driver included), at merge.fetch_intensity[5]$_DFF_P_/SE

With one SE pin tied high (``--plant``) it reached 10,845 of the 10,846
pins and failed, as it must.

Not checked
-----------

The resets, which the block bounds by a maximum delay, were not compared
with the models, nor was any port at TT. The shift mode was not timed on
these views, only by sign-off and ``scan_enable`` on the database behind
them. The IR drop was not analysed with the top's straps. The read-back
found pin access but did not route to the pins, and the routing test and
the off-grid test were single runs on the views of ``route_b7``. The GDS
was not merged into a chip nor run through DRC or LVS there. The abstract
was read by OpenROAD alone. ``make -C flow read_views`` took 1 minute 28
seconds.
