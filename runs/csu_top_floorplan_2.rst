=================================
Top level: second floorplan
=================================

The first floorplan gave the top 30.0 % utilisation against the requirement's
52 % (run record "Top level: first floorplan and placement"). This record derives the outline again from
what the top must hold, with the tile as it now stands (abstract of
60.696 x 42.120 um), and measures the result. Utilisation is the top's own
cells and SRAMs over the core less the tiles' footprints, as
``scripts/top_floorplan_check.py`` counts it.

1. Areas
========

The areas that the outline must serve are listed below (run 10 of
run record "Top level: placement on the second floorplan": synthesis of 23,178 cells, scan flops swapped in).

===========================================  ============
Item                                         Area (um2)
===========================================  ============
16 tiles (60.696 x 42.120)                   40,904.2
8 state SRAMs (16.72 x 42.0)                 5,617.9
8 steering SRAMs (16.72 x 84.0)              11,235.8
Top cells at the floorplan                   4,319.0
Top cells after placement and repair         5,552.1
Free core needed at 52 %, floorplan cells    40,717
===========================================  ============

2. Height
=========

The core's height is a stack of fixed parts, south to north; each keep-out
is the flow's 2.0 um around every macro, tiles included.

=====================  ==========  ==============================================
Part                   Height      Content
=====================  ==========  ==============================================
Output strip (x 2)     3.240       keep-out, 4 rows for 264 output registers
                                   and their port buffers
Tile row (x 2)         42.120      tile abstract
Spine logic strip      8.640       keep-out, 16 rows of broadcast copies and
(x 2)                              steering registers beside each tile, keep-out
SRAM band              84.780      steering SRAM upright (84.0), or two state
                                   SRAMs stacked (42.0 + 0.54 + 42.0)
Core                   192.780     die 194.940 with the 1.08 um margins
=====================  ==========  ==============================================

Only the logic strips could give height back, and they are needed. After
placement the output strips are 31 % and 32 % full (173 and 183 um2 in
565 um2 of rows), the spine strips 31 % and 39 % (928 and 1,197 um2 in
about 3,000 um2). At the placer's 60 % target the north spine strip needs
15 of its 16 rows, so the strips could give back one row each, 0.3 % of the
height; they are kept.

3. Width
========

No tile pin faces a channel: all 212 lie on the tile's north and south
edges. The channels hold no rows, and only 123 nets join the spine to the
output strips, which cross on M7 over the tiles or on M3 and M5 in the
channels. A channel therefore needs only the two tiles' keep-outs.

=====================  ==========  ==============================================
Part                   Width       Content
=====================  ==========  ==============================================
West end               2.376       keep-out, on the 0.432 um macro grid
8 tiles                485.568     tile abstract
7 channels             28.728      4.104 each: two keep-outs on the macro grid
                                   (tile pitch 64.800)
East end               6.480       keep-out and a 4.48 um column of rows beside
                                   the tiles for the clock trunk from the
                                   northeast corner down to the spine
Core                   523.152     die 525.312 with the margins
=====================  ==========  ==============================================

4. Outline and aspect ratio
===========================

With the height fixed by the band, the width decides the ratio. At exactly
3 : 1 the die would be 584.8 um wide, wider than the first floorplan
(574.992 um, 2.95 : 1), and utilisation would fall to 29.6 %. The first
floorplan was thus already the smallest outline at 3 : 1; any narrower
channel lowers the ratio. The smallest outline that the contents allow is
the one above, 525.312 x 194.940 um, 2.69 : 1, 10 % below 3 : 1. It is
implemented in ``flow/csu_top/setup.tcl`` and ``floorplan.tcl``.

The results are compared below (``make top-floorplan top-place``, checked
with ``scripts/top_floorplan_check.py``).

=============================  ====================  ====================
Figure                         First (run 8)         Second (run 10)
=============================  ====================  ====================
Die (um)                       574.992 x 194.940     525.312 x 194.940
Aspect ratio                   2.95 : 1              2.69 : 1
Channels                       8.424 um, all 14      4.104 um, all 14
Core less tiles (um2)          69,526.3              59,949.0
Utilisation, floorplan         30.0 %                35.3 %
Utilisation, placed            31.7 %                37.4 %
=============================  ====================  ====================

5. Why 52 % cannot be reached
=============================

The spine spans the two rows of eight tiles, at least 485.6 um, and is at
least as high as the band and its two keep-outs, 88.5 um. Its area alone is
43,000 um2, more than the 40,717 um2 that 52 % allows at the floorplan. So
even with no channel, no end and no output strip the top reaches 49.2 % at
the floorplan; with the strips that its registers need, 38.9 %.

At about 3 : 1 the bound is tighter. The die's height is then a third of its
width, and 88.5 um of it is the band. For 52 % the free core must be about
40,700 um2, which at 3 : 1 with an 88.5 um spine and 6.5 um of output strips
puts the die near 430 x 143 um: tiles about 23 um high and 49 um wide,
1,100 um2, less than half of the present tile, whose cells (about
1,350 um2) need about 2,300 um2 at its own 58 %. The plan reached 52 % with its SRAMs lying
flat, two rows of 16.72 um in a spine about half as high; the orientation
trial (run record "Top level: orientation trial of the SRAMs") found no pin access that way. With 84 um
SRAMs standing upright and this tile, 52 % cannot be reached at any aspect
ratio, and the requirement stays failed at 37.4 %.

6. Not checked
==============

- Detailed routing of the 4.104 um channels; global routing shows no
  overflow (run record "Top level: placement on the second floorplan").
- The clock trunk in the east column: the clock stage has not been run on
  this floorplan.
- The tile abstract is the one of 17:30 (``build/csu_top/tile_views``); a
  taller or wider tile changes every figure above in proportion.
