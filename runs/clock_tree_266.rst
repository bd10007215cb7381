Clock tree on the outline of 266 rows
=====================================

Run ``signoff_l`` missed our own clock-tree targets of ``clk`` at SS (350 ps
of insertion, 60 ps of skew) with 357.8 ps and 61.7 ps, on the outline of
264 rows. The scratch run ``rows_266`` (commit ``a3972fd`` with
``DIE_ROWS`` = 266) laid out the same RTL on the outline of 266 rows, and its
tree came out later still: the balancing's target (the 98th percentile of
``clk`` at SS after the tree, with the derates, as ``flow/scripts/cts.tcl``
prints it) was 388.8 ps against 372.1 ps in ``signoff_l``. Each change below
was judged on the clock-tree database of ``rows_266``'s placement, by the
tree stage alone run again (``4_1_cts``, 4 threads) in a scratch clone, and
read with placement parasitics and clock wires on M5, at SS without
derates, by the reading that ``scripts/clock_paths.tcl`` now makes. On
``signoff_l`` the same reading gave 363.8 ps for the latest flop after the
tree, 386.1 ps after global routing and 357.8 ps once extracted, so these
estimates run about 6 ps above the extracted insertion.

Readings
--------

On ``rows_266`` (``4_1_cts``) the latest flops were the register block's,
at up to 415.8 ps, 36 ps past the 99th percentile (379.6 ps). Their leaf
buffers hung on ``clkbuf_4_1_0_clk_regs``, which also drives flops itself.
The balancing gave one leaf a delay in its first round and then, because the
flops on ``clkbuf_4_1_0_clk_regs`` were still early, put three more delays
at that buffer's input, which delayed the leaf's flops as well::

    clkbuf_leaf_15_clk_regs   BUFx8   (26.5, 14.8)  in 395.8
    clock_delay_117           BUFx4   (26.5, 15.1)  in 361.4
    clkbuf_4_1_0_clk_regs     BUFx12  (45.8, 17.8)  in 320.9
    clock_delay_693           BUFx4   (45.5, 17.6)  in 295.0
    clock_delay_547           BUFx4   (45.1, 17.6)  in 269.9
    clock_delay_263           BUFx4   (45.5, 17.8)  in 235.4
    clkbuf_2_0_0_clk_regs     BUFx12  (76.0, 17.3)  in 191.7

    (after global routing, ps at each stage's input; the flop at 428.9 ps)

Below them, the latest branches had stages with 50 to 85 ps of input slew:
the trunk from the ``clk`` pin, the upper levels, and the leaf buffers of the
gates' tree, each driving six gates over up to 30 um. Such a stage took 41 to
52 ps where a sharp one takes about 32. And the ``clk`` pin stood at the north
end of the west edge (y = 70.09 um) while the root was placed at y = 24.8 um,
so the trunk ran 183 um to the root.

Trials
------

Each row is one run of the tree stage with the changes named and those of
the rows above it, except where a row says it was taken out. Target is the
balancing's target as the stage prints it. Latest and earliest are the
reading's figures over every register and SRAM clock pin.

===============================================  =========  ========  ==========
Change                                           Target     Latest    Earliest
===============================================  =========  ========  ==========
none (``rows_266``)                              388.8 ps   415.8 ps  345.6 ps
drive rounds by slew (35 ps), balancing by the   380.0 ps   369.8 ps  326.8 ps
latest mean at or below a group
a BUFx16f beside the ``clk`` pin (taken out)     390.8 ps   378.5 ps  313.2 ps
gates drive their trees' second level, gates in  374.0 ps   366.1 ps  310.3 ps
the drive rounds
``clk`` pin level with the root, delays taken    353.1 ps   343.2 ps  291.2 ps
out once any flop passes the target by 6 ps
own delay for the flops of a buffer that also    353.1 ps   343.2 ps  308.6 ps
drives leaves
SRAM buffers kept out of the drive rounds        353.1 ps   343.2 ps  312.2 ps
(``54652a2``, read on ``signoff_m``)
===============================================  =========  ========  ==========

* The drive rounds took 44, 27 and 6 buffers one size up in the first trial,
  and 327, 288 and 223 buffers and gates once the gates were in the rounds
  (319, 284 and 219 with the SRAM buffers kept out).
* The buffer beside the pin added a stage of about 27 ps and won back only
  part of it in the slew of the trunk's repeater, so it was taken out again.
* With the gates driving the second level, the latest flops were all behind
  a balancing delay, at up to 366.1 ps, while the flops behind none reached
  359.2 ps: judged by each group's mean, the delays overshot. A delay is now
  taken out once any flop below it passes the target by more than 6 ps.
* Moving the pin was tried on the database of the row above by a scratch
  script, with the trunk's one repeater on the line from the pin to the
  root: with the pin at y = 25 to 30 um the repeater's best place was a third
  of the way (35 to 50 um in x), and the inputs of the two level-one
  buffers came at 118 to 119 ps against 138.6 ps.
* The earliest pin of that trial was ``output_stage.read_return_bank``, on
  ``clkbuf_4_1_0_clk_regs`` itself, which the nested rule kept from being
  delayed at the buffer's input, 45 ps before the target. It now gets a
  delay of its own below the buffer, and the earliest pins are the stack
  SRAMs'.
* On ``signoff_l`` the stack SRAMs' clock pins came 39 ps ahead of the latest
  flop after the tree and 61.6 ps ahead once extracted. Their own buffers
  therefore keep the size of the tree's leaf buffers.

A ``make signoff`` of commit ``1ddc9af`` (266 rows, release 1.2's tree
steps) from an empty ``build/``, run ``rows_266_signoff``, was started
beside these trials. Its tree stage printed the same target as
``rows_266`` (388.8 ps) and the same timing (setup -101.4 ps after the
tree), and it was stopped in detailed routing once the trials showed that
tree would miss our targets.

The committed stage on the placement of the release build, run ``signoff_m``
at 14 threads, printed the same target and the same timing as the last
trial at 4 threads (``4_1_cts: setup WNS -19.0 ps TNS -306.0 ps (slow)``).
After its global routing, the own clock-tree check (``scripts/clock_tree.tcl``
with global-routing parasitics) read ``clk`` at SS from 318.7 to 356.3 ps,
37.6 ps of skew, against 332.1 to 386.1 ps and 54.0 ps for ``signoff_l``.

Release 1.2's tree
------------------

The new steps run only with ``CLOCK_TREE_REVISION`` = 2, which the top
Makefile sets for the patched RTL. In the scratch run ``base_cts_check``,
the tree stage of release 1.2's flow ran twice on one placement of release
1.2's RTL (from ``make base-final``'s stages, 4 threads), once with the
scripts of commit ``1ddc9af`` and once with those of ``54652a2``. The two
``4_1_cts.odb`` files were the same byte for byte (MD5
``3296dfd238700dfa3fd6bedc744fbffa``), as were the stage's reports.
