Integration notes
=================

These notes are for the team that places ``bhc`` in the accelerator. The
block is one flat ASAP7 hard macro with eight SRAM macros inside. It has no
hierarchy of hardened blocks, so there is no flat timing across levels to
check inside it.

The figures below come from run ``signoff_h``, the build of release 1.2
(one ``make signoff`` of commit ``f939bc5`` from an empty ``build/``,
``BEAMS`` = 8, recorded at commit ``b3f1754``), whose RTL has the prefetch
buffer behind ``rec_ready`` (review row B4), and from run
``views_readback``, which read back its views. Run ``signoff_i``, a second
clean build of the same flow, built the same layout (the same databases,
netlists and DEF, and the same GDS geometry), so every figure here is also
that of the second build. A figure from any other run names that run. The
released design is release 1.4, whose own figures are in the last section,
"Release 1.4". Where that section gives none, the release 1.2 figure is the
last one measured.

Outline and placement
---------------------

The die is 289.44 x 72.36 um (20,944 um2), with its origin at the lower left.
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
south  M5     ``hit_data``, ``hit_valid``, ``hit_ready``               x 57.89 to 131.71
south  M5     ``box_data``, ``box_valid``, ``box_ready``,              x 159.26 to 219.65
              ``node_data``, ``node_valid``, ``node_ready``
north  M5     ``rec_data``, ``rec_valid``, ``rec_ready``               x 117.60 to 173.57
west   M4     ``cfg_*``, ``reg_clk``, ``reg_rst_n``, ``rst_n``,        y 2.02 to 11.52
              ``scan_out`` except ``scan_out[3]`` and ``scan_out[6]``
west   M4     ``scan_out[3]``, ``scan_out[6]``                         y 23.33 to 23.42
west   M4     ``scan_in``, ``scan_en``, ``clk``, ``cfg_wdata[31:24]``  y 68.64 to 70.27
=====  =====  =======================================================  ==================

``cfg_wdata[31:24]`` and the other reserved input bits listed in
``signoff/bhc.toml`` are read by nothing inside. The constant output bits
(``node_data[54:32]``, ``node_data[61]`` and ``node_data[63]``) are driven by
tie cells.

Supply pins and the chip's grid
-------------------------------

The block's grid uses M1 and M2 rails, M5 and M6 straps and M7 supply pins.
``VDD`` and ``VSS`` each have 27 pins on M7, 0.544 um wide and over the full
height of the die. The ``VDD`` pins are centred at x = 3.436 + 10.8 k um and
the ``VSS`` pins at x = 2.540 + 10.8 k um, for k = 0 to 26.

The chip's M8 straps are assumed to cross the M7 pins at a pitch of 20 um
for each rail, ``VDD`` at y = 10, 30, 50 and 70 um and ``VSS`` at y = 20, 40
and 60 um (``SUPPLY_STRAP_PITCH`` in ``flow/config.mk``, and
``flow/scripts/power_sources.tcl``). That gives 108 ``VDD`` and 81 ``VSS``
crossings, and the block's IR-drop analysis feeds the grid only there. A
coarser chip grid, or one with ``VSS`` on the four rows, needs the analysis
to be repeated. In run ``views_readback``, ``pdngen`` joined 1.6 um M8
straps at that pitch to the M7 pins of both nets, with 81 vias on ``VDD``
and 108 on ``VSS``. Its straps alternated the other way round from the
rows above, so that run checked the connection but not the drop.

Power and IR drop
-----------------

Run ``signoff_h`` took the sustained workload of the testbench (9,130.5 ns
at the signed-off period, 556.8 nJ) on its own layout at TT.

=================  ==========
Group              Power (mW)
=================  ==========
Clock              5.45
Sequential         5.27
Combinational      4.52
Macros (SRAMs)     45.75
Total              60.98
=================  ==========

Of the total, 46.58 mW is the internal (40.09 mW), switching (5.39 mW) and
leakage (1.11 mW) power that the Liberty views give at that activity. The
other 14.40 mW are the SRAM estimates, 1.5 mW for each fakeregfile_128x64
and 2.1 mW for each fakeram_256x64 half. The specification gives 1.5 mW for
an 8 kbit 128x64 and 3.0 mW for a 32 kbit 256x128, and square-root scaling
gives 2.1 mW for a 16 kbit half, which has its own decoder.

The static drop at TT is 7.94 mV (1.13%) on ``VDD`` and 11.35 mV (1.62%) on
``VSS`` of 0.7 V (run ``signoff_h``). ``VSS`` is worst at (248.9, 20.4) um, over the middle of
``stack.bank[2].memory.memory``, the third stack SRAM from the east.
``VDD`` is worst at (242.2, 35.4) um, at a clock-tree delay buffer beside
the west edge of the same SRAM. The limit of 2% per rail (14 mV) holds for
the block and the chip together, since their drops add. The chip's grid
down to the M8 straps over the block may therefore drop at most 6.06 mV on
``VDD`` and 2.65 mV on ``VSS``.

Clocks
------

``clk`` is the accelerator's 937.5 MHz clock and ``reg_clk`` the 250 MHz
register clock. They are asynchronous. The block synchronizes every signal
that crosses between them, so no timing relation between the two clocks is
assumed. In scan shift both run at 100 MHz.

Both clocks enter on the west edge and each drives its own tree. The table
gives the insertion delay after the clock pin, for an ideal edge at the pin
(run ``signoff_h``, from the models' clock-tree arcs and the sessions that
wrote them).

===========  ======  ============  =============  ==========  ===============
Clock        Corner  Earliest pin  Mean register  Latest pin  Pin capacitance
===========  ======  ============  =============  ==========  ===============
``clk``      SS      270.2 ps      295.1 ps       323.4 ps    10.96 fF
``clk``      FF      170.8 ps      186.4 ps       208.5 ps    11.42 fF
``reg_clk``  SS      46.6 ps       48.7 ps        50.7 ps     3.18 fF
``reg_clk``  FF      28.6 ps       30.0 ps        31.5 ps     3.64 fF
===========  ======  ============  =============  ==========  ===============

The port budgets count from the mean arrival at the block's registers. The
chip's clock plan should therefore clock the registers that exchange data
with the block at that mean, which means the chip's clock reaches the
block's pin one mean insertion delay earlier than those registers. With the
BUFx4 driver that the block's constraints assume at each clock pin, the mean
is 314.9 ps (SS) and 193.8 ps (FF) after the driver's input for ``clk``, and
58.3 ps and 34.8 ps for ``reg_clk``.

Port timing
-----------

Every input of a stream is registered inside the block and every output
comes from a register. The budgets are the time outside the block, counted
from the mean register arrival. Each input and output also has a minimum of
0 ps outside, so a port may not change before that mean plus the hold
margin. Both are signed off at both corners with 5% OCV and the uncertainty
of the specification, and the table gives setup at SS and hold at FF. The
slack is the block's own at the worst port of each group (run
``signoff_h``, as run ``views_readback`` read it from the delivered netlist,
SPEF and SDC).

======================  =======  =========  ===============  ==============
Ports (``func``)        Clock    Outside    Setup slack, SS  Hold slack, FF
======================  =======  =========  ===============  ==============
stream inputs           clk      480 ps     55.7 ps          26.9 ps
stream outputs          clk      480 ps     209.2 ps         53.3 ps
``rec_ready``           clk      420 ps     271.1 ps         45.4 ps
``rec_valid``,          clk      420 ps     185.3 ps         60.9 ps
``rec_data``
``cfg_*`` inputs        reg_clk  2.2 ns     1,453.7 ps       15.6 ps
``cfg_ack``,            reg_clk  2.2 ns     1,611.6 ps       46.5 ps
``cfg_rdata``
``scan_in[6:0]``,       clk      426.64 ps  256.3 ps         25.6 ps
``scan_out[6:0]``
``scan_in[7]``,         reg_clk  1.6 ns     2,225.3 ps       34.9 ps
``scan_out[7]``
======================  =======  =========  ===============  ==============

The read-back groups all eight scan inputs and all eight scan outputs, so
the row of ``scan_in[7]`` and ``scan_out[7]`` comes from a session on the
same final database with the flow's extraction, which reads the same
slacks as sign-off.

The stream inputs are ``box_valid``, ``box_data``, ``hit_valid``,
``hit_data`` and ``node_ready``, and the stream outputs ``box_ready``,
``hit_ready``, ``node_valid`` and ``node_data``. The scan ports keep 40% of
their chain clock's period in ``func``. In ``shift`` both clocks run at
10 ns and every port except the held ones has 4 ns outside, with
``scan_en`` at 1 and both resets inactive by case analysis.

The worst hold slack inside the block is 8.8 ps at FF in both modes, after
sign-off extraction and with the 8 ps hold uncertainty in. Flat timing at
the chip with both netlists may read hold inside the block a few
picoseconds worse than the block alone (4 to 6 ps has been seen on ASAP7
blocks), so the block keeps at least 6 ps of its own for that, as a goal of
its sign-off (``hold_slack_ns``, specification, sizes and margins). The
chip therefore needs no flat hold check of the block's inside paths; its
own paths to and from the block's ports are timed against the budgets
below.

``rst_n`` and ``reg_rst_n`` are asynchronous. Their wires to the reset
synchronizers are bounded to one ``clk`` period and have no hold check
(718.4 ps and 990.5 ps of slack at SS).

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
within 5 ps. The clock-to-output arcs give only the latest change, so the
model reads more hold slack at the outputs than the block has, up to 73 ps
(SS) and 52 ps (FF) at ``box_ready`` and ``hit_ready``, up to 226 ps (SS)
and 152 ps (FF) at ``rec_data``, and up to 13 ps at the others. ``rec_data``
comes from the three entries of the prefetch buffer through a select, so its
earliest change is much earlier than its latest. With the chip's own 5%
derate on the model, the inputs read up to 55 ps (SS) and 35 ps (FF) more
slack than at the block's sign-off, and output setup up to 19 ps (SS) and
15 ps (FF) less. The block counts each budget from the derated late arrival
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

Each reset must be held low for at least its minimum length, given in
:doc:`interface`, with both clocks running.
The resets may be asserted together or alone, and released in either order.
After ``rst_n`` rises, ``box_ready`` and ``hit_ready`` rise within four
``clk`` cycles, and a register request raised after ``reg_rst_n`` rises is
served once both domains are out of reset. :doc:`interface` gives the
behaviour at each port in reset.

Without contention, a next-node request leaves at most 5 cycles after the
box result that caused it (4 in the bench's ``test=latency``, run
``signoff_h``). The intersection units size their ray contexts to this
latency.

Registers
---------

The register port uses a four-phase request and acknowledge handshake on
``reg_clk``. The register map, the handshake with its access time and the
rules for configuration changes during traffic are in :doc:`interface`.

Release 1.3 adds ``INTENSITY_FLOOR`` at word address 0x07 (:doc:`interface`,
sections "Intensity floor" and "Register map"); see "Release 1.3" below. In
release 1.2 a read of 0x07 returns 0 and a write to it is ignored.

Scan
----

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``. Each
chain stays within one clock domain and no synchronizer is part of a chain.
The scan flops (SDFHx1) have only an inverted output, and no inverter lies
between them, so a chain with an odd number of flops inverts. Chains 0 to 6
are even, and their ``scan_out`` shows the bit shifted in. Chain 7 is odd
and shows its complement.

======  ===========  ==========
Chain   Clock        Flops
======  ===========  ==========
0 to 5  ``clk``      1,500 each
6       ``clk``      1,498
7       ``reg_clk``  69
======  ===========  ==========

In shift mode ``scan_en`` is 1 and both resets must be held inactive. Both
signed-off modes hold ``scan_en`` constant, so its change between shift and
capture is timed by our own check ``scan_enable`` on the final database.
It takes the shift constraints without the case analysis on ``scan_en`` and
times the port to the SE pin of every scan flop and the test-enable pin of
every clock gate. Like the other shift inputs, ``scan_en`` has 4 ns outside
and a minimum of 0 ps, and each pin is timed at the 10 ns shift clock of its
own chain, so ``scan_en`` is also launched from ``reg_clk`` for chain 7. The
clock tree is propagated and the parasitics are the extracted ones. The
check fails if a pin is not reached or timed, or if any slack is negative.

In run ``signoff_h`` it reached and timed all 10,847 pins (10,567 scan flops
and 280 clock gates) at SS and at FF. The latest arrival is counted from
the port's input delay and includes the driver.

===========  ======  ===========  ==========  ==============
Clock        Corner  Setup slack  Hold slack  Latest arrival
===========  ======  ===========  ==========  ==============
``clk``      SS      5,291.2 ps   32.9 ps     494.8 ps
``clk``      FF      5,542.5 ps   23.8 ps     324.3 ps
``reg_clk``  SS      5,444.1 ps   242.5 ps    454.9 ps
``reg_clk``  FF      5,634.5 ps   153.7 ps    298.6 ps
===========  ======  ===========  ==========  ==============

SRAM macros
-----------

=========================================  ==================  ===========  ===============
Instance                                   Macro               Orientation  Lower left (um)
=========================================  ==================  ===========  ===============
``stack.bank[0].memory.memory``            fakeregfile_128x64  R0           277.46, 3.792
``stack.bank[1].memory.memory``            fakeregfile_128x64  MY           257.10, 3.792
``stack.bank[2].memory.memory``            fakeregfile_128x64  R0           244.74, 3.792
``stack.bank[3].memory.memory``            fakeregfile_128x64  MY           224.38, 3.792
``output_stage.bank[0].memory.low_half``   fakeram_256x64      MY           146.72, 26.592
``output_stage.bank[0].memory.high_half``  fakeram_256x64      R0           175.44, 26.592
``output_stage.bank[1].memory.low_half``   fakeram_256x64      MY           97.28, 26.592
``output_stage.bank[1].memory.high_half``  fakeram_256x64      R0           126.00, 26.592
=========================================  ==================  ===========  ===============

The four stack banks each serve two of the eight beam slots (16 of the 64
sub-rays), so all four are used. Each 256x128 output bank is two
fakeram_256x64 halves side by side, one for each half of the record. The
kit's fakeram_256x128 is taller than the die, and turned it has no pin
access on ASAP7 (run ``place_r90``), so the block has eight SRAM macros
where the specification planned six. The kit ships these macros as
abstracts with typical Liberty views only, and the GDS holds them as empty
cells.

Hand-off views
--------------

``make -C flow views``, which ``make final`` runs, writes the views from the
final routed database and its extraction into ``build/eco/flow/views`` for
the released design (``build/flow/views`` for release 1.2).
``make -C flow read_views``, with ``BUILD`` set to that build folder, then
reads them back in a one-instance top and compares the models with the
block's own timing at both corners, outside CI.

=====================  ==================================================
File                   Content
=====================  ==================================================
``bhc.gds``            layout, top cell ``bhc``, nothing on V7 to M9
``bhc.lef``            abstract, with the pins above and M1 to M7 blocked
``bhc.v``              netlist without the cells that carry no signal
``bhc_physical.v``     netlist of every cell, with supply connections
``bhc.spef``           extracted parasitics, for SS and FF alike
``bhc_func.sdc``       functional constraints, written by OpenSTA
``bhc_shift.sdc``      scan shift constraints, written by OpenSTA
``bhc_slow.lib``       timing model of ``func`` at SS (0.63 V, 100 C)
``bhc_fast.lib``       timing model of ``func`` at FF (0.77 V, 0 C)
=====================  ==================================================

``bhc.v`` leaves out the 3,262 TAPCELL_ASAP7_75t_L taps and the 227,420
FILLER_ASAP7_75t_L and 17,011 FILLERxp5_ASAP7_75t_L fill cells. The layout
has no decap cells, and the 34 tie cells stay in both netlists. The kit's
extraction rules hold a single RC corner, so one SPEF serves both corners,
as it does at sign-off.

The SDC files are written by OpenSTA (``write_sdc``) from the final
database, one mode a session, with the files of ``constraints/`` applied.
Those files ask the sign-off command's ``sdc.tcl`` for the register nearest
the mean clock arrival. The written files name that register as the
``-reference_pin`` of every port delay instead, so they read in any OpenSTA
session with ``bhc.v``, ``bhc.spef`` and the kit's Liberty files, and source
nothing. Times are in ps and loads in fF, the units of the kit's Liberty
files, and both clocks are propagated. The written files carry no comments,
so the reasons for the exceptions and the case analysis are those given in
``constraints/``. Sign-off picks the register at each corner alone, while
the written files take the one nearest the mean at SS and FF together.
Midway between early and late, both registers are clocked at the mean, but
the spread between early and late can differ, so a port's slack can differ
from sign-off's by a few picoseconds.

``make -C flow read_views`` first reads each SDC file at SS and at FF
without ``sdc.tcl``, beside the file of ``constraints/`` read with it. It
fails if a file stops, reports an error or warning, sources a file, leaves a
port or endpoint unconstrained that the other constrains, or holds any
command that the other does not, apart from the reference register.

Estimates
---------

These figures rest on estimates and will move with real SRAM views.

* Every path through an SRAM, since the SRAMs have typical Liberty views
  only and take a 10% derate in place of corners. Since the prefetch
  buffer, no port path ends at an SRAM pin (run ``signoff_e``).
* The power of the SRAMs and, through it, the IR drop.
* The SRAM layout, which the GDS does not contain.

Release 1.4
-----------

Release 1.4 is a new layout of the patched RTL (:doc:`specification`,
"Patched RTL and releases") by the whole flow, with the floorplan rules, pin
regions, power grid and scan settings of release 1.2, an outline of 266 rows
and the clock tree of revision 2 (:doc:`specification`, "Floorplan"), signed
off by ``signoff/bhc_eco.toml`` (run ``signoff_m``, ``runs/signoff_m.rst``,
built at commit ``54652a2``). Run ``repeat_m``, a second clean build, built
the same layout (the same databases, netlists and DEF, and the same GDS
geometry). Every figure in this section is run ``signoff_m``'s. The figures above stay those of release 1.2 where this
section gives no other.

**Register map.** ``INTENSITY_FLOOR`` at word address 0x07 is RW, resets to
0 by ``rst_n`` only, and holds bits 11:0; a hit of lower intensity is
removed before the hit list (:doc:`interface`, "Intensity floor"). At 0 the
block behaves as release 1.2. Every other address is unchanged. A register
access acknowledged before a reset of the ``clk`` domain alone is not
performed again, and a beam's hit counts are taken modulo 2^32
(:doc:`interface`, "Register port", "Beam protocol" and "``rst_n``").

**Outline.** The die is 291.60 x 72.90 um (21,257.6 um2), with its origin at
the lower left, placed upright (R0), with the same rule for the origin as
above. The core is 290.52 x 71.82 um, 0.54 um in from each die edge.

**Pins.** The signal pins lie in the same edge regions and on the same
layers as release 1.2's, but the flow placed them again from the new
placement, and the tree stage then moved ``clk`` level with the root of its
tree:

=====  =====  =======================================================  ==================
Edge   Layer  Ports                                                    Position (um)
=====  =====  =======================================================  ==================
south  M5     ``hit_data``, ``hit_valid``, ``hit_ready``               x 58.37 to 123.36
south  M5     ``box_data``, ``box_valid``, ``box_ready``,              x 160.42 to 222.43
              ``node_data``, ``node_valid``, ``node_ready``
north  M5     ``rec_data``, ``rec_valid``, ``rec_ready``               x 120.48 to 165.70
west   M4     ``cfg_*`` except ``cfg_wdata[31:24]``, ``reg_clk``,      y 2.02 to 10.56
              ``reg_rst_n``, ``scan_out``
west   M4     ``rst_n``                                                y 24.58
west   M4     ``clk``                                                  y 30.77
west   M4     ``scan_in``, ``scan_en``, ``cfg_wdata[31:24]``           y 69.22 to 70.85
=====  =====  =======================================================  ==================

``VDD`` and ``VSS`` each have 27 pins on M7 at the positions and pitch given
above, over the full height of this die. The chip's M8 straps are assumed at
the same heights, and the IR-drop analysis feeds the grid at the same 108
``VDD`` and 81 ``VSS`` crossings.

**Views.** ``make final`` writes them into ``build/eco/flow/views``, with the
same files and names as above, all written from the new layout. The netlist
has 48,618 placed cells, all LVT but one RVT cell. The SDC files are written by OpenSTA as described under "Hand-off views".

**Clocks.** At the reference register of the delivered SDC, ``read_views``
reads ``clk`` at 299.3 ps at SS and 188.1 ps at FF, and ``reg_clk`` at 58.8
and 34.9 ps. Our own clock-tree check reads ``clk`` at SS from 282.6 ps to
326.4 ps (mean 306.3 ps), 43.8 ps of skew, and at FF from 176.2 to 206.5 ps.
The earliest pin is a flop of the classifier (``classify.stage2_tag[10]``).

**Timing.** The block's own worst slack at each port group, setup at SS and
hold at FF, in ``func`` (``read_views`` on the delivered netlist, SPEF and
SDC):

======================  =======  ===============  ==============
Ports (``func``)        Clock    Setup slack, SS  Hold slack, FF
======================  =======  ===============  ==============
stream inputs           clk      72.1 ps          21.9 ps
stream outputs          clk      189.2 ps         50.1 ps
``rec_ready``           clk      269.9 ps         47.0 ps
``rec_valid``,          clk      170.4 ps         57.6 ps
``rec_data``
``cfg_*`` inputs        reg_clk  1,402.3 ps       16.7 ps
``cfg_ack``,            reg_clk  1,602.4 ps       49.0 ps
``cfg_rdata``
scan inputs             both     322.1 ps         18.3 ps
scan outputs            both     240.7 ps         46.7 ps
======================  =======  ===============  ==============

Inside the block, setup is +23.5 ps at SS (inside the insert-merge loop)
and hold +7.35 ps at FF in both modes, so the block keeps its own 6 ps of
hold for flat timing at the chip. When ``scan_en`` falls from shift to
capture, the worst SE pin has +14.8 ps of hold at SS and only +1.0 ps at FF
with the change launched at the ``clk`` edge (a minimum input delay of 0).

**Power and IR drop** at TT on the sustained workload:

=================  ==========
Group              Power (mW)
=================  ==========
Clock              5.72
Sequential         5.28
Combinational      4.68
Macros (SRAMs)     45.75
Total              61.42
=================  ==========

The static drop is 7.46 mV (1.07%) on ``VDD`` and 11.5 mV (1.65%) on
``VSS``, so the budget for the chip's grid above stays as it is.

Release 1.3, the ECO of run ``eco_k`` (``runs/eco_k.rst``), kept release
1.2's pins, placement and clock tree, and its views' SDC files were copies
of the flow's, which read only beside the sign-off command.
