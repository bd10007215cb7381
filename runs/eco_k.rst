Release 1.3 ECO routed and signed off: eco_k
=============================================

Run ``eco_k`` is the ECO stage of release 1.3 and its sign-off, in the clone
and ``build/`` folder of run ``signoff_j``, whose base is release 1.2
rebuilt byte for byte from an empty ``build/`` (``runs/signoff_j.rst``;
its ``6_final.odb`` is still byte-equal to that of ``signoff_h``). The
stage ran twice, on 14 threads:

=========  ===========  ==========================================================
Attempt    Commit       Result
=========  ===========  ==========================================================
5          ``d523e7d``  every net routed again: clean in 1 h 52 min; sign-off
                        failed on the function (a wrong pairing of ``slot_done``)
                        and on empty sites (wells)
6          ``027f34d``  the pairing and the fill mended: ``SIGNOFF PASS bhc_eco``
=========  ===========  ==========================================================

Attempts 1 to 4 are in ``runs/signoff_j.rst`` and ``runs/eco_trials.rst``.

Attempt 5: routing the whole block again
----------------------------------------

The four routings before it kept the wires of release 1.2 and routed only
the nets that the patch touched, and each stopped with DRT-1231 on a pin of
an untouched net. From ``d523e7d`` the stage takes the wires off all 45,350
nets and routes the block from global routing on, with the placement, the
power grid and the tree's cells kept. Global routing had no overflow
(476.2 mm against 457.6 mm for release 1.2), and the router's violations
fell as in the base's routing::

    pass          0       1      2     3   4   5   6
    eco_k (5)  16,771   2,438  1,560  136   6   6   0     1 h 52 min
    signoff_j  16,454   2,045  1,399   39  11   4   0     2 h  9 min (release 1.2)

with 375.6 mm of wire and 559,955 vias (release 1.2: 359.9 mm, 545,118) and
no antenna violation. The base's swaps then took setup at SS from -36.7 ps
to above 0 with 17 cells, and the final, GDS and view stages ran unchanged.

Its sign-off (``--record``, not committed) failed::

    FAIL  gatesim      12 of 24 items passed
            fail final/test=workload,seed=1: ... BENCH FAIL: record 4f23... for tag 4f23 before its beam finished
    FAIL  equiv        5 of 6 items passed
            fail registers: 36 of 10595 registers' next states differ from the synthesised netlist: merge.slot_done[1][0], ...
    FAIL  lvs          6 of 7 items passed
            fail wells: 35 n-wells reach no tap (fill every row): 115.047,15.93 um, ...
    FAIL  drc          3 of 5 items passed
            fail rule/FIN.W.2: 70 of 'Min. horizontal width of WELL : 108nm' at (128.87, 9.57) in bhc, ...
            fail rule/WELL.W.1: 7 of 'Min. horizontal width of WELL : 108nm' at (128.87, 9.52) in bhc, ...
    SIGNOFF FAIL bhc_eco (not signed off): 22 passed; failed: gatesim, equiv, rtl, power, ir, drc, lvs; ...

``power`` and ``ir`` failed because the workload fails on the final
netlist, and ``rtl`` on the same function. Its ``frozen`` check passed
(cells added 1,871, removed 1,038, resized 1, moved 0, nets rerouted
31,540), as did timing: setup +7.3 ps at SS and hold +9.0 ps at FF.

**Function.** Synthesis of the patched RTL grouped the 64 bits of
``slot_done`` as two 32-bit words, where the layout has four 16-bit ones.
``eco_cones.py`` paired only the names that one netlist lacked, and took
``slot_done[1][0]`` to ``slot_done[1][15]``, which both netlists have, as
the same bits. They are slots 2 and 3 in the layout and slots 4 and 5 in
the new netlist, so the new ``slot_finished`` cones of slots 2 to 5 read the
sub-ray flags of another slot, and beams finished early. The next-state
logic of each ``slot_done`` bit reads its slot's ``slot_active`` flop, which
showed the groups (slot 2 is ``[1][0..7]`` in the layout and ``[0][16..23]``
in the new netlist). From ``4d01574`` every bit of a regrouped array is
paired by its place in the whole array, and each pair must read the same
registers and ports in both netlists. That check stops the stage on the old
pairing (``slot_done[0][16] ... paired with merge.slot_done[2][0] of the
layout, reads ['merge.slot_active[2]/QN', 'merge.slot_active[4]/QN', ...]``)
and passes on the new one. The sign-off's ``equiv`` pairs registers by name,
so the stage also writes the new netlist with those bits under the layout's
names, and ``files.synth`` names that copy. The edits changed in 42
connections only; the cone counts stayed as they were.

**Fill.** The patch stage had put the old fill back where no new cell
stood, so the sites of swept gates that no new cell took stayed empty, and
the rows with gaps broke the wells. From ``027f34d`` the stage fills every
free site with ``filler_placement`` of all three flavors, as the base's fill
stage does (one step between, ``572141c``, stopped with DPL-0050, no filler
for RVT). 236,845 of the 244,123 fill cells came back under their old
names.

Before routing again, the sign-off's ``equiv``, ``gatesim`` and ``rtl`` ran
on the patch database of attempt 6 (``--only equiv,gatesim,rtl -D
stage=eco_1_patch``, scratch run ``eco_patch_check``)::

    PASS  equiv        6 of 6 items passed, 49 s
    PASS  gatesim      24 of 24 items passed, 512 s
    PASS  rtl          6 of 6 items passed, 574 s

Attempt 6: the ECO signed off
-----------------------------

``make eco`` at ``027f34d`` redid the stage from the cones on. The patch
stage's lines::

    eco_cones: bits of regrouped register arrays, paired by array position 64, 48 of them under another name
    eco_cones: cone cells 1830, tie cells 0, nets cut at the layout 624
    patch: 1844 cells added, 170 register inputs moved to new cones
    patch: 1038 dead cells swept
    patch: 6 start nets keep their new loads behind a buffer
    patch: 5 delay cells on the patch's hold endpoints
    eco_1_patch: setup WNS -6.2 ps TNS -6.2 ps (slow), hold WNS -8.1 ps TNS -75.7 ps (fast), 48018 cells, 8 SLVT, 11898.5 um2
    patch: 241188 fill cells placed, 236845 of the 244123 old names among them
    frozen_except: signoff/bhc_eco.toml lists the 1038 swept gates and 14 new flops

The new flops went into scan chain 0, between ``merge.fetch_range[20]`` and
``merge.fetch_window[6]``: that is the chain of the nearest ``clk`` flop
whose output feeds the next scan input directly, so the new hops stay
local. Chain 0 now has 1,514 flops.

Routing took 1 h 57 min (violations after each pass 16,608, 2,306, 1,515,
54, 9, 5, 3, 0), with no overflow in global routing, 375.9 mm of wire,
559,426 vias and no antenna violation. The base's last swaps moved 8 patch
cells to SLVT (setup at SS from -35.0 ps to above 0; no start cell), and
the final, GDS and view stages ran as in the base. ``make eco`` ended at
04:52.

Sign-off
~~~~~~~~

``signoff run signoff/bhc_eco.toml --record`` on that build::

    PASS  frozen       7 of 7 items passed, 203 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  gatesim      24 of 24 items passed, 462 s
    PASS  lvs          7 of 7 items passed, 286 s
    PASS  drc          3 of 3 items passed, 542 s
    PASS  rtl          6 of 6 items passed, 672 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS bhc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are the ``bhc_eco`` rows of ``runs/signoff.csv`` (commit
``51e8f36``). ``signoff run signoff/bhc_eco.toml --release`` on the same
build, with those rows, compared the record too::

    SIGNOFF PASS bhc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``[frozen]`` against its goals:

==================  ========  ==================================================
Figure              Value     Goal or note
==================  ========  ==================================================
``cells_added``     1,871     at most 1,897 (1,830 cone gates + 14 flops + 16
                              scan cells + 37 for repair); 1,844 from the cones,
                              6 isolation buffers, 5 hold delay cells, 15 scan
                              hops and 1 scan-enable buffer
``cells_removed``   1,038     the swept gates, all listed under ``except``
``cells_resized``   0         the base's last swaps touched patch cells only
``cells_moved``     0         at most 0
``nets_rerouted``   31,605    the whole block was routed again
==================  ========  ==================================================

Timing before (release 1.2, run ``signoff_h``) and after, after sign-off
extraction:

=======================  =============  =============
Figure                   Release 1.2    Release 1.3
=======================  =============  =============
setup, ``func``, SS      +29.1 ps       +7.9 ps
setup, ``shift``, SS     +397.8 ps      +376.3 ps
hold, ``func``, FF       +8.8 ps        +9.7 ps
hold, ``shift``, FF      +8.8 ps        +9.7 ps
hold, ``func``, SS       +24.4 ps       +28.9 ps
clock-pin slew, TT       43.8 ps        56.0 ps (limit 60)
port-register skew, SS   18.3 ps        18.1 ps
power at TT              60.98 mW       61.16 mW
IR drop, VDD / VSS       1.13% / 1.62%  1.13% / 1.62%
placed cells             47,185         48,018
wire length              359.9 mm       375.9 mm
=======================  =============  =============

The worst setup path now ends in the new ``slot_finished`` cone
(``stack.leaf_slot[2]`` to ``merge.slot_finished[0]``, through the 16-bit
compare, with four of the SLVT swaps on it). The worst hold path is release
1.2's kind, a read pointer to an SRAM address pin
(``output_stage.read_pointer[7]`` to ``bank[1].memory.low_half/addr_in[7]``).
The worst paths of each mode and corner are in ``eco_k_paths.txt``
(``make record-extras-eco RUN=eco_k``). The clock-pin slew rose from 43.8 to
56.0 ps, at ``merge.slot[2].tag[15]/CLK``: the leaf nets of the tree were
routed again with the rest, and the new flops load six leaves; it is within
the limit of 60 ps.

Our own checks (``scripts/own_checks.sh --eco``)::

    PASS scan_shift: 8 chains shifted at 10 ns from build/eco/flow/results/6_final.v
    (chain 0: 1514 flops, not inverting, 256 bits compared, 121 ones, 0 mismatches)
    PASS reset_x: rtl
    PASS reset_x: netlist
    PASS vt_mix: 16 SLVT of 48018 standard cells (0.03%, 0.02% of their area), flavors L 48001 R 1 SL 16, limit 25% of cells
    PASS outline: 6_final.odb die 289.440 x 72.360 um, 4.0000:1, width 0.000 um from four heights, tolerance one site (0.054 um)
    PASS clock_tree: clk at SS: 10530 sinks, insertion min 300.3 mean 322.4 max 343.3 ps, skew 43.1 ps (...), targets 350 and 60 ps
    PASS scan_enable: SS, 10861 of 10861 test-enable pins reached by the scan_en tree (10581 scan flops, 280 clock gates), 0 other loads
    PASS scan_enable: hold at FF, clk: worst slack 19.3 ps at merge.slot[1].list_range[0][84]$_DFF_P_/SE
    6 passed, 0 failed

The scan-shift check reads the chains from the final netlist, so it shifted
chain 0 at its new length of 1,514 flops. Release 1.2 had 10,516 ``clk``
sinks and 10,847 test-enable pins, against 10,530 and 10,861 here (the 14
new flops). The IR-drop own check is the sign-off's ``ir`` above.

The views, read back by ``make -C flow/eco read_views``, at SS and FF:

::

    read_views: stream inputs    setup 132 ports, worst 49.3 ps in the block and 105.8 in the model, ... (slow)
    read_views: register inputs  hold   32 ports, worst 14.8 ps in the block and 21.7 in the model, ... (fast)
    read_views: insertion delay of clk 315.9 ps, of reg_clk 58.2 ps, from the block at slow
    read_views: insertion delay of clk 194.1 ps, of reg_clk 34.7 ps, from the block at fast

Without OCV, the models read from 4.2 ps less to 231.7 ps more slack than
the block at the worst port of each group, at the two corners (release 1.2:
4.6 ps less to 225.7 ps more). The integration notes give the port table
(``doc/integration.rst``, section "Release 1.3").

The LEF's pins, outline and blockages equal release 1.2's. The only
difference is two blockage rectangles on the SLVT implant layers, since the
block now has SLVT cells::

    $ diff build/flow/views/bhc.lef build/eco/flow/views/bhc.lef
    4084a4085,4088
    >     LAYER SLVTN ;
    >      RECT  0 0 288.9 72.36 ;
    >     LAYER SLVTP ;
    >      RECT  0 0 288.9 72.36 ;

The pictures show the routed layout of release 1.3, and the patch area with
the 1,871 new cells highlighted (``scripts/eco_picture.tcl``): most sit
under the insert-merge engine in the south half, beside the register block
at the west edge and along the south edge of the output SRAMs.

.. image:: eco_k.png
   :width: 100%

.. image:: eco_k_patch.png
   :width: 100%

Not run
-------

- One ``make signoff`` from an empty ``build/`` for both configurations.
  The base of this build was rebuilt from empty (run ``signoff_j``), but the
  ECO stage ran on it in six attempts at later commits. A clean build of
  both takes about five and a half hours on this machine.
- The ECO has no second build to show that it repeats exactly.
