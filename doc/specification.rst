==============================================
Array clutter synthesizer: block specification
==============================================

The clutter synthesizer is hardened as two levels. ``csu_tile`` is one receive
channel's multiply-accumulate tile, laid out once and placed sixteen times.
``csu_top`` holds the spine: command FIFO and parser, sequencer, the patch
generator lanes, sixteen SRAMs, the broadcast and output registers, and the
sixteen tiles. The ports and the function seen at them are given in the
interface datasheet; this document gives the implementation that meets them.

1. Parameters
=============

The block is sized by the constants of ``csu_pkg``, listed below. ``LANES`` is
the only sizing choice; the testbench never overrides it.

==================  ======  ===============================================
Constant            Value   Meaning
==================  ======  ===============================================
LANES               2       Patches per cycle, one per lane
SLOTS               16      Cycles per range bin, ceil(32 / LANES)
BINS                128     Range bins per window
WINDOW              2048    Cycles per window
TRIGGER_LATENCY     40      Trigger sampling edge to the first ``ch_valid``
TILE_LATENCY        14      ``mac_last`` at the tile input to ``ch_valid``
TILE_CHAINS         2       Scan chains per tile
TOP_CHAINS          16      Scan chains of the block
==================  ======  ===============================================

2. Units
========

The units of the top level are listed below with their clock.

======================  =====  =======================================================
Unit                    Clock  Function
======================  =====  =======================================================
``csu_reset_sync``      each   Two-flop synchronizer of ``rst_n`` release
``csu_sync_bits``       each   Two-flop synchronizer of a static or Gray-coded bus
``csu_clock_gate``      each   Wrapper of the kit's integrated clock gate
``csu_cmd_fifo``        both   16 x 64 asynchronous FIFO, Gray pointers
``csu_cmd_parse``       clk    Packet parser, configuration writes
``csu_seq``             clk    Arm state, trigger acceptance, slot and bin counters
``csu_pole_table``      clk    32 poles of 24 bits, one read port per lane
``csu_lane``            clk    Noise generator, AR(1) update, four state banks
``csu_steer``           clk    Four steering banks of one lane copy
``csu_sram_state``      clk    Wrapper of ``fakeram_256x64``
``csu_sram_steer``      clk    Wrapper of ``fakeram_256x128``
``csu_tile``            clk    Channel tile (hardened)
``csu_top``             both   Spine registers and integration
======================  =====  =======================================================

2.1 Parser to sequencer
-----------------------

The sequencer alone owns the armed state. The parser and the sequencer meet on
the signals below.

=================  =========  ======================================================
Signal             Direction  Description
=================  =========  ======================================================
``cfg_req``        to seq     A configuration packet waits or is being applied
``cfg_grant``      to parse   Granted; held while ``cfg_req`` stays high
``arm_we``         to seq     One cycle, while granted: arm with the fields below
``arm_count``      to seq     16-bit pulse count, 0 for no limit
``arm_clear``      to seq     Clear-state for the first window after the arm
=================  =========  ======================================================

``cfg_grant`` rises only in a cycle in which the sequencer is not issuing, does
not accept a trigger, and has counted at least ``DRAIN`` cycles since the last
slot it issued. ``DRAIN`` is 23 cycles: the last slot of a window whose
trigger was sampled at edge 0 issues at edge 2049, and the last ``ch_valid``
is high after edge 40 + 16 x 127 = 2072 and clears at 2073, so the earliest
grant is at edge 2074.
The grant clears the armed state. ``cfg_req`` falls after the last payload
word; ``arm_we``, if any, comes while the grant is still high.

2.2 Sequencer outputs
---------------------

The sequencer issues one slot per cycle while a window runs. Its registered
outputs are listed below.

=================  =====  ============================================================
Signal             Width  Description
=================  =====  ============================================================
``issue_valid``    1      A slot is issued in this cycle
``issue_bin``      7      Range bin, 0 to 127
``issue_slot``     4      Slot within the bin, 0 to SLOTS-1
``issue_clear``    1      This window reads every patch state as zero
``issue_busy``     1      A window issues, or its samples have not all left
=================  =====  ============================================================

2.3 Configuration writes
------------------------

The parser writes the following, only while granted. Every write lasts one
cycle.

======================================  ===============================================
Signals                                 Destination
======================================  ===============================================
``steer_we``, ``steer_index[9:0]``,      Both lane copies of steering bank
``steer_wdata[127:0]``                  ``steer_index[9:8]``, address ``steer_index[7:0]``,
                                        three edges after ``steer_we`` (staged at the
                                        spine centre and beside each SRAM group)
``pole_we``, ``pole_angle[4:0]``,       Pole table
``pole_data[23:0]``                     
``seed_we[LANES-1:0]``,                 The lane's noise generator; zero is replaced
``seed_data[63:0]``                     by the lane's default seed
``gain_we[15:0]``,                      Gain register of tile k, through the spine
``gain_data[37:0]``                     registers
======================================  ===============================================

3. Pipeline
===========

Edges are counted from the ``clk`` edge that samples a taken trigger (edge 0).
The first slot of a window passes the stages below; slot s of bin b follows
16b + s cycles later.

======  ==========================================  ===============
Edge    Register                                    Unit
======  ==========================================  ===============
0       Trigger capture, west edge                  ``csu_top``
1       Trigger retime, spine centre                ``csu_top``
2       Issue registers                             ``csu_seq``
3       State SRAM read                             ``csu_lane``
4       State read register                         ``csu_lane``
5       AR(1) partial products (pole halves)        ``csu_lane``
6       AR(1) products and complex sums             ``csu_lane``
7       Rounding, noise and saturation; x'          ``csu_lane``
8       Broadcast, spine centre; steering address   ``csu_top``
9       Steering SRAM read                          ``csu_steer``
9       Broadcast, quarter points                   ``csu_top``
10      Broadcast, beside each tile                 ``csu_top``
11      Tile input register                         ``csu_tile``
12      Complex multiply, partial products          ``csu_tile``
13      Complex multiply, products                  ``csu_tile``
14      Lane sum                                    ``csu_tile``
15      Accumulator (slot 0; slot 15 at edge 30)    ``csu_tile``
31      Hold register; turns over at 32-34 so that  ``csu_tile``
        it always holds the next gain operand
31-34   Gain operand registers, one cycle ahead     ``csu_tile``
32-36   Gain multiply, four issues in two stages    ``csu_tile``
37-38   Sum, round and saturate                     ``csu_tile``
39      Tile output register                        ``csu_tile``
40      Block output register                       ``csu_top``
======  ==========================================  ===============

The steering SRAM of the same slot is read so that ``a_data`` reaches the tile
port with ``x_data``, after edge 10. The strobes ``mac_valid``, ``mac_first``
and ``mac_last`` travel with ``x_data``.

Each state bank is read on one parity of the cycle count and written on the
other. A word holds the two patches of slots 2w and 2w+1; it is read for slot
2w at edge 3 + 16b + 2w, and both updated states are written back to it at
edge 10 + 16b + 2w, seven cycles later and on the other parity, with their own
bank select and enable, so that the last words of a bank are written
after the reads have moved on to the next bank. Windows taken 2,048 cycles
apart keep the parity, and a window that starts later reads bank 0 while the
last window's tail writes bank 3.

4. Clock gating
===============

Every enabled register group sits behind ``csu_clock_gate``, whose test enable
is ``scan_en``. Every gate's enable includes its domain's reset, because all
resets are synchronous. In the tile the gates stand side by side on
``clk``, so every tile flop is one gate below the clock pin and the tile's
insertion stays within its 200 ps share. Each covers one group, and together
they are open for reset, ``gain_we`` and every cycle from the first slot to
the last ``ch_valid``: the front registers (input to accumulator), the hold
register (also open for the first three gain phases), the gain stage, the output register and the gain register. At the
top the groups are: each lane and each state bank's write-back registers, the pole
table, the parser's payload registers, each command FIFO word, the spine's
slot pipeline and broadcast registers (open while ``issue_busy``), the steering
write stages, and the gain pipeline to the tiles. The layout copies a gate where its group is large or
spread: each clock cluster of the spine's groups gets its own copy, and each
command FIFO word's gate is copied once for each quarter of its 64 flops, so
that no gate drives a long net. Every copy has the gate's enable and test
enable.

5. Scan chains
==============

Every flop is an SDFH scan flop, swapped in after the floorplan and stitched
by location after the first global placement. At the top each chain keeps
its flops and is stitched again once the clock tree is built: the flops are
taken group by group, a group being those on one clock net, latest clock
first, so that a scan hop seldom goes to a flop clocked later than its own.
The kit's scan flop has only an inverted output, so a chain inverts when it
holds an odd number of flops.
The chains of the current layouts are listed below; the scan flush
simulation checks each one's length and polarity.

=========  ======  =====================================================
Level      Chains  Length and polarity
=========  ======  =====================================================
csu_tile   2       637 flops each, inverting
csu_top    16      1,409 to 2,512 flops each, including both chains of
                   the chain's tile; chain 0 carries the 1,052 ``fclk``
                   flops first, then a lockup latch
=========  ======  =====================================================

Top chain k runs from ``scan_in[k]`` through its share of the top's own
flops, then both chains of tile k, to ``scan_out[k]``. Every chain therefore
ends inside a tile, which holds no synchronizer.

While shifting, every scan flop takes its scan input, so the ``D`` pins of
the ``clk`` flops that the command FIFO feeds from ``fclk`` capture nothing.
The shift constraints leave hold from ``fclk`` to those pins unchecked and
keep their setup. Chain 0 passes from ``fclk`` to ``clk`` only through the
lockup latch, whose path to the next scan input is timed in both checks.

6. Floorplan
============

The figures are those of the current layouts (runs ``csu_tile_signoff_2``
and ``csu_top_signoff_16``); the scripts derive every size from the netlist
and the views, in ``flow/LEVEL/setup.tcl`` and ``floorplan.tcl``.

6.1 Channel tile
----------------

======================  =====================================================
Item                    Plan
======================  =====================================================
Outline                 60.696 x 43.740 um die, 58.536 x 41.580 um core:
                        40 bit-slice columns of 27 sites and two end caps
                        wide, 154 rows high, at 58% utilisation
Slices                  The multiply-accumulate registers of each bit fixed
                        in their column before placement
Pins                    Inputs, clock and scan on the spine-facing edge (the
                        south edge of a north-row tile), ``clk`` at its
                        middle; ``ch_data`` and ``ch_valid`` on the
                        die-facing edge; all on M5
Layers                  Signals M2 to M6, clock M4 to M6
Power                   M1/M2 rails, M5 straps up and M6 straps across the
                        tile; the M6 straps are the tile's supply pins
======================  =====================================================

6.2 Top
-------

======================  =====================================================
Item                    Plan
======================  =====================================================
Outline                 525.312 x 198.180 um die, 2.65 : 1; 1.08 um margins
Tiles                   Two rows of eight at a pitch of 64.800 um, channels
                        0-7 north (R0), 8-15 south (mirrored about x), each
                        with its inputs facing the spine; plain channels of
                        4.104 um, the two tiles' keep-outs
Spine                   A band of upright SRAMs (84 um) between two logic
                        strips of 8.64 um: steering banks of channels 0-3 and
                        8-11 west, state banks (lane 0 over lane 1) at the
                        centre, steering banks of channels 4-7 and 12-15
                        east; each SRAM pair faces one logic column
Output strips           3.24 um above the north row and below the south row,
                        for the block output registers beside their pins
East end                A column beside the tiles for the clock trunk
Pins                    ``clk`` at the northeast corner; ``ch_*`` above and
                        below their tiles; command, trigger, ``fclk``,
                        ``rst_n`` and scan on the west edge
Layers                  Signals M2 to M7; power M8 and M9
Power                   M1/M2 rails, M5/M6 straps over the spine and strips,
                        M7 straps over the die joining the tiles' M6 straps,
                        M8/M9 mesh with the block's supply pins on M9; M5
                        straps over each SRAM join its M4 stripes
======================  =====================================================

The SRAMs stand upright because turned flat their pins cannot be reached
(plan review P-1). The band's height then sets the spine's, and the top's
utilisation is 35.4% against the 52% asked for (open, section 4 of the
README).

7. Clocking
===========

7.1 Compute clock
-----------------

``clk`` enters at the northeast corner. A trunk of BUFx24 buffers runs down
the east end and west along the spine's middle to its centre, in three
stages; from there a balanced tree of two levels (halves, then quarters)
reaches a node above each pair of tile columns, so that every column sits
behind the same stages and the same length of wire. Each column has two
taps on its node:

- a tile tap, for the two tile clock pins of its column; the tile's own
  tree (about 174 ps at SS) takes the place of the top's lower levels;
- a logic tap, which drives sub-taps of at most 16 roots each, and late
  roots moved up to it, up to 12 pins in all. A root is a copy of a
  register group's clock gate, or a buffer for free registers, standing
  amid a cluster of at most 80 registers within 60 um; the tree builder
  builds only below each root.

Each SRAM clock pin has a buffer of its own, timed to arrive about 40 ps
ahead of the registers that drive the SRAM's inputs, for their hold. The
clock stage balances the roots against the tiles' registers on placement
estimates, with delay buffers ahead of early roots and late roots moved up
to their tap. After routing, a clock ECO takes delay buffers out again from
ahead of clusters that extraction shows more than 15 ps after the tiles'
latest register. The trunk and taps are routed on M4 to M7 with double
width and spacing.

=====================================  =========  ==========================
Figure (SS)                            Limit      Current layout
=====================================  =========  ==========================
Insertion, ``clk`` pin to every flop   595 ps     587.5 ps (flat timing)
and SRAM clock pin
Skew over those sinks                  100 ps     85.2 ps (flat timing)
Insertion inside the tile              200 ps     about 174 ps
Clock slew at registers, TT            60 ps      25.3 ps at the top
=====================================  =========  ==========================

7.2 Fabric clock and reset
--------------------------

``fclk`` clocks only the write side of the command FIFO, beside the west
pins. Its tree is the tree builder's; each FIFO word's clock gate is copied
once for each quarter of the word's 64 flops, amid them. ``rst_n`` reaches
one two-flop synchronizer for each clock (interface datasheet, section 2);
the synchronized reset of ``clk`` is copied at the spine's centre, at the
quarter points and beside each tile and output strip, so that every tile and
its output registers leave reset at the same edge.
