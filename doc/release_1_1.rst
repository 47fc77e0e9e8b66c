================================================
Array clutter synthesizer: release 1.1
================================================

Release 1.1 recovers area and power of release 1.0 at their causes in the
layout, adds spare cells for metal-only changes at both levels and closes
the clock margin, with the RTL and the testbenches unchanged.

1. Source and runs
==================

The release is made of the sources and runs listed below.

=========================  =====================================================
Item                       Value
=========================  =====================================================
Release commit             d630d73 (design, flow, constraints and the
                           recorded sign-off figures); later commits change
                           documents and records only
RTL                        Frozen at commit 13b8ea2 (``LANES`` = 3), as in 1.0
Testbenches                Equal to the locked bench (``signoff lock``)
Tile sign-off              Run ``csu_tile_signoff_5``
Top sign-off               Run ``csu_top_signoff_22``
Clean rebuild              ``make -k signoff`` and ``make handoff`` on a
                           clean clone of the release commit (run record
                           "Release 1.1: area and power recovery", section 8)
Outline                    525.312 x 220.320 um (115,737 um2), tile 60.696 x
                           56.430 um (3,425.1 um2), both as in 1.0
Release 1.0                Commit 0ccdf23, buildable from that commit
=========================  =====================================================

2. What changed from 1.0
========================

The changes are listed below; the run record "Release 1.1: area and power
recovery" gives each with its figures.

==============================================  ==============================================
Change                                          Effect
==============================================  ==============================================
Spare cells: 18 groups in the tile after its    162 and 729 spare cells (19.16 and 86.21 um2,
slices, 81 in the top at its floorplan,         0.97% and 1.06% of each level's cells), each
kept off the scan chains (specification,        fixed, tied and unloaded; spare table in the
section 9)                                      hand-off
The layout flow bounds ``scan_en`` to one       No setup repair on a tree that sign-off holds
shift period less its port budget               constant in both modes
Top placement: reset synchronizer and the       Cells after placement 6,630 um2 against 7,383
steering write copies at the centre of their    (1.0, without spares); utilisation after
loads, setup repair by sizing and logic in      placement 53.8% against the check's 52% +- 2%
bounded steps                                   (55.1% in 1.0)
Power: flops bounded to SDFHx2 in R and L and   Top's own cells 42.79 mW against 45.36;
repairs that price power, from the clock tree   tile 8.864 mW against 9.077 on the window run
on (top) and at every repair (tile)
Clock change round: delay buffers out ahead of  Flat insertion 577.6 ps at SS (17.4 ps to the
late SRAM clock pins                            595 ps limit), skew 67.2 ps
Tile power run: the bench's window run          Power of the tile on the traffic that the
                                                top gives it; the top counts each tile so
==============================================  ==============================================

3. What is signed off
=====================

Both levels passed the whole sign-off in both modes (``func`` and ``shift``)
at SS, TT and FF, with the die-area goals of the RTL freeze in the limits:

.. code-block:: text

   SIGNOFF PASS csu_tile: 27 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS csu_top: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record

The project's own checks on the final layouts pass: bit slices (732 of
732), spare checks at both levels, floorplan and scan targets (tile 19,
top 36), scan flush through every chain, the four-state reset check, the
floorplan check after placement, and flat timing at SS and FF.

4. What is open
===============

The rows below stand in ``signoff/pending`` with their figures and causes.

==================  ==============================================================
Row                 Figure and cause
==================  ==============================================================
top_power_aim       The top's own cells draw 42.79 mW against the aim of 36.29 mW
                    (20% under 1.0). Registers and the clock network are 58% of
                    it and follow the RTL's clocking; the tree stage's setup
                    repair rebuffers the top for the clock gates' enables
tile_power_aim      The tile draws 8.864 mW against the aim of 8.623 mW (5% under
                    1.0). Registers and the multiply-accumulate logic are 75% of
                    it, set by the RTL's clocking and the operands
==================  ==============================================================

The causes that only the RTL can remove are recorded as proposals for a
later release (run record, section 6). The block's total power on the
workload is 425.8 mW, most of it the SRAMs' stated power.
