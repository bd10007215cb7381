Power and IR drop on the BEAMS 7 layout
=======================================

Once the limits named ``fakeram_256x64`` at 2.1 mW a half, the power and ir
checks ran for the first time, on the signed-off layout of run
``route_b7`` (commit ``63385d6``), with ``signoff run --only power,ir``.
Both passed. Each check failed only its pending row, which said the check
could not run, so both rows were removed.

::

    FAIL  power        4 of 5 items passed, 167 s
            fail pending/*: nothing fails under the pending row bhc:power: remove the row
    FAIL  ir           2 of 3 items passed, 281 s
            fail pending/*: nothing fails under the pending row bhc:ir: remove the row
            note: static, with ideal supplies: VDD at the 104 points of power.sources; VSS at the 78 points of power.sources
    figures: power_mw=59.432

The workload is the bench's sustained run at the signed-off period (9,114.5
ns), at TT, with the sign-off's extracted parasitics.

==========================  ========
Part                        mW
==========================  ========
Clock network               4.48
Sequential                  4.93
Combinational               4.27
Macros (SRAM estimates)     45.75
Total                       59.43
Of it: internal             39.01
Of it: switching            4.93
Of it: leakage              1.10
==========================  ========

Static drop, read from ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
against 0.7 V:

==========================================  ===========  ===========
Place                                       VDD          VSS
==========================================  ===========  ===========
Worst point (south-east stack SRAMs)        7.46 mV      11.53 mV
Share of the supply                         1.07%        1.65%
Top rows over the output halves             0.90 mV      2.12 mV
==========================================  ===========  ===========

The worst drop sits at the M1 pins of the four stack SRAMs in the
south-east group (x from 220 to 273 um, y about 20.5 um), the densest load
nearest no feed. The top cell rows over the output halves (y from 68.0 to
70.2 um, x from 91 to 190 um), which have no M6 strap, drop far less,
since they carry few cells. Both rails are under the 2% limit, so the grid
was left as it is. The SRAM figures are estimates, so are these drops.
