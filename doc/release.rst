================================================
Array clutter synthesizer: release 1.0 (draft)
================================================

Release 1.0 hands the hardened array clutter synthesizer to chip integration.
This note is a draft. Its commit and run names are those of the layouts
signed off today, and they are replaced by those of the closure runs once
those are recorded.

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
RTL                        Frozen at commit 13b8ea2 (``LANES`` = 3)
Layout flow                Commit 3e6907f
Clean rebuild              Commit d01a600, both levels rebuilt from a clean
                           checkout with the same final DEF and netlist of
                           each level, byte for byte
Tile sign-off              Run ``csu_tile_signoff_3``
Top sign-off               Run ``csu_top_signoff_17``
Outline                    525.312 x 223.560 um, tile 60.696 x 56.430 um
=========================  =====================================================

3. What is signed off
=====================

Both levels passed the whole sign-off in both modes (``func`` and
``shift``) at SS, TT and FF. The verdict lines read:

.. code-block:: text

   SIGNOFF PASS csu_tile: 26 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, goals, faults, record
   SIGNOFF PASS csu_top: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record

The project's own checks passed on the same final layouts and netlists, as
listed below (run record "Three lanes: first pass", section 4), and again
on the clean rebuild of commit d01a600.

=====================================  ==================================================
Check                                  Result
=====================================  ==================================================
Bit slices, placed and routed          732 of 732 registers in their columns, fixed
Scan flush                             Both tile chains and all 16 top chains, each at
                                       its length and polarity
Four-state reset                       No control output unknown after reset, on the
                                       RTL and both netlists
Floorplan and scan targets             34 of 34 on the final top
Flat timing, both levels routed        Insertion 594.5 ps and skew 79.3 ps at SS
                                       (limits 595 and 100), 398.2 ps and 67.1 ps at FF
=====================================  ==================================================

The die-area goals joined the limits after these runs. The tile's
3,425.1 um2 meets its goal of at most 3,426 um2. The top's 117,439 um2 is
over its goal of at most 115,900 um2 and stands in the pending list. A
sign-off run of these layouts against today's limits would therefore end
in SIGNOFF OPEN at the top, not in SIGNOFF PASS. No such run has been
made.

4. Hand-off contents
====================

The hand-off holds the items below for each level, under ``build/handoff``.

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
SDC                    One standalone file per mode, ``func`` and ``shift``
Timing reports         Setup and hold at SS and FF of each level, both modes
Slice plan             ``csu_tile/slice_plan.csv``, every bit-slice register of the tile
                       with its column, bit and placed location (block specification,
                       section 8)
Manifest               The list of the hand-off's files
Verdict                ``csu_top/SIGNOFF.txt``, the verdict of the top's last sign-off run
=====================  ====================================================================

5. Known limitations and weaknesses
===================================

The following are known and are not closed in this release.

- The flat insertion at SS is 594.5 ps against 595 ps, a margin of 0.5 ps.
  The clock stage balances on placement estimates and the clock ECO on the
  flow's extraction, and sign-off's extraction reads the top's clusters
  about 17 ps later than the flow's. A second round of the ECO was tried and
  not kept (597.6 ps).
- The top's die area is 117,439 um2 against its goal of 115,900 um2
  (section 3).
- The block is about 262,000 cells after routing against the requirements'
  estimate of 402,000. With ``LANES`` at 3, the top of its accepted range,
  the function needs no more, and nothing is padded.
- A bench that sees only the ports cannot see a stray read or write of lane
  2's unused state word 5, which holds no patch. The empty slot's generator
  step and a non-zero state in that slot are both seen.
- The top's scan chains carry 191 to 1,236 of the top's own flops each, so
  they are of unequal length (1,789 to 2,926 flops with the tiles).
- Mutants: 4 of 20 control-logic mutants of the tile survive, and 4 of 30
  and 5 of 20 in control logic of the top. Each survivor is traced in run record "Three lanes: first pass",
  section 4 (one equivalent, one timing only, the rest clock-gate activity
  or inputs that the top never gives a tile).
- Flat timing gives a net that crosses a tile boundary the parasitics of its
  driver's side only, so the figures across a tile boundary are somewhat
  optimistic (run record "Flat timing over both levels, first run",
  section 3).

6. Estimates
============

The SRAMs have one typical timing view for every corner, derated by 10% in
place of the 5% of every other cell. The figures below rest on it and are
therefore estimates. The tile holds no SRAM, and its figures are not
affected.

=========================================  ==================================================
Figure                                     Why it is an estimate
=========================================  ==================================================
Top setup and hold slack (+23.6 ps at SS,  SRAM read and write paths use the typical arcs
+6.2 ps at FF) and flat timing slack
Flat insertion and skew                    24 sinks are SRAM clock pins, with the typical
                                           pin capacitance
Static drop (top 1.68%) and power          The SRAMs count their stated power, 5 mW for
(top 419.7 mW)                             each 256x64 and 9 mW for each 256x128
=========================================  ==================================================

The port budgets and the port registers' latencies rest on no SRAM arc,
because no port path passes through an SRAM (integration notes,
section 10).
