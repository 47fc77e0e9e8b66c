================================================
Array clutter synthesizer: release 1.5
================================================

Release 1.5 closes the last case in which the command port could lose or
invent a word around a reset that one clock domain alone sees. Each side of
the command FIFO now raises its flush request from the fall of ``rst_n``,
whether its clock runs or not, so that neither side takes or gives a word
until both have flushed, whatever acknowledge a clock stop or power-up has
left behind. The repair is in the top's RTL, so the top is laid out again
by release 1.4's flow, with one stage added for the hold of ``rst_n`` in
shift mode. The tile is release 1.1's. For a chip the outline, pins and
layers are release 1.4's; the top's masks, its clock latencies and its scan
chains are new.

1. Source and runs
==================

The release is made of the sources and runs listed below.

=========================  =====================================================
Item                       Value
=========================  =====================================================
Release commit             e87215f, rebuilt from a clean clone by
                           ``make -k signoff`` (run record "Release 1.5: the
                           command FIFO's flush requests set by the reset");
                           later commits change documents and records only
RTL                        Top: commit 4dd913b; tile: frozen at 13b8ea2
Layout flow                Release 1.4's, with the stage ``5_5_reset``
                           (commit e87215f)
Tile sign-off              Run ``csu_tile_signoff_5`` (release 1.1), its
                           record check passed in the rebuild
Top sign-off               Run ``csu_top_signoff_28``, recorded
Outline                    525.312 x 220.320 um (115,737 um2), tile 60.696 x
                           56.430 um (3,425.1 um2), as in 1.1 to 1.4
=========================  =====================================================

2. What changed from 1.4
========================

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Effect
   * - Command FIFO (``rtl/csu_cmd_fifo.sv``)
     - Each flush request is set asynchronously by its side's reset, which
       the pin clears at once, and released by the side's own clock. A
       stale acknowledge can no longer let the write side take a word that
       the flush drops (plan review DR-30) or the read side give a word that
       was never taken (DR-33)
   * - Crossing check (``make fifo-crossing``)
     - The FIFO with models of its synchronizers that skew each crossing
       bit and resolve near-edge changes at random, through clock stops and
       resets of one domain alone; in CI and in ``make -k signoff``
   * - Interface datasheet
     - Section 2 states the rule without the exception of release 1.4, and
       that a word taken once ``cmd_ready`` rises is kept
   * - Scan
     - The two request flops join the four of the synchronizers off the
       chains (no scan flop with an asynchronous set in the kit). 16 chains
       of 2,248 to 2,249 flops
   * - Top layout
     - Every layer new: 52,882 cells, 7,946.2 um2 of cells (1.4: 54,208
       and 8,152.1); the stage ``5_5_reset`` repairs the hold of ``rst_n``
       in shift mode
   * - Clock latencies
     - The port registers' mean insertion and the trigger capture
       register's moved (section 3)
   * - Power on the workload
     - 426.3 mW for the block, 43.40 mW of it the top's own cells
       (1.4: 425.9 and 42.93 mW)

3. What an integrator must do
=============================

The following apply to a chip that takes release 1.5 in place of 1.4.

1. Views. Take the top's views of release 1.5 from its hand-off; every mask
   of the top is new. The tile's views are release 1.1's.
2. Clock latencies. The neighbours' clocks follow the port registers'
   insertion from the ``clk`` pin (integration notes, section 2.1):

   ================================================  ======  ======  ======  ======
   Figure, from the ``clk`` pin                      SS 1.4  SS 1.5  FF 1.4  FF 1.5
   ================================================  ======  ======  ======  ======
   Block output registers, mean insertion (ps)       548.6   547.6   361.7   360.8
   Trigger capture register, insertion (ps)          552.2   552.1   365.2   363.2
   Worst output time (ps)                            765.7   794.1   470.6   479.8
   ================================================  ======  ======  ======  ======

   ``csu_top/port_clock_change.csv`` of the hand-off gives the same
   figures with the change.
3. Scan. Test patterns are made again from the release 1.5 netlist and its
   chain report; those of release 1.4 do not fit. The tester holds
   ``rst_n`` high while shifting, as before.
4. Fabric. Unchanged: after a reset that one domain alone saw, the host
   resends whole packets once ``cmd_ready`` rises.

4. What is unchanged
====================

The trigger rule, the sample format and timing, the ports, the port budgets
and the constraints' bounds are release 1.4's. The outline, rows, tile
placement, supply straps and every signal pin's place, layer and size are
release 1.1's to 1.4's. The tile's GDS, LEF, Liberty, netlist and
parasitics are those of ``csu_tile_signoff_5``.

5. What is signed off
=====================

The top's whole sign-off run ``csu_top_signoff_28``, in both modes at SS,
TT and FF, gave verdict PASS: 29 checks passed; not applicable: frozen,
antenna (the kit has no antenna rules), rebuilt, faults and record (the
run wrote its figures). Setup slack +31.1 ps at SS, hold slack +8.6 ps at
FF (a write-data register to its SRAM; the weakest removal check +10.5 ps),
static drop 1.53% (10.7 mV), clock slew 34.0 ps at TT, the ``clk`` port
registers within 27.2 ps of their mean (47.05 allowed). The tile's run in
the same rebuild passed 28 checks with its record check.

The project's checks on the final layouts and netlists are listed below,
each a step of ``make -k signoff``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Flat timing at SS
     - Insertion 577.2 ps (limit 595), skew 75.2 ps (limit 100), setup
       +31.1 ps, hold +20.4 ps, on both sign-off runs' parasitics
   * - Flat timing at FF
     - Insertion 384.3 ps, skew 63.0 ps, hold +8.1 ps
   * - Scan flush
     - 16 of 16 chains of the top, 2 of 2 of the tile
   * - Four-state reset
     - RESET X PASS on the RTL and on both final netlists
   * - Floorplan and scan targets
     - 37 of 37; chains of 2,248 to 2,249 flops (+0.0%); the six
       asynchronous flops set or cleared from ``rst_n``
   * - Floorplan check after placement, pins
     - 53.81% of the free area (bound 54%); 631 of 631 pins at their plan
   * - Spares
     - Top 81 groups intact and free, 1.08% of its cell area; tile 18
   * - Clock correlation
     - 86 clock nets, flow against sign-off's extraction: 0.00 ps
   * - SLVT share
     - Top 4.5%, tile 13.8% (limit 28%)
   * - Command FIFO crossings
     - 8 full and 600 power-up seeds pass

6. How to build each release
============================

Each release is built as listed below.

=======  =================================================================
Release  Build
=======  =================================================================
1.5      ``make -k signoff``, then ``make handoff``, on the main line
         (commit e87215f and later)
1.4      A clean clone of its commit e931374, with ``make -k signoff`` and
         ``make handoff``
1.3      A clean clone of its commit c5d86fd, with ``make -k signoff`` and
         ``make handoff``
1.2      A clean clone of its commit 3b91919, with ``make -k signoff``
         (release 1.1, then the ECO) and ``make handoff``
1.1      A clean clone of its commit d630d73, with ``make -k signoff`` and
         ``make handoff``
1.0      A clean clone of its commit 0ccdf23, with ``make -k signoff`` and
         ``make handoff``
=======  =================================================================

7. What is open
===============

The rows below stand in ``signoff/pending`` with their figures and causes.

==================  ==============================================================
Row                 Figure and cause
==================  ==============================================================
top_power_aim       The top's own cells draw 43.40 mW against the aim of 36.29
                    mW (20% under 1.0). Registers and the clock network are 58%
                    of it and follow the RTL's clocking
tile_power_aim      The tile draws 8.864 mW against the aim of 8.623 mW (5% under
                    1.0). Registers and the multiply-accumulate logic are 75% of
                    it, set by the RTL's clocking and the operands
==================  ==============================================================

The thinnest margins of the release are the hold of a write-data register
to its SRAM at FF (+8.6 ps in sign-off), the removal check at the release
of the read flush request's set (+10.5 ps) and, in flat timing, the hold
inside a tile at FF (+8.1 ps); all meet their limits. The hold of ``rst_n``
in shift mode is met by the stage ``5_5_reset``.
