Packer ready path
=================

A review of the output-bank split (row B4 of the design review) found that
``rec_ready`` was not registered. It set the pop of the head register, and
through the read issue it reached the chip enables of both halves of the
read bank and the bank's read pointer. We read its paths on the signed-off
layout of run ``route_b7`` (``6_final.odb`` with the sign-off's SS
parasitics, ``func`` mode, 5% OCV and the 10% SRAM derate of the SDC), with
the 420 ps input budget of the packer link.

::

    Endpoint                                                  Slack
    output_stage.read_pointer[8]$_SDFF_PP0_/D (SDFHx1)        44.72
    output_stage.rec_data[53]$_DFF_P_/D (SDFHx1)               79.07
    output_stage.bank[0].memory.high_half/ce_in (fakeram)     150.98
    output_stage.bank[0].memory.low_half/ce_in (fakeram)      152.92
    output_stage.bank[1].memory.high_half/ce_in (fakeram)     174.33
    output_stage.bank[1].memory.low_half/ce_in (fakeram)      175.82

The worst path ran from the port through a hold buffer, the input buffer
and 11 gates of the read issue and the pointer increment. 44.7 ps is 4% of
the 1,066.6 ps period, under the 10% that the review asked for, and the
SRAM pins rest on a typical-only model.

Fix
---

The two-entry skid buffer became a three-entry prefetch buffer of flops
(commit ``8a2dd0b``). A read is issued while the buffer's count plus the
read in flight is below three, without regard to the record that leaves in
the same cycle. ``rec_ready`` now moves only the buffer's one-hot read
select, its count and the valid flop. ``rec_data`` is an AND-OR of the three
entries under the registered select. This is the one RTL change after the
freeze, and this record with row B4 is its reason.

=====================================  ==================  ==================
Figure                                 Skid buffer         Prefetch buffer
=====================================  ==================  ==================
Bench ``workload`` cycles              7,583               7,583
Records held with ``rec_ready`` low    259 or 260, 514     260 or 261, 515
Bench runs on the RTL                  12 of 12            12 of 12
Function checks (run ``function_rr``)  pass                pass
Murphi output model                    205,500 states      209,660 states
=====================================  ==================  ==================

The record rate is unchanged. The stall depth grows by one record, and the
interface notes say so. The Murphi model of the output stage checks that
the buffer never overflows and that records leave in order, none lost or
doubled, and its planted variant with a read issued one entry too early
fails after 8 cycles with ``rec_ready`` low.

On the routed layout of run ``signoff_b`` (same reading, the sign-off's SS
parasitics of that run), ``rec_ready`` reaches only the buffer's flops, and
no path from it ends at an SRAM pin::

    Endpoint                                                  Slack
    output_stage.buffer_count[1]$_SDFF_PN0_/D (SDFHx1)        249.12
    output_stage.rec_valid$_SDFF_PN0_/D (SDFHx1)              279.19
    output_stage.buffer_count[0]$_SDFF_PN0_/D (SDFHx1)        284.01
    output_stage.read_select[2]$_SDFFE_PN0P_/D (SDFHx1)       288.57

The worst slack rose from 44.7 to 249.1 ps, 23% of the period. The
``rec_data`` outputs, now an AND-OR of the entries, keep 286.1 ps against
their 420 ps budget outside.
