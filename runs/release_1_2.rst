========================================
Release 1.2: trigger on the rising edge
========================================

Release 1.2 makes the block take a trigger only on a rising edge of ``trig``
(interface datasheet, section 4.1), as a metal-only ECO on release 1.1's
final top (block specification, section 10). This record gives the function
change and its tests (1), the ECO's steps and the spare group (2), the new
paths before and after (3), sign-off's frozen check (4), the project's
checks on the ECO layout (5), the before-and-after table (6), the sign-off
runs (7) and the clean rebuild of the release commit (8). Release 1.1's
layouts are the start: the tile of ``csu_tile_signoff_5`` and the top of
``csu_top_signoff_22``, as make rebuilds them. The files, make targets and
document sections named here are those of commit 3b91919; the main line has since moved
the function into the RTL and took the ECO's files off the main line (run
record "Release 1.3: the trigger rule in the RTL").

1. Function
===========

1.1 Patches and vectors
-----------------------

The RTL change (``eco/trigger_edge/rtl.patch``, top only) adds the history
register and gives the retime register ``trig_capture & ~trig_history``.
The bench change (``eco/trigger_edge/tb.patch``) reads the vectors from the
ECO's folder, adds an operation that holds ``trig`` at a level across a
packet or a reset, and counts and prints failures by phase, so that each
failing case shows. ``make eco-copy`` applies both to copies under
``build/eco/trigger_edge`` and fails on a hunk that does not apply at its
own line. The model takes the rule as an option; ``make eco-vectors``
writes the edge rule's vectors of all twelve runs there, and
``make eco-vectors-same`` regenerates release 1.1's vectors under the level
rule and finds all 36 files of ``tests/cases`` equal byte for byte. The
model's tests (107 passed, 1 skipped) test both rules.

1.2 Cases, and release 1.1's RTL
--------------------------------

The new cases went into the existing runs ``triggers``, ``resets`` and
``stream``, so the bench keeps its twelve runs. ``make eco-rule-fault`` runs
the patched bench with the edge rule's vectors on the patched RTL, where
every phase of every run passes, and on release 1.1's ``csu_top.sv``, where
each phase that the model lists as differing must fail and every other
phase must pass. The phases are listed below.

=========  =====  ===================================================  ===========  =====================
Run        Phase  Case                                                 Rules        Release 1.1's RTL
=========  =====  ===================================================  ===========  =====================
triggers   2      Rising edge 1,407 cycles after a taken trigger,      differ       fails (26,864 errors)
                  held to 1,408: no window
triggers   6      Pulse held high for 2,125 cycles (2 us): one window  differ       fails (56,096 errors)
triggers   7      ``trig`` high when the ARM packet is granted: no     differ       fails (87,136 errors)
                  window until it falls and rises
resets     8      ``trig`` high through reset                          differ       fails (64,480 errors)
stream     8      Two high samples, one low, repeated; the second      differ       fails (33,792 errors)
                  could be taken
stream     2, 3   Single-cycle pulses 1,408 and 1,407 cycles apart     alike        pass
=========  =====  ===================================================  ===========  =====================

Each differing phase fails first on "no sample due: ch_valid expected 0000
saw ffff": the level rule starts a window that the edge rule does not. The
error counts only show that each is over zero. The edge rule gives the
``triggers`` run 11 windows (9 under the level rule), ``resets`` 9 (8) and
``stream`` 24 (19, with 1,883 triggers refused); the other nine runs are
unchanged.

1.3 Sign-off's function checks
------------------------------

``make eco-function`` ran lock, design, bench, coverage and mutants on
``csu_top_trigger_edge``: all PASS, the bench 16 of 16 items, coverage
99.30% of lines and 96.72% of branches, mutants 26 of 30 (15 of 20 in
control logic), the same 9 survivors as release 1.1 (run record "Mutant
survivors"). No mutant of the trigger logic was drawn, so
``make eco-trigger-mutants`` makes three on the patched copy and runs the
three runs that hold the new cases on each, in the project's four-state
simulator. Each is caught by all three:

==================  ==============================================  ===========================================
Mutant              Edit                                            First failure (``triggers``)
==================  ==============================================  ===========================================
history_zero        ``trig_history <= 1'b0``: release 1.1's rule    phase 2, "no sample due: ch_valid expected
                                                                    0000 saw ffff"
inversion_dropped   ``trig_capture & trig_history``: the second     phase 2, "window 0 bin 0: ch_valid expected
                    high sample taken                               ffff saw 0000"
history_from_pin    ``trig_history <= trig``: no trigger ever       phase 2, "window 0 bin 0: ch_valid expected
                    taken                                           ffff saw 0000"
==================  ==============================================  ===========================================

An edit of a comment alone survives all three runs, and the target then
fails (``make eco-trigger-mutants-fault``).

2. The ECO
==========

2.1 Spare group
---------------

``trig_capture`` is placed 137 um in from the west edge, beside its loads,
at (137.2, 156.3) um, and ``trig_retime`` beside it at (138.6, 156.3) um.
The five groups at the command port's end stand at x = 4.2 um, the nearest
(group 80) 134 um from the capture register. Group 11, in the spine strip,
stands 25 um from it and 24 um from the retime register, so it was taken
(block specification, section 10.2).

2.2 Steps and run
-----------------

``make eco-layout`` runs ``flow/csu_top/eco_trigger_edge.tcl`` three times
(run ``csu_top_eco_trigger_edge_1``, 2 minutes in all on six cores):

1. Edit, from ``build/csu_top/final/csu_top.odb``. The paths of section 3
   are read on the flow's extraction. The script checks that the three
   spares' inputs all lie on their tie net and their outputs on none, frees
   the nets marked do-not-touch for the edit and marks them again, makes
   the connections of the block specification, section 10.2, renames the
   flop and takes the old wires off the two nets that lose pins. It writes
   ``edit.def`` and the list of the 7 changed nets.
2. Route, in a scratch session from ``edit.def``. The 57,095 other routed
   nets become special nets with their rectangles and vias copied one for
   one, which the router treats as fixed metal. Global and detailed route
   then see the 7 changed nets alone: 0 markers.
3. ``scripts/def_splice.py`` puts the 7 nets' entries of the scratch DEF
   into ``edit.def`` and leaves every other line as it is. It fails on a
   net that is missing, has other pins or is unrouted.
4. Finish, from the spliced DEF: placement and supply checks, the router's
   check (0 markers) and ``check_wiring`` (0 faults), then the ECO's
   database, DEF and netlist, and the paths after on extracted wires.

``make eco-gds`` streams the GDS (235 cells, 0 errors) and
``make eco-views`` writes LEF and Liberty at SS, TT and FF, a corner a
session. Against release 1.1's final DEF only the 7 nets' entries, the
renamed component (written at its place in name order) and the net count
differ.

The picture shows the 7 nets routed again over their cells, between the
trigger registers (west, x = 137 um) and group 11 (east, x = 162 um), from
x = 134 to 168 um and y = 152.5 to 160.5 um (``make eco-picture``).

.. image:: csu_top_eco_trigger_edge.png
   :width: 100%

3. Paths
========

Setup at SS and hold at FF, functional mode, on the flow's extraction of
the final database before the ECO and of the ECO's after it (reports
``paths_before.txt`` and ``paths_after.txt`` in the ECO's layout folder).

======================================  =================  ===============
Path                                    Setup at SS (ps)   Hold at FF (ps)
======================================  =================  ===============
Before: capture to retime               +760.8             +35.2
After: capture to history               +669.0             +74.2
After: capture to retime (NAND2, NOR2)  +547.1             +119.5
After: history to retime                +590.3             +104.1
======================================  =================  ===============

The top's worst slack on the same extraction is unchanged: setup +31.6 ps
at SS, hold +7.7 ps at FF. The history flop's clock pin joins the net of
the capture and retime registers, whose arrival at SS moved from 553.0 to
554.1 ps in flat timing (section 5).

4. Frozen check
===============

Sign-off's frozen check, with start ``build/csu_top/final/csu_top.def`` and
keep ``base_layers``, ``pins`` and ``outline``, read 0 changes on each. Its
figures are listed below.

===============  =====  =======================================================
Figure           Value  Reading
===============  =====  =======================================================
cells_added      1      ``trig_history$_DFF_P_``: the renamed spare flop
cells_removed    1      ``spare_011_flop``: the same cell, at the same place
cells_moved      0
cells_resized    0
nets_rerouted    7      The 7 nets of the change table, no other
===============  =====  =======================================================

The check matches cells by name, so the rename that the plan asks for
(equivalence matches the register by it) counts once each way. The goals of
``csu_top_trigger_edge`` hold cells_added and cells_removed to at most 1,
for the rename alone, and cells_moved and cells_resized to 0; no exception
was needed. The change table and the layer list (section 5) show that the
added and removed cell are the one flop, SDFHx1 at (164.052, 157.140) um.

5. Checks on the ECO layout
===========================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - Flat timing, SS (``make eco-flat-ss``)
     - Insertion 577.6 ps (limit 595), skew 67.2 ps (limit 100) over 34,945
       sinks, one more than release 1.1; hold +19.2 ps; trigger capture
       register 554.1 ps (release 1.1: 553.0)
   * - Flat timing, FF (``make eco-flat-ff``)
     - Insertion 381.3 ps, skew 58.2 ps; hold +7.7 ps; trigger capture
       register 367.0 ps (release 1.1: 366.4)
   * - Chain report (``make eco-chains``)
     - Traced from the ECO netlist: chain 1 has 126 top and 526 ``fclk``
       flops (release 1.1: 125 and 526), 2,250 flops with its tile's, and is
       true (was inverting); release 1.1's final netlist traces to its stitch
       report line for line (``eco-chains-same``); a copy with one hop cut
       fails (``eco-chains-fault``)
   * - Scan flush (``make eco-flush``)
     - 16 of 16 chains, 0 mismatches; with release 1.1's chain report in
       place of the traced one it fails on chain 1, "length expected 2249,
       seen 2250; polarity expected inverting, seen true" (``eco-flush-old-
       report``)
   * - Reset from X (``make eco-reset``)
     - RESET X PASS on the ECO netlist, tiles on the tile's final netlist
   * - Targets (``make eco-targets``)
     - 36 of 36: chain balance 2,248 to 2,250 flops (+0.1%), 10,405 scan
       flops on a chain, 80 spare flops apart, 10,739 scan enable pins
   * - Spares (``make eco-spare-check``)
     - 10 of 10, group 11 named as used: 7 inputs driven, 3 outputs loaded,
       13 unused inputs still tied; a copy with ``spare_011_nand2/A`` on the
       tie net fails (``eco-spare-fault``)
   * - Layers (``make eco-layers``)
     - M1 to M7 and V1 to V6 change; 0 of 16 base layers; 234 of 234 cells
       below the top identical; one instance renamed; copies with a shape on
       Active or in the tile fail (``eco-layers-fault``)

The flat SS run above read an extraction of the ECO DEF made for it, since
the sign-off run's parasitics did not yet exist; it is the same SPEF as
sign-off's, but for its date line. The FF run read the sign-off run's
netlist and parasitics, as ``make -k signoff`` does at both corners
(section 8).

6. Before and after
===================

==============================  ===================  ===================
Figure                          Release 1.1          Release 1.2
==============================  ===================  ===================
Top cells (sign-off), area      53,493, 8,084.0 um2  53,493, 8,084.0 um2
Spare cells at the top          729 (81 groups)      726 free, 3 used
Nets routed again                                    7 of 57,208
Layers changed                                       M1-M7, V1-V6
Setup at SS, hold at FF         +32.0 ps, +7.7 ps    +32.0 ps, +7.7 ps
Flat insertion, skew at SS      577.6 ps, 67.2 ps    577.6 ps, 67.2 ps
Flat insertion, skew at FF      381.3 ps, 58.2 ps    381.3 ps, 58.2 ps
Static IR drop                  1.66%                1.66%
Power (workload), own cells     425.761, 42.790 mW   425.764, 42.790 mW
Scan chain 1                    2,249, inverting     2,250, true
Timed endpoints                 56,018               56,022
==============================  ===================  ===================

Power is sign-off's at TT on the workload run; own cells by
``scripts/power_classes.py --own``, whose sums agree with sign-off's four
power figures to 0.0000%. On the workload the history flop draws 1.29 uW,
nearly all at its clock pin, and the NAND2 and inverter 5 nW together,
since the workload's ``trig`` pulses are few; the used gates keep their
spare names and stay in the spare class, the flop is a register.

7. Sign-off runs
================

Run ``csu_top_trigger_edge_1`` (``make eco-signoff
ECO_SIGNOFF_ARGS=--record``): SIGNOFF PASS, 30 checks passed, antenna,
rebuilt, faults and record not applicable. Excerpts:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed
   figures: synth_cells=30756 cell_area_um2=8084 power_mw=425.76 setup_slack_ns=0.031976
            hold_slack_ns=0.007678 timed_endpoints=56022
   SIGNOFF PASS csu_top_trigger_edge: 30 passed; not applicable: antenna, rebuilt, faults, record

The worst paths are release 1.1's: setup +31.976 ps at SS from
``g_lane[2].u_lane.pole_cross_e4[13]`` to ``part_iq_low_e5[15]``, hold
+7.678 ps at FF, and the trigger's input path from ``trig`` to
``trig_capture`` the worst setup at TT (+262.8 ps). The tile is release
1.1's, signed off by ``csu_tile_signoff_5``, and the top of release 1.1 by
``csu_top_signoff_22``.

8. Clean rebuild and release
============================

``make -k signoff`` on a clean clone of commit 3b91919 (the build folder
empty, 146.9 minutes with CI running beside it for 13 of them) ended with no
failing step (exit 0). It rebuilt release 1.1 and signed it off, then
applied the ECO, signed off ``csu_top_trigger_edge`` and ran every check of
both releases. The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Result
   * - Sign-off
     - ``csu_tile`` SIGNOFF PASS (28 checks), ``csu_top`` PASS (30),
       ``csu_top_trigger_edge`` PASS (31); each run's record check
       compared its figures with ``runs/signoff.csv`` and passed. Every
       figure of the three reports equals that of ``csu_tile_signoff_5``,
       ``csu_top_signoff_22`` and ``csu_top_trigger_edge_1`` but the RTL
       simulation's wall time
   * - Layouts
     - Release 1.1's final DEF and netlist of both levels, the ECO's
       ``edit.def``, final DEF and netlist, and the patched copy's
       synthesized netlist are byte for byte those of the working build.
       The ECO's GDS differs only in the creation and modification dates of
       the library and its 235 cells (1,872 bytes), as release 1.1's does
   * - Release 1.1's checks
     - Slices, scan flush (2 and 16 chains), four-state reset, targets (36
       of 36), floorplan check after placement, spare checks, flat timing
       at SS and FF, as in release 1.1's run record, section 8
   * - Release 1.2's checks
     - Chain report traced (16 chains) and release 1.1's traced to its
       stitch report; targets 36 of 36; scan flush 16 of 16; RESET X PASS;
       flat timing at SS and FF on the ECO sign-off's parasitics, every
       line equal to section 5 (insertion 577.6 and 381.3 ps, skew 67.2 and
       58.2 ps over 34,945 sinks); spare check 10 of 10 with group 11 used;
       GDS layers M1 to M7 and V1 to V6, 0 base layers
   * - ``make handoff``
     - Exit 0 in 10.6 minutes: release 1.2's top (``SIGNOFF.txt``: release
       1.2, ``csu_top_trigger_edge``, PASS) and release 1.1's tile; the 24
       figures of the timing sessions from the hand-off folder agree with
       the layout's within 0.001 ps; the change table, the changed layers,
       the spare tables (top: 726 free in 81 groups, 2 used gates named) and
       a manifest of 56 files

Commits after 3b91919 add records, the ECO's picture and the trigger mutant
target of CI and the picture's make target; none changes a rule that
builds a layout, a constraint, the ECO script or a check of make signoff.
