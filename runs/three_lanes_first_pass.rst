===========================
Three lanes: first pass
===========================

The block was taken from two lanes to three (``LANES`` = 3, 11 slots a bin,
24 SRAMs) and through both levels' flows to GDS, views and sign-off. The RTL
is that of commit ``13b8ea2``, the outline that of the trunk trial (run
record "Top level: trunk trial of three outlines"). This record gives the
cell counts, the layouts' figures, the one change that the first pass
needed (a clock ECO step), and what sign-off and flat timing read.

1. Cell counts
==============

The counts at the first synthesis and after routing are listed below,
against the plan's corrected sizes and the requirements' estimates. Sign-off
counts the synthesized netlist (``synth_cells``) and the routed layout
(``placed_cells``), tap and fill cells left out.

==========  =========  =======  =============  =============  =======
Level       Synthesis  Routed   Plan           Requirements   Ceiling
==========  =========  =======  =============  =============  =======
Tile        12,133     13,250   about 12,000   about 24,000   24,000
Top, own    30,723     50,132   about 28,000   about 18,000   56,000
Block       224,851    262,132  about 220,000  about 402,000  none
==========  =========  =======  =============  =============  =======

The block's figures are 16 tiles and the top. The first synthesis of the
top, before the constraints bounded ``rst_n`` to ``cmd_ready`` at one fabric
period, gave 31,177 cells; the path's repair at 941 ps accounted for the
difference.

The block is about 262,000 cells against the requirements' 402,000, with
``LANES`` at 3, the top of its accepted range. The tile's function (three
exact complex 16x16 multipliers, the lane sum, a 40-bit accumulator and the
shared gain multiplier) maps to about 12,000 ASAP7 cells, half of the
estimate, and the tile is 16 of the block's 17 parts. Nothing was padded or
cut. The top grows most in layout: of its 50,132 routed cells, about 15,400
are repair buffers on the spine's long wires (the 96-bit broadcast to sixteen
tiles and the 128-bit steering words to four tiles each), 2,740 hold buffers
and 1,947 clock cells, counted by name on the final DEF.

2. Channel tile
===============

The tile keeps the two-lane width, 40 bit-slice columns of 27 sites, and
its height follows from the cell area at 58%.

===============================  =============================================
Item                             Figure
===============================  =============================================
Outline                          60.696 x 56.430 um, core 58.536 x 54.270 um
                                 (201 rows), 57.9% at the floorplan
Bit-slice registers fixed        732 (two lanes: 536)
Cells placed, after routing      12,852, 13,250
Flow slack after routing         setup +32.6 ps (SS), hold +7.4 ps (FF)
Own clock tree, SS               181.2 ps mean (two lanes: 174.9), 5.7 ps skew
SLVT share, final layout         18.6% (2,467 of 13,250)
===============================  =============================================

3. Top
======

3.1 Floorplan and placement
---------------------------

The band holds 18 SRAM columns in nine pairs, 466.56 um from x = 29.376 um,
centred on the core: west, the steering banks 0 and 2 of each lane; centre,
each lane's four state banks stacked two to a column around one logic
column; east, the steering banks 1 and 3. The floorplan check reads 50.7% of
the top's core outside the tiles, and every floorplan and scan target
passes (34 checks, ``make top-targets`` on the final DEF).

Placement gave 44,905 cells and -3.2 ps at SS with the scan enable free (one
path, ``scan_in[15]`` to the first flop of its chain beside tile 15, 500 um
east of the pin). Repair at global route and after routing took it to
+5.5 ps. Global routing ended with no overflow (the last report reads 0 on
every layer), and detailed routing with no marker.

3.2 Clock
---------

The clock stage read, on placement estimates at SS, the tile pins at 303.4
to 352.2 ps and the latest register at 556.0 ps, a top register. After
routing, the clock ECO took 175 delay buffers out in three passes; its bound
was the tiles' latest register plus one step, 549.6 + 15 = 564.6 ps on the
flow's extraction.

Flat timing on sign-off's parasitics then read 604.3 ps at SS, over the
595 ps limit. The latest sinks were top clusters with no delay buffer
ahead of them, which the ECO could not touch:

==============================================  ============  ===========
Sink (clock path)                               Flow's        Sign-off's
                                                extraction    extraction
==============================================  ============  ===========
``g_steer_group[0].group_data[105]`` (sub-tap,   587.0 ps      604.3 ps
gate copy, two buffer levels)
``bc_quarter_x[2][21]`` (sub-tap, gate copy,     576.8 ps      594.4 ps
two buffer levels)
Tiles' latest register                          549.6 ps      546.0 ps
==============================================  ============  ===========

Sign-off's extraction reads these top clusters about 17 ps later than the
flow's, and the tiles' registers no later. The clock ECO gained a second
step: a root that is still over the bound with no delay buffer ahead of it
moves up from its sub-tap to the tap, one BUFx24 stage earlier, at most
twelve pins a tap, latest first. Six roots moved (the west steering write
stage, three copies of the spine's gate, the steering centre gate and a gain
gate), and the latest of them came to 539.4 ps on the flow's extraction.
Flat timing then read 594.5 ps at SS.

A wider move was tried and not kept: with the bound at the tiles' latest
register, without the step, 31 roots were over it and 15 moved before four
taps were full. The loads slowed every sub-tap behind those taps, and the
latest of the moved clusters came to 584.3 ps instead of 539.4 ps.

===========================================  ==============  ==============
Figure (flat, sign-off's parasitics)         First pass      With the step
===========================================  ==============  ==============
Insertion, SS                                604.3 ps        594.5 ps
Skew, SS                                     89.2 ps         79.3 ps
Insertion, FF                                406.8 ps        398.2 ps
Skew, FF                                     75.7 ps         67.1 ps
Top cells after routing                      49,959          50,132
===========================================  ==============  ==============

The margin at SS is 0.5 ps. It is a pass, not a comfortable one: the latest
sink (``g_steer_group[1].group_data[51]``, the east steering write stage)
was under the bound on the flow's extraction when the roots moved, and
came 14 ps over it afterwards, with a delay buffer still ahead of it, once
two more roots loaded its tap.

A second round of the ECO was tried on a copy and not kept: after the
moves it took delay buffers out again (27 more), which brought the east
steering write stage under the bound, but the gain pipeline's cluster on the
same sub-tap came later as the sub-tap's net was routed again, from 576.9
to 583.3 ps on the flow's extraction and to 597.6 ps in flat timing at SS.
Moving six more roots in that round made it worse (the latest of them came
from 583.5 to 595.6 ps on the flow's extraction). The kept layout is the
one of the single round.

4. Sign-off and project checks
==============================

Both levels' whole sign-off runs pass, in both modes at SS, TT and FF, and
were recorded (``runs/signoff.csv``). Their verdict lines read:

.. code-block:: text

   SIGNOFF PASS csu_tile: 26 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, goals, faults, record
   SIGNOFF PASS csu_top: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record

The main figures are listed below.

===============================  ======================  ======================
Figure                           ``csu_tile_signoff_3``  ``csu_top_signoff_17``
===============================  ======================  ======================
Setup slack, SS                  +38.3 ps                +23.6 ps
Hold slack, FF                   +7.3 ps                 +6.2 ps
Setup slack, shift mode, SS      +7,366 ps               +4,827 ps
Clock slew                       27.1 ps                 31.2 ps
Port skew                        3.0 ps                  29.4 ps
IR drop                          0.35%                   1.68%
Power, workload                  8.43 mW                 419.7 mW
Lines, branches covered          100%, 100%              99.3%, 96.7%
Mutants killed, control logic    30 of 30, 16 of 20      26 of 30, 15 of 20
===============================  ======================  ======================

``rst_n`` to ``cmd_ready`` meets its bound of one fabric period, so the
pending row of the two-lane design (plan review P-2) went, as did the rows
for ``LANES``, the output reference (R-3), the top's cells and its
utilisation.

The top's mutant survivors were each traced against the ports, as at two
lanes (run record "Function checks: mutant survivors"):

=========  ===========================================  ===========================================
Survivor   Change                                       Why no port shows it
=========  ===========================================  ===========================================
4          ``overflow_from[2]`` at 0 in the gain        No value of ``overflow_from`` changes that
           stage's mask compare                         mask bit: equivalent
9          A lane bank gate's clock inverted at a       Timing only, which a zero-delay simulation
           tile's gain gate                             cannot show
20         ``|gain_tile_we`` out of the gain gate's     The gate is already open for the spine
           enable                                       stage's write, and the word is reloaded
30, 107    A lane's valid bit held at 1                 Between windows the lane's slot is 0,
                                                        which closes no state word, so no
                                                        write-back follows; the ``stream`` run
                                                        still passes with each
95, 97,    The tile's front gate enable and input       Power only, or a lone slot after a gap,
101, 102   valid                                        which the top never issues; the tile's
                                                        own bench runs that case
=========  ===========================================  ===========================================

The tile's survivors (97, 98, 104, 110) are clock-gate enables held at 1
and one valid bit's reset, which the required first slot of each bin hides.

Flat timing over both routed levels, on those runs' parasitics, passes at
both corners:

.. code-block:: text

   FLAT SS  insertion_max_ps   594.5  limit <= 595  PASS  g_steer_group[1].group_data[51]$_DFF_P_/CLK
   FLAT SS  skew_ps             79.3  limit <= 100  PASS  over 34944 sinks
   FLAT SS  setup_slack_ps      23.6  limit >= 0    PASS
   FLAT FF  insertion_max_ps   398.2  limit <= 595  PASS  g_lane[1].u_lane.g_bank[2].u_sram.u_ram/clk
   FLAT FF  skew_ps             67.1  limit <= 100  PASS  over 34944 sinks
   FLAT FF  hold_slack_ps        6.2  limit >= 0    PASS
   FLAT SS  output_registers_mean_ps  566.7  stated  528 port paths, 544.0 to 591.2 ps
   FLAT SS  trigger_register_ps       561.0  stated

The port registers' latencies are stated in the integration notes, section 2,
for the neighbours' clocks. The project's other checks on the final layouts
pass: scan flush of both tile chains (799 flops each) and all 16 top chains,
the four-state reset check on the RTL and both netlists, the 34 floorplan
and scan targets, and the slice check after placement and routing (732 of
732 registers in their columns).

What was not run: the trunk trial's wider tiles were taken only to their
views and the top's floorplan, not through placement.

5. Outline for the die-area goal
================================

The frozen RTL's figures at the floorplans give the outline that the
starting utilisations ask for. The tile's cell area, each flop at its scan
twin, is 1,839.0 um2; at 58% that is a core of 3,170.7 um2, which the forty
slice columns (58.536 um) make 201 rows high, so the tile die is 60.696 x
56.430 um (3,425.1 um2), as laid out. The top's own cells are 5,651.8 um2
and its SRAMs 25,280.6 um2; at 52% they need 59,485.4 um2 of core outside
the tiles, whose footprints take 54,801.2 um2, so the core is 114,286.6 um2.
At the kept core height of 221.4 um (set by the tile rows, strips and the
84 um SRAM band) that is a core 516.2 um wide and a die of about 518.4 x
223.6 um, 115,884 um2. The laid-out die is 525.312 x 223.560 um, 117,439 um2
(50.7%): its width is eight tile pitches with the west keep-out and the
trunk's column at the east end, 1.3% more than the goal.
