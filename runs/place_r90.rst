First floorplan and placement with turned output SRAMs
======================================================

The full RTL at ``BEAMS`` = 8 was synthesized and placed on the floorplan of
the plan: a 289.44 x 72.36 um die (4:1) at 53.9% starting utilization, the
four stack SRAMs as facing pairs in the south-east corner and both
fakeram_256x128 output SRAMs turned R90 along the north edge.

.. image:: place_r90.png
   :width: 100%

Figures
-------

==================================  ====================================
Item                                Value
==================================  ====================================
Cells after synthesis               42,772 (6 macros)
Cells placed (no taps)              42,130, of them 34 tie cells
Taps                                2,526
Flops                               10,436, of them 8 in synchronizers
Starting utilization                53.9% (7,036.8 um2 of cells as scan
                                    flops, 107.8 um2 of taps, 3,932.5 um2
                                    of macros over 20,554 um2 of core)
Setup WNS, TNS at SS                +32.7 ps, 0
Hold at SS                          +10.1 ps
==================================  ====================================

The worst setup paths all run from ``stack.leaf_slot[2]`` into
``merge.loop_high``, the bounds of the working list, at 32.7 to 37.8 ps of
slack. Slack moved by about 20 ps between runs of the same RTL with other
thread counts.

Pin access of the turned SRAMs
------------------------------

The router found no access point on the first pin it tried::

    [ERROR DRT-0073] No access point for output_stage.bank\[0\].memory.memory/rd_out[0] (fakeram_256x128).

A small design with one fakeram_256x128 gave the same error in every
orientation of the R90 family and at every sub-pitch offset tried, with and
without via-in-pin, while R0 and MY gave all 267 pins a via access point.
The cause is in the macro's abstract and the kit's rules. Its pins are 24 nm
squares on M4 at the macro's edge, and its blockage covers M1 to M4 over
the whole macro. M4 is horizontal only, and a via to M4 needs 44 nm of
horizontal M4. Turned, that metal runs along the edge and lands in the
blockage on both sides of the pin.

Fix
---

Each 256x128 output bank is now two fakeram_256x64 halves (16.72 x 42 um),
which stand upright in the 72 um die. The banks keep their depth, width and
behaviour, and only the SRAM wrapper, the floorplan and the power estimate
per macro changed. The block now has eight SRAM macros instead of six.

Not checked in this run: clock tree, routing, the fast corner and IR drop.
