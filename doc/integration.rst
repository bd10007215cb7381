Integration notes
=================

These notes are for the team that places ``bhc`` in the accelerator. The
block is one flat ASAP7 hard macro with eight SRAM macros inside. It has no
hierarchy of hardened blocks, so there is no flat timing across levels to
check inside it.

The figures below come from run ``signoff_d``, the build of record (commit
``855ea5c``, ``BEAMS`` = 7), whose RTL has the prefetch buffer behind
``rec_ready`` (review row B4), and from run ``views_readback``, which read
back its views. A figure from any other run names that run.

Outline and placement
---------------------

The die is 280.80 x 70.20 um (19,712 um2), with its origin at the lower left.
The block is placed upright (R0), which the pin edges below assume.

The origin must lie on a multiple of 0.96 um in x and y. The platform's
tracks have a pitch of 48 nm on M4 and M5, 64 nm on M6 and M7 and 80 nm on
M8 and M9, and 0.96 um is a multiple of all three, so the block's pins stay
on the chip's tracks. In run ``views_readback`` the router found an access
point on every pin with the block at (9.6, 9.6) um. An earlier test on the
views of run ``route_b7`` found none on the first pin (``DRT-0073``) with the
block at (20, 20) um.

The abstract blocks M1 to M7 over the whole die, except a strip of 0.54 um on
the east edge where the block has no shapes. Chip signals therefore pass
around the block. M8 and M9 are free for the chip's grid.

Pins
----

Signal pins are 24 nm wide and 84 nm deep, at the die edge. Positions are
the pins' lower left corners, along the edge from the die origin.

=====  =====  =======================================================  ==================
Edge   Layer  Ports                                                    Position (um)
=====  =====  =======================================================  ==================
south  M5     ``hit_data``, ``hit_valid``, ``hit_ready``               x 56.16 to 123.26
south  M5     ``box_data``, ``box_valid``, ``box_ready``,              x 154.46 to 211.78
              ``node_data``, ``node_valid``, ``node_ready``
north  M5     ``rec_data``, ``rec_valid``, ``rec_ready``               x 90.14 to 143.90
west   M4     ``cfg_*``, ``reg_clk``, ``reg_rst_n``, ``rst_n``,        y 2.02 to 10.56
              ``scan_out`` except ``scan_out[2]``
west   M4     ``scan_out[2]``                                          y 41.86
west   M4     ``scan_in``, ``scan_en``, ``clk``, ``cfg_wdata[31:24]``  y 66.53 to 68.16
=====  =====  =======================================================  ==================

``cfg_wdata[31:24]`` and the other reserved input bits listed in
``signoff/bhc.toml`` are read by nothing inside. The constant output bits
(``node_data[54:32]``, ``node_data[61]`` and ``node_data[63]``) are driven by
tie cells.

Supply pins and the chip's grid
-------------------------------

The block's grid uses M1 and M2 rails, M5 and M6 straps and M7 supply pins.
``VDD`` and ``VSS`` each have 26 pins on M7, 0.544 um wide and over the full
height of the die. The ``VDD`` pins are centred at x = 3.436 + 10.8 k um and
the ``VSS`` pins at x = 2.540 + 10.8 k um, for k = 0 to 25.

The chip's M8 straps are assumed to cross the M7 pins at a pitch of 20 um
for each rail, ``VDD`` at y = 10, 30, 50 and 70 um and ``VSS`` at y = 20, 40
and 60 um (``SUPPLY_STRAP_PITCH`` in ``flow/config.mk``, and
``flow/scripts/power_sources.tcl``). That gives 104 ``VDD`` and 78 ``VSS``
crossings, and the block's IR-drop analysis feeds the grid only there. A
coarser chip grid needs the analysis to be repeated. In run
``views_readback``, ``pdngen`` joined 1.6 um M8 straps at that pitch to the
M7 pins of both nets, with 78 vias on each.

Power and IR drop
-----------------

Run ``signoff_d`` took the sustained workload of the testbench (9,114.5 ns
at the signed-off period, 550.2 nJ) on its own layout at TT.

=================  ==========
Group              Power (mW)
=================  ==========
Clock              5.29
Sequential         4.98
Combinational      4.35
Macros (SRAMs)     45.75
Total              60.36
=================  ==========

Of the total, 45.96 mW is the internal (39.68 mW), switching (5.18 mW) and
leakage (1.10 mW) power that the Liberty views give at that activity. The
other 14.40 mW are the SRAM estimates, 1.5 mW for each fakeregfile_128x64
and 2.1 mW for each fakeram_256x64 half. The specification gives 1.5 mW for
an 8 kbit 128x64 and 3.0 mW for a 32 kbit 256x128, and square-root scaling
gives 2.1 mW for a 16 kbit half, which has its own decoder.

The static drop at TT is 7.46 mV (1.07%) on ``VDD`` and 11.53 mV (1.65%) on
``VSS`` of 0.7 V. Both rails are worst near (273, 20.5) um, over the middle
of ``stack.bank[0].memory.memory``, the easternmost stack SRAM. The limit of
2% per rail holds for the block and the chip together, since their drops
add. The chip's grid down to the M8 straps over the block may therefore drop
at most 6.54 mV on ``VDD`` and 2.47 mV on ``VSS``.

Clocks
------

``clk`` is the accelerator's 937.5 MHz clock and ``reg_clk`` the 250 MHz
register clock. They are asynchronous. The block synchronizes every signal
that crosses between them, so no timing relation between the two clocks is
assumed. In scan shift both run at 100 MHz.

Both clocks enter on the west edge and each drives its own tree. The table
gives the insertion delay after the clock pin, for an ideal edge at the pin
(run ``signoff_d``, from the models' clock-tree arcs and the sessions that
wrote them).

===========  ======  ============  =============  ==========  ===============
Clock        Corner  Earliest pin  Mean register  Latest pin  Pin capacitance
===========  ======  ============  =============  ==========  ===============
``clk``      SS      271.3 ps      294.4 ps       321.9 ps    11.72 fF
``clk``      FF      166.2 ps      185.1 ps       206.8 ps    12.18 fF
``reg_clk``  SS      47.2 ps       48.9 ps        50.9 ps     3.23 fF
``reg_clk``  FF      28.7 ps       29.9 ps        31.3 ps     3.69 fF
===========  ======  ============  =============  ==========  ===============

The port budgets count from the mean arrival at the block's registers. The
chip's clock plan should therefore clock the registers that exchange data
with the block at that mean, which means the chip's clock reaches the
block's pin one mean insertion delay earlier than those registers. With the
BUFx4 driver that the block's constraints assume at each clock pin, the mean
is 315.2 ps (SS) and 192.9 ps (FF) after the driver's input for ``clk``, and
58.6 ps and 34.7 ps for ``reg_clk``.

Port timing
-----------

Every input of a stream is registered inside the block and every output
comes from a register. The budgets are the time outside the block, counted
from the mean register arrival. Each input and output also has a minimum of
0 ps outside, so a port may not change before that mean plus the hold
margin. Both are signed off at both corners with 5% OCV and the uncertainty
of the specification, and the table gives setup at SS and hold at FF. The
slack is the block's own at the worst port of each group (run
``signoff_d``, and the same in run ``views_readback``).

======================  =======  =========  ===============  ==============
Ports (``func``)        Clock    Outside    Setup slack, SS  Hold slack, FF
======================  =======  =========  ===============  ==============
stream inputs           clk      480 ps     61.4 ps          15.0 ps
stream outputs          clk      480 ps     239.2 ps         46.6 ps
``rec_ready``           clk      420 ps     270.9 ps         46.2 ps
``rec_valid``,          clk      420 ps     182.1 ps         62.3 ps
``rec_data``
``cfg_*`` inputs        reg_clk  2.2 ns     1,449.9 ps       16.8 ps
``cfg_ack``,            reg_clk  2.2 ns     1,598.3 ps       50.2 ps
``cfg_rdata``
``scan_in[6:0]``,       clk      426.64 ps  269.1 ps         22.3 ps
``scan_out[6:0]``
``scan_in[7]``,         reg_clk  1.6 ns     2,228.1 ps       33.1 ps
``scan_out[7]``
======================  =======  =========  ===============  ==============

The stream inputs are ``box_valid``, ``box_data``, ``hit_valid``,
``hit_data`` and ``node_ready``, and the stream outputs ``box_ready``,
``hit_ready``, ``node_valid`` and ``node_data``. The scan ports keep 40% of
their chain clock's period in ``func``. In ``shift`` both clocks run at
10 ns and every port except the held ones has 4 ns outside, with
``scan_en`` at 1 and both resets inactive by case analysis.

The worst hold slack inside the block is 6.7 ps at FF, and flat timing at
the top with both netlists may read hold inside the block a few picoseconds
worse than the block alone, so a flat hold check at the top is advised.

``rst_n`` and ``reg_rst_n`` are asynchronous. Their wires to the reset
synchronizers are bounded to one ``clk`` period and have no hold check
(722.5 ps and 993.6 ps of slack at SS).

Timing models
~~~~~~~~~~~~~

The Liberty models time the ``func`` mode at one corner each, SS at 0.63 V
and 100 C and FF at 0.77 V and 0 C. Their area is the die's. They were written
from the functional constraints without the driving cells, so that no
driver delay is counted into the arcs. OpenSTA leaves out the SDC's derates,
port delays and loads while it writes a model, so the arcs carry no OCV of
the block's own paths.

Every port has arcs to ``clk`` or ``reg_clk`` except 97, which are the 71
reserved input bits, the 25 constant output bits and ``scan_en``, which
``func`` holds at 0. Each reset has only a setup arc, which comes from the
bound on its wire.

Run ``views_readback`` timed the models in a one-instance top against these
budgets and compared every port with the block's own timing. Without OCV on
either side, the input slack agrees within 10 ps and the output setup slack
within 4 ps. The clock-to-output arcs give only the latest change, so the
model reads more hold slack at the outputs than the block has, up to 78 ps
(SS) and 50 ps (FF) at ``box_ready`` and ``hit_ready``, up to 243 ps (SS)
and 153 ps (FF) at ``rec_data``, and up to 12 ps at the others. ``rec_data``
comes from the three entries of the prefetch buffer through a select, so its
earliest change is much earlier than its latest. With the chip's own 5%
derate on the model, the inputs read up to 58 ps (SS) and 35 ps (FF) more
slack than at the block's sign-off, and output setup up to 19 ps (SS) and
14 ps (FF) less. The block counts each budget from the derated late arrival
of its reference register and derates its own paths, and none of that is in
the model. The chip should therefore hold its side of each port to the budget
above, or time flat with ``bhc.v`` and ``bhc.spef``, and use the models for
planning.

No model of the ``shift`` mode is provided. The ``scan_in`` and ``scan_out``
arcs of the functional models are the same paths in shift (the first
flop's scan input and the last flop's output), so the chip times scan with
them at its 10 ns shift clocks, with ``scan_en`` held as below.

Resets
------

The two resets are independent. ``rst_n`` resets the whole ``clk`` domain:
every beam in flight is dropped and every stack, list and output bank is
emptied. The block then sends one slot-free request for every slot.

The intersection units that feed the block must drop all their outstanding
work for it at the same ``rst_n``. Each unit must also reset its stream
interface with the block, so that no box result or hit that belongs to a
request from before the reset is sent afterwards. The block discards such a
result and counts it in ``PROTOCOL_ERRORS``, but it cannot tell a stale
result from a new one once a new request has gone out for the same sub-ray.
The simplest way to meet this rule is to drive the units' reset from the
same source as ``rst_n``.

The point-cloud packer loses the records that were still in the block's
output banks at ``rst_n``. Records already transferred are complete.

``reg_rst_n`` affects only the register port. The configuration registers
keep their values.

Each reset must be held low for at least 16 ns with both clocks running.
The resets may be asserted together or alone, and released in either order.
After ``rst_n`` rises, ``box_ready`` and ``hit_ready`` rise within four
``clk`` cycles, and a register request raised after ``reg_rst_n`` rises is
served once both domains are out of reset. :doc:`interface` gives the
behaviour at each port in reset.

Without contention, a next-node request leaves at most 5 cycles after the
box result that caused it (4 in the bench's ``test=latency``, run
``signoff_d``). The intersection units size their ray contexts to this
latency.

Registers
---------

The register port uses a four-phase request and acknowledge handshake on
``reg_clk``, and an access takes about five ``reg_clk`` cycles. The
register map, the handshake and the rules for configuration changes during
traffic are in :doc:`interface`.

Scan
----

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``. Each
chain stays within one clock domain and no synchronizer is part of a chain.
The scan flops (SDFHx1) have only an inverted output, so a chain with an
odd number of them inverts. Chains 0 to 5 and 7 are odd, and their
``scan_out`` shows the complement of the bit shifted in. Chain 6 is even and
shows the bit itself.

======  ===========  ==========
Chain   Clock        Flops
======  ===========  ==========
0 to 5  ``clk``      1,361 each
6       ``clk``      1,356
7       ``reg_clk``  69
======  ===========  ==========

In shift mode ``scan_en`` is 1 and both resets must be held inactive. Both
signed-off modes hold ``scan_en`` constant, so its change between shift and
capture is not signed off. A session on the views of run ``route_b7``
released it in the shift constraints, at 100 MHz with 4 ns outside and a
minimum of 0 ps like the other shift inputs. Its paths to the scan flops and
clock gates of ``clk`` kept 5.37 ns (SS) and 5.58 ns (FF) of setup slack,
and 23.1 ps (SS) and 8.5 ps (FF) of hold slack. It reached the 69 flops of
chain 7 about 0.38 ns after the pin at SS. The shift constraints time
``scan_en`` on ``clk``, so those paths are judged there against the
one-period bound between the clocks and show as misses, although they settle
well within the 10 ns shift cycle. This session has not been repeated on the
views of run ``signoff_d``.

SRAM macros
-----------

=========================================  ==================  ===========  ===============
Instance                                   Macro               Orientation  Lower left (um)
=========================================  ==================  ===========  ===============
``stack.bank[0].memory.memory``            fakeregfile_128x64  R0           268.82, 3.792
``stack.bank[1].memory.memory``            fakeregfile_128x64  MY           248.46, 3.792
``stack.bank[2].memory.memory``            fakeregfile_128x64  R0           236.10, 3.792
``stack.bank[3].memory.memory``            fakeregfile_128x64  MY           215.74, 3.792
``output_stage.bank[0].memory.low_half``   fakeram_256x64      MY           142.40, 24.432
``output_stage.bank[0].memory.high_half``  fakeram_256x64      R0           171.12, 24.432
``output_stage.bank[1].memory.low_half``   fakeram_256x64      MY           92.96, 24.432
``output_stage.bank[1].memory.high_half``  fakeram_256x64      R0           121.68, 24.432
=========================================  ==================  ===========  ===============

The four stack banks each serve two beam slots. Each 256x128 output bank is
two fakeram_256x64 halves side by side, one for each half of the record.
The kit's fakeram_256x128 is taller than the die, and turned it has no pin
access on ASAP7 (run ``place_r90``), so the block has eight SRAM macros
where the specification planned six. The kit ships these macros as
abstracts with typical Liberty views only, and the GDS holds them as empty
cells.

Hand-off views
--------------

``make -C flow views``, which ``make final`` runs, writes the views from the
final routed database and its extraction into ``build/flow/views``.
``make -C flow read_views`` then reads them back in a one-instance top and
compares the models with the block's own timing at both corners, outside CI.

=====================  ==================================================
File                   Content
=====================  ==================================================
``bhc.gds``            layout, top cell ``bhc``, nothing on V7 to M9
``bhc.lef``            abstract, with the pins above and M1 to M7 blocked
``bhc.v``              netlist without the cells that carry no signal
``bhc_physical.v``     netlist of every cell, with supply connections
``bhc.spef``           extracted parasitics, for SS and FF alike
``bhc_func.sdc``       constraints of the functional mode, as signed off
``bhc_shift.sdc``      constraints of scan shift, as signed off
``bhc_slow.lib``       timing model of ``func`` at SS (0.63 V, 100 C)
``bhc_fast.lib``       timing model of ``func`` at FF (0.77 V, 0 C)
=====================  ==================================================

``bhc.v`` leaves out the 3,175 TAPCELL_ASAP7_75t_L taps and the 209,990
FILLER_ASAP7_75t_L and 15,399 FILLERxp5_ASAP7_75t_L fill cells. The layout
has no decap cells, and the 34 tie cells stay in both netlists. The kit's
extraction rules hold a single RC corner, so one SPEF serves both corners,
as it does at sign-off. Both SDC files source the sign-off command's helper
``/opt/signoff/sdc.tcl`` for the mean clock arrival, so they read only where
it is installed.

Estimates
---------

These figures rest on estimates and will move with real SRAM views.

* Every path through an SRAM, since the SRAMs have typical Liberty views
  only and take a 10% derate in place of corners. Since the prefetch
  buffer, no port path ends at an SRAM pin (run ``signoff_d``).
* The power of the SRAMs and, through it, the IR drop.
* The SRAM layout, which the GDS does not contain.
