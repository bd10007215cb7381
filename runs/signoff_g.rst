Clean build at the release commit: signoff_g
============================================

Run ``signoff_g`` is one ``make signoff`` of commit ``8c52e94``, which holds
the record of run ``signoff_e``, in a clone beside the locked limits with
``build/`` empty, on the 14 threads of the flow's settings. It started at
09:33:48 and ended at 11:56:08 (142 min, 103 of them in detailed routing),
with exit status 0. The sign-off run compared the locked limits and the
record, and ended with::

    SIGNOFF PASS bhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks then gave ``6 passed, 0 failed``.

The same layout as signoff_e
----------------------------

.. image:: signoff_g.png
   :width: 100%

The routed layout with the power grid:

.. image:: signoff_g_grid.png
   :width: 100%

Both pictures, and the worst setup and hold paths at SS and FF in
``signoff_g_paths.txt``, were written by ``make record-extras
RUN=signoff_g`` on this build; they are the same files, byte for byte, as
those of ``signoff_e``.

The build took the same branch as ``signoff_e`` at the mirroring step of
``repair.tcl`` that run ``signoff_f`` took the other way
(``runs/signoff_f.rst``): it mirrored 15,690 cells, as ``signoff_e`` did.
Its databases equal those of ``signoff_e`` byte for byte from
``3_3_detail_place`` to ``6_final.odb``, and so do ``6_final.def``,
``6_final.v`` and the list of ECO swaps. ``6_final.spef`` differs only in
its ``*DATE`` line, and ``6_final.gds`` only in the time stamps of its
records: KLayout's ``LayoutDiff`` found the same 97 cells with the same
geometry. Every figure of the sign-off report equals that of ``signoff_e``
except the run time of the RTL simulation (3.08 s against 2.92 s), and the
34 lines of our own checks are the same word for word. So the figures of
``runs/signoff_e.rst``, the README and the integration notes are also
those of this build:

===========================  ==============
Figure                       ``signoff_e`` and ``signoff_g``
===========================  ==============
Placed cells                 47,172
Cell area (um2)              7,873.3
Wire length (mm)             360.6
Setup WNS, SS (ps)           +3.9
Hold WNS, FF (ps)            +2.6
Power, TT (mW)               60.99
IR drop, worst rail (%)      1.62 (VSS)
Clock tree of ``clk``, SS    347.6 ps insertion, 46.8 ps skew
Clock-pin slew, TT (ps)      51.3
Port-register skew (ps)      21.2
===========================  ==============

Release run
-----------

``signoff run signoff/bhc.toml --release`` on this build, in the same
clone, ran from 11:56 to 12:05 and gave::

    SIGNOFF PASS bhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make -C flow read_views`` on its views printed the same 40 result lines
as on those of ``signoff_e`` (``runs/views_readback.rst``).

Not checked
-----------

DRC ran on the windows that the sign-off command samples (47 of 232).
Whether a third build takes the same branch at the mirroring step is not
known; ``runs/signoff_f.rst`` gives the cause and what would remove it.
