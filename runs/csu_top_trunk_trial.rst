=========================================
Top level: trunk trial of three outlines
=========================================

At three lanes the tile grows by about 1.3 times, and the outline of the top
follows from the tile's aspect. Insertion is the binding clock target: the
two-lane layout met the 595 ps limit by 7.5 ps, and its trunk costs about
0.42 ps for each um of length. The outline was therefore chosen by a trunk
trial on the floorplan, before any placement, on three tile aspects. The
targets rank in this order: insertion and skew, then the top's utilisation
(52 %), then the aspect ratio nearest 3:1 that they allow.

1. Method
=========

Each candidate changes only the width of the tile's bit-slice columns
(``slice_sites`` in the tile's settings), so that the tile keeps its forty
columns and its height follows from the synthesized cell area at 58 %. For
each, the tile was taken through its flow to its views, and sign-off's
clocks check gave the tile's own mean insertion at SS. The top was then
floorplanned on that tile's abstract, and ``make top-trunk-trial`` built the
trunk and the tile taps alone (``flow/csu_top/trunk_trial.tcl``, which
stops the clock stage's trunk script before the registers' clusters) and
timed the tile clock pins at SS on placement estimates with the tile's slow
view. The tile's own insertion is added to the latest tile pin. The
utilisation is that of ``scripts/top_floorplan_check.py`` on the floorplan.

2. Results
==========

The three candidates gave the following figures at SS. The RTL is that of
commit ``13b8ea2``, and the kept candidate is that of commit ``47b7c45``.

=========  ===========  =============  ======  ===========  =========  ========  =========  ===========
Candidate  Tile (um)    Die (um)       Aspect  Tile pins    Tile pins  Tile own  Latest     Utilisation
                                               latest (ps)  spread     (ps)      sink (ps)
=========  ===========  =============  ======  ===========  =========  ========  =========  ===========
27 sites   60.7 x 56.4  525.3 x 223.6  2.35    411.0        7.1        181.2     592.2      50.7 %
29 sites   65.0 x 52.7  559.9 x 216.0  2.59    420.7        9.4        181.8     602.5      48.0 %
31 sites   69.3 x 49.4  594.4 x 209.5  2.84    428.7        9.1        173.8     602.5      45.5 %
=========  ===========  =============  ======  ===========  =========  ========  =========  ===========

The spread is that of the tile pins' late arrivals. The trial's own lines
for the kept candidate read:

.. code-block:: text

   FIGURE trunk_trial die 525.312 x 223.560 aspect 2.35
   FIGURE trunk_trial slow tile_pins_ps 355.7 to 411.0 mean 406.5
   FIGURE trunk_trial slow tile_pins_late_ps 403.9 to 411.0
   FIGURE trunk_trial slow tile_registers_latest_ps 592.2 skew_tile_pins_late_ps 7.1

3. Decision
===========

Only the 27-site tile, the two-lane width, keeps the latest sink within
595 ps, with 2.8 ps to spare on placement estimates. It also gives the
highest utilisation, 50.7 % against 52 %. Its aspect of 2.35 is the
furthest from 3:1, which ranks last. The wider tiles lengthen the trunk
by 35 and 69 um and put the latest sink 10.3 ps over the limit, as the
plan's 0.42 ps per um foretold; they also spread the top's fixed logic
and SRAM area over more core.

The 27-site tile is kept. The trial's margin is small, and the estimate is
not sign-off's: the clock ECO on the routed top (run record "Top level:
clock ECO on the routed top") remains the stage that holds the clusters to
the tiles, and flat timing over both routed levels is the measure.
