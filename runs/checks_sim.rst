==============================================
Simulation checks: scan flush and reset from X
==============================================

Two checks of the project's own, which sign-off does not make, run the placed
netlists and the RTL in the simulator in four states. ``make tile-scan-flush``
and ``make top-scan-flush`` shift patterns through every scan chain;
``make reset-x-check`` takes the block from an all-unknown start through a
minimum reset. Each has a target that runs it on a damaged copy and passes
only when the check fails there. The runs below took copies of the netlists
as they stood on 25 December, 4 threads on cores 12-15.

1. Netlists under test
======================

The targets copy the netlist and the chain report that stitching wrote into
their own folder before they start, and print the file's time and checksum.
The table below names the copies used.

==========  ===================  ============  ===============================
Level       Placed netlist       Checksum      Chains (stitching report)
==========  ===================  ============  ===============================
tile        ``3_place.v`` 17:37  d2e1e9fcb561  2 x 637 flops, both inverting
tile        ``3_place.v`` 18:55  761649b8059f  2 x 637 flops, both inverting
top         ``3_place.v`` 18:30  6d12bf51c4bf  16 chains, 7,140 top flops and
                                               1,052 fclk flops
top         ``3_place.v`` 18:49  9d72e884a4c7  16 chains, 7,188 top flops and
                                               1,052 fclk flops
==========  ===================  ============  ===============================

The cells run on the kit's behavioural models of the R flavour, without
timing (specify blocks off). The kit ships no models of the L and SL cells:
``scripts/cell_wrappers.py`` writes, into the build folder, one module for
each L and SL cell that instantiates its R model (210 cells). The tile
instances of the top run the tile's placed netlist; the SRAMs run the
models in ``tb/models``.

2. Scan flush
=============

``tb/csu_scan_flush_tb.sv`` holds ``scan_en`` high with both clocks at
100 MHz and in phase (Interface datasheet, section 6), reset off and the
functional inputs at zero. Into each chain it shifts a walking one at bit
16 + 4c (c the chain), then 0011 0101 repeated, then a 16-bit LFSR seeded by
the chain, 256 bits more than the chain holds. Every bit must leave
``scan_out`` exactly the chain's length of edges after it entered, inverted
where the chain inverts; the walking one's arrival gives the length and
polarity seen. ``scripts/scan_plan.py`` takes the expected figures from the
stitching reports: a top chain is its top flops (fclk flops first on chain 0,
then the lockup latch), then the tile's chain 0 and chain 1.

The results are in the table below; every chain of every netlist passed with
0 mismatches.

=========================  =====================  =================  ==========
Netlists                   Lengths seen           Polarity seen      Wall time
=========================  =====================  =================  ==========
tile 17:37                 637, 637               inverting (both)   0.9 s
tile 18:55                 637, 637               inverting (both)   0.9 s
top 18:30, tile 17:37      1,415 to 2,581         as the reports     2.6 s
top 18:49, tile 18:55      1,416 to 2,483         as the reports     2.8-3.1 s
=========================  =====================  =================  ==========

In the 18:49 top, chain 0 is 157 top flops, 1,052 fclk flops and 1,274 tile
flops, 2,483 in all, the longest, and inverts; chain 7, the shortest, is
1,416.

Each damaged copy below failed the check, as the table shows.

=============================  ==============================================  ============================
Target                         Damage                                          Result
=============================  ==============================================  ============================
``tile-scan-flush-fault``      scan inputs 100 (``a_in[42]``) and 700          FAIL chain 0: length
                               (``partial_qq[41]``) swap nets                  expected 637, seen 428
                                                                               and 454 of 893 bits differ
                                                                               (424 and 450 on the 18:55
                                                                               tile); chain 1 passes
``top-scan-flush-fault``       scan input 2000 (``bc_tile_x[3][25]``) moved    FAIL chain 11: expected
(18:30 top)                    onto the net of scan input 5000                 2,040, seen 1,312; 1,126
                                                                               bits differ
``top-scan-flush-fault``       the same link numbers                           FAIL chain 3: expected
(18:49 top)                                                                    2,397, seen 1,380; 1,332
                                                                               bits differ
=============================  ==============================================  ============================

Each fault run printed the first four bits that differ, for instance
``chain 0 bit 0 at edge 637: expected 1, seen 0``, and the target passed
because the run failed.

3. Reset from an unknown start
==============================

``tb/csu_reset_x_tb.sv`` starts with every register unknown, ``clk`` at
0.941 ns and ``fclk`` at 2.0 ns, 0.37 ns apart. ``rst_n`` falls a third of a
cycle after the 20th ``clk`` edge and rises after the 16th edge of each clock
while low (33 ``clk`` and 16 ``fclk`` edges). No command word or trigger is
given; ``cmd_data`` and ``scan_in`` stay unknown. After each edge of its own
clock it checks, as the Interface datasheet, section 2, sets out:

- ``cmd_ready`` is 0 at once when ``rst_n`` falls, and after every ``fclk``
  edge in reset; known after every ``fclk`` edge for 200 cycles after release.
- each ``ch_valid[k]`` is 0 and ``ch_data[k]`` zero after every ``clk`` edge
  from the sixth after the fall through reset; after release, for 200
  cycles, ``ch_valid[k]`` is known and ``ch_data[k]`` zero while it is low.

For the tile (``+define+RESET_LEVEL_TILE``) the outputs are held to the
first edge that samples ``rst_n`` low; the data inputs stay unknown and the
controls are unknown for the first 8 edges of reset, as the spine's copies
are, then idle.

The results are in the table below; no check failed.

=====================  ======  =====================================  ==========
Design                 Checks  Result                                 Wall time
=====================  ======  =====================================  ==========
RTL, design file list  14,959  pass; all 16 ``ch_valid`` low from     0.5 s with
                               edge 6; ``cmd_ready`` 0 at the fall    the tile
tile 17:37, 18:55      860     pass; ``ch_valid`` low from edge 1
top 18:30, 18:49 with  14,959  pass; as the RTL                       1.2-2.1 s
its tiles
=====================  ======  =====================================  ==========

``make reset-x-fault`` runs the RTL on two damaged copies, each one line or
term short: ``csu_top.sv`` whose output registers no longer reset
``out_valid``, and ``csu_cmd_fifo.sv`` whose ``cmd_ready`` lost its
``rst_pin_n`` term. The first failed 1,072 of 14,783 checks, from
``ch_valid[0] in reset: expected 0, seen x`` at the sixth edge; the second
failed 3 of 14,959, from ``cmd_ready as rst_n falls: expected 0, seen x``.
The target passed because both runs failed.

4. Limits
=========

- The netlists run without delays. A flop on a gated clock next to one on
  the free clock could take a bit one stage early; that would shorten the
  chain seen, so a pass at the full length shows that no such race
  occurred. Shift timing itself is sign-off's.
- The expected lengths come from the stitching reports, not from the
  netlist: a netlist that differs from its report fails the flush.
- The placed netlists are those after placement, before the clock tree.
  The top's tile instances run a tile netlist of another time than the
  tile abstract that the top was placed with; every port that the top
  connects exists in the tile netlist, since the simulator refuses a
  connection to a missing port.
- The reset check gives no commands: ``ch_valid`` stays low after release,
  and ``ch_data`` is seen only at zero.

5. Targets
==========

The targets below are in ``tools/sim.mk``. Each reads the netlists as they
stand and never rebuilds them; ``TILE_SCAN_NETLIST``, ``TILE_SCAN_REPORT``,
``TOP_SCAN_NETLIST``, ``TOP_SCAN_REPORT`` and ``SIM_DIR`` name others.

=========================  ==================================================
Target                     Runs
=========================  ==================================================
``tile-scan-flush``        the placed tile's 2 chains
``tile-scan-flush-fault``  the same with two links swapped; fails the chain
``top-scan-flush``         the placed top's 16 chains through the tiles
``top-scan-flush-fault``   the same with one scan input reconnected
``reset-x-check``          the RTL and the placed tile from X through reset
``reset-x-fault``          the RTL with ``out_valid`` and ``cmd_ready``
                           faults; both must fail
``top-reset-x-check``      the placed top with its tiles, from X
=========================  ==================================================
