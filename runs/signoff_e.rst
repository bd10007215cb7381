Eight beams: build signoff_e
============================

Run ``signoff_e`` takes the block at ``BEAMS`` = 8 through the whole flow on
the outline of 264 rows that the floorplan rule gives at the first synthesis
at eight beams (die 289.44 x 72.36 um). It was built on 14 threads in one
build folder while the tree and the ECO stage were being fixed, so its
stages ran at three commits: synthesis to placement at ``3a674ce``, the
tree to detailed routing at ``ee760c8`` and the ECO stage onwards at
``ec0bbe6``. Every stage's inputs are those of ``ec0bbe6``, because a stage
runs again when the content of its inputs changes. Its figures were
recorded at commit ``8c52e94``. Run ``signoff_g`` built that commit from
an empty ``build/`` and gave the same layout.

.. image:: signoff_e.png
   :width: 100%

The routed layout with the power grid (M5 and M6 straps, M7 supply pins and
the SRAMs' macro grids, signal routing hidden):

.. image:: signoff_e_grid.png
   :width: 100%

Placement
---------

The floorplan keeps the plan of release 1.0, stretched by 8.6 um: the stack
banks as facing pairs in the south-east, the output halves along the north
edge, the insert-merge engine centre-west over the hit pins and the register
block at the west edge. The floorplan check passed on the placement (54.03%
at the start, 4.000:1, four stack SRAMs for eight beams, 8 of 8 macros with
pin access, chains of 6 x 1,500, 1,498 and 69 flops).

.. image:: signoff_e_place.png
   :width: 100%

``scripts/layout_heatmaps.tcl`` read the heat maps of the placed and the
globally routed database. The bins at 100% lie over the SRAMs::

    3_3_detail_place  placement density: 232 bins, mean 52.1%, 90th percentile 64.1%
    5_1_global_route  placement density: 232 bins, mean 55.7%, 90th percentile 76.9%
    5_1_global_route  routing congestion: 63882 bins, mean 73.5%, 90th percentile 91.4%,
                      99th percentile 97.2%, 0 bins over 100%

Release 1.0 read a mean of 57.9% and a 90th percentile of 78.6% for the
density, and 73.2%, 88.9% and 97.2% for the congestion, at its global
route. Global routing had no overflow, with M2 at 53.5% and M3 at 50.9% of
their capacity. The worst setup path at placement was the insert-merge
loop (``merge.slot[3].list_intensity[1][45]``, +32.7 ps), as in release
1.0, so the wider slot select cost no slack there.

Clock tree
----------

With the tree script of release 1.0 the tree read 404.9 ps of insertion at
the global-route estimate, 20 ps more than release 1.0 there, and would
have come out near 360 ps. Delay buffers that overshot the balancing target
and start gates whose 42 flops spread over 120 um set that figure. Both are
fixed in ``cts.tcl`` (``runs/clock_tree_balance.rst``), and the build reads
at SS::

    PASS clock_tree: clk at SS: 10516 sinks, insertion min 300.8 mean 324.4 max 347.6 ps, skew 46.8 ps

The tree stage and global routing added 1,991 and 101 hold buffers.

Timing fixes during the run
---------------------------

The first sign-off run on this layout failed setup at SS::

    FAIL  slack   setup/func/SS: -0.019308 ns, node_ready to dispatch.request_queued[8]; 7 of 22292 endpoints miss

The ECO stage had read -2.3 ps on the same path and fixed it with two swaps.
The port budgets count from the register whose clock arrives at the mean,
and the constraints pick that register when they are read. The ECO stage
read them before the parasitics, so it picked a register whose extracted
arrival is 22 ps before the mean (318.4 ps against 340.3 ps at sign-off),
and every input path looked 22 ps better. The capture flops of this path
sit 63 ps before the mean, behind a 74 ps hold buffer on ``node_ready``.
The stage now reads the parasitics first and again after the constraints,
as sign-off does (commit ``fef228d``). It then read -22.0 ps and swapped 16
cells, and sign-off read -1.9 ps at ``dispatch.slot_free[4]``. The swaps
now go up to the 5 ps setup margin of the repair stages (commit
``ec0bbe6``), 18 cells in all, and sign-off reads +3.9 ps.

============================  ============  ============  ============
ECO stage                     ECO reads     Swaps         Sign-off
============================  ============  ============  ============
budget before parasitics      -2.3 ps       2             -19.3 ps
budget after parasitics       -22.0 ps      16            -1.9 ps
and a 5 ps target             -22.0 ps      18            +3.9 ps
============================  ============  ============  ============

Sign-off and own checks
-----------------------

``signoff run signoff/bhc.toml --record`` on the final layout, in the
checkout beside the locked limits::

    PASS  slack        39 of 39 items passed   setup +3.9 ps at SS, hold +2.6 ps at FF
    PASS  clocks       16 of 16 items passed   port skew 21.2 ps, clock-pin slew 51.3 ps at TT
    PASS  electrical   13 of 13 items passed   worst slew 254.5 ps at SS (at most 320)
    PASS  power        4 of 4 items passed     60.99 mW on test=workload,seed=1, corner TT
    PASS  ir           2 of 2 items passed     VDD 1.1344 %, VSS 1.6216 % (at most 2)
    PASS  gatesim      24 of 24 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bhc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All six own checks passed::

    PASS scan_shift: 8 chains shifted at 10 ns from build/flow/results/6_final.v
    PASS reset_x: rtl, netlist
    PASS vt_mix: 18 SLVT of 47172 standard cells (0.04%, 0.02% of their area)
    PASS utilization: 54.03% in 2_4_pdn.odb; outline 4.0000:1 in both databases
    PASS clock_tree: clk at SS: insertion max 347.6 ps, skew 46.8 ps (targets 350 and 60)
    PASS scan_enable: 10846 of 10846 test-enable pins timed from scan_en; hold +38.0 ps at SS,
         +28.9 ps at FF; setup +5,309.8 ps at SS

``signoff run signoff/bhc.toml --release`` on the same build, in the
checkout of commit ``e8a3ab7`` (which holds the record), took 23 minutes at
low priority beside another build and gave::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS bhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With its planted fault (one SE pin tied high) ``scan_enable`` failed at both
corners, with 10,845 of 10,846 pins reached.

The worst paths at SS and FF are in ``signoff_e_paths.txt``, written by
``make record-extras RUN=signoff_e``. The worst setup path at SS is the
input path of ``node_ready`` above, and the worst hold path at FF is a scan
path, from ``stack.subray_done_ray[1]`` to the scan input of
``dispatch.subray[60].queue_entry[30]``.

Figures
-------

=======================================  =================  =================
Figure                                   ``signoff_d``      This run
=======================================  =================  =================
``BEAMS``, die                           7, 280.80 x 70.20  8, 289.44 x 72.36
Placed cells                             42,830             47,172
Hold buffers (tree stage, global route)  1,827, 114         1,991, 101
Setup WNS, SS                            +32.8 ps           +3.9 ps
Hold WNS, FF                             +6.7 ps            +2.6 ps
Worst pin slew, any corner               228.5 ps           254.5 ps
Clock insertion, SS, max (our check)     342.9 ps           347.6 ps
Clock skew, SS (our check)               43.8 ps            46.8 ps
Clock-pin slew, TT                       34.5 ps            51.3 ps
Port-register skew, SS                   17.7 ps            21.2 ps
SLVT cells                               0                  18
Wire length                              327 mm             361 mm
Power, TT                                60.36 mW           60.99 mW
IR drop, VDD / VSS                       1.07% / 1.65%      1.13% / 1.62%
=======================================  =================  =================

Power at TT in mW: clock 5.44, sequential 5.27, combinational 4.53, SRAMs
45.75, of 60.99 (internal 40.08, switching 5.41, leakage 1.11). The workload
ran 9,130.5 ns and took 556.9 nJ. The worst drop on ``VSS`` lies over
``stack.bank[2]`` near (248.9, 20.4) um, and on ``VDD`` at a clock delay
buffer near (242.2, 35.4) um.

Power rose by 0.63 mW, in the clock (+0.15 mW), the flops (+0.29 mW) and
the logic (+0.18 mW), with 10% more flops (10,516 clock sinks against
9,540). The SRAM estimates did not change. The grid has 108 and 81 feed
points on the longer die against 104 and 78. The worst clock-pin slew, 51.3
ps at TT at ``merge.slot[3].tag[15]``, lies at the end of a leaf net of six
pins that spans 95 um behind one BUFx12, below a copy of a start gate.

Setup moved from the insert-merge loop to an input path. The wider slot
select of the loop and the longer axis cost nothing measurable at placement,
but the balanced
tree now leaves some flops of the dispatcher 63 ps before the mean arrival
that the input budgets count from, and the input path of ``node_ready``
carries a hold buffer. Hold moved from the stack's SRAM write data to a
scan path between neighbouring flops, whose margin the hold repair sets at
15 ps at its own estimate.

Not checked
-----------

DRC ran on 47 of the die's 232 windows, which the sign-off command draws,
and 23,837 markers in 14 rules that stock blocks also break were not
judged. The SRAMs are abstracts with typical timing only, so every path
through them and their power are estimates. The build was not made from an
empty ``build/`` in one command. Run ``signoff_g`` did that at commit
``8c52e94`` and built the same layout (run ``signoff_f`` did it too, left
this layout at the mirroring after the tree, and did not finish).
