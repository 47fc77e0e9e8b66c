=========================================
Closure on the frozen RTL
=========================================

The RTL stays at the freeze (commit 13b8ea2). This record covers the
correlation of the flow's clock figures with sign-off's, the top's outline
under the die-area goal, the clock margin, the scan chains and the sign-off
runs on the new layouts. Times are at SS, late edge, unless a corner is
named.

1. Clock figures of the flow against sign-off
=============================================

The flow had balanced the top's clock on its own extraction, which sign-off
does not read. ``make top-clock-correlation`` takes 72 nets of the routed
top of run csu_top_signoff_17 (the trunk, the tile taps, the logic taps, the
sub-taps, and the roots and leaf nets behind the five latest and the five
earliest registers), times them once on the flow's extraction and once on
sign-off's SPEF in the same session setup, and compares the net's
capacitance, the wire delay and slew to its latest load and the late arrival
there.

The capacitances agree within a few percent, but the long nets' wire delay
does not. The trunk's second net, a 137 um run on M6, reads 17.2 ps of wire
delay on the flow's extraction and 22.1 ps on sign-off's, with 56.0 and
69.8 ps of slew at its load. The difference adds up stage by stage along
the trunk. The SPEF files show the cause. The flow's extraction splits the
run into 36 pieces and spreads its coupling capacitance along them, while
sign-off's keeps one resistor for the straight segment (1,629 ohm) with its
ground capacitance at both ends and all of its coupling (9.5 fF of 17.4 fF)
at the far end. The same total resistance and capacitance then give a later
arrival. The cut resistances, which the platform's settings give the
database, were already the same in both. A larger resistor limit in the
flow's extraction left 17.3 ps.

The flow now writes a routed stage as DEF and extracts it as sign-off does,
with the same rules and cut resistances, and times that. It adds about 35 s
a top stage. The table below gives some of the 72 nets before and after
(the full tables are written by the target).

=====================================  ===========  =========  ===========  =========  =====
Net                                    Flow before  Sign-off   Difference   Flow now   Diff.
                                       (ps)         (ps)       before (ps)  (ps)       now
=====================================  ===========  =========  ===========  =========  =====
``clock_trunk_net_1``                  60.60        61.77      1.17         61.77      0.00
``clock_trunk_net_2``                  114.08       120.11     6.03         120.11     0.00
``clock_trunk_net_4``                  229.26       243.02     13.76        243.02     0.00
``clock_trunk_net_11``                 327.74       344.18     16.44        344.18     0.00
``clock_tile_tap_net_20``              353.85       370.60     16.75        370.60     0.00
``clock_tap_net_15``                   391.51       407.64     16.13        407.64     0.00
``clock_sub_tap_net_140``              451.51       468.13     16.62        468.13     0.00
``clock_sub_tap_net_118``              461.83       478.66     16.83        478.66     0.00
``clknet_0__13257__part_215``          578.58       594.40     15.82        594.40     0.00
All 72 nets, largest difference        .            .          19.83        .          0.00
=====================================  ===========  =========  ===========  =========  =====

The figure is the late arrival at the net's latest load. The comparison
fails above 3 ps, as it did on the flow's own extraction. The routed repair
rounds still judge their own changes on the layout tool's extraction inside
each round; every report after them reads the new one.

2. Outline
==========

The die-area goal of the RTL freeze is at most 115,900 um2. The outline of
run csu_top_signoff_17, 525.312 x 223.560 um, is 117,439 um2. The width is
eight tiles and seven channels. The channels already stand at 4.104 um,
the least on the 0.432 um grid that keeps the plan's 4 um, and the ends
beside them take 2.376 um (west) and 6.480 um (east, the trunk's column)
together, so the width could give at most about 7 um, and only by giving up
the trunk's column. The height is two tiles, the SRAM band and four strips.
The cells of the routed top, by region, are listed below.

========================  ==========  ============  ========================
Region                    Cells       Cell area     Rows free of keep-outs
                                      (um2)         (old)
========================  ==========  ============  ========================
Output strip, north       1,551       224.6         4 of 12
Output strip, south       1,369       200.1         4 of 12
Spine strip, north        10,273      1,700.5       17 of 32
Spine strip, south        9,131       1,446.7       17 of 32
Logic columns of the      27,583      4,409.0       .
band
Band ends (west, east)    129, 55     13.2, 12.7    .
Beside the tiles (east)   41          7.4           .
========================  ==========  ============  ========================

Global routing of that layout put its tightest area in the north spine
strip (118% of what detailed routing can fill, 2.5% of the die above
100%), so the spine strips could not give height. The output strips could,
but a keep-out of 2 um above and below every macro left only four of their
twelve rows. Above and below, a tile has only M5 pins, which the rows'
cells leave free, and needs no room for buffers there. The keep-out above
and below a tile is therefore four rows (1.08 um), beside it 2 um as
before. The output strips go to eight rows and keep their four free rows.

The first two layouts took the same four rows above and below the SRAMs
too. The sign-off of the second (run csu_top_signoff_18) failed the top's IR
limit: 3.32% (23.3 mV) on VDD against 2.5%, at ``clock_sub_tap_138``. All 104 nodes over 2.5% lay on the one row
just below the centre SRAMs (y 66.69 um, x 270 to 300 um). The die grid's
M5 straps stop at the SRAMs' own grid, whose keep-out reaches that row, so
its rails were fed only from the side. The keep-out above and below an
SRAM is therefore 2 um again, and the spine strips, 30 rows, have 18 free
instead of 17.

=====================  ===================  ===================
Size                   Before               After
=====================  ===================  ===================
Output strip           3.240 um (12 rows)   2.160 um (8 rows)
Spine strip            8.640 um (32 rows)   8.100 um (30 rows)
Keep-out above and     2.000 um             1.080 um
below a tile
Keep-out around an     2.000 um             2.000 um
SRAM
Core height            221.400 um           218.160 um
Die                    525.312 x 223.560    525.312 x 220.320
Die area               117,439 um2          115,737 um2
Aspect                 2.35                 2.38
Utilisation at the     50.7%                52.1%
floorplan
=====================  ===================  ===================

The target check holds the new keep-outs, and fails on the kept layout when
held to 2 um above and below the tiles as well.

3. Trunk trial on the new outline
=================================

The trunk trial on the new floorplan, with the tile's own insertion of
181.2 ps from run csu_tile_signoff_4, put the latest tile register at
530.0 ps on placement estimates (530.8 ps on the old outline). With the
logic taps split (section 4) the eighth nodes carry two more inputs, and
the trial reads 533.4 ps with the tile pins 3.1 ps apart.

4. Clock margin
===============

On sign-off's parasitics the layout of csu_top_signoff_17 reached 594.5 ps
of flat insertion against the 595 ps limit. Its latest registers hung on
the sub-taps behind four logic taps of the centre columns
(``clock_tap_net_13``, ``15``, ``19`` and ``21``), each driving both halves
of its column: 50 to 60 fF at 93 to 112 ps of slew, where the outer
columns' taps carried 21 to 36 fF. Their sub-taps' loads came 20 to 60 ps
after the outer columns' (418 to 479 ps), and the clock change round can
only take delay buffers out ahead of a late cluster, so the latest clusters
stayed late.

The changes weighed are listed below.

- The trunk's double-width rule. The router writes every wire of that rule
  as taper, at least width, on ASAP7 (its width table has no double width),
  so the trunk was at the least width all along. A rule of double spacing
  alone was tried on the routed top of run csu_top_signoff_17: the trunk
  and taps came 1 to 3 ps earlier, and the latest register 8 ps later
  (602.6 ps), since rerouting the sub-taps moved their clusters. Not kept.
- Two logic taps for each column, one for each half, on the same trunk node
  as the tile tap. Each then carries half the sub-taps and half the vertical
  wire; the trunk's leaf nodes carry two more inputs, which the trunk trial
  reads as 3.3 ps on the tile pins. Kept.
- The clock change round on correlated figures (section 1): it now takes out
  delay buffers and moves roots up by the extraction that sign-off reads.

A fourth cause came up on the third layout, whose only change was the
SRAMs' keep-out (section 2). Its flat skew at SS was 123.7 ps, over the
100 ps limit. One sub-tap of the north half of a centre column
(``clock_sub_tap_122``) took roots both in the spine (y about 158 um) and in
the north output strip (y about 218 um). Placed at their centre, it fell on
the north tile and was legalised into the output strip, and from there it
drove ten roots in the spine across the tile, 34 fF of wire. Those clusters
came 50 ps after the others (613 ps on the flow's figures), the clock change
round moved two of them up to their tap, and they then came more than
100 ps early. The clock stage now groups the sinks by region as well, the
spine between the two rows of tile clock pins and the output strips beyond
them, so that no cluster and no sub-tap spans a tile row.

The flat insertion on each layout is listed below, at SS, from flat timing
over both levels routed. Until commit c05eb16 the flat script's own
extraction of the top, used here before sign-off had run on a layout, left
the cut resistances at the LEF's zero. On the fourth layout it read 566.3 ps
and 85.0 ps where sign-off's parasitics read 598.7 ps and 98.2 ps, so the
figures of the first three layouts below, read that way, are early by about
that much and are given only to show the trend. Sign-off's parasitics of
the fourth layout also showed the next cause: a root of the output strip
(``clock_free_109``, the output registers of tile 4) that the clock change
round had moved up to its tap came 19 ps later than before the move. Its
sub-tap stands beside it in the strip; the tap drives it over the whole way
from the spine. Roots in the output strips are therefore never moved up.

===============================  ===========  ==========  ==========  =========
Layout                           Parasitics   Latest      Skew (ps)   Margin to
                                              sink (ps)               595 ps
===============================  ===========  ==========  ==========  =========
csu_top_signoff_17 (before)      sign-off     594.5       79.3        0.5
1: new outline and chains,       flat, no     577.1       78.6        .
taps split                       cut R
2: flow constraints as           flat, no     567.4       68.0        .
sign-off reads them              cut R
3: SRAM keep-out of 2 um         flat, no     579.0       123.7       .
                                 cut R
4: sinks grouped by region       flat, no     566.3       85.0        .
                                 cut R
4 (csu_top_signoff_20)           sign-off     598.7       98.2        -3.7
5: strip roots stay (kept,       sign-off     588.5       88.0        6.5
csu_top_signoff_21)
===============================  ===========  ==========  ==========  =========

In the kept layout the clock change round took 104 delay buffers out in two
passes and moved two late roots of the spine up to their taps. At FF it
reads 390.6 ps and 70.0 ps.

The limits of 595 ps and 100 ps are met; the aim of 10 ps of margin is not,
after three changes (the split taps, the sinks grouped by region, the strip
roots kept on their sub-taps), and stands in the pending list with 6.5 ps.
Two groups of sinks limit it. The SRAM clock pins span 500.5 to 588.5 ps:
each has its own buffer with delay buffers ahead of it, set by the clock
stage on placement estimates to come about 40 ps ahead of its source
registers, and the clock change round does not take those out; the latest
sink is such a pin (``g_lane[1].u_lane.g_bank[0]``). The output registers
reach 584.0 ps, since their clock comes from the spine across the tile
rows. Taking delay buffers out ahead of late SRAM clock pins in the clock
change round, within their hold margin, is the next change to try.

5. Scan chains
==============

Each chain of csu_top_signoff_17 took the flops of one eighth of the core's
width and one half of its height, 191 to 1,236 of the top's own flops, and
chain 0 also the 1,052 ``fclk`` flops, so that the chains held 1,789 to
2,926 flops with their tiles' 1,598. Each chain now takes an equal share of
the top's 10,404 flops. The ``fclk`` flops need two shares, so they make two
lead segments, split north and south, on the two chains of the column that
holds their centre (column 1), each ending in its own lockup latch
(``scan_lockup_fclk_1``, ``scan_lockup_fclk_9``). The clk flops are then cut
by x into eight columns of as many flops as their two chains still take, and
each column by y. The chains of the final top are listed below.

=====  =========  ==========  ======  =============
Chain  Top, clk   Top, fclk   Total   Polarity
=====  =========  ==========  ======  =============
0      651        0           2,249   inverting
1      125        526         2,249   inverting
2, 3   651        0           2,249   inverting
4-8    650        0           2,248   true
9      124        526         2,248   true
10-15  650        0           2,248   true
=====  =========  ==========  ======  =============

The target check now holds the longest chain to 5% of the mean; the final
top reads 2,248 to 2,249 flops, +0.0%, and the layout of
csu_top_signoff_17 fails it at +30.1%. The scan flush simulation shifted all
16 chains of the final netlists with these lengths and polarities (2,504
bits a chain, no mismatch), so a full load now takes 2,249 shift cycles
against 2,926.

6. Flow constraints and reports
===============================

Two flow-only artefacts moved once the flow read sign-off's extraction.

- In the layout flow's branch of the functional SDC, which leaves
  ``scan_en`` free so that the shift paths get hold repair, the scan inputs
  had a one-period bound counted from the mean register arrival. That left
  the paths from the west edge to the east columns 326 ps, and the first
  layout read them 87 ps short, a miss that sign-off, which counts the
  bound from the pin's edge, does not see. They now keep a period from
  their referenced delay, as a register would.
- The port budgets count from the register nearest the mean clock arrival,
  which the SDC picks when it is read. The final stage read it before
  extraction and reported an output hold miss of 14.2 ps at FF that reads
  +6.7 ps on the extracted wires. The SDC is now read again after the final
  extraction and after the clock change round.

7. Sign-off and the project's checks
====================================

The tile's layout did not change (its GDS is byte for byte that of run
csu_tile_signoff_3); its timing views changed with the flow's extraction.
Its whole sign-off, run csu_tile_signoff_4, gives:

.. code-block:: text

   SIGNOFF PASS csu_tile: 28 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, faults

The top's first sign-off on the new outline, run csu_top_signoff_18, failed
on IR drop (section 2) and on the pending row of the die-area goal, which
the outline then met:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 870 s
           fail drop/VDD: 3.3237 % (at most 2.5), 23.3 mV at clock_sub_tap_138 (286.362, 66.69)
   FAIL  goals        3 of 4 items passed, 0 s
           fail pending/die_area_um2: nothing fails under the pending row csu_top:goals:die_area_um2: remove the row

Run csu_top_signoff_19, on the third layout, was stopped once its IR check
had passed (1.52%), since that layout's skew was over its limit
(section 4). Run csu_top_signoff_20, on the fourth layout, passed all 29
checks, but flat timing on its parasitics read 598.7 ps, over the 595 ps
limit (section 4). The whole sign-off of the kept fifth layout, run
csu_top_signoff_21, with ``--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 399 s
   PASS  clocks       16 of 16 items passed, 575 s
   PASS  ir           2 of 2 items passed, 793 s
   PASS  drc          3 of 3 items passed, 1764 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS csu_top: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record

Its worst setup path at SS is +8.4 ps and its worst hold at FF
+6.8 ps. The project's own checks on the final layouts and netlists
pass: the scan flush of every chain of both levels, the four-state reset
check, the top's 35 floorplan and scan targets, the slice check, and flat
timing at SS and FF. The top's floorplan check after placement fails on
utilisation (section 9). The flat figures on sign-off's parasitics are listed
below.

.. code-block:: text

   FLAT SS  setup_slack_ps          8.4  PASS  u_reset_sync_clk.rst_sync_n -> u_gain_gate.u_icg_part_168/ENA
   FLAT SS  hold_slack_ps          22.5  PASS  u_tile_1/x_in[53] -> u_tile_1/a_cross[53]/SI
   FLAT SS  insertion_min_ps      500.5  PASS  g_lane[1].u_lane.g_bank[3].u_sram.u_ram/clk
   FLAT SS  insertion_max_ps      588.5  PASS  g_lane[1].u_lane.g_bank[0].u_sram.u_ram/clk
   FLAT SS  skew_ps                88.0  PASS  over 34944 sinks
   FLAT SS  output_registers_mean_ps  557.8  stated  535.4 to 584.0 ps
   FLAT SS  trigger_register_ps   570.2  stated
   FLAT FF  hold_slack_ps           6.8  PASS  u_pole_table.pole[20][8] -> u_seq.bin[5]/SI
   FLAT FF  insertion_max_ps      390.6  PASS  out_data[3][19]/CLK
   FLAT FF  skew_ps                70.0  PASS  over 34944 sinks
   FLAT FF  output_registers_mean_ps  365.6  stated  351.5 to 390.6 ps
   FLAT FF  trigger_register_ps   368.1  stated

8. Figures before and after
===========================

The top's figures that moved are listed below, before (run
csu_top_signoff_17) and after (run csu_top_signoff_21 and the flat timing
on its parasitics).

=================================  ===================  ===================
Figure                             Before               After
=================================  ===================  ===================
Die                                525.312 x 223.560    525.312 x 220.320
Die area (goal at most 115,900)    117,439 um2          115,737 um2
Utilisation at the floorplan       50.7%                52.1%
Cells after routing                50,132               52,150
Cell area                          8,014.2 um2          8,260.5 um2
SLVT share                         2.7%                 4.0%
Setup slack, SS                    +23.6 ps             +8.4 ps
Hold slack, FF                     +6.2 ps              +6.8 ps
Flat insertion, SS                 594.5 ps             588.5 ps
Flat skew, SS                      79.3 ps              88.0 ps
Flat insertion and skew, FF        398.2 ps, 67.1 ps    390.6 ps, 70.0 ps
Output registers' mean, SS / FF    566.7 / 375.5 ps     557.8 / 365.6 ps
Trigger register, SS / FF          561.0 / 371.1 ps     570.2 / 368.1 ps
``fclk`` mean arrival, SS / FF     215.7 / 113.8 ps     185.7 / 97.7 ps
Clock slew, TT                     31.2 ps              37.3 ps
IR drop, top                       1.68%                1.53%
Power, workload                    419.7 mW             421.3 mW
Scan chains                        1,789 to 2,926       2,248 to 2,249
Flow against sign-off, clock       up to 19.8 ps        0.00 ps
=================================  ===================  ===================

9. Not run, and weaknesses
==========================

- The project's floorplan check (``make top-checks``) fails on the top
  after placement: 55.1% of utilisation against its 52% +- 2%. At the
  floorplan it reads 52.1%, the requirements' starting figure; the
  placement's repair cells add 1,731 um2 on the smaller core. It was first
  seen on the clean rebuild, since the layout runs of this record ran the
  target check (``make top-targets``), which holds the floorplan figure, and
  not this one. It stands in the pending list.

- The routed repair rounds still judge their changes on the layout tool's
  own extraction inside each round (tool notes, section 7).
- The flow's own constraint branch, with ``scan_en`` free, reads the
  ``scan_en`` paths into the command FIFO's flops 7.2 ps short at SS; sign-off
  holds ``scan_en`` constant in both modes and does not time them.
- Flat timing gives a net that crosses a tile boundary the parasitics of its
  driver's side only.
