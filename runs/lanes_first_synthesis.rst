==========================================
Run record: first synthesis and LANES size
==========================================

1. Purpose
==========

The requirements size the block at about 402,000 placed cells (tile about
24,000, top about 18,000 of its own) and let ``LANES`` take 1 to 3 to move the
size. The first synthesis decides which value comes nearest.

2. What was run
===============

The whole block was synthesized flat at the slow corner with the committed RTL
(``LANES`` = 2, commits 6988363 and 26b76c8), and with scratch copies in which
only the package's ``LANES`` was set to 1 and to 3. The tile was also
synthesized alone for each value. Libraries, threshold mix and dont-use list
were the same in every run; the flow's register-keeping policy was not used
here, which adds about 5%. The commands and the tool's summary lines are kept
with the tool notes (size study log).

At ``LANES`` = 3 the RTL elaborates, but its state banking is not correct for
an odd number of slots (design review DR-5), so that figure is a size estimate
only.

3. Results
==========

Cell counts after synthesis are listed below. The top's own cells are the
flat total less sixteen tiles.

======  ===========  ===========  ==============  ================
LANES   Tile cells   Flat total   Top own cells   Share of 402,000
======  ===========  ===========  ==============  ================
1       6,543        116,920      12,232          29%
2       9,256        166,972      18,876          42%
3       11,920       218,078      27,358          54%
======  ===========  ===========  ==============  ================

The flow's own synthesis of the tile (run ``csu_tile_synth_2``, with the
register-keeping policy and the reset named) gave 8,856 cells, and its placed
netlist 9,518 cells (run ``csu_tile_place_4``).

4. Finding
==========

The top's own cells match its estimate (18,876 against 18,000), but the tile
comes to 37 to 40% of its 24,000-cell estimate. The tile holds exactly the
function that the requirements list: two complex 16x16 multiply-accumulate
lanes with exact products, a 40-bit accumulator, a shared 40x16 gain multiplier
with rounding and saturation, scan and clock gating. Nothing was cut and
nothing was added.

``LANES`` = 3 comes nearest to 402,000 cells, though still well short. The
plan's banking, latency and outline hold for ``LANES`` = 2 only, so the design
stays at 2 and the choice of 3 is open: it needs the plan to be redone for
three lanes (11-cycle bins, 24 SRAMs, a new outline) before its layout.
