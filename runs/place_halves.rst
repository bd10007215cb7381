Placement with upright output halves
====================================

This run is the CI flow of commit ``3805616`` from a clean checkout with 4
threads. It takes the RTL at ``BEAMS`` = 8 through synthesis and detailed
placement on the floorplan with the four fakeram_256x64 output halves
standing upright as two facing pairs under the north edge.

.. image:: place_halves.png
   :width: 100%

==================================  ====================================
Item                                Value
==================================  ====================================
Cells after synthesis               42,646 (8 macros)
Cells placed (no taps)              41,823, of them 34 tie cells
Taps                                3,262
Starting utilization                53.9% (7,042.6 um2 of cells as scan
                                    flops, 107.8 um2 of taps, 3,932.5 um2
                                    of macros over 20,554 um2 of core)
Setup WNS at SS                     0.0 ps (worst clk path +51.7 ps)
Hold at FF, ideal clocks            -4.5 ps, TNS -103.1 ps
Macro pins without access           0 of 8 macros
SLVT cells                          0
==================================  ====================================

The report line of the stage::

    3_3_detail_place: setup WNS 0.0 ps TNS 0.0 ps (slow), hold WNS -4.5 ps TNS -103.1 ps (fast), 41823 cells, 0 SLVT, 10967.1 um2

The worst clk paths now end in the beam table (``merge.slot_finished``) and
the list store, at 51.7 to 57.3 ps, so the loop itself gained margin when
the output logic moved away from the north-east. The small hold misses are
between ideal clocks at FF and are left to the repair after the clock tree.
Every macro pin has an access point, against none of the turned
fakeram_256x128 in run ``place_r90``.

The floorplan check passed every target (utilization, outline, halos,
orientations, pin edges, layers and the eight chains), and
``signoff run --early`` on this database passed lock, placement,
constrained, exceptions and sdc.

Not checked in this run: clock tree, routing and IR drop.
