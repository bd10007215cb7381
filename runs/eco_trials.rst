ECO stage trials: eco_trial_a, eco_trial_b
==========================================

The ECO stage of release 1.3 (``flow/eco``) was first run in a scratch
folder on the final database of run ``signoff_h``, which the clean rebuild
of run ``signoff_j`` later reproduced byte for byte. These trials decided
how the patch is isolated from its neighbours, how the new flops get scan
enable, and how the router is run. Run ``eco_trial_a`` ran the stage of
commit ``881a837`` with the placement-estimate fixes below, which were
committed in ``b18d06d``; every placement-estimate figure below is from its
patch stage. Run ``eco_trial_b`` ran the stage of ``b18d06d``. None of them reached sign-off. The
numbers of the synthesized cones are those of every later run (1,830 gates,
14 flops, 624 nets of the layout cut, 1,038 gates swept).

Patch timing at the placement estimate
--------------------------------------

The patch stage first read -66.3 ps of setup at SS on the placement
estimate. The worst path ran through the new ``slot_finished`` cone, whose
16-bit compare synthesis had mapped as a chain of seven OA211 gates::

    eco__67772_/Y (OA211x2_ASAP7_75t_L)   113.28  1223.20
    ...
    merge.slot_finished[4]$_DFF_P_/D      slack -66.35 (VIOLATED)

Repair of the new cells alone (every start cell and untouched net held as
they were) took it to -13.5 ps with 24 resizes, 20 of them to SLVT. The
worst path then moved to the enable of ``merge.work_gate``, -26.2 ps
against -1.1 ps on the release 1.2 database at the same estimate. The
floor register's reset had joined the output net of the reset synchronizer,
whose cap rose from 12.8 to 16.3 fF and which was 25 ps later at the gate::

    main_reset.reset_out_n$_DFF_PN0_/QN   4  16.3  149.1   567.1   (12.8 fF, 134.0 ps before)
    merge.work_gate.gate_copy6/ENA                          slack -26.2

The fix puts each start net whose own loads have less than 60 ps of setup
slack (``ISOLATE_SLACK``) behind a buffer at its driver for the new loads.
Six nets took one, and the estimate read -6.2 ps on the same gate and
+4.9 ps on ``slot_finished``. Hold on the new scan hops read -26.3 ps, and
the resizer stopped with RSZ-3009 when it tried to buffer a net whose loads
it may not move, so each hop of the new stretch goes through an
HB4xp67 delay cell and the patch's own hold endpoints get a delay cell
grown until they reach 15 ps (five of them).

Detailed routing
----------------

The stage routes only the nets that it touched (2,504, of which 633 had
wires in release 1.2), but the router still passes over the whole die in
each iteration, about 20 minutes a pass beside another build.

============  ===========================================  =========================================
Run           Change                                       Result
============  ===========================================  =========================================
eco_trial_a   new flops' SE on their nearest flop's        stopped in the second pass, 48 min:
              ``scan_en`` leaf net                         DRT-1231 on three flop SE pins
eco_trial_b   SE from a buffer of its own on a net of      stopped in the second pass again,
              the tree that feeds only buffers             DRT-1231 on two of the same pins
signoff_j     ``-no_pin_access``, with the access points   stopped in the second pass, DRT-1231 on
(2)           of every pin from ``pin_access``             the same two pins
signoff_j     the nets of the failing pins routed again    stopped in the second pass, DRT-1231 on
(3)           from scratch                                 ``stack.subray[45].top_entry[10]/SE``
signoff_j     every net with an SE pin routed again        11,981 and 3,655 violations after the
(4)           (396 nets)                                   first two passes, then DRT-1231 on a D pin
============  ===========================================  =========================================

The router's lines, the same in each run::

    [INFO DRT-0199]   Number of violations = 6725.
    [ERROR DRT-1231] Pin merge.work_range\[0\]\[45\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin classify.stage1_entry\[1\]\[101\]$_DFF_P_/SE does not have access point

The failing pins sit 5 to 42 um from the nearest new cell, on leaf nets of
the ``scan_en`` tree that the patch does not touch. They had access points
when ``pin_access`` ran on the patched database, so the router loses them
when it rips up a routed net of the old layout in a later pass. As the
kit's notes on ECO routing advise, the nets of the failing pins now lose
their wires before routing (``flow/eco/reroute_pins.txt``), so that the
router routes them from the start. That moved the failure to another SE pin,
so the fourth attempt routes every net with an SE pin again. That one lost
the access point of a D pin instead (``dispatch.subray[32].queue_entry[18]``),
so the loss is not limited to scan enable.

The stage therefore no longer keeps any wire of the old layout: from commit
``d523e7d`` ``flow/eco/route.tcl`` takes the wires off every net (45,350
nets), keeps the placement, the power grid and the clock tree's cells, and
routes the whole block again from global routing on, as the base's routing
stages do, with the router's own pin access. That costs about a full
detailed routing (2 h 9 min for release 1.2 on 14 threads), and
``nets_rerouted`` counts every net. The fifth and sixth attempts and their
sign-off are run ``eco_k`` (:doc:`eco_k`).

The first ECO attempt of ``signoff_j`` stopped even earlier, in
``eco_cones.py`` (``merge.fetch_keep matches no register of the new
netlist``): the stage had passed the patched RTL to ORFS's synthesis in a
makefile variable, which the sub-make does not inherit, so it synthesized
the frozen RTL. The variable is now exported, and the build folder of the
ECO was emptied before the next attempt.
