Mirroring taken out of the flow: mirror_drop
=============================================

Run ``signoff_f`` traced a second layout of the same commit to OpenROAD's
``optimize_mirroring`` after the repair that follows the tree: the step
visits cells in an order that is sorted without a tie-break from a hash
table keyed by net addresses, and that order changed between runs once
earlier steps of the same process had run on several threads (run
``mirror_repeat``). The same step ran in detailed placement too. There were
two ways to take the order dependence out:

A. drop ``optimize_mirroring`` from ``detail_place.tcl`` and ``repair.tcl``;
B. run it alone, on one thread, in a fresh process on the saved database.

Run ``mirror_drop`` is A: the flow of commit ``c201999`` with the two calls
removed (the same two edits that commit ``f939bc5`` makes), in a scratch
build folder that started from the ``3_2_scan_stitch`` database of
``signoff_e`` (every input up to scan stitching is the same), on 14 threads,
through global routing. ``signoff_e`` is the reference; it ran both calls.

The tool's lines
----------------

With the step (``signoff_e``, ``3_3_detail_place.log`` and
``4_2_repair.log``)::

    [INFO DPL-0020] Mirrored 12003 instances
    [INFO DPL-0021] HPWL before          241026.4 u
    [INFO DPL-0022] HPWL after           238190.5 u
    [INFO DPL-0023] HPWL delta               -1.2 %
    ...
    [INFO DPL-0020] Mirrored 15690 instances
    [INFO DPL-0021] HPWL before          297530.4 u
    [INFO DPL-0022] HPWL after           293138.7 u
    [INFO DPL-0023] HPWL delta               -1.5 %

Without it (``mirror_drop``), the last placement lines of the two stages
are those of legalization::

    legalized HPWL         241026.4 u
    delta HPWL                    3 %
    ...
    legalized HPWL         297276.3 u
    delta HPWL                    1 %

So the step shortened the half-perimeter wire length by 1.2% and 1.5%.

At each stage
-------------

The first line of each stage report (setup at SS, hold at FF, on the
stage's own estimate):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``signoff_e`` (with mirroring)
     - ``mirror_drop`` (without)
   * - ``3_3_detail_place``
     - setup 0.0, hold -4.6 ps (TNS -126.0), 41,811 cells
     - setup 0.0, hold -4.8 ps (TNS -124.3), 41,811 cells
   * - ``4_1_cts``
     - setup -126.1 ps (TNS -2,139.4), hold -38.0 ps
     - setup -121.8 ps (TNS -2,183.4), hold -37.2 ps
   * - ``4_2_repair``
     - 46,938 cells, 1,991 hold buffers, worst setup +31.3 ps
     - 47,008 cells, 2,052 hold buffers, worst setup +11.4 ps
   * - global route, before its repair
     - worst setup +3.3 ps, hold -3.7 ps (TNS -6.5)
     - worst setup -1.0 ps (TNS -2.5), hold +7.9 ps
   * - global route, after its repair
     - worst setup **-17.3 ps (TNS -60.5)**, hold +7.7 ps, 47,172 cells,
       11,805.8 um2
     - worst setup **+7.9 ps (TNS 0)**, hold +15.0 ps, 47,176 cells,
       11,812.2 um2
   * - global-route wire length
     - 452,819 um
     - 457,705 um (+1.08%)
   * - overflow
     - 0 on every layer
     - 0 on every layer
   * - M2 tracks after pin access
     - 570,885
     - 570,017

The worst setup path of ``signoff_e`` at global route was the ``node_ready``
input path with a hold buffer on it (``runs/signoff_e.rst``); in
``mirror_drop`` the repair at global route inserted 30 hold buffers against
101 and the worst path is inside the insert-merge engine.

Choice
------

A was taken. It removes the cause: no step of the flow then depends on the
order of a hash table keyed by addresses, whatever the thread count, the
machine's address randomization or what ran earlier in the process. Its
cost is 1.08% of global-route wire length and 6.4 um2 of cell area at the
same cell count, with no overflow and better setup and hold at global
route than ``signoff_e``.

B was not built. Run ``mirror_repeat`` found the step alone in a fresh
process at 15,690 mirrored cells each time, the count of ``signoff_e``, so
B would most likely have kept ``signoff_e``'s placement and its figures
above. But its repeatability rests on the same hash table: the order is
that of the addresses a fresh process happens to give, which the count
of three runs on one machine does not prove stable under another build
of OpenROAD, another allocator or address randomization. It also adds two
stages.

Whether every stage of the whole flow now repeats is checked by the two
clean builds of the release (run ``signoff_h``).

Not checked
-----------

``mirror_drop`` stopped at global routing and was not routed in detail. Its
placement was not compared with the release builds', since those also carry
the hold-repair guard of ``runs/hold_margin.rst``, which changes the repair
after the tree.
