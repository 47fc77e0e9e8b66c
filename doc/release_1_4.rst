================================================
Array clutter synthesizer: release 1.4
================================================

Release 1.4 repairs the command port after a reset that one clock domain
alone sees, its clock running while the other is stopped. Such a reset now
flushes the command FIFO on both sides and returns the parser to header
position, so that no word taken before it is applied after it, and
``cmd_ready`` stays low until the flush has ended, also while the other
clock is stopped. The repair is in the top's RTL, so the top is laid out
again by release 1.3's flow. The tile is release 1.1's. For a chip the
outline, pins and layers are release 1.3's; the top's masks, its clock
latencies and its scan chains are new.

1. Source and runs
==================

The release is made of the sources and runs listed below.

=========================  =====================================================
Item                       Value
=========================  =====================================================
Release commit             e931374, rebuilt from a clean clone by
                           ``make -k signoff`` (run record "Release 1.4: the
                           command port after a reset of one domain alone");
                           later commits change documents and records only
RTL                        Top: commit 7b5c720; tile: frozen at 13b8ea2
Layout flow                Release 1.3's, with the scan swap leaving the
                           flops of the asynchronous synchronizers (commit
                           ddebb17)
Tile sign-off              Run ``csu_tile_signoff_5`` (release 1.1), its
                           record check passed in the rebuild
Top sign-off               Run ``csu_top_signoff_27``, recorded
Outline                    525.312 x 220.320 um (115,737 um2), tile 60.696 x
                           56.430 um (3,425.1 um2), as in 1.1 to 1.3
=========================  =====================================================

2. What changed from 1.3
========================

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Effect
   * - Reset of the command port (``rtl/csu_reset_sync_async.sv``,
       ``rtl/csu_top.sv``, ``rtl/csu_cmd_fifo.sv``)
     - The FIFO's write side and its read side with the parser enter reset
       at the fall of ``rst_n``, whether their clock runs or not, through
       two synchronizers that the pin clears at once. The rest of the
       ``clk`` domain is reset as before
   * - Parser (``rtl/csu_cmd_parse.sv``)
     - The FIFO's reset or flush empties the input register, returns the
       parser to header position, clears its write strobes and drops its
       configuration request at once
   * - Interface datasheet
     - Section 2 states what a reset of one domain alone does; nine rules
       that were left to the reader are stated (configuration latency, the
       words taken while a packet waits, the SEED start lane, when an ARM
       arms the block, the outputs before the reset acts, a withdrawn word,
       the hold-off across a reset, unknown memory values, two's complement
       coefficients and gains)
   * - Bench and vectors
     - Nine new cases in the runs ``resets`` and ``reset_phases``; the
       bench's ``rst_n`` starts high
   * - Scan
     - The four flops of the two new synchronizers are off the chains, as
       the kit has no scan flop with an asynchronous clear. 16 chains of
       2,248 to 2,249 flops
   * - Top layout
     - Every layer new: 54,208 cells, 8,152.1 um2 of cells (1.3: 53,064 and
       7,973.0); placed utilisation 53.72% (1.3: 53.89%)
   * - Clock latencies
     - The port registers' mean insertion and the trigger capture
       register's moved (section 3)
   * - Power on the workload
     - 425.9 mW for the block, 42.93 mW of it the top's own cells (1.3: 425.4
       and 42.33 mW)

3. What an integrator must do
=============================

The following apply to a chip that takes release 1.4 in place of 1.3.

1. Views. Take the top's views of release 1.4 from its hand-off; every mask
   of the top is new. The tile's views are release 1.1's.
2. Clock latencies. The neighbours' clocks follow the port registers'
   insertion from the ``clk`` pin (integration notes, section 2.1):

   ================================================  ======  ======  ======  ======
   Figure, from the ``clk`` pin                      SS 1.3  SS 1.4  FF 1.3  FF 1.4
   ================================================  ======  ======  ======  ======
   Block output registers, mean insertion (ps)       548.2   548.6   361.4   361.7
   Trigger capture register, insertion (ps)          564.1   552.2   372.7   365.2
   Worst output time (ps)                            793.8   765.7   487.8   470.6
   ================================================  ======  ======  ======  ======

   ``csu_top/port_clock_change.csv`` of the hand-off gives the same
   figures with the change.
3. Scan. Test patterns are made again from the release 1.4 netlist and its
   chain report; those of release 1.3 do not fit. The tester holds
   ``rst_n`` high while shifting, as before.
4. Fabric. After a reset that one domain alone saw, the host resends whole
   packets once ``cmd_ready`` rises; it needs no timer of its own
   (interface datasheet, section 2).

4. What is unchanged
====================

The trigger rule, the sample format and timing, the ports, the port budgets
and the constraints' bounds are release 1.3's. The outline, rows, tile
placement, supply straps and every signal pin's place, layer and size are
release 1.1's to 1.3's. The tile's GDS, LEF, Liberty, netlist and
parasitics are those of ``csu_tile_signoff_5``.

5. What is signed off
=====================

The top's whole sign-off run ``csu_top_signoff_27``, in both modes at SS,
TT and FF, gave verdict PASS: 29 checks passed; not applicable: frozen,
antenna (the kit has no antenna rules), rebuilt, faults and record (the
run wrote its figures). Setup slack +19.7 ps at SS, hold-side slack +4.6 ps
at FF (the removal check of ``rst_n`` in shift mode; registers +6.3 ps),
static drop 1.77% (12.4 mV), clock slew 41.3 ps at TT, the ``clk`` port
registers within 25.9 ps of their mean (47.05 allowed). The tile's run in
the same rebuild passed 28 checks with its record check.

The project's checks on the final layouts and netlists are listed below,
each a step of ``make -k signoff``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Flat timing at SS
     - Insertion 581.9 ps (limit 595), skew 78.3 ps (limit 100), setup
       +7.7 ps, hold +20.4 ps, on both sign-off runs' parasitics
   * - Flat timing at FF
     - Insertion 381.2 ps, skew 56.1 ps, hold +6.3 ps
   * - Scan flush
     - 16 of 16 chains of the top, 2 of 2 of the tile
   * - Four-state reset
     - RESET X PASS on the RTL and on both final netlists
   * - Floorplan and scan targets
     - 37 of 37; chains of 2,248 to 2,249 flops (+0.0%); the four
       asynchronous flops cleared from ``rst_n``
   * - Floorplan check after placement, pins
     - 53.72% of the free area (bound 54%); 631 of 631 pins at their plan
   * - Spares
     - Top 81 groups intact and free, 1.06% of its cell area; tile 18
   * - Clock correlation
     - 85 clock nets, flow against sign-off's extraction: 0.00 ps
   * - SLVT share
     - Top 2.7%, tile 13.8% (limit 28%)

6. How to build each release
============================

Each release is built as listed below.

=======  =================================================================
Release  Build
=======  =================================================================
1.4      ``make -k signoff``, then ``make handoff``, on the main line
         (commit e931374 and later)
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
top_power_aim       The top's own cells draw 42.93 mW against the aim of 36.29 mW
                    (20% under 1.0). Registers and the clock network are 59% of
                    it and follow the RTL's clocking
tile_power_aim      The tile draws 8.864 mW against the aim of 8.623 mW (5% under
                    1.0). Registers and the multiply-accumulate logic are 75% of
                    it, set by the RTL's clocking and the operands
==================  ==============================================================

A reading of the release found one case in which the command port still
loses a word (plan review, DR-30): a reset that only ``fclk`` sees, just
after the flush of an earlier reset when ``clk`` stopped, lets the write side
take a stale acknowledge, and at the restart one word can be taken and
discarded. The interface datasheet, section 2, states it; the fix is
proposed there and needs a change of the RTL and a new layout.

The thinnest margins of the release are the removal check of ``rst_n`` at
the command port's ``clk`` synchronizer in shift mode at FF (+4.6 ps) and,
in flat timing, the setup of the tile crossing from ``gain_tile_we[7]`` at
SS (+7.7 ps); both meet their limits.
