First whole sign-off run
========================

``signoff run signoff/bhc.toml`` ran whole, in both modes at every corner,
on the layout of run ``route_b8`` (``BEAMS`` = 8, RTL ``27a43a8``, flow
``1f49e34``) with 8 threads, from a copy of the tree at commit ``1f49e34``.
It took 14 minutes. The verdict was SIGNOFF FAIL, because the pending list
did not exist yet. Every failed item is now listed in ``signoff/pending``.

=============  ========  ====================================================
Check          Result    Figure or note
=============  ========  ====================================================
lock           pass
design         pass
bench          pass      16 of 16 items
coverage       pass
mutants        pass      two control survivors (93, 106)
gatesim        pass      24 of 24 items, synthesized and final netlists
size           pass      38,885 of 96,000 cells (logic cells, buffers aside)
equiv          pass      compared with ``scan_en`` = 0
rtl            pass
structure      pass      25 constant outputs and 71 unread inputs listed
crossings      pass
placement      pass
macros         pass
grid           pass
routing        pass      0 markers
antenna        n/a       the kit has no antenna rules
power          error     the estimate names fakeram_256x128
ir             error     as power
drc            pass      47 of 232 windows
lvs            pass
corners        pass
parasitics     pass
slack          fail      hold -3.3 ps at FF in func and shift, 6 endpoints
clocks         fail      port skew 60.3 ps (limit 53.3), clock-pin slew at TT
                         81.8 ps (limit 60) on 48 pins
electrical     fail      slew 0.337 ns (limit 0.32) on 25 SE pins at FF
sdc            pass
constrained    pass
exceptions     pass
goals          pass      insert rate 1.0, box_to_node_cycles 4
record         error     runs/signoff.csv has no row
=============  ========  ====================================================

The figures line of the run::

    figures: bench_cycles=7566 bench_same_beam_hits=240 bench_same_beam_cycles=240 bench_box_to_node_cycles=4 synth_cells=42638 die_area_um2=20944 core_area_um2=20554 cell_area_um2=8242.1 wire_length_um=3.4759e+05 period_ns=1.0666 setup_slack_ns=0.018974

The misses are those of run ``route_b8``. The function and logic groups,
which had not run on a layout before, all passed. The design is not
signed off.
