======================================
Top level: first try of the clock plan
======================================

The clock script (``make top-clock``) was run once on the placed top of run
7 (run record "Top level: first floorplan and placement"), ahead of the clock stage proper, to measure the
designed trunk against the insertion budget. Figures are at the slow corner,
with placement wire estimates and clock wires priced on M5.

1. What was built
=================

The port at the northeast corner drives 17 BUFx12f trunk buffers: one at
the corner, a repeated run down the east end and west along the spine's
south logic strip to its centre, then a balanced binary tree (quarter,
eighth) to eight taps, one under each tile column. Every register, clock
gate and tile clock pin on ``clk`` moved to the tap of its column band; 22
clock gates whose registers spread over several bands were copied to each
tap, with the same enable. The tree builder then built below the 8 taps, the
gated nets and ``fclk`` (777 buffers). The 16 SRAM clock pins were hung on
the tap nets after the trees, one leaf stage ahead of their registers.

2. Results
==========

The latencies from the corner pin are listed below (early to late, derates
included).

=======================  ==================  ===================================
Sinks                    Latency (ps)        Budget
=======================  ==================  ===================================
Tile clock pins          488.5 to 711.2      395, and 595 with the tile's 200
SRAM clock pins          548.0 to 703.8      595, about 40 ahead of registers
Top registers            488.5 to 1,083.4    595; skew at most 100
=======================  ==================  ===================================

.. code-block:: text

   [WARNING CTS-0928] By the timer the registers of clk lie 367.1 ps apart
   Clock clk: 1082.17 source latency gain_tile_we[15]/CLK, -488.50 target latency u_tile_15/clk
   FIGURE 4_cts setup_wns_ps -153.3 tns_ps -2320.2 hold_wns_ps -250.1
   [INFO RSZ-0032] Inserted 8338 hold buffers.
   FIGURE 4_cts cells 41433 area_um2 6150.4

A second run on placement run 8 gave tile pins 491.8 to 724.5 ps, SRAMs
547.2 to 703.0, registers 491.8 to 1,057.2; after repair setup -142.7 and
hold -681.2 ps, 41,342 cells.

3. Diagnosis
============

- The trunk alone takes about 370 ps to the taps (the trees below them add
  100 to 170): some 630 um from the corner through the spine's centre to the
  outer taps, at about 0.6 ps per um with a buffer every 70 um on M5. The
  395 ps budget to a tile pin needs the trunk near 250 ps.
- The copied gates add their own delay and their trees are deep: the
  registers behind the spine and gain gates arrive up to 1,083 ps, 370 ps
  after the ungated ones, and hold from the SRAMs (clocked at the taps) into
  those registers fails by 250 ps; the 8,338 hold buffers put the top over
  its ceiling of 36,000 cells.

4. Next
=======

Route the trunk on M7 with a wide rule and fewer, larger stages; place the
copied gates at the taps' own level, so that gated and free registers share
one depth; then balance the SRAM pins 40 ps ahead of their registers. The
tree stage is not done; nothing of this run is kept as a result.
