===========================================
Top level: designed clock trunk, second try
===========================================

The first try (run record "Top level: first try of the clock plan") reached
the tile pins at 492 to 725 ps and the top's registers at up to 1,057 ps,
and needed 8,753 hold buffers. Two causes were found there and in its
database: the trunk took about 370 ps, and every clock gate sat at a leaf of
its tap's tree, so that gated registers came behind two built trees. This
try rebuilds the stage on a placement made with the routed tile's views.
Figures are the flow's own, from ``build/csu_top/4_cts.log`` (``make
top-clock``), placement wire estimates, late arrivals with the 5 % derate
unless marked early.

1. Placement with the routed tile (run 13)
==========================================

The top was placed again from the existing synthesis (``make -o
build/csu_tile/final/csu_tile_SS.lib -W build/csu_tile/final/csu_tile.lef
top-place``: the tile's own stages stay as signed off) with its abstract and
views (``build/csu_tile/final``, SS for the slow corner, FF for the fast). The routed tile is 43.74 um tall,
not 42.12, so the floorplan was rebuilt as well (die 525.31 x 198.18 um).
The figures below come from each run's ``3_place.log``; "func" holds
``scan_en`` at 0.

===============================  ================  ================
Figure                           Run 12            Run 13
===============================  ================  ================
Tile views                       copy of 17:30     routed, signed off
Func WNS / TNS at SS (ps)        -138.0 / -138.0   -134.0 / -134.0
Hold at SS (ps)                  26.0              27.9
Placed top cells                 35,483            35,354
Cell area (um2)                  5,629.3           5,658.3
===============================  ================  ================

The only setup miss is still ``cmd_ready`` from ``rst_n`` (-134.0 ps at
SS, -98.0 at FF), which the constraints leave 59 ps short before any cell.

2. The tree
===========

The clock tree is built by ``flow/csu_top/trunk.tcl`` (structure) and
``flow/csu_top/clock.tcl`` (trees, balance, repair), in one session with
the slow and fast corners. Its levels are listed below.

=====================  =====  ==============================================
Level                  Cells  Placement and load
=====================  =====  ==============================================
Corner buffer          1      BUFx24 (LVT) beside the pin, core's northeast
Run to the centre      3      down the east end and west along the spine's
                              middle (y 99), stages of about 120 um
Quarter, eighth        6      balanced binary tree along the spine's middle
Tile taps              8      one for each column, drives its two tile pins
Logic taps             8      beside each tile tap on the same node
Sub-taps               16     north and south half of each column
Cluster roots          292    182 gate copies and 110 buffers, with the 22
                              gates themselves one root for each cluster
                              of at most 80 registers within 60 um
SRAM drivers           16     BUFx8 beside each SRAM clock pin
Built trees            1,059  the tree builder below each cluster root, and
                              ``fclk``
Delay buffers          252    BUFx4 ahead of early roots, by hand
=====================  =====  ==============================================

- Every sink stands behind the same six trunk stages and a tap. The tile
  pins hang on their tile tap, so that the tile's own tree (173.9 ps,
  sign-off's SS mean) takes the place of the top's sub-tap, gate or root and
  leaf levels below the logic tap.
- Each clock gate's registers are cut into clusters by column, half and
  distance, and each cluster gets its own copy of the gate with the same
  enables (182 copies of the 22 gates), placed at the cluster's centre.
  Gated and free registers thus stand at one depth below the sub-tap.
- The tree builder builds only below the cluster roots and ``fclk``
  (``-clk_nets``); the trunk, taps and SRAM drivers are not rebuilt.
- The SRAM clock pins leave ``clk`` before the trees and get a driver of
  their own from their half's sub-tap (not a macro tree).
- Balance at SS: the aim is the tiles' register arrival (520.4 ps). 22
  roots that came 15 ps or more late moved from the sub-tap to the logic tap;
  then 252 delay buffers went ahead of roots 15 ps or more early, in four
  rounds. An SRAM aims 40 ps ahead of the mean of its own source registers
  (85 or 146 each, found through its inputs' fan-in).
- The trunk, tap and sub-tap nets carry a rule of double width and spacing
  (``clock_trunk``). Clock wires are priced on M6 and M7 (``set_wire_rc
  -clock -layers {M6 M7}``); the tool reports (EST-0326) that it prices
  trunks by the layers it assigns them, not by this setting.

3. Results
==========

The table gives the latencies from the corner pin before and after, at SS
unless marked. "Early" is the derated early arrival. The first try's
figures are from its run record, on the placement of run 8 at one corner;
its hold buffers are those of runs 7 and 10.

==================================  ====================  =====================
Figure                              First try             This try (run 13)
==================================  ====================  =====================
Tile clock pins, late               up to 724.5           336.5 to 356.4
Tile clock pins, early              from 491.8            from 297.5
Tile registers (pin + 173.9)        up to 898.4           510.4 to 530.3
Top registers, late                 up to 1,057.2         504.3 to 551.7
Top registers, early                not measured          from 438.1
SRAM clock pins, late               up to 703.0           462.2 to 496.8
SRAM pins ahead of their sources    not measured          23 to 54; FF 8 to 26
Insertion, worst late (budget 595)  1,057.2               551.7
Skew, all sinks, late (max 100)     367.1 (CTS-0928)      89.5; FF 55.1
Spread, early to late               not measured          144.2; FF 91.1
Setup WNS SS; FF                    -142.7; not measured  -133.0; -97.4
Hold WNS SS; FF after repair        -681.2; not measured  +13.5; +7.0
Hold buffers                        8,338; 8,753          2,781
Top cells after the stage           41,342                40,431 (6,284.3 um2)
==================================  ====================  =====================

The setup misses at both corners are ``cmd_ready`` alone (TNS equals WNS),
in the flow's view and with ``scan_en`` held at 0. At FF the tile's own
tree was taken as 95 ps (its view's ``max_clock_tree_path`` is 85 to 91 ps
at sharp slews); sign-off has no FF mean for it yet.

The trunk's own arrivals, from a session at SS on the saved database: the
corner buffer's output at 50 ps, the centre node's at 201 ps, the taps' at
328 to 351 ps. The east half's taps arrive 15 to 19 ps after the west
half's: the centre node was moved 21 um west and the east quarter node 19
um east, off the state and steering SRAMs, so that the east quarter's input
has 169 um of wire and a 69 ps slew.

``report_clock_skew`` reads 246.8 ps of setup skew from a top register to
``u_tile_3/clk``: it takes the tile pin for a register, while the tile's
view carries its own 174 ps in its arcs. The figures above add it.

4. Hold buffers
===============

The 2,781 hold buffers (34 in setup repair, 2,747 in hold repair) are
divided below by what each chain of them ends on, counted on the saved
database.

======================================  =======  ==================================
Endpoints                               Buffers  Cause
======================================  =======  ==================================
Scan enable pins (SE) and ``scan_en``   1,134    the flow's constraints time
                                                 ``scan_en`` from the clock's edge
                                                 at the pin (0 ps), against
                                                 registers clocked at about 520 ps
Scan inputs (SI) of chain hops          990      no logic between flops, clusters
                                                 up to 55 ps apart at FF
SRAM inputs                             492      50 ps of hold, the clock pin only
                                                 8 to 26 ps ahead at FF
Data inputs and others                  165
======================================  =======  ==================================

A trial with the SRAM clock pins aimed 60 ps ahead at SS (27 to 41 ps
at FF) cut the SRAM input
buffers to 281 and the total to 2,474 (40,025 cells), but hold repair left
one end at -1.4 ps at FF, and skew rose to 93.1 ps. It is not kept.

5. Not done, open, and next
===========================

- The top has 40,431 cells against its ceiling of 36,000: 1,661 clock tree
  cells, 669 net from design and setup repair (34 of them hold buffers) and
  2,747 from hold repair. Of the hold
  buffers, 1,134 serve ``scan_en``, a static input: its budget in the flow's
  constraints needs a decision (count from the tree, as the other ports do,
  or a hold exception proven for shift mode). Without them the top would
  have about 39,300.
- Scan chains cross clusters; stitching after the tree, or keeping each
  chain segment within one cluster, would cut the 990 SI buffers.
- The trunk: the east half's 15 to 19 ps comes from the centre and quarter
  nodes moved off the SRAMs. Next, run the horizontal trunk in the spine's
  north logic strip, where no macro stands, or place those two nodes in the
  logic columns with equal wire on both sides.
- The enables of the copied gates reach up to 40 copies across the die:
  before repair their paths missed by up to 2,933 ps; repair mended them
  (185 design, 484 setup cells).
- No routing: the trunk's rule and layers are not checked by a router, and
  the latencies rest on placement estimates. Sign-off has not judged the
  tree.
