First routed layout at BEAMS = 8
================================

This run took the RTL of commit ``27a43a8`` at ``BEAMS`` = 8 through the
clock tree, timing repair at SS and FF together, global and detailed
routing, fill and GDS, with the flow of commit ``1f49e34`` and 8 threads.
The ECO stage diverged (below), so ``6_final.odb`` is the filled database.
Sign-off ran the timing and layout groups and DRC and LVS on it.

.. image:: route_b8.png
   :width: 100%

Figures by stage
----------------

==========================  ===============  ===================  =======  ==========
Stage                       Setup WNS (SS)   Hold WNS, TNS (FF)   Cells    Area (um2)
==========================  ===============  ===================  =======  ==========
detailed placement          0.0 ps           -4.5 ps, -103 ps     41,823   10,967
clock tree                  0.0 ps           -52.5 ps, -27.1 ns   44,768   11,473
timing repair               0.0 ps           0.0 ps               51,378   12,147
global route, repaired      0.0 ps           -7.3 ps, -39.8 ps    51,646   12,175
final (flow extraction)     0.0 ps           -3.3 ps, -11.7 ps    51,646   12,175
==========================  ===============  ===================  =======  ==========

Area counts cells and macros. Global routing had no overflow on any layer,
with 41% of the tracks used on M2 and M3 and under 11% on M5 to M7.
Detailed routing ended with 0 markers after six passes in 94 minutes.
232,135 filler cells were added. No SLVT cell was used.

Sign-off lines
--------------

::

    FAIL  slack   hold/func/FF: -0.003312 ns (at least 0), output_stage.pending_data[99]$_SDFF_PN0_/QN to output_stage.pending_data[100]$_SDFF_PN0_/SI; 6 of 21892 endpoints miss
    FAIL  clocks  port_skew/func/SS/clk: 0.060299 ns (at most 0.05333), dispatch.subray[25].queue_entry[10]$_DFF_P_/CLK at 0.4476, mean 0.3873; 1 of 540 port registers over
    FAIL  clocks  slew/func/TT: 81.752 ps (at most 60), output_stage.tail_data[89]$_DFF_P_/CLK; 48 of 10444 pins over
    FAIL  electrical  slew/func/SS: 24 pins over; worst merge.slot[3].list_range[1][47]$_DFF_P_/SE 0.3317 ns (at most 0.32)
    ERROR power   power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
    PASS  placement, macros, grid, routing, parasitics, corners, constrained, exceptions, sdc, drc, lvs
    figures: die_area_um2=20944 core_area_um2=20554 cell_area_um2=8242.1 setup_slack_ns=0.018974 hold_slack_ns=-0.003312

DRC ran on 47 of the die's 232 windows of 10 um, as the command does on a
large die, and LVS traced every pin and port.

Diagnosis
---------

The hold misses are six scan inputs of neighbouring flops in the output
stage, by 3.3 ps at FF, in both modes. The port-register skew miss is one
flop of the dispatcher, 60.3 ps from the mean against 53.3 ps. The
clock-pin slew misses at TT are leaves of the tree with too many sinks,
because the tree was built without a slew target. The scan-enable slew
misses are 24 SE pins at the end of the ``scan_en`` buffer tree, 12 ps over.
Each is small, and each is the kind of fix the ECO stage is for.

The ECO stage added 17 hold buffers and rerouted the 907 nets they touched,
but its detailed route reported 725,048 markers at 30% of its first pass
and was stopped. The incremental global route probably did not have the
routed design's guides in its fresh session, so every net was taken as
new. This is not confirmed.

Power and IR drop could not run, because the specification's power
estimate names fakeram_256x128, which the layout no longer has.

Not run on this layout: the function and logic groups (gate-level
simulation, equivalence, structure and crossings on the final netlist) and
the project group. Setup came out 19 ps better at sign-off than in the
flow.

Own checks
----------

``scripts/own_checks.sh build/flow/results/6_final.odb`` on this layout::

    PASS scan_shift: 8 chains shifted at 10 ns from build/flow/results/6_final.odb
    PASS reset_x: rtl
    PASS reset_x: netlist
    PASS vt_mix: 0 SLVT of 51646 standard cells (0.00%, 0.00% of their area), flavors L 51646, limit 25% of cells
    PASS utilization: 53.86% in 2_4_pdn.odb (42638 cells, 3262 taps, 8 macros, 11069.7 of 20554.3 um2), target 54% within 0.5 points
    PASS outline: 6_final.odb die 289.440 x 72.360 um, 4.0000:1
    FAIL clock_tree: clk at SS: 10381 sinks, insertion min 352.1 mean 394.4 max 455.8 ps, skew 103.7 ps, targets 350 and 60 ps
    PASS clock_tree: reg_clk at SS: 75 sinks, insertion min 62.5 mean 63.5 max 64.6 ps, skew 2.1 ps
    PASS clock_tree: clk at FF: insertion min 209.2 mean 244.2 max 279.4 ps, skew 70.2 ps

The earliest clk sink is an output SRAM clock pin on its own buffer and the
latest a dispatcher flop, so most of the skew is between the SRAM branch
and the register leaves. The SDC sets no clock-path slew limit, so the
clock-tree check measures none.
