============================================
Top level: placement on the second floorplan
============================================

The first floorplan left the top at 30 % utilisation, with 8.4 um channels
and 14 um ends that held no cells. The second floorplan
(run record "Top level: second floorplan") narrows the channels to the tiles' two
keep-outs and the ends to what they hold, and the top was placed on it by
the flow of run 6: placement by wire length, scan stitching, port buffers,
then ``repair_timing`` once the cells are legal. The tile is read from a copy
of its abstract and slow view taken at 17:30 (``build/csu_top/tile_views``),
since the tile was being rebuilt. Times are at the slow corner with ideal
clocks and placement wires unless marked as global route.

1. Runs
=======

Run 9 placed the synthesis of the first floorplan (21,595 cells) on the new
outline; run 10 placed a new synthesis (23,178 cells, 8,128 registers) of
the RTL as it stood at 17:40, after the lane, steering and top modules were
changed for timing. The figures are compared below; "func" is the functional mode with ``scan_en`` held at 0,
as sign-off times it.

==================================  ================  ================  ================
Figure                              Run 8 (before)    Run 9             Run 10
==================================  ================  ================  ================
Die (um)                            574.99 x 194.94   525.31 x 194.94   525.31 x 194.94
Channels (um)                       8.424             4.104             4.104
Utilisation, floorplan / placed     30.0 / 31.7 %     34.8 / 36.7 %     35.3 / 37.4 %
Top cells (ceiling 36,000)          32,333            32,318            34,928
Cell area (um2)                     5,192.3           5,173.2           5,552.0
SLVT cells                          510 (1.6 %)       510 (1.6 %)       709 (2.0 %)
WNS / TNS, flow view (ps)           -133.7 / -2741    -133.3 / -1483    -133.6 / -1777
WNS / TNS, func (ps)                -133.7 / -1827    -133.3 / -985     -133.6 / -1193
Hold, func (ps)                     25.2              31.0              27.6
Global route: overflow, usage       not run           0, 7.8 %          0, 8.0 %
Global route, func WNS / TNS (ps)   not run           -133.6 / -1306    -133.9 / -1781
Global route, func hold (ps)        not run           31.3              26.7
==================================  ================  ================  ================

.. code-block:: text

   FIGURE floorplan tile 60.696 x 42.120 pitch 64.800 die 525.312 x 194.940
   FIGURE 3_place cells 34928 area_um2 5552.0
   FIGURE 3_place_func setup_wns_ps -133.6 tns_ps -1192.6 hold_wns_ps 27.6
   Total         11044259        878187            7.95%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (261.1, 100.3) (263.3, 102.6) um: 118% of what
                   detailed routing can fill; 0.7% of the die is above 100%.

The tightest area lies between the stacked state SRAMs at the spine's
centre, where the lanes sit, as in run 7. All 528 block output registers
lie in the output strips. The placement check of the flow, the target check
(``make top-targets``: all 34 items but utilisation pass, keep-outs at
2.006 um, 16 chains) and the floorplan check pass.

2. Worst paths, run 10
======================

The functional-mode misses are listed below.

=======================================  =======  ================================================
Endpoint                                 Slack    Cause
=======================================  =======  ================================================
cmd_ready, from rst_n                    -133.6   the 941 ps bound less the port's 1,000 ps output
                                                  delay leaves -59 ps before any cell
g_lane[0].u_lane.part_iq_high_e5[20]     -68.2    29 levels (partial product sum, FAx1 and MAJx2)
                                                  in one stage from x_e4; logic, not wire
=======================================  =======  ================================================

In the flow's own view (``scan_en`` free) the tiles' ``scan_en`` pins also
miss, by up to 113.5 ps: a static test input timed at the compute period.

3. Sign-off's early run
=======================

``signoff run signoff/csu_top.toml --early build/csu_top/3_place.def --out
build/signoff-top-early`` failed at first on faults of the top's constraints;
each was fixed in them.

=====================================  ==========================================  ================================
Item                                   Report                                      Fix
=====================================  ==========================================  ================================
sdc derate/func, derate/shift          16 SRAMs derated 5 % with a typical view    10 % early and late on the two
                                       only (at least 10 % each way)               SRAM cells, both modes
sdc input_delay/func,                  scan ports: "no [[timing.port]] gives       zero delays only in the flow,
output_delay/func                      input_ns"; once the limits had a scan_*     where scan_en is free
                                       entry of [0, 0]: "[0, 0] ns as written at
                                       SS (max above 0)"
constrained input_delay/func           16 inputs have no set_input_delay:          in functional mode scan_in and
                                       scan_in                                     scan_out bounded to one period
                                                                                   at the pin, no hold, as rst_n
=====================================  ==========================================  ================================

On run 10's DEF the early run now ends SIGNOFF PARTIAL: lock, placement
(taps), constrained, exceptions and sdc pass. It left out the tile's paths
(no Liberty at the tile's sign-off path yet), so the two exceptions on
``scan_out`` match no path there. In a session of the flow with the tile's
slow view and the functional constraints, ``check_setup`` is clean and both
bounds take paths (``scan_out[3]`` +222.0 ps, ``scan_in[3]`` +532.6 ps).
The path from ``rst_n`` to ``cmd_ready`` is not judged before the whole
run; it stays pending against the 941 ps limit.

A clock stage was also run once on run 10 (``make top-clock``) to try the
east column: the trunk buffers were legalised at most 1.8 um from where the
script put them. Latencies from the corner pin are 462.1 to 742.0 ps at the
tiles, 521.7 to 688.2 ps at the SRAMs and up to 1,069.3 ps at the registers;
after repair setup is -133.0 ps and hold -418.1 ps with 8,753 hold buffers
and 43,657 cells. Nothing of it is kept as a result.

4. Not done or not checked
==========================

- The clock tree stage beyond the one trial above.
- The whole run's reading of the bounds on ``scan_in`` and ``scan_out``.
- No detailed routing; congestion is from one global route.
- The lane's stage from ``x_e4`` to the partial products misses by 68 ps.
- The cell count, 34,928, leaves 1,072 under the ceiling before the tree
  and hold repair, which added 8,300 to 9,100 cells in the clock runs.
