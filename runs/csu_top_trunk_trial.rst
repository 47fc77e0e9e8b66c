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
commit ``13b8ea2``. The trunk and taps carry the clock stage's rule of
double width and spacing, as in the clock stage.

=========  ===========  =============  ======  ===========  =========  ========  =========  ===========
Candidate  Tile (um)    Die (um)       Aspect  Tile pins    Tile pins  Tile own  Latest     Utilisation
                                               latest (ps)  spread     (ps)      sink (ps)
=========  ===========  =============  ======  ===========  =========  ========  =========  ===========
27 sites   60.7 x 56.4  525.3 x 223.6  2.35    349.6        3.3        181.2     530.8      50.7 %
29 sites   65.0 x 52.7  559.9 x 216.0  2.59    355.6        4.0        181.8     537.4      48.0 %
31 sites   69.3 x 49.4  594.4 x 209.5  2.84    360.0        4.3        173.8     533.8      45.5 %
=========  ===========  =============  ======  ===========  =========  ========  =========  ===========

The spread is that of the tile pins' late arrivals. The trial's own lines
for the kept candidate read:

.. code-block:: text

   FIGURE trunk_trial die 525.312 x 223.560 aspect 2.35
   FIGURE trunk_trial slow tile_pins_ps 305.9 to 349.6 mean 347.5
   FIGURE trunk_trial slow tile_pins_late_ps 346.3 to 349.6
   FIGURE trunk_trial slow tile_registers_latest_ps 530.8 skew_tile_pins_late_ps 3.3

The first pass of the trial left the trunk without its wire rule and read
every candidate about 60 ps late (592.2, 602.5 and 602.5 ps for the latest
tile register, the same order). The clock stage of the kept outline, with
the rule, later read the tile pins at 352.2 ps on the same estimate, against
the trial's 349.6.

3. Decision
===========

All three candidates keep the tiles' latest register under 595 ps on
placement estimates, which at two lanes read the tree about 43 ps earlier
than sign-off's extraction. The 27-site tile, the two-lane width, is the
earliest (530.8 ps, 3.0 and 6.6 ps ahead of the others) and has the
smallest spread. It also gives the highest utilisation, 50.7 % against 52 %,
where the wider tiles spread the top's fixed logic and SRAM area over more
core (48.0 and 45.5 %). Its aspect of 2.35 is the furthest from 3:1, which
ranks last. The 31-site tile has the tile's shortest own tree (173.8 ps)
but the longest trunk, 69 um more.

The 27-site tile is kept. The latest sink of the whole block is often a top
register rather than a tile register, so the trial ranks the outlines but
does not give the block's insertion: the clock ECO on the routed top (run
record "Top level: clock ECO on the routed top") holds the clusters to the
tiles, and flat timing over both routed levels is the measure.
