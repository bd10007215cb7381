Hold margin and the node_ready path: hold_margin
=================================================

Release 1.1 (run ``signoff_e``, the same layout as ``signoff_g``) signed off
with +3.9 ps of setup at SS on the ``node_ready`` input path and +2.6 ps of
hold at FF on a scan hop. This record covers three changes of the flow for
release 1.2, all in commit ``f939bc5``:

- the block keeps 6 ps of hold at FF after sign-off extraction (goal
  ``hold_slack_ns``), which the ECO stage reaches on its own extraction;
- hold repair keeps its delay off the nets of input paths with little setup
  slack, so that the setup-critical branches of ``node_ready`` carry no hold
  buffer;
- the scan hops reach the goal in the ECO stage.

The readings of ``signoff_e`` below were taken in scratch sessions on its
final database with the ECO stage's extraction (``6_1_eco.spef``), which
reads the same slacks as sign-off to 0.01 ps (2.65 against 2.646 ps, 5.83
against 5.833 ps on the two worst hold paths). Run ``hold_guard_gr`` is the
flow of ``f939bc5`` through global routing, staged from the tree database of
run ``mirror_drop`` (whose inputs to that stage are the same); its
databases equal those of the two clean builds (``runs/signoff_h.rst``). The
figures after the change are those of run ``signoff_h``.

Hold goal
---------

The specification's sizes-and-margins section derives the figure: flat
timing at the chip has read hold inside an ASAP7 block 4 to 6 ps worse than
the block alone, so the block keeps at least 6 ps at FF in both modes, with
the 8 ps hold uncertainty still in. ``signoff/bhc.toml`` makes it a goal::

    [[goal]]
    figure = "hold_slack_ns"
    min = 0.006

Where ``signoff_e`` stood, from sign-off's hold timing at FF (22,500
endpoints; ``func`` and ``shift`` give the same slack at every endpoint):

==============  ==========  ==================
Hold slack      Endpoints   of them scan (SI)
==============  ==========  ==================
below 6 ps      2           2
below 10 ps     2           2
below 12 ps     12          4
below 15 ps     114         63
below 20 ps     5,461       5,317
==============  ==========  ==================

So hold repair at 15 ps on the estimates (``HOLD_MARGIN``) leaves all but two
endpoints at 10 ps or more once extracted; raising it to 20 ps would buffer
some 5,000 more endpoints, most of them scan hops, to move two. The two
misses are scan hops whose clock skew changed after the repair: the hop
``stack.subray_done_ray[1]`` to ``dispatch.subray[60].queue_entry[30]`` had
15.0 ps after the repair at global route, 7.7 ps once the repaired nets were
legalized and routed again, and 2.65 ps extracted. Its launching flop hangs
on a free leaf at 182.4 ps and its capturing flop behind a clock gate at
212.2 ps (FF).

The flow now takes the goal to the stage that reads the extracted
parasitics: the ECO stage swaps cells of each endpoint below ``HOLD_GOAL`` =
7 ps (1 ps above the goal) to their RVT twins, as it already did below
0 ps, and a swap stays only while setup keeps its own margin (5 ps) or
where it stood if below. The setup swaps that follow keep hold at 7 ps or
where it stood. On a scan hop from QN straight to SI the only cell is the
launching flop. A scratch run of the new ``eco.tcl`` on ``signoff_e``'s
routed database (run ``eco_hold_trial``) gave::

    eco: 2 min endpoints below 7 ps at fast
    eco: 9 max endpoints below 5 ps at slow
    eco: 20 cells swapped

The two flops ``stack.subray_done_ray[1]`` and ``stack.update_top[5]`` went
to ``SDFHx1_ASAP7_75t_R``, which took their hops from 2.65 to 12.06 ps and
from 5.83 to 16.45 ps, the worst hold slack to 10.22 ps (on a D input), and
left the 18 setup swaps of release 1.1 as they were.

The node_ready path
-------------------

In ``signoff_e`` the worst setup path ran::

    node_ready (in)                     819.75
    input6260/Y (BUFx2)           31.02  850.76
    _57861_/Y (INVx1)             21.60  872.36
    hold8767/Y (HB4xp67)          73.53  945.89   <- hold buffer on the shared trunk
    _57862_/Y (AOI21x1)           22.42  968.31
    ... 8 cells ...
    dispatch.request_queued[11]$_SDFFE_PN0P_/D  1280.01, slack +5.98 ps (SS)

The capture flop's clock arrives at 1,344.2 ps, about 60 ps before the
reference register of the input budget (338.1 ps plus one period). All 168
endpoints of ``node_ready`` with less than 100 ps of setup slack ran
through ``hold8767``. The branches behind it had at least 62.4 ps of hold
slack at FF, and the smallest hold slack among all 191 endpoints of
``node_ready`` was 59.1 ps, on a branch that does not pass it.

The cause is in OpenROAD's hold repair (``RepairHold::repairEndHold``): for
a failing endpoint it walks the path from its start and buffers the first
driver whose fanout holds a failing load, and its setup test takes the
largest setup slack among those loads. On an input port that driver is the
trunk that every branch shares, so the delay that one late-clocked branch
needed went onto the setup-critical ones too.

The flow now holds those nets out of hold repair (``repair_hold.tcl``): in
both hold repairs, the nets of every path from an input port with less than
``INPUT_SETUP_GUARD`` = 100 ps of setup slack at SS on the stage's estimate
get ``set_dont_touch`` during ``repair_timing -hold`` and lose it after, so
the repair buffers only past them, on branches that need it. Its lines in
``hold_guard_gr``::

    repair_hold: 27 nets on input paths with less than 100 ps of setup slack held out
    [INFO RSZ-0046] Found 1991 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2052 hold buffers.
    ...
    repair_hold: 72 nets on input paths with less than 100 ps of setup slack held out
    [INFO RSZ-0046] Found 40 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 32 hold buffers.

The other input ports, with less than 100 ps of setup slack in
``signoff_e``:

==================  =========  ===========  ==========================
Input               Endpoints  Worst setup  Hold buffers on those paths
==================  =========  ===========  ==========================
``node_ready``      168        +6.0 ps      ``hold8767``
``box_data[87]``    24         +89.7 ps     ``hold8840``, ``hold6999``
``box_data[89]``    21         +88.3 ps     ``hold8789``, ``hold6990``
``box_data[92]``    2          +97.4 ps     ``hold8824``, ``hold7031``
==================  =========  ===========  ==========================

The three ``box_data`` bits had the same pattern with more slack to spend.

After: run signoff_h
--------------------

The clean build ``signoff_h`` of ``f939bc5`` ran the same guard lines as
``hold_guard_gr`` (its databases through global routing are the same). Its
ECO stage, on its own extraction, gave::

    6_1_eco_before: setup WNS 0.0 ps TNS 0.0 ps (slow), hold WNS 0.0 ps TNS 0.0 ps (fast), 47185 cells, 0 SLVT, 11814.4 um2
    eco: 2 min endpoints below 7 ps at fast
    eco: 0 max endpoints below 5 ps at slow
    eco: 1 cells swapped

The two endpoints were ``stack.bank[3].memory.memory/wdata_in[3]`` (6.24 ps)
and ``wdata_in[35]`` (6.87 ps), both behind the inverter ``_55634_``, which
went to ``INVx2_ASAP7_75t_R``. The worst setup endpoint before the ECO had
+29.1 ps, so no SLVT swap was needed.

=============================  ================  ================
Figure                         ``signoff_e``     ``signoff_h``
=============================  ================  ================
Setup, SS, ``func``            +3.9 ps           +29.1 ps
Hold, FF, both modes           +2.6 ps           +8.8 ps
Worst hold on a scan input     +2.6 ps           +11.9 ps
Hold endpoints under 10 ps     2                 2 (no scan input)
``node_ready`` worst setup     +6.0 ps           +55.7 ps
``node_ready`` worst hold, FF  +59.1 ps          +27.5 ps
Hold buffers                   2,092             2,084
Placed cells                   47,172            47,185
Cell area                      7,873.3 um2       7,881.9 um2
Power, TT                      60.99 mW          60.98 mW
ECO swaps                      18 to SLVT        1 to RVT
=============================  ================  ================

The ``node_ready`` figures are from the scratch sessions on the final
databases with the ECO stage's extraction; the rest are sign-off's. The
hold buffers are those that the two hold repairs report inserting. So the
hold goal cost no hold buffer: the block has 8 fewer, 13 more placed cells
(the repairs' other buffers) and 8.6 um2 more cell area, and its power is
0.01 mW lower.

Sign-off's worst paths (``runs/signoff_h_paths.txt``): setup at SS runs
inside the insert-merge engine, from ``merge.loop_range[10]`` to
``merge.work_high[0][33]`` (+29.1 ps); hold at FF, in both modes, from
``stack.update_top[20]`` through one inverter to
``stack.bank[3].memory.memory/wdata_in[52]`` (+8.8 ps).

The ``node_ready`` path to ``dispatch.request_queued[11]`` now runs::

    node_ready (in)                     818.79
    input6260/Y (BUFx2)           29.84  848.62
    _57861_/Y (INVx1)             26.28  874.91
    _57862_/Y (AOI21x1)           20.84  895.75
    ... 8 cells ...
    dispatch.request_queued[11]$_SDFFE_PN0P_/D  1231.63, slack +55.65 ps (SS)

with no hold buffer, and the 24 endpoints of ``node_ready`` that still have
less than 100 ps of setup slack carry none. Its worst hold at FF is 27.5 ps,
on ``dispatch.node_data[60]``.

The three ``box_data`` bits keep the pattern: ``box_data[87]``, ``[89]`` and
``[92]`` reach 19, 10 and 1 endpoints with less than 100 ps of setup slack
(worst +88.5 ps), each through two hold buffers. The guard reads the slack
of each repair stage's estimate, where those paths had more than 100 ps.
They keep 88 ps of setup, so the guard was not widened for them.

Scan hops
---------

In ``signoff_h`` no scan input came near the goal: its worst scan hop,
``merge.fetch_window[4]`` to ``merge.slot[2].window[6]``, has +11.9 ps, and
the two hops of release 1.1 have +48.7 and +60.0 ps in the new chains. The
ECO stage therefore swapped no flop.

Two other ways were weighed on the record:

- Hold repair in shift mode would see the same checks as the functional
  repair does. In ``signoff_e`` sign-off's 22,500 hold endpoints at FF had
  the same slack in ``func`` and ``shift``, and in ``signoff_h`` every scan
  input has the same slack in both modes (7 D inputs differ by at most
  0.03 ps). The functional repair already takes the scan inputs to 15 ps
  on its estimates; the miss of release 1.1 came after it, from a change
  of skew between two leaves from the estimate to the extraction.
- Chain order already follows the clock leaves: the tree stage reorders each
  chain leaf by leaf (9,000 steps between leaves before, 1,545 after, in
  ``signoff_h``). Which of the remaining steps between leaves come short
  depends on the leaves' arrivals, which the delay rounds after the
  reordering and then extraction still move.

So the scan hops reach the goal where their slack is known, in the ECO
stage on the extracted parasitics, by the same swap that
``eco_hold_trial`` made on release 1.1's two hops (+9.4 and +10.6 ps each).

Not checked
-----------

The guard's threshold of 100 ps was set from the path of release 1.1, not
tried at other values. The hold goal was met at sign-off with 2.8 ps to
spare, not at other corners than FF (SS and TT hold are +24.4 and +18.9 ps).
Flat timing with a chip was not run; the 4 to 6 ps that it may take is the
figure the specification cites.
