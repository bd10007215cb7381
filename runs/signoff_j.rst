Release 1.2 rebuilt and the release 1.3 ECO begun: signoff_j
=============================================================

Run ``signoff_j`` is one ``make signoff`` of commit ``b9ef98e`` (release
1.2's flow and record) from an empty ``build/``, in a third clone beside the
locked limits, on the 14 threads of the flow settings. The base took about
two and a half hours to the GDS, with trial runs of the ECO stage beside it
for most of that time.

Release 1.2 rebuilt
-------------------

Every file that both builds keep is byte-equal to run ``signoff_h``'s::

    same 1_synth.v
    same 3_3_detail_place.odb
    same 4_1_cts.odb
    same 4_2_repair.odb
    same 5_1_global_route.odb
    same 5_2_detail_route.odb
    same 5_3_fill.odb
    same 6_1_eco_swaps.txt
    same 6_final.odb
    same 6_final.def
    same 6_final.v

The sign-off at ``b9ef98e``, with the record check against release 1.2's
rows of ``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed, 272 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and our own checks::

    PASS clock_tree: clk at SS: 10516 sinks, insertion min 300.7 mean 321.4 max 343.3 ps, skew 42.6 ps
    PASS scan_enable: hold at FF, clk: worst slack 23.8 ps at merge.slot[0].list_range[0][83]$_DFF_P_/SE
    6 passed, 0 failed

So the release 1.2 database that the ECO starts from is the one that
``make`` rebuilds, and the figures of ``signoff_h`` are also this build's.

The ECO on it
-------------

The clone was then moved to the commits of the ECO stage, and
``make eco-signoff`` ran on the same folder. It did not reach sign-off in
this session.

=========  ===========  ===========================================================
Attempt    Commit       Result
=========  ===========  ===========================================================
1          ``38cf732``  ``eco_cones.py`` stopped: the ECO synthesis had read the
                        frozen RTL (``runs/eco_trials.rst``)
2          ``7859c2e``  patch stage done; detailed routing stopped in its second
                        pass with DRT-1231 on two flop SE pins
3          ``22b024b``  the nets of those pins routed again; routing stopped in its
                        second pass on another SE pin
4          ``6f3d757``  every net with an SE pin routed again; in the second pass
                        DRT-1231 on a D pin, ``dispatch.subray[32].queue_entry[18]``
=========  ===========  ===========================================================

The patch stage gave the same log in attempts 2 to 4, and the same as the
trial runs on ``signoff_h``'s database::

    eco_cones: cone cells 1830, tie cells 0, nets cut at the layout 624
    patch: 1844 cells added, 170 register inputs moved to new cones
    patch: 1038 dead cells swept
    patch: 6 start nets keep their new loads behind a buffer
    patch: 5 delay cells on the patch's hold endpoints
    eco_1_patch: setup WNS -6.2 ps TNS -6.2 ps (slow), hold WNS -8.1 ps TNS -75.7 ps (fast), 48018 cells, 13 SLVT, 11898.5 um2
    frozen_except: signoff/bhc_eco.toml lists the 1038 swept gates and 14 new flops

The picture shows the new cells (highlighted) of attempt 4's patch stage
database, ``eco_1_patch.odb``, over the placement, cut to the box around them
(``scripts/eco_picture.tcl``). Most of them sit under the insert-merge
engine in the middle of the south half and beside the register block at the
west edge. The routed layout of the base is that of ``signoff_h``
(``runs/signoff_h.png``), since the two builds are equal.

.. image:: signoff_j_patch.png
   :width: 100%

These are placement estimates. At the same estimate the release 1.2
database reads -1.1 ps of setup and -8.1 ps of hold (its sign-off reads
+29.1 and +8.8 ps), so the patch costs about 5 ps of setup on the enable of
``merge.work_gate`` and nothing on hold.

The sign-off command's ``frozen`` check, run on the patch stage's database
of a trial (``--only frozen -D stage=eco_1_patch``), gave::

    cells_added 1871, cells_removed 1038, cells_resized 0, cells_moved 0, nets_rerouted 1671

with ``placement`` failing on the 1,038 swept gates and ``clock_tree`` on
the 14 new flops before the ``except`` list was written, and those are the
names that the list now holds.

Not run
-------

The ECO has no routed database, so none of its layout, timing, power,
drop, DRC or LVS checks has run, nor its own checks, the views, their read
back or the record. Timing at SS and FF after extraction, the worst paths
and the layout pictures of the ECO are still to come.
