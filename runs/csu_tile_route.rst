==========================================
Channel tile: clock tree, routing and GDS
==========================================

The placed tile of run 5 (``csu_tile_place_5``) was taken through the clock
tree, global and detailed routing, a timing change round on the routed
database, fill, GDS and timing views (``make tile-final tile-gds
tile-final-views tile-final-checks``, 8 threads). Each stage times and
repairs the slow (SS) and fast (FF) corners in one session, with the port
budgets read again behind the tree. Placement and global-route stages are
timed on estimated wires, routed stages on extracted ones.

1. Stages
=========

Each row below is one stage of the same run; slacks are in ps.

============  =============  =====  ===========  ===========  ======  ======
Stage         Setup SS       TNS    Hold SS      Hold FF      Cells   Area
============  =============  =====  ===========  ===========  ======  ======
tree, before  -0.9           -0.9   -20.9        -18.7        --      --
repair
clock tree    +30.1          0.0    +21.0        +6.3         9,887   1486.7
global route  +18.4          0.0    +21.4        +7.3         10,004  1493.2
detailed      +32.7          0.0    +20.5        +3.2         10,004  1493.2
route
change round  +32.7          0.0    +20.5        +7.8         10,145  1504.2
final, fill   +32.7          0.0    +20.5        +7.8         10,145  1504.2
============  =============  =====  ===========  ===========  ======  ======

Areas are in um2 of standard cells without taps and fill. Setup at the fast
corner stays above +400 ps throughout.

2. Clock tree
=============

The tree was built with BUFx4, BUFx8 and BUFx12 (RVT), its wires estimated
on M5, and a skew bound of 25 ps. The tree's own report, at the slow corner
without derates: 60 buffers, 4 levels, 1,274 sinks, latency 163.7 to
176.5 ps, skew 12.9 ps, largest slew at a register 37.6 ps. With the 5%
derates the registers' latencies span 157.4 to 198.7 ps at SS and 83.4 to
104.9 ps at FF, inside the tile's 200 ps share of the 595 ps insertion
budget. The registers stay one clock gate below the clock pin.

3. Routing
==========

Global routing ended with no overflow on M2 to M6: 16.4% of the resources
in use (M4 the fullest at 21.8%), and the tightest gcell at 78% of what the
detailed router can fill. Setup, at +18.4 ps, was met, so the tile went on
to detailed routing, which left two markers of the router's checker (one
minimum area, one width table on M5) and no open or dangling wire.

Both markers lie on the clock port's pin, which the floorplan draws 48 nm
wide on M5 and centred on the die's south edge, so that half of it lies
outside the die. M5 takes widths of 24, 120, 216 nm and so on. A trial with
the pin 24 nm wide and moved up by 240 nm, wholly inside the die, ran the
same flow from the floorplan to fill with no marker (setup +32.0 ps, hold
+7.6 ps at FF), and sign-off's drc, routing, lvs, slack and clocks checks
passed on it.

4. Change round on the routed tile
==================================

Hold at the fast corner fell from +7.3 ps at global route to +3.2 ps on
extracted wires. A round of setup and hold repair on the extracted wires
(``make tile-route-eco``) added 141 cells (11.0 um2), routed again only the
nets that it changed, and brought hold to +7.8 ps at FF, the 6 ps margin
that the tile keeps for the top's flat timing. Setup did not move.

5. Final checks
===============

The final database has every row filled with plain fillers of the three
threshold flavours. The slice check on the final DEF found all 536 sliced
registers in their columns (0 faults), and the SLVT share is 18.9%. The
views were each written in a session of one corner, from extracted wires
and from the functional constraints without their driving cell. Their
largest clock-to-output delays rise from FF to TT to SS on all 35 outputs
(``ch_data[26]``: 346.8, 487.7 and 729.5 ps); given the slow view as the
fast one, the same check fails on all 35 (``make tile-view-fault``).
