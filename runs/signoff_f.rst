Clean build at the release commit: signoff_f
============================================

Run ``signoff_f`` is one ``make signoff`` of commit ``8c52e94``, which holds
the record of run ``signoff_e``, in a new clone beside the locked limits with
``build/`` empty, on the 14 threads of the flow's settings. It started at
06:55 and did not finish: its processes ended at 09:18, in the sixth
guide-tiles iteration of detailed routing (4 markers left at 50% of that
pass), when the working session that ran it ended. It has no verdict.
Run ``signoff_g`` builds the same commit again from an empty ``build/``.

Where it left the layout of signoff_e
-------------------------------------

The two builds agree exactly through the timing repair after the tree::

    3_3_detail_place: setup WNS 0.0 ps, hold WNS -4.6 ps, 41811 cells    (both)
    4_1_cts:          setup WNS -126.1 ps, hold WNS -38.0 ps, 44808 cells (both)
    4_2_repair:       setup WNS 0.0 ps, hold WNS 0.0 ps, 46938 cells      (both)

The databases of ``3_3_detail_place`` and ``4_1_cts`` are byte for byte the
same in both builds; those of ``4_2_repair`` are not. Written out as DEF,
the two ``4_2_repair`` databases differ in one line: the flop
``merge.slot[5].list_range[1][80]`` at (36.72, 2.70) um is mirrored (``FN``)
in ``signoff_f`` and not (``N``) in ``signoff_e``. The mirroring step of
``repair.tcl`` reported 15,691 mirrored cells in ``signoff_f`` and 15,690
in ``signoff_e``. From there the pin access of global routing saw 570,886
tracks of M2 against 570,885, and global routing ended at::

    signoff_e  5_1_global_route: setup WNS -17.3 ps TNS -60.5 ps, 47172 cells
    signoff_f  5_1_global_route: setup WNS -17.9 ps TNS -61.0 ps, 47170 cells

Cause
-----

The step that differs is OpenROAD's ``optimize_mirroring``. To check that
it, and not the load on the machine, makes the difference, ``repair.tcl``
was run again on the ``4_1_cts`` database of ``signoff_e`` with the
placement written out just before and just after the mirroring step and
nothing else changed (run ``mirror_repeat`` in the runs table; scratch
runs, not part of the flow):

.. list-table::
   :header-rows: 1

   * - Runs (three of each)
     - Placement before the mirroring
     - Cells mirrored
   * - ``repair.tcl`` on 4 threads
     - the same in all three
     - 15,691, 15,690, 15,691
   * - ``repair.tcl`` on 1 thread
     - the same in all three
     - 15,690 each
   * - ``repair.tcl`` on 1 thread, address randomization off
     - the same in all three
     - 15,690 each
   * - ``optimize_mirroring`` alone, in a new process, on the database
       saved before the mirroring by the third 4-thread run
     - (read from that database)
     - 15,690 each

The runs that mirrored 15,691 cells differ from the others in the one flop
named above, and their HPWL after the step is 293,138.4 um against
293,138.7 um. So the repair repeats, and the mirroring does not when the
same process has run multi-threaded steps before it. The step visits
candidate cells in the order of their nets' bounding-box lengths, sorted
without a tie-break from a hash table keyed by the nets' addresses in
memory, and flips a cell when that does not lengthen its nets. Where two
flips interact, the outcome depends on which cell comes first, and the
addresses that the earlier multi-threaded steps leave can change that
order. The same step in detailed placement (``detail_place.tcl``) gave the
same database in both builds, but it has the same weakness. At ``BEAMS`` = 7
a clean build at ``026cd98`` had reproduced ``runs/signoff.csv`` exactly,
so the tie does not arise on every layout. Which way a run goes cannot be
set from the flow settings.

What it means
-------------

At a fixed thread count the flow repeats up to this step and then gives
one of at least two layouts, which differ in one cell's orientation and in
everything that routing builds on it. Run ``signoff_g``, the next clean build
of the same commit, took the branch of ``signoff_e`` and built its layout
exactly (``runs/signoff_g.rst``); this build did not finish detailed
routing, so how far the other branch's figures land from the record is
not known. Taking the mirroring out of ``repair.tcl``
and ``detail_place.tcl`` should remove this cause. It was not tried, because
it changes the layout and needs a new record, and no other source of
difference was looked for.

Not checked
-----------

Everything after detailed routing of this build. The repeat of the
mirroring was run on ``signoff_e``'s tree database at 4 and at 1 thread,
not at 14.
