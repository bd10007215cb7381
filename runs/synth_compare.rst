Synthesis script comparison
===========================

Two synthesis settings were taken through detailed placement on one copy of
the RTL at ``BEAMS`` = 8, with 4 threads, to choose the ABC script. Both runs
use an empty ``ADDER_MAP_FILE`` and ``SYNTH_ARGS = -noabc``, because the
stock adder map turns the 24-bit gate-bound adders into ripple chains of
full-adder cells, which missed the hit path by 190 ps in a unit synthesis.

==========================  ================  ==========  ==========  ========
Setting                     Cells (synth)     WNS (ps)    TNS (ps)    Hold
==========================  ================  ==========  ==========  ========
ABC speed script            42,772            -12.9       -1,295      +22.3
``ABC_AREA = 1``            48,838            -36.4       -13,076     +21.9
==========================  ================  ==========  ==========  ========

Lines from the two timing reports::

    speed:     tns max -1294.88   wns max -12.92   worst slack min 22.33
    ABC_AREA:  tns max -13075.94  wns max -36.41   worst slack min 21.90

The area script maps for delay on this kit, as the closing notes warn, but it
gave 14% more cells and ten times the TNS, with most of the extra cells as
buffers on the loop's fanout. We kept the speed script. The extra cells of
the area script would also have counted towards the 48,000-cell size
without serving the function.

Not checked in these runs: clock tree, routing and the fast corner.
