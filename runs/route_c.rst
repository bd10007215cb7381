Third clean build, stopped at detailed routing
==============================================

The third ``make signoff`` from a clean checkout (commit ``3f31ae5``, 14
threads) carried the fixes of run ``signoff_b``: clock-gate scan-enable
buffers named apart from their nets, and slew repaired to 60% of the limit
(``SLEW_MARGIN`` = 40). It was stopped at the start of detailed routing,
so it has no sign-off verdict. Its global-routed database was read for the
scan-enable slew.

Global route (``5_1_global_route``, routed estimate)::

    5_1_global_route: setup WNS 0.0 ps TNS 0.0 ps (slow), hold WNS 0.0 ps TNS 0.0 ps (fast),
        42648 cells, 0 SLVT, 11078.6 um2
    Total  2117888  569265  26.88%  0 / 0 / 0          (no overflow on M2 to M7)
    max slew
    merge.work_gate.gate_test_buffer/A    320.00  324.40   -4.40 (VIOLATED)
    merge.fetch_gate.gate_test_buffer/A   320.00  321.64   -1.64 (VIOLATED)

Finding
-------

The larger slew margin did not reach the scan-enable nets. The functional
constraints hold ``scan_en`` at 0 by case analysis, and ``repair_design``
leaves a constant net alone. Placement and detailed placement already free
``scan_en`` for their repair, but the repair after the tree
(``repair.tcl``) and at global route (``global_route.tcl``) did not. The
tree then hangs the scan-enable buffer of each clock gate that it moves on
the old net: ``place5103`` (BUFx10 at (102, 18) um) drove 69 loads,
among them eight such buffers 55 to 84 um away (Manhattan), and the
farthest input saw 324.4 ps at SS.

A scratch session on this database ran ``repair_design -slew_margin 40``
twice: with the case analysis it repaired 9 nets with 14 buffers and the
scan-enable slews did not move; with ``scan_en`` free it repaired 44 nets
with 67 buffers and 5 resizes, and the worst scan-enable pin fell to
191.9 ps (60% of 320 ps). Both later repairs now free ``scan_en`` the same
way (commit ``3e9b27b``).

Netlist names
-------------

The netlist written from this database (``write_verilog``) declares each
clock gate's scan-enable buffer as ``..._test_buffer`` and its net as
``..._test_enable``, and Yosys reads it without an error, which the
netlist of run ``signoff_b`` did not.
