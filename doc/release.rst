================================================
Array clutter synthesizer: release 1.0
================================================

Release 1.0 hands the hardened array clutter synthesizer to chip integration.

1. The block
============

The block generates correlated radar clutter for one 16-channel subarray of
the scene ASIC, which carries four copies. It updates a complex AR(1) state
for each of 4,096 clutter patches (128 range bins by 32 angles) once per
pulse, projects the patches onto each channel through a steering table,
applies a channel gain and emits one complex 16-bit sample per channel every
11 cycles (96.6 MS/s at 1.0625 GHz). The first sample follows the trigger by
35 cycles. It is built in ASAP7 as sixteen placements of one channel tile
(``csu_tile``) and a top (``csu_top``) that holds the command FIFO and
parser, the sequencer, three patch generator lanes and 24 SRAMs. The ports
and their behaviour are given in the interface datasheet, the implementation
in the block specification and the integration in the integration notes.

2. Source and runs
==================

The release is made of the sources and runs listed below.

=========================  =====================================================
Item                       Value
=========================  =====================================================
Release commit             0ccdf23 (design, flow, constraints and the
                           recorded sign-off figures); later commits change
                           documents and records only
RTL                        Frozen at commit 13b8ea2 (``LANES`` = 3)
Layout flow                Commit 9f91375
Tile sign-off              Run ``csu_tile_signoff_4``
Top sign-off               Run ``csu_top_signoff_21``
Clean rebuild              ``make -k signoff`` and ``make handoff`` on a
                           clean clone of 0ccdf23 (run record "Release 1.0:
                           clean rebuild and manifest")
Outline                    525.312 x 220.320 um (115,737 um2), tile 60.696 x
                           56.430 um (3,425.1 um2)
=========================  =====================================================

3. What is signed off
=====================

Both levels passed the whole sign-off in both modes (``func`` and
``shift``) at SS, TT and FF, with the die-area goals of the RTL freeze in
the limits. The verdict lines read:

.. code-block:: text

   SIGNOFF PASS csu_tile: 28 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, faults
   SIGNOFF PASS csu_top: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record

The project's own checks on the same final layouts and netlists are listed
below (run record "Closure on the frozen RTL", sections 7 and 9). All pass
but the floorplan check of the top after placement (section 5).

=====================================  ==================================================
Check                                  Result
=====================================  ==================================================
Bit slices, placed and routed          732 of 732 registers in their columns, fixed
Scan flush                             Both tile chains and all 16 top chains, each at
                                       its length and polarity
Four-state reset                       No control output unknown after reset, on the
                                       RTL and the tile's netlist
Floorplan and scan targets             35 of 35 on the final top, the chains within
                                       0.1% of their mean
Flat timing, both levels routed        Insertion 588.5 ps and skew 88.0 ps at SS
                                       (limits 595 and 100), 390.6 ps and 70.0 ps at FF
Clock against sign-off                 72 clock nets of the flow's extraction agree
                                       with sign-off's to 0.00 ps
Hand-off timing                        A timing session given only the hand-off folder
                                       agrees with the final layout within 1 ps, every
                                       level, mode and corner
=====================================  ==================================================

4. Hand-off contents
====================

``make handoff`` writes the items below for each level under
``build/handoff``, and the manifest lists every file with its size and
SHA-256 (run record "Hand-off views and standalone timing").

=====================  ====================================================================
Item                   Content
=====================  ====================================================================
GDS                    ``csu_top.gds`` with the tiles and SRAMs as instances, and
                       ``csu_tile.gds``
LEF                    Abstract of each level
Liberty                One view per corner, SS, TT and FF
Netlists               Final Verilog of each level
SPEF                   One file per corner. The kit has one set of RC rules, so the three
                       files of a level are the same extraction
SDC                    One standalone file per mode and corner, port budgets written as
                       numbers against the port registers' latency
Timing reports         Setup and hold at SS and FF of each level and mode, by path group
Slice plan             ``csu_tile/slice_plan.csv``, every bit-slice register of the tile
                       with its column, bit and placed location (block specification,
                       section 8)
Manifest               ``MANIFEST.txt``, every file with its size and SHA-256
Verdict                ``csu_top/SIGNOFF.txt``, the verdict of the top's last sign-off run
=====================  ====================================================================

5. Known limitations and weaknesses
===================================

The following are known and are not closed in this release.

- The flat insertion at SS is 588.5 ps against 595 ps, a margin of 6.5 ps
  against the aim of 10 ps, after three changes to the clock. The SRAM clock
  pins' delay buffers, set on placement estimates, and the output registers'
  clock from the spine limit it (run record "Closure on the frozen RTL",
  section 4). It stands in the pending list.
- The top's utilisation after placement is 55.1% against the 52% +- 2% of
  the project's own floorplan check, which fails on it; the starting
  utilisation of 52% is met at the floorplan (52.1%). It stands in the
  pending list.
- The block is about 264,000 cells after routing against the requirements'
  estimate of 402,000. With ``LANES`` at 3, the top of its accepted range,
  the function needs no more, and nothing is padded.
- A bench that sees only the ports cannot see a stray read or write of lane
  2's unused state word 5, which holds no patch. The empty slot's generator
  step and a non-zero state in that slot are both seen.
- Mutants: 4 of 20 control-logic mutants of the tile survive, and 4 of 30
  and 5 of 20 in control logic of the top. Each survivor is traced in run
  record "Three lanes: first pass", section 4.
- The hand-off's timing session reads the kit's sequential Liberty with the
  clock gates' ``when`` condition removed, as sign-off reads it; an
  integrator's timer needs the same edit, which the Makefile makes at run
  time.
- The routed repair rounds judge their own changes on the layout tool's
  extraction; every report after them reads sign-off's.
- Flat timing gives a net that crosses a tile boundary the parasitics of its
  driver's side only, so the figures across a tile boundary are somewhat
  optimistic.

6. Estimates
============

The SRAMs have one typical timing view for every corner, derated by 10% in
place of the 5% of every other cell. The figures below rest on it and are
therefore estimates. The tile holds no SRAM, and its figures are not
affected.

=========================================  ==================================================
Figure                                     Why it is an estimate
=========================================  ==================================================
Top setup and hold slack (+8.4 ps at SS,   SRAM read and write paths use the typical arcs
+6.8 ps at FF) and flat timing slack
Flat insertion and skew                    24 sinks are SRAM clock pins, with the typical
                                           pin capacitance; the latest sink at SS is one
Static drop (top 1.53%) and power          The SRAMs count their stated power, 5 mW for
(top 421.3 mW)                             each 256x64 and 9 mW for each 256x128
=========================================  ==================================================

The port budgets and the port registers' latencies rest on no SRAM arc,
because no port path passes through an SRAM (integration notes,
section 10).
