Two clean builds of release 1.2: signoff_h and signoff_i
=========================================================

Runs ``signoff_h`` and ``signoff_i`` are each one ``make signoff`` of commit
``f939bc5`` (the flow of release 1.2: no mirroring step, the hold-repair
guard on input paths and the ECO's hold goal), each in its own new clone
beside the locked limits, with its own ``build/`` folder, empty at the
start, on the 14 threads of the flow's settings. Both started at 13:27:25
and ran side by side. While both were in detailed routing the machine's
memory came within 6 GB of its 47 GB, so ``signoff_i``'s detailed routing
was paused (``SIGSTOP``) from 14:16:43 to 15:16:27, while ``signoff_h``
went through the router's three most memory-hungry passes, and then went on
where it stood.

Verdicts at the flow's commit
-----------------------------

At ``f939bc5`` both builds passed every check but ``record``, which compared
them with the figures of release 1.1 in ``runs/signoff.csv``::

    FAIL  record       19 of 20 items passed, 0 s
            fail setup_slack_ns: 0.02909, recorded as 0.003853 (within 0.0213)
    SIGNOFF FAIL bhc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff_h`` ran from 13:27:25 to 16:01:08 (154 min, 111 of them in
detailed routing) and ``signoff_i`` from 13:27:25 to 17:09:17 (222 min,
182 of them in detailed routing, an hour of that paused); both ended with
the lines above, and ``make`` stopped with status 2 on the failed record.
Their ``figures:`` lines were the same, and all 101 figures of
``signoff_i``'s report equal those of the ``--record`` run on
``signoff_h``'s build except the run time of the RTL simulation (2.12 s
against 2.02 s).

Our own checks gave ``6 passed, 0 failed`` in both.

``signoff run signoff/bhc.toml --record`` on ``signoff_h``'s build, from
16:01 to 16:13, gave::

    SIGNOFF PASS bhc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its ``runs/signoff.csv`` is commit ``b3f1754``, which changes nothing
else. No flow stage reads that file, so the stamps of every stage are the
same at both commits.

Verdicts at the release commit
------------------------------

Each clone was then brought to ``b3f1754`` and ran ``make signoff`` again on
its own build. No flow stage was redone in either (the flow's make ran only
the copies into the views folder and the power-source listing), and the
sign-off run compared the lock and the record:

- ``signoff_h``, from 16:14:32 to 16:31:47::

      SIGNOFF PASS bhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``signoff_i``, from 17:09:59 to 17:23:09::

      SIGNOFF PASS bhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks gave ``6 passed, 0 failed`` in each, with the same 34 lines
as at ``f939bc5``. The two reports' figures are the same but for the run
time of the RTL simulation (2.11 s against 3.08 s). ``make -C flow
read_views`` on ``signoff_h``'s views is in ``runs/views_readback.rst``.

``signoff run signoff/bhc.toml --release`` on ``signoff_h``'s build, in its
clone at ``b3f1754``, ran from 16:33 to 16:43 and gave::

    SIGNOFF PASS bhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So neither build started from an empty ``build/`` at ``b3f1754`` itself:
both started at ``f939bc5``, whose flow inputs are the same, and were signed
off at ``b3f1754``.

The layout
----------

.. image:: signoff_h.png
   :width: 100%

The routed layout with the power grid:

.. image:: signoff_h_grid.png
   :width: 100%

Both pictures and the worst setup and hold paths at SS and FF
(``signoff_h_paths.txt``) were written by ``make record-extras
RUN=signoff_h`` on ``signoff_h``'s build.

The two builds are the same
---------------------------

The results of the two build folders were compared file by file once both
had finished, with these commands (``r17a`` is the build folder of
``signoff_h`` and ``r17b`` that of ``signoff_i``; no comparison script is
part of the project)::

    for f in r17a/flow/results/*; do n=${f##*/}; if cmp -s $f r17b/flow/results/$n; then echo "same $n"; else echo "DIFF $n"; fi; done
    for f in r17a/flow/views/*; do n=${f##*/}; if cmp -s $f r17b/flow/views/$n; then echo "same views/$n"; else echo "DIFF views/$n"; fi; done
    for s in 6_1_eco 6_final; do diff <(grep -v '^\*DATE' r17a/flow/results/$s.spef) <(grep -v '^\*DATE' r17b/flow/results/$s.spef) > /dev/null && echo "$s.spef equal but for its *DATE line"; done
    $PYTHON_EXE -c "
    import klayout.db as db
    a = db.Layout(); a.read('r17a/flow/results/6_final.gds')
    b = db.Layout(); b.read('r17b/flow/results/6_final.gds')
    print('6_final.gds geometry equal:', db.LayoutDiff().compare(a, b, db.LayoutDiff.Silent), a.cells(), 'cells')"

Their output::

    same 1_synth.v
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
    6_final.gds geometry equal: True 91 cells

So every stage's database from synthesis (``1_synth.v``) to ``6_final.odb``
is the same byte for byte, and so are the DEF, the netlists, the ECO's swap
list, the LEF abstract and both Liberty models. The SPEF files differ only
in their ``*DATE`` line, and the GDS has the same geometry in all 91 cells
(the files are the same length and differ in 540 bytes, the time stamps of
its records). The views ``bhc.gds`` and ``bhc.spef`` are copies of those
two files. ``signoff_i``'s detailed routing was paused for an hour in the
middle and ran beside another build, and it still gave the same routed
database.

Figures
-------

Every figure of the two sign-off reports at ``b3f1754`` is the same
except the run times of the tools, and the 34 lines of our own checks are
the same word for word. Against release 1.1:

===============================  ==================  ========================
Figure                           ``signoff_e``       ``signoff_h``, ``signoff_i``
===============================  ==================  ========================
Placed cells                     47,172              47,185
Cell area (um2)                  7,873.3             7,881.9
Wire length (mm)                 360.6               359.9
Setup WNS, SS (ps)               +3.9                +29.1
Hold WNS, FF (ps)                +2.6                +8.8
Hold WNS, SS and TT (ps)         +24.4, +11.7        +24.4, +18.9
Power, TT (mW)                   60.99               60.98
IR drop, VDD and VSS (%)         1.13, 1.62          1.13, 1.62
Clock tree of ``clk``, SS        347.6 ps, 46.8 ps   343.3 ps, 42.6 ps
Clock-pin slew, TT (ps)          51.3                43.8
Port-register skew, SS (ps)      21.2                18.3
Worst electrical slew, SS (ps)   254.5               226.6
SLVT cells                       18                  0 (one RVT)
``scan_en`` hold, FF (ps)        +28.9               +23.8
===============================  ==================  ========================

Run ``mirror_drop`` gives the change of the mirroring alone and
``runs/hold_margin.rst`` that of the hold work.

Not checked
-----------

DRC ran on the windows that the sign-off command samples (47 of 232). Both
builds ran on one machine with one build of OpenROAD; another machine or
another OpenROAD was not tried.
