========================================
Top level: first floorplan and placement
========================================

The top was synthesized with the tile as a black box (21,773 cells, 7,513
registers, 16 tiles and 16 SRAMs among them), floorplanned with the upright
SRAM band that the orientation trial chose, and placed globally with the
tiles and SRAMs fixed. Runs 1 to 6 took the tile from an outline LEF written
from its floorplan and a slow-corner view written from its placed database
(``build/csu_top/tile_outline``, ``build/csu_top/tile_view``); run 7 took the
tile's own abstract and slow view, as the make fragment does whenever they
exist. All times are at the slow corner with ideal clocks and
placement wire estimates. Rows of ``runs.csv`` give WNS, TNS and hold in ps
and the standard-cell area in um2.

1. Floorplan
============

The floorplan's figures are listed below (``make top-floorplan``,
``make top-checks``).

=================================  ======================================
Figure                             Value
=================================  ======================================
Die                                574.992 x 194.400 um (2.96 : 1)
Tile abstract                      60.696 x 41.850 um, pitch 69.120 um
Channels between tiles             8.424 um, all 14
SRAM band                          84.78 um high, 3 groups of 103.7 um
Top cells at the floorplan         4,017 um2 (scan flops swapped in)
SRAMs                              16,854 um2
Core less the tiles                69,479 um2
Top utilisation                    30.0 % (31.7 % placed), against 52 %:
                                   FAIL
Grid                               check_power_grid: all shapes of VDD
                                   and VSS connected; 1,000 PDN-0110
                                   where an SRAM strap grazes a stripe end
=================================  ======================================

The utilisation misses because the tile came out at 1,348 um2 of cells
(8,985 cells) where the plan took 24,000: sixteen tiles fill only 40,904 um2
of the 110,431 um2 core, and the upright steering SRAMs (84 um) set the
spine's height. At 52 % the top's cells and SRAMs would need 40,200 um2
beside the tiles, a die of about 575 x 140 um (4.1 : 1), which the 3 : 1
outline and the 84 um SRAMs rule out together.

2. Placement runs
=================

Each run below changed one thing after reading the failing paths.

===  ====================================  =======  ==========  ======  ==============================
Run  Change                                WNS      TNS         Cells   Worst paths
===  ====================================  =======  ==========  ======  ==============================
1    timing-driven placement, scan ports   -740.0   -1221399    39,317  scan_en tree to the tiles'
     at half a period                                                    scan_en pins (470 ps outside)
2    scan_en from the pin (0 ps)           -233.9   -10260      39,732  scan_out[7], 500 um to the
                                                                         west edge
3    all scan ports at 0 ps, chains        -208.8   -9268       37,024  scan_en at tile pins
     snake in 5 um strips
4    placement by wire length, no setup    -951.0   -1234503    31,382  rst_clk_n to out_data:
     repair                                                              1,819 ps through 30 slew
                                                                         buffers across the die
5    as run 3, again                       -431.7   -195892     37,354  scan_en at tile pins; in
                                                                         functional mode -298.6 at
                                                                         steering wd_in (east banks)
6    wire length, then repair_timing       -163.6   -1695       32,473  scan_en at tile pins
7    as run 6, the tile's own views        -137.8   -1403       32,144  cmd_ready from rst_n; in
                                                                         functional mode the lanes'
                                                                         multipliers, -40.7
8    as run 7, on the tile's next          -133.7   -2741       32,333  as run 7; the multipliers
     abstract (42.12 um) and a new                                       -70.0
     synthesis (21,595 cells)
===  ====================================  =======  ==========  ======  ==============================

The timing-driven placer spent 31 % more area in its first pass, while the
cells were still heaped (GPL-0107), and left 37,000 cells, over the ceiling
of 36,000. Run 6, placement by wire length with repair once the cells are
legal, is the flow. Run 7's figures:

.. code-block:: text

   FIGURE 3_place setup_wns_ps -137.8 tns_ps -1402.7 hold_wns_ps 27.0
   FIGURE 3_place cells 32144 area_um2 5188.1
   FIGURE 3_place_func setup_wns_ps -137.8 tns_ps -871.7 hold_wns_ps 27.0
   Total         13060170        866933            6.64%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (270.2, 101.5) (272.5, 103.7) um: 120% of what detailed
                   routing can fill; 0.3% of the die is above 100%.

In functional mode (scan_en held at 0, as sign-off times it) the misses are:

=======================================  =======  ================================================
Endpoint                                 Slack    Cause
=======================================  =======  ================================================
cmd_ready, from rst_n                    -137.8   the 941 ps bound less the port's 1,000 ps output
                                                  delay leaves -59 ps: no layout meets it
g_lane[0].u_lane.prod_qq_e5[26]          -40.7    25 levels (carry chain of FAx1) in one stage
=======================================  =======  ================================================

In the flow's own view (scan_en free) the tiles' scan_en pins miss by up to
102 ps: a static test input timed at the compute period. SLVT cells are 513
of 32,146 (1.6 %), LVT 16.0 %. 8,587 tap cells are left out of
every count. All 528 block output registers lie in the output strips (264
north, 264 south) and 2,047 of the 2,048 tile-side broadcast registers in
the spine.

3. Not done or not checked
==========================

- Scan chains are stitched by location (16 chains, top part 122 to 1,241
  flops, the command FIFO's 1,052 fclk flops and a lockup latch leading
  chain 0); no flush simulation has run on them.
- No clock tree, no hold repair, no routing; hold is at ideal clocks.
- The tile timing is that of its placed database with estimated wires.
- The SRAM grid's drop is not analysed (M8/M9 have no resistance in the
  platform's wire values yet).

4. Project checks seen to fail
==============================

``scripts/top_floorplan_check.py`` was run on copies of the placed DEF, each
with one fault (in ``build/csu_top/check_trials``):

=========================================  ============================================  ====
Input                                      Lines printed                                 Exit
=========================================  ============================================  ====
tile 5 moved 2 um east                     FAIL channel u_tile_4 | u_tile_5: 10.424 um   1
placed layout, target set to 0.30          ok top utilisation 0.317 against 0.30         0
every row copied 200 um higher             FAIL top utilisation 0.120 against 0.30       1
a DEF that does not exist                  top floorplan check: [Errno 2] ...            2
=========================================  ============================================  ====
