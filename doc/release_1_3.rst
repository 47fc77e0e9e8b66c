================================================
Array clutter synthesizer: release 1.3
================================================

Release 1.3 carries release 1.2's function, a trigger only on a rising
edge of ``trig``, in the RTL, the bench and the vectors, where release 1.2
made it as a metal-only change on release 1.1's top. The top is built
anew from that RTL on every layer, with every signal pin at release 1.1's
place, and all 81 spare groups are free again. The tile is release 1.1's.
For a chip the function, outline, pins and layers are release 1.2's; the
top's masks, its clock latencies and its scan chains are new.

1. Source and runs
==================

The release is made of the sources and runs listed below.

=========================  =====================================================
Item                       Value
=========================  =====================================================
Release commit             c5d86fd, rebuilt from a clean clone by
                           ``make -k signoff`` (run record "Release 1.3: the
                           trigger rule in the RTL", section 10); later
                           commits change documents and records only
RTL                        Top: commit 2af7f12, byte for byte release 1.2's
                           patched copy; tile: frozen at 13b8ea2
Layout flow                Commit c5d86fd (the clock stage's count of delay
                           buffers, run record, section 4.7)
Tile sign-off              Run ``csu_tile_signoff_5`` (release 1.1), its
                           record check passed in the rebuild
Top sign-off               Run ``csu_top_signoff_26``, recorded
Outline                    525.312 x 220.320 um (115,737 um2), tile 60.696 x
                           56.430 um (3,425.1 um2), both as in 1.1 and 1.2
=========================  =====================================================

The block specification gives the trigger rule and release 1.2's ECO as
history in its section 10, and the interface datasheet the rule of each
release in its section 4.1.

2. What changed from 1.2
========================

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Effect
   * - Trigger rule in the RTL (``rtl/csu_top.sv``)
     - The same function as release 1.2: ``trig_history`` without a reset,
       the retime register on ``trig_capture & ~trig_history``. Sign-off's
       rtl and equiv checks prove the netlist against this RTL
   * - Bench and vectors
     - Release 1.2's bench changes in the main line's bench; the model's
       default is the edge rule, the level rule an option for the older
       releases; ``tests/cases`` made again
   * - Top layout
     - Every layer new, from synthesis: 53,064 cells, 7,973.0 um2 of cells
       (1.2: 53,493 and 8,084.0); placed utilisation 53.89%
   * - Pins
     - Placed from a pin plan written from release 1.1's final layout; 631
       of 631 signal pins at their place, layer and size
   * - Spare cells
     - All 81 groups of the top free (release 1.2 used group 11)
   * - Clock latencies
     - The port registers' mean insertion and the trigger capture
       register's moved (section 3)
   * - Scan chains
     - Stitched anew: 16 chains of 2,248 to 2,249 flops; chain 1 holds
       2,249 flops and inverts, as in release 1.1
   * - Power on the workload
     - 425.4 mW for the block, 42.33 mW of it the top's own cells (1.2:
       425.8 and 42.79 mW)

3. What an integrator must do
=============================

The following apply to a chip that takes release 1.3 in place of 1.2.

1. Views. Take the top's views of release 1.3 (GDS, LEF, Liberty, netlist,
   SPEF, SDC, timing reports) from its hand-off; every mask of the top is
   new. The tile's views are release 1.1's.
2. Clock latencies. The neighbours' capture and launch clocks follow the
   port registers' insertion from the ``clk`` pin, which moved (flat
   timing over both levels, integration notes, section 2.1):

   ================================================  ======  ======  ======  ======
   Figure, from the ``clk`` pin                      SS 1.2  SS 1.3  FF 1.2  FF 1.3
   ================================================  ======  ======  ======  ======
   Block output registers, mean insertion (ps)       561.0   548.2   368.1   361.4
   Trigger capture register, insertion (ps)          554.1   564.1   367.0   372.7
   Worst output time (ps)                            786.0   793.8   466.4   487.8
   ================================================  ======  ======  ======  ======

   ``csu_top/port_clock_change.csv`` of the hand-off gives the same
   figures with the change.
3. Scan. Test patterns are made again from the release 1.3 netlist and its
   chain report (integration notes, section 9); those of release 1.2 do not
   fit.
4. Trigger source. As for release 1.2: between two triggers, ``trig`` must
   be sampled low at one ``clk`` edge at least (interface datasheet,
   section 5).

4. What is unchanged
====================

The function, the ports, the port budgets and the constraints are release
1.2's. The outline, rows, tile placement, supply straps and every signal
pin's place, layer and size are release 1.1's and 1.2's. The tile's GDS,
LEF, Liberty, netlist and parasitics are those of ``csu_tile_signoff_5``;
make rebuilds the tile to the same DEF byte for byte (the GDS differs in
its date stamps), and the tile's record check passed.

5. What is signed off
=====================

The top's whole sign-off run ``csu_top_signoff_26``, in both modes at SS,
TT and FF, gave verdict PASS: 29 checks passed; not applicable: frozen,
antenna (the kit has no antenna rules), rebuilt, faults and record (the
run wrote its figures). Setup slack +15.1 ps at SS, hold slack +1.4 ps at
FF, static drop 1.84% (12.9 mV), clock slew 34.8 ps at TT, the ``clk``
port registers within 34.1 ps of their mean (47.05 allowed). The tile's
run in the same rebuild passed 28 checks with its record check.

The project's checks on the final layouts and netlists are listed below,
each a step of ``make -k signoff``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Flat timing at SS
     - Insertion 581.9 ps (limit 595), skew 82.5 ps (limit 100), setup
       +15.1 ps, hold +20.4 ps, on both sign-off runs' parasitics
   * - Flat timing at FF
     - Insertion 393.1 ps, skew 72.1 ps, hold +1.4 ps
   * - Scan flush
     - 16 of 16 chains of the top, 2 of 2 of the tile
   * - Four-state reset
     - RESET X PASS on the RTL and on both final netlists
   * - Floorplan and scan targets
     - 36 of 36; chains of 2,248 to 2,249 flops (+0.0%)
   * - Floorplan check after placement, pins
     - 53.89% of the free area (bound 54%); 631 of 631 pins at their plan
   * - Spares
     - Top 81 groups intact and free, 1.08% of its cell area; tile 18
   * - Clock correlation
     - 83 clock nets, flow against sign-off's extraction: 0.00 ps
   * - SLVT share
     - Top 2.4%, tile 13.8% (limit 28%)

6. How to build each release
============================

Each release is built as listed below.

=======  =================================================================
Release  Build
=======  =================================================================
1.3      ``make -k signoff``, then ``make handoff``, on the main line
         (commit c5d86fd and later)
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
top_power_aim       The top's own cells draw 42.33 mW against the aim of 36.29 mW
                    (20% under 1.0). Registers and the clock network are 59% of
                    it and follow the RTL's clocking
tile_power_aim      The tile draws 8.864 mW against the aim of 8.623 mW (5% under
                    1.0). Registers and the multiply-accumulate logic are 75% of
                    it, set by the RTL's clocking and the operands
==================  ==============================================================

The thinnest margin of the release is the hold slack at FF, +1.4 ps on a
scan shift path in the output strip of channel 1 (release 1.2: +7.7 ps);
it meets the limit in sign-off and in flat timing.
