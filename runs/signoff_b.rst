Second build of the balanced clock tree
=======================================

The second ``make signoff`` from a clean checkout (commit ``d23dca3``, 14
threads) carried the fixes of run ``signoff_a``: the frozen outline of 256
rows, a buffer of its own for the scan enable of each clock gate and its
copies, and the SRAMs held 10 ps ahead of the flops. It took 97 minutes.
Detailed routing reached 0 markers after eight passes, global routing had no
overflow. It ended in ``SIGNOFF FAIL``.

.. image:: signoff_b.png
   :width: 100%

::

    ERROR gatesim      12 of 13 items passed, 213 s
            error final/build: yosys exited with 1: .../layout/final.v:143528: ERROR: Cannot add cell
            `\classify.stage1_gate.gate_test_enable' because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed, 98 s
            fail SS: 16 of 42469 loaded nets have no or partial parasitics (unrouted or open?):
            merge.slot\[1\].store_gate.gate_test_enable, ...
    FAIL  electrical   11 of 13 items passed, 97 s
            fail slew/func/FF: 21 pins over; worst stack.subray[18].top_entry[24]$_DFF_P_/SE 0.3358 ns (at most 0.32)
    FAIL  record       17 of 19 items passed, 0 s
    SIGNOFF FAIL bhc (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure,
            crossings, power, ir, parasitics, electrical, record
    FAIL scan_shift: iverilog failed, see build/own/scan_shift/compile.log
    FAIL reset_x: netlist does not compile, see build/own/reset_x/netlist.compile.log
    FAIL clock_tree: clk at SS: 9540 sinks, insertion min 300.4 mean 324.9 max 354.8 ps, skew 54.3 ps

Causes and fixes
----------------

* **Netlist names.** The new scan-enable buffer of each split clock gate had
  the same name as its output net, so the written netlist declared 16 names
  twice. Every check that reads the netlist (gate-level runs, equivalence,
  RTL comparison, structure, crossings, power, IR drop, our scan shift and
  netlist reset simulation) stopped on it, and the parasitics of those nets
  were not matched. The buffer is now named ``..._test_buffer`` (commit
  ``97aebc1``). The layout itself is not changed by the name.
* **Scan-enable slew at FF.** One buffered net of the scan enable, 98 scan
  inputs of the stack's top-of-stack flops on a BUFx24 over 13 x 14 um, came
  out at 308 to 336 ps at FF, the far loads worst, against 320 ps. Timing
  repair judged it with placement parasitics and a 20% margin, and the
  extracted slew was 31% over that estimate. Slew is now repaired to 60% of
  the limit (commit ``3f31ae5``). The flow's own extraction gave the same
  336 ps, so the margin can be judged on the ECO stage's timing before
  sign-off.
* **Record.** The figures moved with the new RTL and tree, as in run
  ``signoff_a``.

Checks that ran and passed: size, placement, design, grid, bench (16 of
16), coverage, macros, LVS, corners, slack (setup +47.1 ps at SS, hold
+4.2 ps at FF), routing, DRC on the sampled windows, mutants, clocks
(clock-pin slew 31.2 ps at TT, clock skew 44.0 ps, port-register skew
20.7 ps), constraints, exceptions, SDC, goals (die area 19,712 um2), our Vt
mix, utilization (54.33%), outline and reset simulation of the RTL.

Our clock-tree check now meets the skew target (54.3 ps against 60 ps) and
misses the insertion target by 4.8 ps (354.8 ps against 350 ps).

=======================================  ============  ============  ============
Figure                                   ``route_b7``  ``signoff_a``  This run
=======================================  ============  ============  ============
Die (um)                                 280.80 x      281.88 x      280.80 x
                                         70.20         70.47         70.20
Placed cells                             47,445        42,498        42,552
Hold buffers                             7,172         1,709         1,827
Setup WNS, SS                            +32.7 ps      +23.1 ps      +47.1 ps
Hold WNS, FF                             +2.5 ps       +4.6 ps       +4.2 ps
Clock insertion, SS, max (our check)     400.2 ps      352.1 ps      354.8 ps
Clock skew, SS (our check)               115.2 ps      67.1 ps       54.3 ps
Wire length                              313 mm        322 mm        327 mm
=======================================  ============  ============  ============
