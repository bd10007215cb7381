Hand-off views read back
========================

This run wrote the hand-off views of the final database of run ``route_b7``
(RTL ``dee7ad8``, flow ``9d04ac8``, as it stood at commit ``63385d6``) with
the views scripts of this commit, into a scratch folder, and read them back
with ``make -C flow read_views`` as a top-level team would. The LEF and each
Liberty model went into a one-instance top at SS and at FF, timed against
the specification's port budgets, beside the block's own timing from the
delivered netlist, SPEF and SDC. The RTL's output stage is changing (review
row B4), so the release build will write and read the views again. Paths
through the SRAMs rest on their typical-only views, so every figure here is
an estimate.

What the views hold
-------------------

===================  =========================================================
View                 Checked in the written file
===================  =========================================================
``bhc.gds``          top cell ``bhc``, 280.8 x 70.2 um, no shape on V7, M8, V8
                     or M9, 156 M7 pin shapes with ``VDD`` and ``VSS`` labels,
                     the eight SRAM cells empty
``bhc.lef``          392 pins on M5 (south, north), 94 on M4 (west), 26
                     ``VDD`` and 26 ``VSS`` pins on M7, blockages on M1 to M7
                     only
``bhc.v``            no TAPCELL, FILLER or FILLERxp5 cell, 34 tie cells kept
``bhc_physical.v``   all 3,175 taps and 212,720 fill cells, supply pins wired
``bhc.spef``         the flow's extraction, equal to sign-off's for SS, FF
                     and TT but for the date line
``bhc_*.lib``        arcs to ``clk`` or ``reg_clk`` on every port but 97,
                     clock pins 11.04 and 1.64 fF (SS), area 19,712.16 um2
===================  =========================================================

The 97 ports without arcs are the 71 reserved input bits, the 25 constant
output bits and ``scan_en``, exactly those that the block leaves unread,
ties or holds by case analysis.

Fixes
-----

The models gave the sum of the cell areas (11,422.5 um2) as the area and
listed ``VDD`` and ``VSS`` as signal inputs. They now give the die's area and
declare both as supply pins. The physical netlist is new.

A first version of ``timing_model.tcl`` printed the mean register arrival
before it wrote the model. The timer then kept the SDC's 4 fF output loads in
the reduced parasitics, and every clock-to-output arc came out 11.7 ps long
(``box_ready`` at 1.44 fF, SS)::

    before   values("630.29865,634.57745,642.28357,...
    after    values("618.60876,622.88757,630.59369,...

The print now follows the model, and the arcs equal those of the views of
run ``route_b7``.

The abstract's blockage covers each used layer whole, pins included. An
abstract with the pin shapes cut out of it made no difference to OpenROAD. In
both, the router found 2,242 planar access points on the 486 pins and routed
a net to each with no violation left, and ``pdngen`` put 78 vias onto the M7
pins of each net. The writer's abstract therefore stays. The same test with
the block at (20, 20) um, off the common grid of the M4 to M9 tracks, stopped
at the first pin::

    [ERROR DRT-0073] No access point for block/box_data[0] (bhc).

Read-back
---------

The block's own timing from the delivered views equals the sign-off's. Its
worst setup and hold slack are +32.74 ps and +4.93 ps at SS and +281.17 ps
and +2.51 ps at FF, and all 424 port endpoints of sign-off's ``sta.tsv``
agree within 0.01 ps. The top took
the block's mean register arrival (354.0 ps at SS, 219.2 ps at FF) as the
clock of the registers on the other side of each port, and 5% derates of its
own. Two lines of the log, at SS and at FF::

    read_views: stream inputs    setup 132 ports, worst 55.5 ps in the block and 113.9 in the model, model less block 39.2 to 58.4; without OCV 110.0, 114.8, 4.2 to 4.9
    read_views: stream outputs   hold   42 ports, worst 40.3 ps in the block and 33.8 in the model, model less block -7.5 to 41.3; without OCV 42.8, 47.6, 3.7 to 55.1

The table gives setup at SS and hold at FF, the worst port of each group,
and the range of model less block over the group's ports.

================  =====  ==========  ==========  ================  ============
Ports             Check  Block (ps)  Model (ps)  Model less block  Same, no OCV
================  =====  ==========  ==========  ================  ============
stream inputs     setup  55.5        113.9       39.2 to 58.4      4.2 to 4.9
stream outputs    setup  235.3       215.6       -19.7             -1.9
packer input      setup  44.7        108.9       64.2              5.0
packer outputs    setup  431.9       411.9       -20.1 to -19.7    -2.3 to -1.9
register inputs   setup  1,452.7     1,474.0     12.2 to 21.3      0.2 to 1.8
register outputs  setup  1,604.9     1,604.3     -0.8 to -0.4      2.1 to 2.5
scan inputs       setup  380.3       429.3       11.7 to 49.9      0.2 to 5.7
scan outputs      setup  277.0       257.4       -20.1 to -0.9     -2.2 to 2.1
stream inputs     hold   10.0        36.8        26.6 to 30.1      2.8 to 3.5
stream outputs    hold   40.3        33.8        -7.5 to 41.3      3.7 to 55.1
packer input      hold   26.0        55.0        29.1              3.3
packer outputs    hold   32.0        26.7        -5.8 to -3.6      5.4 to 7.8
register inputs   hold   16.7        23.5        6.9 to 9.2        1.6 to 2.3
register outputs  hold   50.7        50.6        0.0 to 0.7        1.9 to 2.6
scan inputs       hold   2.5         27.6        8.7 to 30.4       2.3 to 3.5
scan outputs      hold   45.8        45.4        -4.5 to -0.4      1.5 to 9.6
================  =====  ==========  ==========  ================  ============

Without OCV on either side, they agree within 8 ps on every input and on
output setup. With it, they do not. OpenSTA leaves the
SDC's derates out of a model, so that the top's are not counted twice. The
block, however, counts each budget from the late arrival of its reference
register with the derate (377.1 ps at SS, against the mean of 354.0 ps that
the top used), and derates its own data paths and capturing clock tree.
None of that is in the arcs, so the model reads up to 64 ps more input
slack at SS than the block's sign-off, and 20 ps less output setup slack,
whose required time the block moves out with that late arrival. The second
cause is in the hold of the outputs. The model has only the latest
clock-to-output change, so it reads more hold slack than there is, up to
82 ps (SS) and 55 ps (FF) at ``box_ready`` and ``hit_ready`` and up to 16 ps
at the others. The few ps that remain lie mostly in the edges at the
pins, which the models take as ideal, where the block sees its BUFx2 and
BUFx4 drivers. The integration notes therefore hold the chip to the budgets,
or to flat timing, and leave the models for planning.

The ``shift`` mode has no model. With ``scan_en`` released in a session of
``time_views.tcl`` on the shift constraints, its paths to the ``clk`` scan
flops and clock gates kept 5,366.1 ps of setup slack at SS and 5,579.8 ps at
FF, and 23.1 ps and 8.5 ps of hold. The 69 flops of chain 7 show as misses
there (-3,747.6 ps at SS), because the shift constraints time ``scan_en`` on
``clk`` and the bound of one ``clk`` period between the clocks then applies.
The signal itself arrives 0.38 ns after the pin.

Not checked
-----------

The resets, which the block bounds by a maximum delay, were not compared
with the models, nor was any port at TT. The shift mode was read only for
``scan_en``. The routing and grid tests were single runs in a scratch
folder, and the GDS was not merged into a chip nor run through DRC or LVS
there. The abstract was read by OpenROAD alone. The views rules of
``flow/Makefile`` ran from a copy with links to the ``route_b7`` results, not
from ``make final``, and the build of record keeps its earlier views until
the next build. ``make -C flow read_views`` took 1 minute 40 seconds on 4
threads.
