Build of record and release 1.0
===============================

Run ``signoff_d`` is the build of record. It is one ``make signoff`` from a
clean checkout of commit ``855ea5c`` on 14 threads, with the scan
reordering that keeps buffers which feed logic (run ``signoff_c``). The
build and the sign-off run took 107 minutes. Global routing had no
overflow, detailed routing reached 0 markers, and the scripted ECO stage
found nothing left to fix.

.. image:: signoff_d.png
   :width: 100%

The clean run
-------------

Every check of the sign-off command passed except ``record``, which was
pending: the clock tree and repair since run ``signoff_b7`` had moved the
cell area (7,567.9 to 7,187.5 um2) and the wire length (313.0 to 326.7 mm),
and ``power_mw`` was a new figure. All our own checks passed::

    PASS  equiv        6 of 6 items passed      9603 of 9603 registers' next states proved equal
    PASS  rtl          6 of 6 items passed      229 of 229 outputs proved equal to the RTL
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   13 of 13 items passed    worst slew 228.5 ps at SS, 225.6 ps at FF (at most 320)
    PASS  slack        39 of 39 items passed    setup +32.8 ps at SS, hold +6.7 ps at FF
    PASS  power        4 of 4 items passed      total 60.36 mW on test=workload,seed=1, corner TT
    PASS  ir           2 of 2 items passed      VDD 1.0659 %, VSS 1.6471 % (at most 2)
    OPEN  record       16 of 19 items passed
    SIGNOFF OPEN bhc (not signed off): 27 passed; open: record; not applicable: lock, frozen,
            antenna, rebuilt, levels, faults
    PASS clock_tree: clk at SS: 9540 sinks, insertion min 299.1 mean 321.6 max 342.9 ps, skew 43.8 ps
    PASS scan_shift: 8 chains shifted at 10 ns from build/flow/results/6_final.v
    PASS reset_x: rtl, netlist
    PASS vt_mix, utilization (54.33%), outline (both databases)

The lock was not compared there (``N/A lock``), because the checkout had no
locked limits beside it.

Record and sign-off
-------------------

``signoff run signoff/bhc.toml --record`` on the same build wrote the 18
figures of ``runs/signoff.csv``. With that file and an empty pending list
committed (commit ``bf665e3``), ``make signoff`` ran again in a checkout of
that commit beside the locked limits, on the same build. No stage of the
flow was redone, since no input of any stage had changed, and the views and
the supply points were written again. It took 10 minutes and gave::

    PASS  lock         2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS bhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    5 passed, 0 failed          (our own checks, as in the clean run)

Release
-------

``signoff run signoff/bhc.toml --release`` on the same build, from the
same checkout, took 7.6 minutes on 14 threads and gave::

    SIGNOFF PASS bhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is this layout. Its views are those that the clean run wrote
into ``build/flow/views`` (``runs/views_readback.rst``).

Figures
-------

=======================================  =============  =============  =============
Figure                                   ``signoff_b``  ``signoff_c``  This run
=======================================  =============  =============  =============
Commit                                   ``d23dca3``    ``3e9b27b``    ``855ea5c``
Placed cells                             42,552         42,825         42,830
Hold buffers (tree stage, global route)  1,827, 30      1,827, 113     1,827, 114
Setup WNS, SS                            +47.1 ps       +33.2 ps       +32.8 ps
Hold WNS, FF                             +4.2 ps        +6.2 ps        +6.7 ps
Worst pin slew, any corner               335.8 ps       229.8 ps       228.5 ps
Clock insertion, SS, max (our check)     354.8 ps       341.1 ps       342.9 ps
Clock skew, SS (our check)               54.3 ps        42.5 ps        43.8 ps
Clock-pin slew, TT                       31.2 ps        33.7 ps        34.5 ps
Port-register skew, SS                   20.7 ps        17.6 ps        17.7 ps
Wire length                              327 mm         327 mm         327 mm
Power, TT                                not read       60.35 mW       60.36 mW
IR drop, VDD / VSS                       not read       1.07% / 1.65%  1.07% / 1.65%
Equivalence, gate-level runs             not read       failed         pass, 24 of 24
=======================================  =============  =============  =============

Power at TT in mW: clock 5.29, sequential 4.98, combinational 4.35, SRAMs
45.75, of 60.36 (internal 39.68, switching 5.18, leakage 1.10). The workload
ran 9,114.5 ns and took 550.2 nJ. The worst static drop of both rails lies
over the easternmost stack SRAM, near (273, 20.5) um.

Not checked
-----------

DRC ran on 47 of the die's 232 windows, which the sign-off command draws,
and 22,120 markers in 15 rules that stock blocks also break were not
judged. The SRAMs are abstracts with typical timing only, so every path
through them and their power are estimates. ``scan_en`` switching between
shift and capture is held constant in both signed-off modes and is not
signed off (see the integration notes).
