=========================================
Release 1.3: the trigger rule in the RTL
=========================================

Release 1.3 carries release 1.2's function, a trigger only on a rising edge
of ``trig`` (interface datasheet, section 4.1), in the main line's RTL, bench
and vectors, and builds the top anew from synthesis to GDS on every layer.
The tile is release 1.1's. This record gives the RTL comparison (1), the
bench, model and vector changes (2), the tile (3), the top's runs (4), the
worst paths (5), the sign-off runs (6), the project's checks on the final
layouts (7), the before-and-after table (8), the hand-off and the change
for integration (9) and the clean rebuilds (10). The clean rebuild of
commit da9b566 signed off both levels but missed the flat clock insertion
at SS (599.9 ps against the requirements' 595 ps, section 4.6); the clock
stage's count of delay buffers was the cause (section 4.7). The clean
rebuild of commit c5d86fd signs off both levels, passes every project
check, flat timing at SS with 581.9 ps and 82.5 ps of skew among them, and
is release 1.3.

1. RTL
======

``rtl/csu_top.sv`` is, byte for byte, release 1.1's file with release 1.2's
patch applied, which is the file that sign-off's rtl and equiv checks
proved release 1.2's ECO netlist against. The comparison, from the commits
alone:

.. code-block:: text

   git show d630d73:rtl/csu_top.sv > /tmp/top11.sv
   git show 3b91919:eco/trigger_edge/rtl.patch > /tmp/rtl.patch
   patch --fuzz=0 -s -o /tmp/top12.sv /tmp/top11.sv -i /tmp/rtl.patch
   cmp /tmp/top12.sv rtl/csu_top.sv && echo "cmp: identical"
   sha256sum /tmp/top12.sv rtl/csu_top.sv

   cmp: identical
   960c7a621413d7b3dd8e6d819be8611c441b947bfb9fa04a3b363a633c86b281  /tmp/top12.sv
   960c7a621413d7b3dd8e6d819be8611c441b947bfb9fa04a3b363a633c86b281  rtl/csu_top.sv

The report of sign-off run ``csu_top_trigger_edge`` in the clean rebuild of
release 1.2 (commit 3b91919) lists the patched copy that it read,
``build/eco/trigger_edge/rtl/csu_top.sv``, with the same SHA-256. Release
1.3's own rtl and equiv checks (section 6) prove its netlist against this
file, so the two releases' netlists share one RTL, and no netlist of one
release is compared with the other's (plan review, DR-25 and DR-26). No
other file of ``rtl/`` changed; the tile's RTL is release 1.1's.

2. Bench, model and vectors
===========================

2.1 Bench
---------

``tb/csu_top_tb.sv`` is release 1.1's bench with release 1.2's bench patch
applied (the operation that holds ``trig`` at a level across a packet or a
reset, failures counted and printed by phase, a line of errors for each
phase at the end, and the checker's held sample reset when a failed phase
ends). Every check of both benches stays. Against release 1.2's patched copy
(made from the commits as in section 1) it differs in two places:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change from release 1.2's copy
     - Reason
   * - Nine lines of the banner: ports only, vectors of the model under the
       rising-edge rule, the level-holding operation, failures per phase,
       no trigger rule in the checker, clocks
     - The banner states what the bench does and its clock domains (the
       project's style); the patch had left release 1.1's banner
   * - ``CASES`` is ``tests/cases`` in place of
       ``build/eco/trigger_edge/cases``, with its comment
     - The vectors are the main line's; the patched copy read the ECO's
       folder

The tile bench is not touched (plan review, DR-27): ``git diff d630d73 --
tb/csu_tile_tb.sv tests/cases/tile_*`` is empty.

2.2 Model and vectors
---------------------

The model's default rule is the rising edge; the level rule of releases 1.0
and 1.1 stays as an option (``--rule level``, which needs ``--out``, so that
it never writes ``tests/cases``). ``tests/cases/top_*`` are the model's
edge-rule vectors of all twelve runs with each run's list of phases, each
file naming its generator; they equal release 1.2's vectors byte for byte.
The model's tests (113 passed, 1 skipped by design) test both rules. The
level rule's output is held to release 1.1's committed vectors by their
SHA-256 (``model/level_rule_vectors.sha256``, 36 files).

``make vectors-same`` writes both rules again into ``build/trigger``: the
edge rule's 48 files equal ``tests/cases`` file for file, and the level
rule's 36 files equal release 1.1's. ``make vectors-same-fault`` changes one
character in a copy of ``tests/cases`` and then one in a copy of the
checksums, and each copy fails, the other rule passing.

2.3 Rule fault and trigger mutants
----------------------------------

``make trigger-rule-fault`` runs the twelve bench runs in the project's
four-state simulator on the main line's RTL, where every phase passes, and
on a copy with the history register stuck at 0 (release 1.1's level rule),
where each phase that the model lists as differing fails and every other
phase passes: ``triggers`` phases 2, 6 and 7 (26,864, 56,096 and 87,136
errors), ``resets`` 8 (64,480) and ``stream`` 8 (33,792), the single-cycle
pulses of ``stream`` 2 and 3 passing on both, as in release 1.2.
``make trigger-mutants`` runs ``triggers``, ``resets`` and ``stream`` on three
mutants of the main line's RTL (history stuck at 0, inversion dropped,
history fed from the pin); each is caught by all three runs, and
``make trigger-mutants-fault`` sees a comment-only edit survive and the
target fail. CI runs ``vectors-same``, ``trigger-rule-fault`` and
``trigger-mutants``.

3. Tile
=======

The tile's RTL, bench, vectors, constraints and scripts are release 1.1's,
and make rebuilds its layout and views byte for byte (section 10). Its
sign-off is ``csu_tile_signoff_5``, whose figures the record check compares
in every rebuild.

4. Top: the runs
================

4.1 Synthesis
-------------

The top's synthesis gives 30,796 cells and 29,666.8 um2 (release 1.1:
30,763 and 29,660.3), with the flop ``trig_history$_DFF_P_``. The mapper's
choices differ in a few dozen gates beside the two-gate change.

4.2 First layout: placement
---------------------------

The same scripts and plans as release 1.1 (floorplan, pins by region,
outline, SRAM band, spare groups, scan stitch by place) gave a first
placement (``csu_top_r13_place_1``) at 54.11% of the top's free area, over
the project check's bound of 54% (release 1.1: 53.79%). Its cells had
6,817.1 um2 against release 1.1's 6,626.9. The log shows where the 190 um2
went:

- Global placement drew a different placement of the changed netlist
  (HPWL 646,521 um against 636,041), and repair_design inserted 9,704
  buffers against 9,589.
- The setup repair, sizing only, ended with two SRAM write-data ends of
  lane 2's steering bank 3 at -10.6 ps (release 1.1's ended with none).
  Then the layout tool's setting to go on past ends out of reach
  (``set_opt_config -close_reachable``) closed them for 1.6% of the cells'
  area (RSZ-9943), about 107 um2.

A price of period given at the default value, which the tool's help says
stops higher prices for near misses, changed nothing (the same figures to
the last digit); it was not kept. The setting to close ends past reach was
taken out of the placement alone. It was put into the top's stages for
``rst_n`` to ``cmd_ready``, an end that cannot close by design, which meets
at the placement; release 1.1's placement met every end, so the setting
changed nothing there. The clock tree's repair, which works on the tree's
timing, takes the ends that the placement leaves. The placement then
(``csu_top_r13_place_2``) had 6,705.5 um2 of cells, 53.92% of the free
area, and ``make top-checks`` passed.

4.3 First layout: routing, and the held scan output chain
---------------------------------------------------------

After the routed change round of that layout the one end that missed was
``scan_out[15]``, 0.6 ps over its one-period bound. The round holds the
scan output chains as routed, since its design repair once rebuilt one with
small buffers, so it could not touch it. At the placement that chain had
met its bound by 2.0 ps on BUFx2 to BUFx4f buffers; release 1.1's chain of
the same length had BUFx12f buffers and 83 ps in hand once routed. The new
stage ``5_4_scan`` (``flow/csu_top/scan_out_eco.tcl``, tool notes, section
9) takes the hold off each chain that misses 10 ps on extracted wires,
sizes its buffers one at a time, keeping a size only where the path gains,
and has the layout tool place the resized cells and route their nets again
(``follow_edits``); no cell is added or removed. On that layout it took
``scan_out[15]`` from -0.6 to +144.0 ps for 1.6 um2, with 0 router markers,
and sign-off run ``csu_top_signoff_23`` gave SIGNOFF PASS (setup +12.6 ps
at SS, hold +8.4 ps at FF).

4.4 Pins: release 1.1's places
------------------------------

Release 1.1 placed the top's signal pins with the layout tool's ``place_pins``
within regions (each channel's bus above or below its tile; the command,
trigger, fabric clock, reset and scan pins on the west edge within the
spine's height), which picks each place from the netlist. On the first
layout 560 of the 631 signal pins stood at other places within the same
regions and layers (``trig`` at 160.476 um up the west edge against
154.716 um). The plan keeps the pin places, since the chip's routes to the
block follow them, so the first layout and run ``csu_top_signoff_23`` were
not kept. ``flow/csu_top/pin_plan.tsv`` holds every signal pin's layer,
centre and size as release 1.1's final DEF places them (written by
``scripts/pin_plan.py --write``, which names that DEF's SHA-256), and the
floorplan places each pin there; a port that the plan lacks, or a planned
pin that the design lacks, stops it. ``scripts/pin_plan.py --check`` holds
the floorplan (``make top-checks``) and the final DEF (``make
top-pin-check``, a step of ``make signoff``) to the plan. It failed on the
first layout (560 pins), fails on a copy of the final DEF with one pin
moved by one track (``make top-pin-check-fault``), and passes release 1.2's
DEF, 631 of 631.

4.5 Pins at release 1.1's places: the layout
--------------------------------------------

With the pins at release 1.1's places the flow ran again from the
floorplan, with both changes above. Stage by stage, on the flow's
extraction (setup at SS, hold at FF), against release 1.1's:

=====================  ================================  ================================
Stage                  Release 1.3                       Release 1.1
=====================  ================================  ================================
Placement              6,686.4 um2, 53.89%; setup -8.2   6,626.9 um2, 53.79%; setup +1.6
                       ps on estimates, hold +24.5 ps    ps, hold +30.7 ps
Clock tree             setup +30.3, hold +5.4 ps;        setup +29.8, hold +5.3 ps;
                       insertion 558.5 ps, skew 68.0 ps  insertion 566.4 ps, skew 78.2 ps
                       (flow, SS); 52,942 cells          (flow, SS); 52,252 cells
Global route           setup -53.3 ps (``scan_out[15]``  setup +19.1, hold +5.4 ps;
                       on estimates), hold +5.3 ps;      0 overflow; 52,899 cells; 486
                       0 overflow; 54,207 cells; 1,244   buffers inserted
                       buffers inserted
Detailed route         setup +4.1, hold -7.2 ps;         setup +31.8, hold -6.7 ps;
                       0 markers                         0 markers
Routed change round    setup +4.1, hold +6.4 ps;         setup +31.6, hold +7.7 ps;
                       0 markers; 54,772 cells           0 markers; 53,412 cells
Scan output sizing     ``scan_out[7]`` +5.2 to +106.2    (stage added in 1.3)
                       ps, ``scan_out[15]`` +4.1 to
                       +128.2 ps, 30 cells resized;
                       setup +23.7, hold +6.4 ps;
                       0 markers
=====================  ================================  ================================

Global placement with the planned pins drew HPWL 634,133 um (release 1.1:
636,041); repair_design inserted 9,643 buffers. The longest scan output
chain, ``scan_out[15]``, from tile 15 at the east end to the west edge,
read -53.3 ps on global-route estimates, and that stage's repair inserted
1,244 buffers (release 1.1's: 486) in chasing it and the other ends; the
routed stages then read it at +4.1 ps and the scan output stage sized it.
The placement's -8.2 ps on estimates was taken by the clock tree's repair,
as intended (+30.3 ps after the tree).

4.6 The clock of channel 12's output registers
-----------------------------------------------

That layout gave SIGNOFF PASS (run ``csu_top_signoff_24``: setup +23.7 ps
at SS, hold +6.3 ps at FF), but flat timing over both levels failed at
both corners: insertion 622.1 ps at SS (``rst_output_n[12]``, limit 595)
with 102.7 ps of skew (limit 100), and hold -10.5 ps at FF on the crossing
from ``u_tile_12/ch_data[15]`` to ``out_data[12][15]``. Sign-off times the
tile by its Liberty view, whose clock-to-output arc at FF (169.8 ps to
``ch_data[15]``) is 23.6 ps longer than the tile's own path in flat timing
(146.2 ps), so it read that crossing at +7.0 ps.

The capture register's clock came 38 ps later than in release 1.1 (418.7
against 380.6 ps at FF). The tree has the same shape in both: a tap in the
spine, a sub-tap in the output strip below tile 12, a root buffer
(``clock_free_80``) and its leaves. In release 1.3 that sub-tap stood 66 um
east of the root and drove five delay buffers beside, so its stage took
89.5 ps against 68.2 ps. The routed clock change round takes delay buffers
out ahead of late clusters and moves late roots up to their tap, but keeps
a root in an output strip on its sub-tap, since moving such a root to a
spine tap once made it 19 ps later.

The round now gives a root in an output strip that is over its bound and
more than 20 um from its sub-tap a BUFx24 sub-tap of its own beside it, on
the same tap net, placed and routed by ``follow_edits``
(``flow/csu_top/clock_eco.tcl``). Four versions were tried on the same
routed top. Each was judged by flat timing over both levels on an
extraction of its final DEF by sign-off's tool and rules (``make
flat-timing FLAT_TOP_SOURCE=extract``), since a sign-off run takes 40
minutes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Version
     - Result
   * - 1: after every other step
     - ``clock_free_80``'s cluster 616.2 to 573.3 ps (flow, SS); the new
       wire on tap 23 made ``bc_tile_x[12]``'s gate, behind a delay buffer
       on the same tap, 612.2 ps. Flat SS: insertion 612.2 ps, FAIL; flat
       FF: hold +3.6 ps, PASS
   * - 2: before the delay-buffer passes
     - No root qualified: ``clock_free_80`` reads under the bound until the
       later steps route its net again
   * - 3: last, then two more passes (commit da9b566)
     - ``clock_free_80`` 573.3 ps; pass 4 took 14 delay buffers out
       (``bc_tile_x[12]``'s gate 612.1 to about 547 ps), pass 5 two more.
       Flat SS: insertion 599.9 ps at ``u_pole_table.pole[5][0]``, skew
       80.5 ps, FAIL by 4.9 ps; flat FF: hold +6.3 ps, insertion 402.4 ps,
       PASS
   * - 4: as 3, with a third pass and a second round of moves up
     - Three more roots moved up to tap 23 (the pole table's gates among
       them). Flat SS: insertion 599.6 ps at ``out_data[12][1]``, FAIL;
       flat FF: hold -1.5 ps at the tile 12 crossing, FAIL. Not kept

Every version trades one late cluster on tap 23 for another: the tap, in
the spine above tile 12, drives the output strip's sub-tap of channel 12,
two spine sub-taps, a delay chain and a clock gate, and each load moved
onto it (a new sub-tap's 107 um wire, a root moved up) makes its other
clusters later. Version 3 is the best and stands at commit da9b566; its
flat insertion at SS misses the requirements' 595 ps by about 5 ps and is
pending (section 10). The cause looked to lie in the tree's plan, one tap
for too many loads in that part of the spine; section 4.7 found it in the
clock stage's count of delay buffers.

4.7 The clock stage's count of delay buffers
--------------------------------------------

Version 3's latest cluster, ``u_pole_table.u_gate.u_icg_part_194`` (71
registers, 599.8 ps in the flow and 599.9 ps in flat timing), hangs on a
spine sub-tap of tap 23. It read 513.6 ps in the clock stage's third
balance round, 20 ps early of the aim (533.8 ps, the tiles' registers),
and took one delay buffer, which put it at 550.6 ps, 17 ps late. The
stage counted one buffer for each 30 ps missing, rounded, and a BUFx4
ahead of a root adds 33.7 to 35.0 ps at SS on placement estimates, so a
root could land up to about 25 ps late; the rounds then only added
buffers. At the end of the stage 69 of its 391 roots stood 15 to 25 ps
after the aim. Extraction moves the tiles and clusters alike (tiles'
latest register 537.3 ps estimated, 577.2 ps extracted), so those clusters
stayed late: the routed change round took 145 delay buffers out in four
passes, each followed by a detailed route, moved two roots up and gave
one a sub-tap of its own, and each such change moved the other clusters on
the same tap, ``part_194`` among them (608.4 ps before the first pass,
which took out its one delay buffer).

The rounds now count whole buffers, as many as fit in the time a root is
early, so that no buffer pushes a root past the aim, and take out the
buffer nearest a root that the buffers made a step (15 ps) or more late
(``flow/csu_top/clock.tcl``). The insertion limit binds and the skew had
20 ps of room. A first form that rounded to the nearest count at 34.5 ps,
run once with plan 1's taps and stopped once its clock stage had ended, left
roots up to 17 ps late (``u_spine_gate.u_icg_part_56`` at 557.2 ps against
an aim of 540.4 ps), since a buffer is wider than the 30 ps window of one
step either side. The SRAMs, the earliest sinks, are treated apart. Five
plans were run from the same placement (release 1.3's ``3_place``,
unchanged), each to the final DEF, and judged by the flow's reading and
by flat timing on an extraction of the final DEF:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Plan
     - Result
   * - 1: a strip tap of its own for each output strip on the column's
       node (the next step named in section 4.6)
     - The nodes' loads went from six to ten BUFx24 inputs and the tile
       clock pins came 6.6 ps later (mean 359.2 against 352.6 ps), so the
       aim rose to 540.4 ps; the stage ended at 567.4 ps of insertion
       (version 3: 558.5) and the routed round read 608.9 ps before its
       first pass. Stopped there; not kept
   * - 2: whole buffers for every root, SRAMs too
     - Stage 543.4 ps. Routed round: one buffer out in each of two
       passes, two roots moved up, one strip root given its own sub-tap,
       five more buffers out after it. Flow 583.6 ps, setup
       +6.3 ps (SS), hold +6.5 ps (FF). Flat SS: insertion 583.6 ps,
       skew 109.0 ps FAIL, the SRAM clock pins from 474.6 ps (they aim 40
       ps ahead of source clusters that now came early); flat FF PASS.
       Not kept
   * - 3: as 2, SRAMs with the number of buffers nearest their aim
     - Routed round: one buffer out, one root moved up. Flow 582.7 ps,
       setup +2.1 ps (SS), hold +5.2 ps (FF); sign-off's
       slack and clocks checks alone passed (setup +2.9 ps, port skew of
       ``clk`` 30.4 ps of 47.05). Flat SS: insertion 582.7 ps, skew 98.7
       ps, PASS by 1.3 ps. Not kept: no room on the skew
   * - 4: as 3, an SRAM no more than 50 ps ahead of the aim (about where
       the tiles' earliest registers come, 47 ps before it)
     - Stage 543.0 ps, SRAM clock pins 4.8 to 46.4 ps ahead of their
       source registers; 707 hold buffers at the stage (plan 2: 208).
       Routed round: three buffers out, nothing else. Flow 581.9 ps,
       setup +14.7 ps (SS), hold +1.4 ps (FF), 52,983 cells, 7,969.5 um2.
       Flat SS: insertion 581.9 ps at ``out_data[2][28]``, skew 82.5 ps,
       setup +15.1 ps, PASS; flat FF: insertion 393.1 ps, skew 72.1 ps,
       hold +1.4 ps (``out_data[1][24]`` to ``out_data[1][27]``'s scan
       input), PASS
   * - 5: as 4, an SRAM loses a buffer only where that leaves it less
       than a step early (commit c5d86fd)
     - In plan 4 six SRAMs lost a buffer in the fourth round and took it
       back in the fifth. The final DEF has plan 4's cells at plan 4's
       places, with other names for the delay and hold buffers; the
       flow's figures are plan 4's. Kept

Plan 5 stands at commit c5d86fd. Against version 3 the flow's latest
register came 18.0 ps earlier (581.9 against 599.9 ps), the tiles' latest
register 8.9 ps earlier (568.3 against 577.2 ps, fewer delay buffers
loading the taps), and the routed round had three buffers to take out
instead of 148 and nothing to move. The flow counts 2,000 fewer cells
(52,983 against 54,983). Its
hold at FF is the thinnest figure, +1.4 ps on a scan shift path in the
output strip of channel 1, within the limit; flat timing reads the same.
Sections 5 to 10 give the clean rebuild of commit c5d86fd.

5. Worst paths
==============

The worst paths of sign-off run ``csu_top_signoff_26`` (the clean rebuild
of commit c5d86fd, section 10), functional mode unless named:

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Check
     - Slack
     - Path
   * - Setup, SS
     - +15.1 ps
     - ``g_lane[0].u_lane.pole_e4[15]`` to
       ``g_lane[0].u_lane.part_ii_low_e5[21]``
   * - Output setup, SS
     - +21.0 ps
     - ``u_tile_15/scan_out[1]`` to ``scan_out[15]``, a held scan output
       chain that met the 10 ps aim
   * - Hold, FF (both modes)
     - +1.4 ps
     - ``out_data[1][24]`` to ``out_data[1][27]``'s scan input, in the
       output strip of channel 1
   * - Hold, SS
     - +25.0 ps
     - ``g_lane[1].u_lane.x_e4[30]`` to ``g_lane[1].u_lane.x_e4[3]``'s
       scan input
   * - Setup, TT and FF
     - +263.5 ps, +319.0 ps
     - ``trig`` to ``trig_capture``
   * - Output hold, FF
     - +46.9 ps
     - ``out_data[5][13]`` to ``ch_data[173]``
   * - Setup, shift mode, SS
     - +4,680 ps
     - ``u_cmd_fifo.g_word[3].word_q[53]`` to ``scan_lockup_fclk_1``
   * - Clock port skew, SS (``clk``)
     - 34.1 ps
     - of 47.05 ps allowed (release 1.2: 17.7 ps)
   * - Clock slew at TT
     - 34.8 ps
     - limit 60 ps (release 1.2: 41.7 ps)

Release 1.2 read +32.0 ps of setup at SS and +7.7 ps of hold at FF; run
``csu_top_signoff_25`` (commit da9b566) +25.5 ps and +6.3 ps, with the
``clk`` port registers' skew at 19.3 ps. The top's clusters now come up to
a delay step before the aim rather than after it, so the lanes' paths into
them have less setup, and the port registers spread wider, within their
bound. The hold of +1.4 ps at FF is the thinnest figure of the release:
the routed change round's hold repair, which works on the ends that miss,
took the top's worst hold at FF from -16.6 ps to +1.4 ps and stopped on
this end; flat timing reads the same. It meets the limit and is listed as
the release's weakest margin (README, section 4).

6. Sign-off runs
================

Run ``csu_top_signoff_26`` (``make -k signoff TOP_SIGNOFF_ARGS=--record``
on a clean clone of c5d86fd, section 10): SIGNOFF PASS, 29 checks passed;
not applicable: frozen, antenna, rebuilt, faults, record. Excerpts:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   figures: synth_cells=30756 cell_area_um2=7973 wire_length_um=7.682e+05 power_mw=425.38
            setup_slack_ns=0.01508 hold_slack_ns=0.001412 timed_endpoints=56044
   SIGNOFF PASS csu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutants check caught 26 of 30 (5 proved equivalent) and 15 of 20 in
control logic (1 proved equivalent, 1 set aside); its nine survivors are
release 1.1's (4, 9, 20, 30, 95, 97, 101, 102, 107), among them 95, tile
14's ``in_valid`` dropped from ``front_enable`` (survivor 92 of the plan
review's DR-27, numbered as in an earlier draw), which needs a lone slot
that the top never issues. Coverage was 99.30% of lines and 96.72% of
branches. Static drop 1.84% (12.9 mV on VDD, at the clock trunk; VSS
1.60%). The figures stand in ``runs/signoff.csv`` under ``csu_top``,
written over those of ``csu_top_signoff_25`` (commit da9b566, section
4.6), which passed the same 29 checks with +25.5 ps of setup at SS, +6.3
ps of hold at FF, 8,164.0 um2 and 426.51 mW. The tile's run in the same
rebuild passed 28 checks with its record check, 15 of 15 figures equal to
``csu_tile_signoff_5``'s; the top's levels check read its report as PASS.

7. Checks on the final layouts
==============================

The project's checks on the final layouts and netlists of the clean
rebuild (section 10), each a step of ``make -k signoff``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Flat timing, SS
     - PASS: insertion 581.9 ps at ``out_data[2][28]`` (limit 595, 13.1
       ps to spare against the 10 ps aim), skew 82.5 ps over 34,945 sinks
       (limit 100; earliest the SRAM clock pin of
       ``g_lane[2].u_lane.g_bank[1]`` at 499.5 ps), setup +15.1 ps, hold
       +20.4 ps, tile crossings +99.9 ps setup and +113.0 ps hold; output
       registers' mean insertion 548.2 ps (528.2 to 581.9), worst output
       793.8 ps, trigger capture register 564.1 ps
   * - Flat timing, FF
     - PASS: insertion 393.1 ps (limit 595), skew 72.1 ps, setup +334.7 ps,
       hold +1.4 ps, tile crossings +472.1 ps setup and +19.4 ps hold;
       output registers' mean insertion 361.4 ps (345.0 to 393.1), worst
       output 487.8 ps, trigger capture register 372.7 ps
   * - Floorplan and scan targets (final DEF)
     - 36 of 36: chains of 2,248 to 2,249 flops (+0.0%), 10,405 scan flops
       once, 81 spare flops apart, every scan enable pin reached
   * - Floorplan check after placement
     - 53.89% of the free area (bound 54%), channels 4.104 um; every
       signal pin at its planned place
   * - Pins (final DEF)
     - 631 of 631 signal pins at their planned layer, place and size
   * - Scan flush
     - 16 of 16 chains of the top and 2 of 2 of the tile, on the final
       netlists
   * - Four-state reset
     - RESET X PASS on the RTL with the tile's netlist, on the tile's
       netlist, and on the top's final netlist with the tiles'
   * - Spares
     - Top: 81 groups, 729 cells, 86.21 um2 (1.08% of 7,973.0 um2), every
       group intact and free, 7 of 7 items; tile: 18 groups, 19.16 um2
       (0.97%), 7 of 7
   * - Slices, tile views, SLVT
     - Tile: 732 of 732 registers in their columns, views in the order of
       the corners, SLVT 13.8%; top SLVT 2.4% (1,299 of 53,104)
   * - Clock correlation
     - 83 clock nets, flow against sign-off's extraction: 0.00 ps

8. Before and after
===================

Release 1.3's figures are those of the clean rebuild of c5d86fd (sign-off
run ``csu_top_signoff_26`` and the flat timing on its parasitics); the
rebuild of da9b566 (run ``csu_top_signoff_25``) stands beside them.

==================================  ====================  ====================  ====================  ====================
Figure                              Release 1.3           da9b566 (not kept)    Release 1.2           Release 1.1
==================================  ====================  ====================  ====================  ====================
Synthesized cells (sign-off)        30,756                30,756                30,756                30,723
Routed cells of the top             53,064                55,064                53,493                53,493
Cell area of the top (sign-off)     7,973.0 um2           8,164.0 um2           8,084.0 um2           8,084.0 um2
Placed utilisation                  53.89%                53.89%                53.79% (1.1's)        53.79%
Setup at SS (func; shift)           +15.1 ps; +4,680 ps   +25.5 ps; +4,678 ps   +32.0 ps              +32.0 ps
Hold at FF (both modes)             +1.4 ps               +6.3 ps               +7.7 ps               +7.7 ps
Flat insertion, skew at SS          581.9, 82.5 ps        599.9, 80.5 ps        577.6, 67.2 ps        577.6, 67.2 ps
Flat insertion, skew at FF          393.1, 72.1 ps        402.4, 72.4 ps        381.3, 58.2 ps        381.3, 58.2 ps
Clock margin to 595 ps at SS        13.1 ps               -4.9 ps (missed)      17.4 ps               17.4 ps
Static IR drop                      1.84%                 1.88%                 1.66%                 1.66%
Power (workload), own cells         425.382, 42.334 mW    426.513, 43.475 mW    425.764, 42.790 mW    425.761, 42.790 mW
Spare cells of the top              729 free              729 free              726 free, 3 used      729 free
Scan chains                         2,248 to 2,249        2,248 to 2,249        2,248 to 2,250        2,248 to 2,249
SLVT share of the top               2.4% (1,299)          2.3% (1,244)          4.2% (2,227)          4.2% (2,227)
Timed endpoints                     56,044                56,044                56,022                56,018
Wire length (sign-off)              768,197 um            801,728 um            771,621 um            771,473 um
==================================  ====================  ====================  ====================  ====================

Power is sign-off's at TT on the workload run; own cells by
``scripts/power_classes.py --own``, whose sums agree with sign-off's four
power figures to 0.0000%. Against release 1.2 the top has 429 fewer cells
(-0.8%), 111.0 um2 less cell area (-1.4%) and draws 0.456 mW less in its
own cells (-1.1%); by class from the same script (release 1.3 against
release 1.2's run ``csu_top_trigger_edge_1``):

==========================================  =========  ===========  ===========================
Class                                       Cells      Power (mW)   Reading
==========================================  =========  ===========  ===========================
Slew and capacitance repair (load_slew)     -350       -0.309       new placement's long nets
Setup repair buffers (rebuffer, split)      +37        -0.222       smaller buffers
Setup repair, rebuilt logic (remap)         +545       +0.154
Registers and latches                       0          +0.080       switching of their nets
Logic and inverters                         -4         -0.078
Wire-length repair (max_length)             -31        -0.038
Clock network                               -177       -0.033       fewer delay buffers
Hold buffers                                -465       -0.027
Clock gates                                 +11        +0.017       gate copies by cluster
Other classes                               +5         +0.001
All own cells                               -429       -0.456
==========================================  =========  ===========  ===========================

Switching rose by 0.047 mW (18.149 against 18.102 mW), internal power fell
by 0.494 mW (24.143 against 24.637) and leakage by 0.010 mW. The new
layout's placement, tree and repairs, not the trigger logic (one flop, two
gates), move these figures. Against the rebuild of da9b566 the top has
2,000 fewer cells and 191.0 um2 less cell area, and draws 1.141 mW less:
the clock stage put 291 delay buffers in place of 567, the routed
round took out 3 instead of 148, and fewer reroutes left less repair
(sign-off's wire length 4.2% shorter).

9. Hand-off and integration
===========================

``make handoff`` on the clean clone of c5d86fd, after its ``make -k
signoff``, ran in 27.5 minutes (14:00 to 14:28) and rebuilt no layout stage. It
wrote the top's GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, the
standalone SDC of each mode and corner, the timing reports, the spare
table, ``port_clock_change.csv`` and ``SIGNOFF.txt``, the tile of release
1.1 with its views, slice plan and spare table, and a manifest of 54
files. The timing session given only the hand-off folder agreed with the
final layout in each mode and corner (``HANDOFF csu_top func SS PASS:
1306 figures of 647 items agree within 1.0 ps``, and the same for the other
five and for the tile's six). The port clock step read the flat timing of
both corners, both ended in PASS on sign-off's parasitics, and wrote the
change against release 1.2 (integration notes, section 2.1):

================================================  ======  ======  ======  ======
Figure, from the ``clk`` pin                      SS 1.2  SS 1.3  FF 1.2  FF 1.3
================================================  ======  ======  ======  ======
Block output registers, mean insertion (ps)       561.0   548.2   368.1   361.4
Trigger capture register, insertion (ps)          554.1   564.1   367.0   372.7
Worst output time (ps)                            786.0   793.8   466.4   487.8
================================================  ======  ======  ======  ======

Pin places, layers and function are those of release 1.2; every mask of
the top is new. On the layout of da9b566 the same step refused to write
the table, since its flat timing at SS had failed; a ``make handoff``
started on that clone was stopped when a second make run in the same
build folder rewrote a source stamp, and nothing of it is recorded.

10. Clean rebuilds and release
==============================

``make -k signoff TOP_SIGNOFF_ARGS=--record`` on a clean clone of commit
c5d86fd, beside the specification's lock, ran in 70.4 minutes (12:49 to
14:00). Every step ran and passed:

.. code-block:: text

   SIGNOFF PASS csu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS csu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT SS PASS
   FLAT FF PASS
   SCAN FLUSH PASS: 16 of 16 chains
   RESET X PASS
   target check: 36 checks, 0 failed
   PASS pin plan: 631 of 631 signal pins at their planned layer, place and size
   FIGURE correlation nets 83 worst_arrival_difference_ps 0.00 bound_ps 3.0

The tile's run checked its record, 15 of 15 figures equal to
``csu_tile_signoff_5``'s; the top's run recorded its figures as
``csu_top_signoff_26``. The top's final DEF of the rebuild equals, byte
for byte, that of plan 5 (section 4.7), built from the same sources in
another folder, and the flat timing on the sign-off parasitics read the
figures of the check on an extraction of plan 4. Release 1.3 is declared
on commit c5d86fd.

The earlier clean rebuild, of commit da9b566, ran in 84.7 minutes (09:50
to 11:15); every step passed but flat timing at SS (``FLAT SS FAIL:
insertion_max_ps``, 599.9 ps), and release 1.3 was not declared on it.

The lock holds only the two limits files: ``signoff run
signoff/csu_top.toml --only lock`` passed, 2 of 2, on the trees of
0ccdf23, d630d73 and 3b91919 (plan review, DR-28). CI (``.ci/run``) passed
on clean clones of da9b566 (11.9 minutes) and c5d86fd (11.4 minutes).
