Third whole build: the scan reordering broke a counter
======================================================

The third ``make signoff`` that ran to the end (commit ``3e9b27b``, 14
threads, from a clean checkout) carried the electrical repair with
``scan_en`` free after the tree and at global route (run ``route_c``). It
took 108 minutes, the sign-off run included. Global routing had no overflow, and
detailed routing reached 0 markers. It ended in ``SIGNOFF FAIL``.

.. image:: signoff_c.png
   :width: 100%

::

    FAIL  structure    7 of 8 items passed      fail pending/*: nothing fails under the pending row bhc:structure
    FAIL  crossings    8 of 9 items passed      (the same for crossings, electrical, parasitics, power, ir)
    PASS  slack        39 of 39 items passed
    OPEN  equiv        5 of 6 items passed
            fail registers: 8 of 9603 registers' next states differ from the synthesised netlist:
            output_stage.read_count[5], ..., output_stage.write_count[5] and 3 more
    OPEN  gatesim      23 of 24 items passed
            fail final/test=backpressure,seed=5 fails from seed1, seed2, seed3, ones: BENCH FAIL: only 132
            records held from idle, the output stage takes 259
    OPEN  rtl          3 of 6 items passed      (box_ready, hit_ready and 2,812 registers differ)
    OPEN  record       16 of 19 items passed
    SIGNOFF FAIL bhc (not signed off): 18 passed; failed: structure, crossings, power, ir, parasitics,
            electrical; open: gatesim, equiv, rtl, record
    PASS scan_shift: 8 chains shifted at 10 ns from build/flow/results/6_final.v
    PASS reset_x: rtl, netlist
    PASS clock_tree: clk at SS: 9540 sinks, insertion min 298.6 mean 320.5 max 341.1 ps, skew 42.5 ps

The six failures marked ``pending/*`` are rows of ``signoff/pending`` that
had nothing left to cover: electrical (worst slew now 229.8 ps at SS and
222.7 ps at FF, against 320 ps), structure, crossings, parasitics, power and
IR drop all passed.

Cause: the scan reordering
--------------------------

The equivalence check named the upper bits of the output stage's two
counters. Their flops are ungated and their data cones were traced from the
placed database (``3_3_detail_place``) to the final one. Two gates,
``_52004_`` (OR3) and ``_52015_`` (OAI21), read ``write_count[4]`` after
placement and ``entry_data_1[82]`` at the end. The change came with the
clock tree (``4_1_cts``)::

    3_3  _01435_ (write_count[4].QN) -> load_slew5686 -> net5684 -> _52004_/A, _52015_/A1, wire5685 -> ... scan_out[3]
    4_1  _01982_ (entry_data_1[82].QN) -> load_slew5686 -> net5684 -> _52004_/A, _52015_/A1

``write_count[4]`` was the last flop of chain 3, and repair had put a slew
buffer on its output that fed both the two gates and the way to
``scan_out[3]``. The reordering in ``cts.tcl`` walks back from the scan
output through buffers and moves the first buffer it reaches on the old
last flop's net to the new last flop, so that buffer took the two gates
with it. The counter then saw a full bank at 132 records, which only the
back-pressure run of the bench reaches; the other eleven gate-level runs
passed.

The same code also deleted every buffer it found inside a chain, whether
or not it fed logic too. No such case was found in this build, but the
code allowed it.

Fix (commit ``7a11254``): the walk from the scan output moves only the
buffers that feed nothing but the scan output, and a buffer inside a chain
is removed only once its output feeds nothing. The stage also records what
every logic pin reads (the driver through buffers, for every input of a
cell other than a buffer, scan inputs left out, and every output port but
``scan_out``) before the reordering and compares it after, and stops on a
difference. On this build's placed database the fixed stage compared
105,120 pins and found none changed, and the counters' cones equal those
after placement. The same stage with the old walk put back stopped::

    cts: _52004_/A read output_stage.write_count\[4\]$_SDFF_PP0_/QN before the scan reordering and
         output_stage.entry_data_1\[82\]$_DFF_P_/QN after
    cts: _52015_/A1 read ... the same
    Error: cts.tcl, 589 cts: the scan reordering changed what 2 logic pins read (105120 pins before, 105120 after)

The equivalence check of run ``signoff_a`` passed, and the netlist of run
``signoff_b`` could not be read, so this fault was not seen before. The
bench would have caught it only through ``test=backpressure``.

Figures
-------

=======================================  =============  =============  =============
Figure                                   ``signoff_a``  ``signoff_b``  This run
=======================================  =============  =============  =============
Placed cells                             42,498         42,552         42,825
Setup WNS, SS                            +23.1 ps       +47.1 ps       +33.2 ps
Hold WNS, FF                             +4.6 ps        +4.2 ps        +6.2 ps
Clock insertion, SS, max (our check)     352.1 ps       354.8 ps       341.1 ps
Clock skew, SS (our check)               67.1 ps        54.3 ps        42.5 ps
Worst pin slew, any corner               690 ps         335.8 ps       229.8 ps
Wire length                              322 mm         327 mm         327 mm
Power, TT                                60.49 mW       not read       60.35 mW
IR drop, VDD / VSS                       1.09% / 1.76%  not read       1.07% / 1.65%
=======================================  =============  =============  =============

Power at TT in mW: clock 5.28, sequential 4.98, combinational 4.35, SRAMs
45.75 (internal 39.68, switching 5.18, leakage 1.10). The clock-pin slew
was 33.7 ps at TT and the port-register skew 17.6 ps at SS. These figures
describe a netlist that is not equal to the RTL, so none of them stands as
a result.
