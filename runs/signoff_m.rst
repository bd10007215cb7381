Release 1.4 at 266 rows with the tree of revision 2: signoff_m
==============================================================

Run ``signoff_m`` is one ``make signoff`` of commit ``54652a2`` from an empty
``build/``, in its own clone, on the 14 threads of the flow settings. It lays
out the same patched RTL as run ``signoff_l`` with two changes of the flow
for the patched RTL, each closing one of ``signoff_l``'s misses:

* The outline has 266 rows (``ECO_DIE_ROWS`` in the top Makefile), a die of
  291.60 x 72.90 um (21,257.6 um2) in place of release 1.2's 264 rows. The
  scratch run ``rows_266`` had shown 54.21% at the floorplan and a global
  route without overflow on it.
* The clock tree takes the steps of revision 2 (``CLOCK_TREE_REVISION`` = 2,
  ``flow/scripts/cts_drive.tcl`` and the balancing of
  ``flow/scripts/cts.tcl``), found on ``rows_266``'s placement in the trials
  of ``runs/clock_tree_266.rst``.

The clone did not stand beside the locked limits, so the ``lock`` check of
``make signoff`` had nothing to compare. The record and release runs below
ran in the project's own checkout, beside them, on this build.

Stages
------

The flow's own stage lines (setup at SS, hold at FF, on the flow's
estimates)::

    3_3_detail_place: setup WNS 0.0 ps TNS 0.0 ps (slow), hold WNS -9.8 ps TNS -135.4 ps (fast), 43526 cells, 0 SLVT, 11210.1 um2
    4_1_cts: setup WNS -19.0 ps TNS -306.0 ps (slow), hold WNS -43.1 ps TNS -9323.1 ps (fast), 46298 cells, 0 SLVT, 11699.9 um2
    4_2_repair: setup WNS 0.0 ps TNS 0.0 ps (slow), hold WNS 0.0 ps TNS 0.0 ps (fast), 48431 cells, 0 SLVT, 11922.3 um2
    5_1_global_route_before_repair: setup WNS -37.6 ps TNS -6137.3 ps (slow), hold WNS 0.0 ps TNS 0.0 ps (fast), 48431 cells, 0 SLVT, 11922.3 um2
    5_1_global_route: setup WNS 0.0 ps TNS 0.0 ps (slow), hold WNS 0.0 ps TNS 0.0 ps (fast), 48618 cells, 0 SLVT, 11963.4 um2
    eco: 1 cells swapped
    6_final: setup WNS 0.0 ps TNS 0.0 ps (slow), hold WNS 0.0 ps TNS 0.0 ps (fast), 48618 cells, 0 SLVT, 11963.4 um2

Synthesis gave 44,490 cells, as in ``signoff_l``. The tree stage printed::

    cts: clk pin moved from y 70.09 to 30.78 um, level with the root at 30.78 um, 1 trunk repeaters on the line
    cts: 280 gates drive the second level of their trees
    cts: drive round 0, 319 clock buffers and gates over 35 ps of slew upsized
    cts: drive round 1, 284 clock buffers and gates over 35 ps of slew upsized
    cts: drive round 2, 219 clock buffers and gates over 35 ps of slew upsized
    cts: drive round 3, 0 clock buffers and gates over 35 ps of slew upsized
    cts: delay round 0, target 353.1 ps, 334 clock inputs delayed, 0 delays taken out

The stage added 2,772 cells, against 3,150 in ``signoff_l``, since the 280
root buffers of the gates' trees are gone. Global routing had no overflow on any layer (475.9 mm, M2
at 55.5% and M3 at 52.3% of their capacity). The worst setup before the
stage's repair was -37.6 ps with a TNS of -6,137 ps, against -21.0 ps and
-147 ps in ``signoff_l``, and the repair closed it with 187 cells. Detailed
routing took 58 min and ended clean with no antenna violation::

    pass          0       1      2     3    4   5   6
    signoff_m  16,020   2,179  1,218   27    3   3   0     58 min
    signoff_l  16,853   2,111  1,491   55   22   2   0     2 h 19 min

with 372.7 mm of wire and 566,293 vias (``signoff_l``: 376.8 mm and 572,286).
The flow started at 18:02 and wrote the GDS at 19:21. The hold ECO swapped one
cell.

Sign-off
--------

``make signoff`` at ``54652a2``::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bhc_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run signoff/bhc_eco.toml --record`` on this build in the
project's checkout at ``54652a2``, with the pending rows of the two misses of
``signoff_l`` taken out, wrote this build's figures into
``runs/signoff.csv`` (commit ``38b3b3c``)::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bhc_eco: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/bhc_eco.toml --release`` on the same build at
``38b3b3c``::

    SIGNOFF PASS bhc_eco: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make -C flow read_views`` on this build read both delivered SDC files at
SS and FF without the sign-off command's helper, with the same worst setup
and hold as the flow's files (23.55 and 33.60 ps in ``func`` at SS, 7.35 ps
of hold at FF), and with ``PLANT=1`` it failed.

The main figures, all from this build:

========================================  ===============  ===============
Figure                                    ``signoff_l``    ``signoff_m``
========================================  ===============  ===============
Die                                       20,944 um2       21,257.6 um2
Starting utilization                      55.03%           54.21%
Setup at SS, ``func``                     +10.8 ps         +23.5 ps
Setup at SS, ``shift``                    +532.5 ps        +412.9 ps
Hold at FF, both modes                    +7.4 ps          +7.35 ps
Placed cells                              49,065           48,618
Cell area                                 8,090 um2        8,031 um2
Wire                                      376.8 mm         372.7 mm
``clk`` insertion at SS (own check)       357.8 ps         326.4 ps
``clk`` skew at SS (own check)            61.7 ps          43.8 ps
Clock-pin slew at TT                      31.4 ps          41.3 ps
Port-register skew at SS (clk)            21.0 ps          15.0 ps
Power at TT, sustained workload           61.61 mW         61.42 mW
IR drop, ``VDD`` / ``VSS``                1.16 / 1.62%     1.07 / 1.65%
SLVT cells                                0                0
========================================  ===============  ===============

The worst setup path at SS is inside the insert-merge loop, from
``merge.loop_range[0]`` to ``merge.work_low[0][81]``. The worst hold path at
FF is ``output_stage.pending_data[67]`` to the write-data pin
``wd_in[3]`` of ``output_stage.bank[1].memory.high_half``, 1.35 ps above the
block's own goal of 6 ps. The worst paths of each mode and corner are in
``signoff_m_paths.txt``. The clock-pin slew at TT rose from 31.4 to 41.3 ps
(at ``stack.subray[15].top_entry[17]``), against the limit of 60 ps, since
each gate now drives the leaf buffers of its tree itself.

Power at TT, from the sign-off command's instance powers of this run: clock
5.72, sequential 5.28, combinational 4.68 and SRAMs 45.75 mW (31.35 mW in
their views and 14.40 mW of the specification's estimates on top), of
61.42 mW. Internal 40.35, switching 5.57 and leakage 1.11 mW, without the
estimates.

Function
--------

The bench, coverage, mutants and gate-level checks ran on the same sources
as in ``signoff_l``: 16 of 16 bench items, 98.8% of lines (591 of 598) and
98.0% of branches (199 of 203), 30 of 30 mutants (control 19 of 20, survivor
108), and gate-level 24 of 24. The documents gave 99.3% (594 of 598) and
99.0% (201 of 203) for ``signoff_l``, which its last sign-off run, whose
report is still in that build's folder, does not bear out: it reported
591 of 598 and 199 of 203 too.

Own checks
----------

In ``make signoff``, ``scripts/own_checks.sh --eco`` gave ``6 passed, 0
failed``::

    PASS utilization: 54.21% in 2_4_pdn.odb (44490 cells, 3276 taps, 8 macros, 11311.3 of 20865.1 um2), target 54% within 0.5 points
    PASS outline: 6_final.odb die 291.600 x 72.900 um, 4.0000:1, width 0.000 um from four heights, tolerance one site (0.054 um)
    PASS clock_tree: clk at SS: 10530 sinks, insertion min 282.6 mean 306.3 max 326.4 ps, skew 43.8 ps (earliest classify.stage2_tag[10]$_DFF_P_/CLK, latest stack.subray[2].top_entry[16]$_DFF_P_/CLK), targets 350 and 60 ps
    PASS clock_tree: clk at FF: 10530 sinks, insertion min 176.2 mean 191.5 max 206.5 ps, skew 30.4 ps
    PASS scan_enable: hold at SS, clk: worst slack 14.8 ps at merge.slot[4].list_range[0][89]$_DFF_P_/SE
    PASS scan_enable: hold at FF, clk: worst slack 1.0 ps at merge.slot[4].list_range[0][89]$_DFF_P_/SE
    PASS scan_shift: 8 chains shifted at 10 ns from build/eco/flow/results/6_final.v
    PASS reset_x: netlist
    PASS vt_mix: 0 SLVT of 48618 standard cells (0.00%, 0.00% of their area), flavors L 48617 R 1, limit 25% of cells

The same script in the project's checkout at ``38b3b3c``, with the pending
rows taken out, gave ``6 passed, 0 failed`` again on this build, and with
``--plant`` every check failed on its planted fault.

The change of ``scan_en`` from shift to capture has only 1.0 ps of hold at
FF at the worst SE pin. No stage of the flow times that change, since hold
repair reads the functional constraints, where ``scan_en`` is held at 0, so
this is what the layout gave, not a repaired margin.

Pins
----

The signal pins lie in the same edge regions and on the same layers as in
``signoff_l``. The pin placer placed them again from this placement, and the
tree stage then moved the centre of ``clk`` from y = 70.09 to 30.78 um on the
west edge. Against ``signoff_l``, 481 of the 486 signal pins moved along
their edges, by up to 45.7 um. The supply pins follow the wider die (27 of
each rail, at the same pitch).

A second build: repeat_m
------------------------

Run ``repeat_m`` is one ``make final`` of commit ``1a69ca0`` from an empty
``build/``, in a clone of its own, on 14 threads. The commits after
``54652a2`` change no input of any stage. Its results and views were
compared with ``signoff_m``'s file by file, with the commands of
``runs/signoff_h.rst`` (the folders named ``r30build`` for ``signoff_m`` and
``r31build`` for ``repeat_m``), and ``1_synth.v`` once more with the folder
names taken out::

    DIFF 1_synth.v
    same 1_synth_synchronizers.txt
    same 2_1_floorplan.odb
    same 2_2_tapcell.odb
    same 2_3_scan_replace.odb
    same 2_4_pdn.odb
    same 3_1_global_place.odb
    same 3_2_scan_stitch.odb
    same 3_3_detail_place.odb
    same 4_1_cts.odb
    same 4_2_repair.odb
    same 5_1_global_route.odb
    same 5_2_detail_route.odb
    same 5_3_fill.odb
    DIFF 6_1_eco.spef
    same 6_1_eco_swaps.txt
    same 6_final.def
    DIFF 6_final.gds
    same 6_final.odb
    DIFF 6_final.spef
    same 6_final.v
    same klayout.lyt
    DIFF views/bhc.gds
    same views/bhc.lef
    DIFF views/bhc.spef
    same views/bhc.v
    same views/bhc_fast.lib
    same views/bhc_func.sdc
    same views/bhc_physical.v
    same views/bhc_shift.sdc
    same views/bhc_slow.lib
    6_1_eco.spef equal but for its *DATE line
    6_final.spef equal but for its *DATE line
    6_final.gds geometry equal: True 102 cells
    1_synth.v equal but for the build folder's name in its src attributes

So every database from the floorplan to ``6_final.odb`` is the same byte for
byte, and so are the DEF, the netlists, the ECO's swap list, the LEF
abstract, both Liberty models and both SDC files. The synthesized netlist
differs only in the ``src`` attributes that name the build folder, the SPEF
files only in their ``*DATE`` line, and the GDS has the same geometry in all
102 cells. ``repeat_m`` was not signed off on its own, since its layout is
``signoff_m``'s.

Not run or not shown
--------------------

* The sign-off that passed with the record ran at commit ``38b3b3c``, after
  the build's commit ``54652a2``. The commits between them change the
  record, the pending list, the documents and an analysis script, and no
  stage of the flow.
