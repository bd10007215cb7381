Units and their signals
=======================

The block is split into a box side and a hit side. The box side takes box
results, keeps the traversal stacks and sends next-node and slot-free
requests. The hit side keeps the beam table and the hit lists, finds
finished beams and writes return records. The register block serves both.
All units run on ``clk`` except the register-port half of ``bhc_regs``.

Common rules
------------

* ``BEAMS`` is the only parameter. ``SUBRAYS = 8 * BEAMS``. A slot is 4 bits
  and a sub-ray 7 bits (slot in the upper four).
* Every flop in the ``clk`` domain uses a synchronous reset from
  ``rst_sync_n``, the output of the ``rst_n`` reset synchronizer. The same
  holds for ``reg_rst_sync_n`` in the ``reg_clk`` domain. Only the reset
  synchronizers have asynchronous clears.
* Clock gates are ``bhc_clock_gate`` instances. The caller passes
  ``enable | ~rst_sync_n`` so that gated flops see the edges that reset them.
  ``test_enable`` is ``scan_en``.
* Event signals below are single-cycle pulses with the named fields valid in
  the same cycle.

Wrappers
--------

=========================  =====================================================
Module                     Ports
=========================  =====================================================
``bhc_sram_2p_128x64``     ``clk``, ``read_enable``, ``read_address[6:0]``,
                           ``read_data[63:0]`` (one cycle after the address),
                           ``write_enable``, ``write_address[6:0]``,
                           ``write_mask[63:0]``, ``write_data[63:0]``
``bhc_sram_1p_256x128``    ``clk``, ``enable``, ``write_enable``,
                           ``address[7:0]``, ``write_data[127:0]``,
                           ``read_data[127:0]`` (one cycle after the address)
``bhc_clock_gate``         ``clk``, ``enable``, ``test_enable``, ``gated_clk``
``bhc_sync``               ``clk``, ``data_in``, ``data_out`` (two flops, no
                           reset, parameter ``WIDTH``)
``bhc_reset_sync``         ``clk``, ``reset_in_n``, ``reset_out_n``
=========================  =====================================================

Signals between the sides
-------------------------

From the box side to the hit side:

=============================  =================================================
Signal                         Meaning
=============================  =================================================
``hit_in_valid``               a hit left the hit port register
``hit_in_slot[3:0]``
``hit_in_range[23:0]``
``hit_in_intensity[11:0]``
``start_valid``                a beam start was accepted for a free slot
``start_slot[3:0]``
``start_tag[15:0]``
``leaf_valid``                 a leaf-closed result was accepted
``leaf_slot[3:0]``
``leaf_count[7:0]``
``subray_done_valid``          a pop found an empty stack
``subray_done_slot[3:0]``
``subray_done_ray[2:0]``
``config_window[23:0]``        from ``bhc_regs``
``config_mode[1:0]``           from ``bhc_regs``
=============================  =================================================

The hit side samples ``config_window`` and ``config_mode`` into the slot on
``start_valid``. For one slot, a ``leaf_valid`` and a ``subray_done_valid``
that come from the same box result arrive in the same cycle, and neither
arrives before the ``start_valid`` of the beam.

From the hit side to the box side:

=============================  =================================================
Signal                         Meaning
=============================  =================================================
``release_valid``              the record of a slot has been written, its list
``release_slot[3:0]``          and counts cleared: send a slot-free request
``slot_busy[BEAMS-1:0]``       active or closing, for ``STATUS``
``beam_done``                  pulse for ``BEAMS_DONE``
``hit_dropped``                pulse for ``HITS_DROPPED``
``hit_error``                  pulse for ``PROTOCOL_ERRORS`` and ``FLAGS[2]``
=============================  =================================================

From the box side to ``bhc_regs``: ``box_error`` and ``stack_overflow``
pulses.

Units
-----

=================  ==========  =================================================
Unit               Side        Contents
=================  ==========  =================================================
``bhc_ingress``    box         port registers of both input streams, ready
``bhc_stack``      box         decode, protocol checks, per sub-ray state and
                               top of stack, spill and fill to the stack banks
``bhc_dispatch``   box         one pending request per sub-ray, one slot-free
                               flag per slot, arbiter, ``node_*`` register
``bhc_merge``      hit         beam table, list store, gate bounds, the
                               one-cycle insert-merge loop, completion
``bhc_classify``   hit         first, strongest and last of a finished beam
``bhc_output``     hit         record assembly, ping-pong banks, prefetch buffer,
                               ``rec_*`` port
``bhc_regs``       both        register port, handshake crossing, registers,
                               counters
``bhc``            top         reset synchronizers, wiring, scan ports
=================  ==========  =================================================
