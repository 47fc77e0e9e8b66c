================================================
Array clutter synthesizer: release 1.2
================================================

Release 1.2 takes a trigger only on a rising edge of ``trig``. Releases 1.0
and 1.1 took one at every ``clk`` edge at which ``trig`` was sampled high,
so a ``trig`` held high started a window every 1,408 cycles. Release 1.2 is
release 1.1 with a metal-only change on the top (ECO ``trigger_edge``):
one spare group's flop, NAND2 and inverter are connected where they stand,
and only the seven nets whose pins change are routed again. The tile, the
cell placement of the top, the base layers, the outline and the pins are
those of release 1.1.

This note's sections of other documents and its make targets are those of
commit 3b91919, where the ECO's files and targets stand; the main line now
carries the same function in the RTL (run record "Release 1.3: the trigger
rule in the RTL").

1. Source and runs
==================

The release is made of the sources and runs listed below.

=========================  =====================================================
Item                       Value
=========================  =====================================================
Release commit             3b91919, rebuilt from a clean clone by
                           ``make -k signoff`` (run record "Release 1.2:
                           trigger on the rising edge", section 8)
Start                      Release 1.1's final top, as make rebuilds it (top
                           sign-off ``csu_top_signoff_22``)
Tile                       Release 1.1's, not touched (``csu_tile_signoff_5``)
RTL                        Release 1.1's (commit 13b8ea2), with the patch
                           ``eco/trigger_edge/rtl.patch`` applied to a copy
                           under ``build/eco/trigger_edge``
Testbenches                The locked bench for release 1.1; for release
                           1.2 the copy patched by
                           ``eco/trigger_edge/tb.patch``, with the edge
                           rule's vectors
ECO layout                 ``flow/csu_top/eco_trigger_edge.tcl``, three
                           sessions (edit, route, finish), 2 minutes in all
Top sign-off               Configuration ``csu_top_trigger_edge``, run
                           ``csu_top_trigger_edge_1``
Outline                    525.312 x 220.320 um (115,737 um2), tile 60.696 x
                           56.430 um (3,425.1 um2), both as in 1.1
=========================  =====================================================

The block specification gives the change in its section 10, and the
interface datasheet gives the rule of each release in its section 4.1.

2. What changed from 1.1
========================

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Effect
   * - Trigger rule (interface datasheet, sections 4.1 and 5)
     - A trigger is an edge at which ``trig`` is sampled high after a low
       sample at the edge before. A refused edge is lost. A held ``trig``
       gives one window; single-cycle pulses behave as before; the latency
       stays 35 cycles
   * - History register ``trig_history`` and the retime register's new
       input (specification, sections 10.1 and 10.2)
     - Spare group 11: ``spare_011_flop``, renamed ``trig_history$_DFF_P_``,
       ``spare_011_nand2`` and ``spare_011_inv_a``, at their places
   * - Routing (specification, section 10.4)
     - 7 nets with changed pins, only those routed again; every other net's
       DEF entry is release 1.1's, line for line; 0 router markers, 0
       wiring faults (``make eco-layout``)
   * - Masks
     - M1 to M7 and V1 to V6 change; 0 of 16 base layers; 234 of 234 cells
       below the top identical; one instance renamed (``make eco-layers``)
   * - Scan chain 1 (specification, section 10.3)
     - 2,249 flops, inverting, becomes 2,250 flops, non-inverting: 126 top
       ``clk`` flops and 526 ``fclk`` flops in place of 125 and 526. The
       chain report is traced again from the ECO netlist
       (``make eco-chains``)
   * - Trigger capture register's clock arrival
     - 554.1 ps at SS and 367.0 ps at FF, against 553.0 and 366.4 ps in
       1.1 (flat timing, ``make eco-flat-ss`` and ``eco-flat-ff``)
   * - Spare cells
     - 726 spares left in 81 groups; group 11 keeps its tie cell, second
       inverter, NOR2, AOI21, OAI21 and AO22 (``make eco-spare-check``)

The paths that the change makes or alters read as below, on the flow's
extraction of the layout before and after the change (``make eco-layout``).

====================================  =================  ===============
Path                                  Setup, SS          Hold, FF
====================================  =================  ===============
Capture to retime, release 1.1        +760.8 ps          +35.2 ps
Capture to history                    +669.0 ps          +74.2 ps
Capture to retime                     +547.1 ps          +119.5 ps
History to retime                     +590.3 ps          +104.1 ps
Whole top, after the change           +31.6 ps           +7.7 ps
====================================  =================  ===============

The whole top's worst setup and hold slack are those of release 1.1's final
top in the same timing, and the flow counts 53,412 cells, as before.

3. What an integrator must do
=============================

The following apply to a chip that takes release 1.2 in place of 1.1.

1. Trigger source. Between two triggers, ``trig`` must be sampled low at
   one ``clk`` edge at least. A pulse held high gives one window however
   long it lasts. A rising edge less than 1,408 cycles after the last
   trigger taken is lost even if ``trig`` stays high past that point, and
   ``trig`` high when the block is armed, or through a reset, starts no
   window until it falls and rises (interface datasheet, section 5). A
   source that sends single-cycle pulses needs no change.
2. Views. Take the top's views of release 1.2 (GDS, LEF, Liberty, netlist,
   SPEF, SDC, timing reports) from its hand-off. The tile's views are
   release 1.1's. The block's M1 to M7 and V1 to V6 change; no base layer
   does.
3. Scan. Chain 1 holds 2,250 flops and no longer inverts, so a full load
   takes 2,250 shift cycles. Test patterns are made from the release 1.2
   netlist and its chain report (integration notes, section 9).
4. Trigger timing. The input budget of ``trig`` stays 425 ps, counted from
   the trigger capture register's clock arrival, which is given per release
   in the integration notes, section 2.1.

4. What is unchanged
====================

The tile's GDS, LEF, Liberty, netlist and parasitics are those of
``csu_tile_signoff_5``. On the top no cell is moved or resized, the fillers
stay, and the outline, pins and base layers read no change in sign-off's
frozen check and in the GDS layer list; M8, M9 and their vias, which carry
the supply mesh and its pins, are unchanged. The constraints, port budgets
and clocks are release 1.1's. Flat timing over both levels with the ECO's
layout reads the insertion and skew of release 1.1: 577.6 ps and 67.2 ps at
SS, 381.3 ps and 58.2 ps at FF, with 19.2 ps and 7.7 ps of hold slack.
Release 1.1's RTL, bench, vectors and scripts are unchanged; its vectors,
made again by the model with the level rule, equal those of ``tests/cases``
byte for byte (``make eco-vectors-same``).

5. What is signed off
=====================

The top's whole sign-off run ``csu_top_trigger_edge_1`` (``make
eco-signoff``), in both modes at SS, TT and FF with its frozen and goals
checks, gave verdict PASS: 30 checks passed; not applicable: antenna (the
kit has no antenna rules), rebuilt, faults and record. The tile's sign-off
is release 1.1's ``csu_tile_signoff_5``, which the run's levels check reads
as PASS. The run's figures stand in ``runs/signoff.csv`` under
``csu_top_trigger_edge``.

The frozen check compares the top with release 1.1's final top. It read no
change in base layers, pins or outline, no cell moved or resized, 7 nets
routed again, and one cell added and one removed: the spare flop's rename,
which the check sees as a cell of a new name. The configuration's goals
therefore allow at most one cell added and one removed, with that reason,
and none moved or resized; all four goals pass.

The run's figures are those of release 1.1's top sign-off
``csu_top_signoff_22``: setup slack +32.0 ps at SS and hold slack +7.7 ps
at FF, static drop 1.66% (11.6 mV), power 425.8 mW on the workload, of
which the top's own cells are 42.79 mW. Equivalence proved all 10,405
registers of the ECO's layout equal to the patched RTL's synthesized
netlist, and gate simulation passed every bench run on both netlists.

The project's checks on the ECO layout and netlist are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Function on the patched copy (``make eco-function``)
     - Lock, design, bench (16 of 16), coverage and mutants pass; 26 of 30
       mutants caught, as in release 1.1; the same in the whole sign-off
       run, with 15 of 20 control mutants caught
   * - Differing cases on release 1.1's RTL (``make eco-rule-fault``)
     - Each of the five cases that differ between the rules fails there,
       and every other phase passes
   * - Scan chains (``make eco-chains``, ``eco-chains-same``)
     - Traced from the ECO netlist; release 1.1's final netlist traces to
       its stitch report line for line
   * - Scan flush (``make eco-flush``)
     - 16 of 16 chains; with release 1.1's chain report it fails on chain 1
   * - Four-state reset (``make eco-reset``)
     - RESET X PASS on the ECO netlist
   * - Floorplan and scan targets (``make eco-targets``)
     - 36 of 36; chains of 2,248 to 2,250 flops (+0.1%), 10,405 scan flops
       once, 80 spare flops apart
   * - Spare check (``make eco-spare-check``)
     - 10 of 10, group 11 named as used
   * - GDS layers (``make eco-layers``)
     - 0 of 16 base layers, 234 of 234 cells identical
   * - Change table (``make eco-change-table``)
     - 3 used spares, 7 nets with changed pins, 7 routed again, 0 other
   * - Flat timing at SS (``make eco-flat-ss``)
     - Insertion 577.6 ps (limit 595), skew 67.2 ps (limit 100), hold
       +19.2 ps, on an extraction of the ECO's DEF that equals the ECO's
       sign-off parasitics but for their date line
   * - Flat timing at FF (``make eco-flat-ff``)
     - Insertion 381.3 ps, skew 58.2 ps, hold +7.7 ps, on the ECO's
       sign-off parasitics

6. How to build each release
============================

Each release is built as listed below.

=======  =================================================================
Release  Build
=======  =================================================================
1.2      ``make -k signoff`` builds and signs off release 1.1, then applies
         the ECO and runs its steps; ``make handoff`` hands off release 1.2
         (the default)
1.1      The same ``make -k signoff``, whose first steps are release 1.1's,
         then ``make handoff HANDOFF_RELEASE=1.1``; or a clean clone of its
         commit d630d73 with ``make -k signoff`` and ``make handoff``
1.0      A clean clone of its commit 0ccdf23, with ``make -k signoff`` and
         ``make handoff``
=======  =================================================================

7. What is open
===============

The rows below stand in ``signoff/pending`` with their figures and causes,
as in release 1.1; the ECO leaves the RTL's clocking and the tile as they
were.

==================  ==============================================================
Row                 Figure and cause
==================  ==============================================================
top_power_aim       The top's own cells draw 42.79 mW against the aim of 36.29 mW
                    (20% under 1.0), in release 1.1's run. Registers and the
                    clock network are 58% of it and follow the RTL's clocking.
                    Release 1.2's run ``csu_top_trigger_edge_1`` reads the
                    same 42.79 mW
tile_power_aim      The tile draws 8.864 mW against the aim of 8.623 mW (5% under
                    1.0). Registers and the multiply-accumulate logic are 75% of
                    it, set by the RTL's clocking and the operands
==================  ==============================================================

The mutants check of the ECO configuration, which draws at random, drew no
mutant in the trigger logic. The project's ``make eco-trigger-mutants``
makes three (the history register stuck at 0, which is release 1.1's rule,
its inversion dropped, and the history register fed from the pin) and each
fails all three runs that hold the new cases; these run in the project's
four-state simulator, not in sign-off's bench.
