Runs
====

Every run that decided something, in order. Timing is setup at SS (0.63 V,
100 C) in ``func`` with 5% OCV and 30 ps uncertainty, hold at the same
corner unless a run says otherwise. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Die (um2)
     - Record
   * - synth_speed
     - snapshot before ``2766bb2``
     - detailed placement
     - -12.9
     - -1,295
     - +22.3
     - -
     - -
     - 20,944
     - :doc:`synth_compare`
   * - synth_area
     - snapshot before ``2766bb2``
     - detailed placement
     - -36.4
     - -13,076
     - +21.9
     - -
     - -
     - 21,574
     - :doc:`synth_compare`
   * - place_r90
     - ``2766bb2``
     - detailed placement, pin access
     - +32.7
     - 0
     - +10.1
     - -
     - -
     - 20,944
     - :doc:`place_r90`
   * - place_halves
     - ``3805616``
     - detailed placement
     - 0.0
     - 0
     - -4.5 (FF)
     - -
     - -
     - 20,944
     - :doc:`place_halves`
   * - size_beams
     - ``27a43a8`` at ``BEAMS`` = 7 and 8
     - global route
     - -4.4 and 0.0
     - -8.1 and 0
     - 0.0 and -7.3 (FF)
     - 0
     - -
     - 19,712 and 20,944
     - :doc:`size_beams`
   * - route_b8
     - ``27a43a8``, flow ``1f49e34``
     - GDS, sign-off timing, layout, DRC, LVS
     - +19.0 (sign-off)
     - 0
     - -3.3 (FF)
     - 0
     - 0
     - 20,944
     - :doc:`route_b8`
   * - signoff_b8
     - ``27a43a8``, flow ``1f49e34``
     - whole sign-off
     - +19.0
     - 0
     - -3.3 (FF)
     - 0
     - 0
     - 20,944
     - :doc:`signoff_b8`
   * - cts_gates
     - ``27a43a8`` at ``BEAMS`` = 7, five clock trees
     - clock tree (placement estimate)
     - 0.0
     - 0
     - -47.7 (FF)
     - -
     - -
     - 19,712
     - :doc:`cts_gates`
   * - route_layers
     - ``27a43a8`` at ``BEAMS`` = 7
     - global route
     - -3.9
     - -11.3
     - -0.4 (FF)
     - 0
     - -
     - 19,712
     - :doc:`route_layers`
   * - eco_b8
     - ``27a43a8``, flow ``9d04ac8``
     - ECO, sign-off timing and LVS
     - 0.0
     - 0
     - 0.0 (FF)
     - 0
     - -
     - 20,944
     - :doc:`eco_b8`
   * - route_b7
     - ``dee7ad8``, flow ``9d04ac8``
     - GDS and hand-off views
     - 0.0
     - 0
     - 0.0 (FF)
     - 0
     - 0
     - 19,712
     - :doc:`route_b7`
   * - signoff_b7
     - ``dee7ad8``, flow ``9d04ac8``
     - whole sign-off, own checks
     - +32.7
     - 0
     - +2.5 (FF)
     - 0
     - 0
     - 19,712
     - :doc:`signoff_b7`
   * - power_b7
     - ``63385d6``
     - power and IR drop on the ``route_b7`` layout
     - -
     - -
     - -
     - -
     - -
     - 19,712
     - :doc:`power_b7`
   * - rec_ready
     - ``63385d6``, then ``8a2dd0b``
     - packer ready path read at SS, RTL fix
     - +44.7 (``rec_ready``)
     - -
     - -
     - -
     - -
     - 19,712
     - :doc:`rec_ready`
   * - cts_balance
     - ``8a2dd0b`` RTL, trees up to ``4466903``
     - timing repair
     - 0.0
     - 0
     - 0.0 (FF)
     - -
     - -
     - 19,712
     - :doc:`clock_tree_balance`
   * - signoff_a
     - ``4466903``
     - whole sign-off, own checks
     - +23.1
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 19,864
     - :doc:`signoff_a`
   * - signoff_b
     - ``d23dca3``
     - whole sign-off, own checks
     - +47.1
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 19,712
     - :doc:`signoff_b`
   * - route_c
     - ``3f31ae5``
     - global route (stopped at detailed routing)
     - 0.0 (estimate)
     - 0
     - 0.0 (FF, estimate)
     - 0
     - -
     - 19,712
     - :doc:`route_c`
   * - signoff_c
     - ``3e9b27b``
     - whole sign-off, own checks (netlist not equal to the RTL)
     - +33.2
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 19,712
     - :doc:`signoff_c`
   * - signoff_d
     - ``855ea5c``, recorded at ``bf665e3``
     - whole sign-off, own checks, release
     - +32.8
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 19,712
     - :doc:`signoff_d`
   * - tree_trials_8
     - placement of ``3a674ce`` (``BEAMS`` = 8), tree scripts on trial
     - global route, five trees
     - -17.3 to 0.0 (estimate)
     - -
     - 0.0 (FF, estimate)
     - 0
     - -
     - 20,944
     - :doc:`clock_tree_balance`
   * - signoff_e
     - ``ec0bbe6`` (``BEAMS`` = 8), recorded at ``8c52e94``
     - whole sign-off, own checks, release
     - +3.9
     - 0
     - +2.6 (FF)
     - 0
     - 0
     - 20,944
     - :doc:`signoff_e`
   * - signoff_f
     - ``8c52e94``, from an empty ``build/``
     - detailed routing, stopped unfinished
     - -17.9 (global route estimate)
     - -61.0 (estimate)
     - 0.0 (FF, estimate)
     - 0
     - -
     - 20,944
     - :doc:`signoff_f`
   * - signoff_g
     - ``8c52e94``, from an empty ``build/``
     - whole sign-off, own checks, release; the layout of ``signoff_e``
     - +3.9
     - 0
     - +2.6 (FF)
     - 0
     - 0
     - 20,944
     - :doc:`signoff_g`
   * - mirror_repeat
     - ``8c52e94`` (scratch copy of ``repair.tcl`` that writes the placement before and after the mirroring), on the ``4_1_cts`` database of ``signoff_e``
     - repair after the tree, nine runs at 4 and 1 thread; 15,691 or 15,690 cells mirrored on 4 threads, 15,690 on 1
     - -
     - -
     - -
     - -
     - -
     - 20,944
     - :doc:`signoff_f`
   * - mirror_drop
     - ``c201999`` with ``optimize_mirroring`` taken out of ``detail_place.tcl`` and ``repair.tcl`` (the edits of ``f939bc5``), from the ``3_2_scan_stitch`` database of ``signoff_e``
     - global routing; 1.08% more wire than ``signoff_e``
     - +7.9 (global route estimate)
     - 0 (estimate)
     - +15.0 (FF, estimate)
     - 0
     - -
     - 20,944
     - :doc:`mirror_drop`
   * - hold_guard_gr
     - ``f939bc5``, from the ``4_1_cts`` database of ``mirror_drop``
     - global routing; the same databases as ``signoff_h`` and ``signoff_i``
     - +7.1 (global route estimate)
     - 0 (estimate)
     - +15.1 (FF, estimate)
     - 0
     - -
     - 20,944
     - :doc:`hold_margin`
   * - eco_hold_trial
     - ``eco.tcl`` of ``f939bc5`` in a scratch session on the ``5_3_fill`` database of ``signoff_e``
     - ECO swaps only, not applied: 2 hold and 18 setup swaps
     - +6.0 (ECO extraction)
     - 0
     - +10.2 (FF, ECO extraction)
     - -
     - -
     - 20,944
     - :doc:`hold_margin`
   * - guard_trial
     - ``repair.tcl`` and ``repair_hold.tcl`` as committed in ``f939bc5``, in a scratch session on the ``4_1_cts`` database of ``signoff_e``
     - repair after the tree; the first two tries stopped on script errors in ``repair_hold.tcl`` (STA-2204, a port's net), fixed before the commit; the third held out 27 nets and gave 46,938 cells and 1,991 hold buffers, as ``signoff_e``
     - 0.0 (placement estimate)
     - 0
     - 0.0 (FF, estimate)
     - -
     - -
     - 20,944
     - :doc:`hold_margin`
   * - signoff_h
     - ``f939bc5`` from an empty ``build/``, recorded and signed off again at ``b3f1754``
     - whole sign-off, own checks, record, release
     - +29.1
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 20,944
     - :doc:`signoff_h`
   * - signoff_i
     - ``f939bc5`` from an empty ``build/`` in a second clone, signed off again at ``b3f1754``
     - whole sign-off, own checks; the same databases as ``signoff_h`` at every stage
     - +29.1
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 20,944
     - :doc:`signoff_h`
   * - views_readback
     - ``ec0bbe6`` (views of run ``signoff_e``), and the views of run ``signoff_h`` at ``b3f1754``
     - views written by ``make signoff`` and read back
     - -
     - -
     - -
     - -
     - -
     - 20,944
     - :doc:`views_readback`
   * - eco_function
     - ``c68ab05``
     - bench, coverage and mutants of ``signoff/bhc_eco.toml`` on the patched copy
     - -
     - -
     - -
     - -
     - -
     - -
     - verification table in ``doc/specification.rst``
   * - eco_trial_a
     - ``881a837`` to ``b18d06d``, scratch, on ``signoff_h``'s database
     - ECO patch placed and repaired; detailed routing stopped (DRT-1231)
     - -6.2 (placement estimate)
     - -6.2
     - -8.1 (FF, estimate)
     - 0
     - -
     - 20,944
     - :doc:`eco_trials`
   * - eco_trial_b
     - ``b18d06d``, scratch, on ``signoff_h``'s database
     - detailed routing stopped again (DRT-1231)
     - -6.2 (placement estimate)
     - -6.2
     - -8.1 (FF, estimate)
     - 0
     - -
     - 20,944
     - :doc:`eco_trials`
   * - signoff_j
     - ``b9ef98e`` from an empty ``build/``; ECO at ``38cf732`` to ``6f3d757``
     - release 1.2 rebuilt byte for byte and signed off; ECO routing open (attempts 1 to 4; see ``eco_k``)
     - +29.1
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 20,944
     - :doc:`signoff_j`
   * - function_rr
     - ``8a2dd0b`` and the bench check of ``5442ba2``
     - bench, coverage and mutants on the prefetch-buffer RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - verification table in ``doc/specification.rst``
   * - eco_k
     - ECO at ``d523e7d`` (attempt 5) and ``027f34d`` (attempt 6) on ``signoff_j``'s base; record ``51e8f36``
     - release 1.3 routed and signed off (``SIGNOFF PASS bhc_eco``); attempt 5 failed on the function and the wells
     - +7.9
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 20,944
     - :doc:`eco_k`
   * - signoff_l
     - ``106e745`` from an empty ``build/``; record at ``e3e39a1``
     - release 1.4, the patched RTL by the whole flow: sign-off passes, two own checks miss (utilization, ``clk`` tree); the ``scan_en`` check's miss was its own reading order
     - +10.8
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 20,944
     - :doc:`signoff_l`
   * - adder_trial
     - ``2e57b5a``, scratch: one adder fed through a multiplexer in each slot's pending count
     - synthesis only: 10,369 um2 of cells against 10,364 um2 in ``signoff_l``, so the second adder costs no area
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`signoff_l`
   * - rows_266
     - ``a3972fd`` with ``DIE_ROWS`` = 266 in a scratch clone, not committed
     - global route: utilization 54.21% at the floorplan (own outline check passes), no overflow; setup -32.8 ps before the stage's repair (``signoff_l``: -21.0 ps), 0.0 after it
     - 0.0 (estimate)
     - 0
     - 0.0 (FF, estimate)
     - 0
     - -
     - 21,258
     - :doc:`signoff_l`
   * - rows_266_signoff
     - ``1ddc9af`` from an empty ``build/``, ``make signoff``
     - detailed routing, stopped unfinished: its tree stage repeated ``rows_266``'s (target 388.8 ps, setup -101.4 ps after the tree), which the trials of ``cts_266`` showed would miss our clock-tree targets; global route without overflow, setup 0.0 after the stage's repair
     - 0.0 (estimate)
     - 0
     - 0.0 (FF, estimate)
     - 0
     - -
     - 21,258
     - :doc:`clock_tree_266`
   * - cts_266
     - ``1ddc9af`` with the changes of ``54652a2`` one by one, scratch, the tree stage alone on ``rows_266``'s placement
     - clock tree: the balancing's target at SS fell from 388.8 to 353.1 ps, the latest flop from 415.8 to 343.2 ps (placement estimate, no derates)
     - -19.0 (estimate)
     - -306
     - -43.1 (FF, before repair)
     - -
     - -
     - 21,258
     - :doc:`clock_tree_266`
   * - base_cts_check
     - ``1ddc9af`` and ``54652a2``, scratch, release 1.2's flow on one placement
     - clock tree: the two ``4_1_cts.odb`` the same byte for byte, so revision 1 is release 1.2's tree
     - -121.8 (estimate)
     - -2,183
     - -37.2 (FF, before repair)
     - -
     - -
     - 20,944
     - :doc:`clock_tree_266`
   * - signoff_m
     - ``54652a2`` from an empty ``build/``; record at ``38b3b3c``
     - release 1.4 at 266 rows with the clock tree of revision 2: sign-off passes, with ``--release``, and the own checks pass 6 of 6 (54.21%, ``clk`` 326.4 ps and 43.8 ps at SS)
     - +23.5
     - 0
     - +7.35 (FF)
     - 0
     - 0
     - 21,258
     - :doc:`signoff_m`
   * - repeat_m
     - ``1a69ca0`` from an empty ``build/``, ``make final``
     - GDS and views: every database from the floorplan to ``6_final.odb`` the same byte for byte as ``signoff_m``'s, the GDS geometry the same
     - +23.5
     - 0
     - +7.35 (FF)
     - 0
     - 0
     - 21,258
     - :doc:`signoff_m`
   * - eco_patch_check
     - ``027f34d``, scratch, on the patch database of ``eco_k`` attempt 6
     - sign-off's ``equiv``, ``gatesim`` and ``rtl`` on ``eco_1_patch.odb`` before routing: 6 of 6, 24 of 24, 6 of 6
     - -6.2 (placement estimate)
     - -6.2
     - -8.1 (FF, estimate)
     - -
     - -
     - 20,944
     - :doc:`eco_k`
   * - eco_plant_ack
     - ``d523e7d``, scratch, patched RTL with a planted late floor
     - ``test=floor_reset`` seed 15 fails at 18 cycles of delay, passes at 12
     - -
     - -
     - -
     - -
     - -
     - -
     - ``doc/design_review.rst``, row F2
