==============================================
Array clutter synthesizer: block specification
==============================================

The clutter synthesizer is hardened as two levels. ``csu_tile`` is one receive
channel's multiply-accumulate tile, laid out once and placed sixteen times.
``csu_top`` holds the spine: command FIFO and parser, sequencer, the three
patch generator lanes, 24 SRAMs, the broadcast and output registers, and the
sixteen tiles. The ports and the function seen at them are given in the
interface datasheet. This document gives the implementation that meets them.

1. Parameters
=============

The block is sized by the constants of ``csu_pkg``, listed below. ``LANES`` is
the only sizing choice, and the testbench never overrides it.

==================  ======  ===============================================
Constant            Value   Meaning
==================  ======  ===============================================
LANES               3       Patches per cycle, one per lane
SLOTS               11      Cycles per range bin, ceil(32 / LANES)
BINS                128     Range bins per window
WINDOW              1408    Cycles per window, BINS x SLOTS
TRIGGER_LATENCY     35      Trigger sampling edge to the first ``ch_valid``
TILE_LATENCY        14      ``mac_last`` at the tile input to ``ch_valid``
TILE_CHAINS         2       Scan chains per tile
TOP_CHAINS          16      Scan chains of the block
==================  ======  ===============================================

Each channel therefore gives one sample every 11 cycles, which is 96.6 MS/s
at 1.0625 GHz, and a window of 128 bins takes 1,408 cycles.

2. Units
========

The units of the top level are listed below with their clock.

==========================  =====  =======================================================
Unit                        Clock  Function
==========================  =====  =======================================================
``csu_reset_sync``          clk    Two-flop synchronizer of ``rst_n``
``csu_reset_sync_async``    each   Two-flop synchronizer that ``rst_n`` clears at once
``csu_sync_bits``           each   Two-flop synchronizer of a static or Gray-coded bus
``csu_clock_gate``          each   Wrapper of the kit's integrated clock gate
``csu_cmd_fifo``            both   16 x 64 asynchronous FIFO, Gray pointers
``csu_cmd_parse``           clk    Packet parser, configuration writes
``csu_seq``                 clk    Arm state, trigger acceptance, slot and bin counters
``csu_pole_table``          clk    32 poles of 24 bits, three read ports (one per lane)
``csu_lane``                clk    Noise generator, AR(1) update, four state banks
``csu_steer``               clk    Four steering banks, one full copy of the table
``csu_sram_state``          clk    Wrapper of ``fakeram_256x64``
``csu_sram_steer``          clk    Wrapper of ``fakeram_256x128``
``csu_tile``                clk    Channel tile (hardened)
``csu_top``                 both   Spine registers and integration
==========================  =====  =======================================================

There are three instances each of ``csu_lane`` and ``csu_steer``, one per
lane, so the block holds 12 state banks and 12 steering banks.

2.1 Parser to sequencer
-----------------------

The sequencer alone owns the armed state. The parser and the sequencer meet on
the signals below.

=================  =========  ======================================================
Signal             Direction  Description
=================  =========  ======================================================
``cfg_req``        to seq     A configuration packet waits or is being applied
``cfg_grant``      to parse   Granted, and held while ``cfg_req`` stays high
``arm_we``         to seq     One cycle, while granted. Arms with the fields below
``arm_count``      to seq     16-bit pulse count, 0 for no limit
``arm_clear``      to seq     Clear-state for the first window after the arm
=================  =========  ======================================================

``cfg_grant`` rises only in a cycle in which the sequencer is not issuing, does
not accept a trigger, and has counted at least ``DRAIN`` cycles since the last
slot it issued. ``DRAIN`` is ``TRIGGER_LATENCY - SLOTS - 1`` = 23 cycles. The
last slot of a window whose trigger was sampled at edge 0 issues at edge 1409,
and the last ``ch_valid`` is high after edge 35 + 11 x 127 = 1432 and clears
at 1433, so the earliest grant is at edge 1434. The grant clears the armed
state. ``cfg_req`` falls after the last payload word, and ``arm_we``, if any,
comes while the grant is still high.

2.2 Sequencer outputs
---------------------

The sequencer issues one slot per cycle while a window runs. Its registered
outputs are listed below.

=================  =====  ============================================================
Signal             Width  Description
=================  =====  ============================================================
``issue_valid``    1      A slot is issued in this cycle
``issue_bin``      7      Range bin, 0 to 127
``issue_slot``     4      Slot within the bin, 0 to 10
``issue_clear``    1      This window reads every patch state as zero
``issue_busy``     1      A window issues, or its samples have not all left
=================  =====  ============================================================

The sequencer takes a trigger while it is idle or draining, or in the cycle
in which the last slot of a window issues, so that the next window starts on
the following edge without a gap. This gives the 1,408-cycle trigger rule of
the interface datasheet, section 4.1.

2.3 Configuration writes
------------------------

The parser writes the following, only while granted. Every write lasts one
cycle.

======================================  ===============================================
Signals                                 Destination
======================================  ===============================================
``steer_we``, ``steer_index[9:0]``,     Steering bank ``steer_index[9:8]`` of all
``steer_wdata[127:0]``                  three lane copies, address ``steer_index[7:0]``,
                                        three edges after ``steer_we`` (staged at the
                                        spine centre and beside each SRAM group)
``pole_we``, ``pole_angle[4:0]``,       Pole table
``pole_data[23:0]``
``seed_we[2:0]``,                       The lane's noise generator. Zero is replaced
``seed_data[63:0]``                     by the lane's own default seed
``gain_we[15:0]``,                      Gain register of tile k, through the spine
``gain_data[37:0]``                     registers
======================================  ===============================================

3. Pipeline
===========

Edges are counted from the ``clk`` edge that samples a taken trigger (edge 0).
The first slot of a window passes the stages below, and slot s of bin b
follows 11b + s cycles later.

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
7       Rounding, noise and saturation, x'          ``csu_lane``
8       Broadcast, spine centre, steering address   ``csu_top``
9       Steering SRAM read                          ``csu_steer``
9       Broadcast, quarter points                   ``csu_top``
10      Broadcast, beside each tile                 ``csu_top``
11      Tile input register                         ``csu_tile``
12      Complex multiply, partial products          ``csu_tile``
13      Complex multiply, products (33 bits)        ``csu_tile``
14      Lane sum of three products (35 bits)        ``csu_tile``
15      Accumulator (slot 0, slot 10 at edge 25)    ``csu_tile``
26      Hold register, which turns over at 27-29    ``csu_tile``
        so that it always holds the next gain
        operand
26-29   Gain operand registers, one cycle ahead     ``csu_tile``
27-31   Gain multiply, four issues in two stages    ``csu_tile``
32-33   Sum, round and saturate                     ``csu_tile``
34      Tile output register                        ``csu_tile``
35      Block output register                       ``csu_top``
======  ==========================================  ===============

The steering SRAM of the same slot is read so that ``a_data`` reaches the tile
port with ``x_data``, after edge 10. The strobes ``mac_valid``, ``mac_first``
and ``mac_last`` travel with ``x_data``.

3.1 Trigger latency
-------------------

The latency of 35 cycles is the sum of the stages that a bin's sample waits
for. Slot 0 of bin 0 reaches the accumulator at edge 15. The accumulator then
takes the other ten slots of the bin, one per edge, so the bin sum is complete
at edge 25. The hold register takes it at edge 26, and the gain stage and the
tile output register take eight more edges, to edge 34. The block output
register follows at edge 35, so 15 + (SLOTS - 1) + 9 + 1 = 35. The sample of
bin b is in the block output register at edge 35 + 11b, and ``ch_valid`` is
high in the cycle after it. The 48-cycle limit leaves 13 cycles spare. The
tile adds 14 cycles from ``mac_last`` at its input (after edge 20) to its
``ch_valid`` (after edge 34).

3.2 Lanes and the empty slot
----------------------------

In slot s of a bin, lane k takes angle a = 3s + k, so the lanes interleave
and the 32 angles fill slots 0 to 9 of every lane and slot 10 of lanes 0 and
1. Slot 10 of lane 2 would be angle 32, which does not exist, and that slot is
empty. An empty slot reads and writes no state and does not step its lane's
generator. Its x' is forced to zero and is sent with the slot's strobes, so
its products in every tile are exactly zero. The pole table and the steering
banks are still read in that slot, at angle 0 (32 taken modulo 32), and
neither value can reach a result.

3.3 State banks
---------------

Each lane keeps its patch states in four ``fakeram_256x64`` banks. A word
holds the states of two slots of one lane and bin, so an even slot reads the
word and the next odd slot takes its upper half from the read register. The
bank and word of a state are listed below.

=====================  =============================================================
Item                   Rule
=====================  =============================================================
Bank                   bin mod 4
Word w                 (bin div 4) x 6 + slot div 2, 0 to 191
Bits 31:0              State of slot 2w of the bin, I at 31:16
Bits 63:32             State of slot 2w+1. In word 5 of a bin, which holds slot
                       10 alone, this half is always written as zero
Words in use           192 of 256 in each bank. Lane 2 never reads or writes
                       word 5 of a bin, because its slot 10 is empty
=====================  =============================================================

A word is read for slot 2w of bin b at edge 3 + 11b + 2w. Its updated states
are written back once the slot that closes the word has its x', at edge
10 + 11b + 2w for a pair and at edge 19 + 11b for word 5. Each write-back
carries its own bank select and enable. Counted from edge 11b, one bin's
reads come at 3, 5, 7, 9, 11 and 13 and its write-backs at 10, 12, 14, 16, 18
and 19, so they never meet in one cycle.

A lane holds 128 x 6 = 768 words, so it needs at least three banks. Four
banks selected by bin mod 4 also keep consecutive bins apart, which an 11-cycle
bin requires. Because the bin is odd in length, the cycle parity of a bin's
reads flips from bin to bin. A bank that held bins b and b+1 would be read by
bin b+1 at 14, 16, 18 and 20 while bin b writes back at 14, 16 and 18. With
four banks a bank serves one bin every 44 cycles, and a bin's accesses span
edges 3 to 19 of its own count, so no access meets another. Because 128 is a
multiple of four, the bank order runs on from one window to the next, and the
same holds across windows at any spacing of 1,408 cycles or more.

3.4 Steering banks
------------------

Each lane reads its own copy of the steering table from four
``fakeram_256x128`` banks. Bank g holds channels 4g to 4g+3, channel 4g+j at
bits 32j+31:32j with I in the upper half, at address r x 32 + a, where r is
the range group (bin div 16) and a the angle. The four banks of a lane hold
the whole table of 1,024 words, so the 12 banks are three full copies. A
steering packet writes each word into bank g of all three copies in the same
cycle. While a window runs, every bank is read in every slot by its own lane,
at edge 9 + 11b + s, and its word feeds the four tiles of its channels.

4. Clock gating
===============

Every enabled register group sits behind ``csu_clock_gate``, whose test enable
is ``scan_en``. Every gate's enable includes its domain's reset, because all
resets are synchronous. In the tile the gates stand side by side on ``clk``,
so every tile flop is one gate below the clock pin and the tile's insertion
stays within its 200 ps share. Each covers one group, and together they are
open for reset, ``gain_we`` and every cycle from the first slot to the last
``ch_valid``. The groups are the front registers (input to accumulator), the
hold register (also open for the first three gain phases), the gain stage,
the output register and the gain register.

At the top the groups are each of the three lanes, each of the 12 state banks'
write-back registers, the pole table, the parser's payload registers, each
command FIFO word, the spine's slot pipeline and broadcast registers (open
while ``issue_busy``), the steering write stages, and the gain pipeline to the
tiles. The layout copies a gate where its group is large or spread. Each
clock cluster of the spine's groups gets its own copy, and each command FIFO
word's gate is copied once for each quarter of its 64 flops, so that no gate
drives a long net. Every copy has the gate's enable and test enable.

5. Scan chains
==============

Every flop of the block is on a scan chain. Each plain flop is swapped for
an SDFH scan flop after the floorplan. The kit has no scan flop with an
asynchronous clear or set, so the eight flops that have one keep their
master and take a scan multiplexer in front of ``D``: the four flops of the
command port's two reset synchronizers, which clear from ``rst_n`` at once,
and the command FIFO's two flush requests and two acknowledges, which the
synchronizers' outputs set or clear at once (section 7.2). The multiplexer
is an AO22 that passes the chain while ``scan_en`` is high and the function
while it is low, one inverter of ``scan_en`` serving all eight; the chain
enters at the multiplexer and leaves at the flop's inverted output, as at a
scan flop. The tester holds ``rst_n`` high while shifting. The
synchronizers' flops then carry chain data, so ``scan_en`` also holds the
set and clear of the four handshake flops off (``frst_n | scan_en`` and
``rst_n | scan_en`` in the FIFO). All flops are stitched by location after
the first global placement. At the top each chain takes
an equal share of the top's own flops, so that with its tile's flops every
chain is within one flop of the others. The ``fclk`` flops of the command
FIFO make two lead segments, north and south, on the two chains of the
column that holds them, and each segment ends in a lockup latch. The clk
flops are cut by x into eight columns, each as many flops as its two chains
still take, and each column by y into its south and north chain. Each chain
keeps its flops and is stitched again once the clock tree is built. The
flops are then taken group by group, a group being those on one clock net,
latest clock first, so that a scan hop seldom goes to a flop clocked later
than its own. The kit's scan flop has only an inverted output, so a chain
inverts when it holds an odd number of flops. The chains are listed below.
Their lengths come from the layouts, and the scan flush simulation checks
each one's length and polarity.

=========  ======  =====================================================
Level      Chains  Length and polarity
=========  ======  =====================================================
csu_tile   2       799 flops each, inverting
csu_top    16      650 or 651 of the top's own flops, then both chains
                   of the chain's tile (1,598 flops), 2,248 or 2,249 in
                   all. Chains 1 and 9 carry 526 ``fclk`` flops each
                   first, then a lockup latch and 125 or 124 ``clk``
                   flops. Chains 0 to 6 (651 top flops) invert, 7 to 15
                   (650) do not
=========  ======  =====================================================

Top chain k runs from ``scan_in[k]`` through its share of the top's own
flops, then both chains of tile k, to ``scan_out[k]``. Every chain therefore
ends inside a tile, which holds no synchronizer.

While shifting, every scan flop takes its scan input, so the ``D`` pins of
the ``clk`` flops that the command FIFO feeds from ``fclk`` capture nothing.
The shift constraints leave hold from ``fclk`` to those pins unchecked and
keep their setup. Chains 1 and 9 pass from ``fclk`` to ``clk`` only
through their lockup latches, whose paths to the next scan input are timed
in both checks.

6. Floorplan
============

The floorplan follows the data flow. The 24 SRAMs stand in one band along the
spine, the broadcast runs from the spine's centre to the quarter points and on
to each tile, and every steering bank stands on the side of the block whose
tiles it feeds. The scripts derive every size from the netlist and the views,
in ``flow/LEVEL/setup.tcl`` and ``floorplan.tcl``. The figures below are
those of the layouts that the README names.

6.1 Channel tile
----------------

The tile's plan is listed below.

======================  =====================================================
Item                    Plan
======================  =====================================================
Outline                 Derived from the synthesized cell area at 58%
                        utilisation: 40 bit-slice columns wide, with as many
                        rows as that area needs. The aspect is the one that
                        the trunk trial chooses (section 7.1).
                        At three lanes the tile is 60.696 x 56.430 um, a
                        core of 58.536 x 54.270 um (201 rows) at 57.9%
Slices                  Bit k of every partial-product, product, lane-sum
                        and accumulator register fixed in column k before
                        placement, one band of rows per stage (section 8)
Pins                    Inputs, clock and scan on the spine-facing edge (the
                        south edge of a north-row tile), ``clk`` at its
                        middle. ``ch_data`` and ``ch_valid`` on the
                        die-facing edge. All pins on M5
Layers                  Signals M2 to M6, clock M4 to M6
Power                   M1/M2 rails, M5 straps up and M6 straps across the
                        tile. The M6 straps are the tile's supply pins
======================  =====================================================

The tile's width sets the die's, so the outline is fixed only after the trunk
trial.

6.2 Top
-------

The top's plan is listed below.

======================  =====================================================
Item                    Plan
======================  =====================================================
Outline                 Two tile rows and the spine high, eight tiles wide:
                        525.312 x 220.320 um (2.38:1, 115,737 um2), within
                        the die-area goal of the RTL freeze
Tiles                   Two rows of eight, channels 0-7 north (R0) and 8-15
                        south (mirrored about x), each with its inputs
                        facing the spine. Tile pitch 64.800 um, which
                        leaves plain channels of 4.104 um
Spine                   One band of upright SRAMs, 84 um high, in 18
                        columns in nine pairs. A pair is two columns
                        facing one 18.144 um logic column, 51.84 um in
                        all, so the band is 466.56 um long, centred on
                        the core. West, the six steering banks of channels
                        0-3 and 8-11 (banks 0 and 2 of each lane). Centre,
                        the six stacked pairs of state banks of lanes 0 to
                        2. East, the six steering banks of channels 4-7 and
                        12-15 (banks 1 and 3 of each lane)
Logic strips            One strip above and one below the band, holding the
                        clock's nodes and the beside-tile broadcast and
                        steering registers, 8.10 um each (18 rows and
                        the keep-outs of the tiles and SRAMs)
Spine logic             The band is shorter than the tile rows. The command
                        FIFO, parser, trigger capture and reset
                        synchronizers stand at its west end by their pins.
                        The lanes, sequencer, pole table and the broadcast's
                        centre register stand in gaps beside the state
                        banks, and the quarter-point copies and steering
                        registers beside the tiles that they feed
Output strips           Above the north row and below the south row, for the
                        block output registers beside their pins,
                        2.16 um each (4 rows and the tiles' keep-out)
Keep-outs               2.0 um around every SRAM and beside every tile;
                        1.08 um (four rows) above and below a tile, whose
                        pins there are on M5
East end                A column beside the tiles for the clock trunk
Pins                    ``clk`` at the northeast corner. ``ch_*`` above and
                        below their tiles. Command, trigger, ``fclk``,
                        ``rst_n`` and scan on the west edge
Layers                  Signals M2 to M7, power M8 and M9
Power                   M1/M2 rails, M5/M6 straps over the spine and strips,
                        M7 straps over the die joining the tiles' M6 straps,
                        and an M8/M9 mesh with the block's supply pins on
                        M9. M5 straps over each SRAM join its M4 stripes
======================  =====================================================

The SRAMs stand upright because turned flat their pins cannot be reached
(plan review P-1). The band's height then sets the spine's. The 256x64 banks
are 42 um high, so two of them stack in the height of one 256x128 bank.

The top's utilisation counts its own cells and SRAMs over the core less the
tiles' footprints. The 24 SRAMs take 25,281 um2 of it. The logic strips hold
the clock's nodes and the registers beside the tiles, and they stay unless a
clock trial shows that the clock meets its limits without them. The
utilisation is measured at each floorplan. On the kept outline it is 52.1%
at the floorplan (30,932 um2 of cells and SRAMs over 59,330 um2), against
52% (run record "Closure on the frozen RTL", section 2).

7. Clocking
===========

7.1 Compute clock
-----------------

``clk`` enters at the northeast corner. A trunk of BUFx24 buffers runs down
the east end and west along the spine's middle to its centre. From there a
balanced tree of two levels (halves, then quarters) reaches a node above each
pair of tile columns, so that every column sits behind the same stages and
the same length of wire. Each column has three taps on its node.

- A tile tap drives the two tile clock pins of its column. The tile's own tree
  takes the place of the top's lower levels.
- Two logic taps, one for the north half of the column and one for the south
  half, drive sub-taps of at most 16 roots each, and late roots moved up to
  them, up to 12 pins each. A root is a copy of a register group's
  clock gate, or a buffer for free registers, standing amid a cluster of at
  most 80 registers within 60 um. The tree builder builds only below each
  root.

Each of the 24 SRAM clock pins has a buffer of its own, timed to arrive about
40 ps ahead of the registers that drive the SRAM's inputs, for their hold,
but no more than 50 ps ahead of the tiles' registers, for the skew.
The clock stage balances the roots against the tiles' registers on placement
estimates, with delay buffers ahead of early roots and late roots moved up to
their tap. A root takes as many whole delay buffers (about 34.5 ps each at
SS) as fit in the time it is early, so that none is pushed past the aim,
since the insertion limit binds; an SRAM takes the number nearest its aim. After routing, a clock ECO takes delay buffers out again from
ahead of clusters that extraction shows more than 15 ps after the tiles'
latest register. A cluster that stays that late with no delay buffer left
has its root moved up from its sub-tap to the tap, within the tap's twelve
pins. An SRAM clock pin that comes after the tiles' latest register loses
delay buffers ahead of its clock buffer in the same ECO, while its paths keep
20 ps of setup at SS and of hold at FF and it stays within 40 ps of that
register. The trunk and taps are routed on M4 to M7 with double width
and spacing.

Insertion is the binding clock target, and the trunk's length grows with the
die's width. The outline is therefore chosen by a trunk trial before any
placement. The trunk, the taps and the tiles' timing views are built at SS on
two or three tile aspects, and the outlines are ranked by insertion and skew
first, then by the top's utilisation, and then by the aspect ratio nearest
3:1 that those allow. The insertion limit is shared as 200 ps inside a tile
and 395 ps from the ``clk`` pin to a tile's clock pin.

The clock figures and their limits are listed below. Each clock run reports
insertion and skew flat, over both levels routed. The figures are those of
flat timing on the parasitics of sign-off runs ``csu_tile_signoff_4`` and
``csu_top_signoff_21``, and of those runs' clocks check.

=====================================  =========  ==========================
Figure (SS)                            Limit      Three-lane layout
=====================================  =========  ==========================
Insertion, ``clk`` pin to every flop   595 ps     588.5 ps
and SRAM clock pin
Skew over those sinks                  100 ps     88.0 ps
Insertion inside the tile              200 ps     181.2 ps (mean)
Clock slew at registers, TT            60 ps      37.3 ps top, 27.1 ps tile
=====================================  =========  ==========================

7.2 Fabric clock and reset
--------------------------

``fclk`` clocks only the write side of the command FIFO, beside the west
pins. Its tree is the tree builder's, and each FIFO word's clock gate is
copied once for each quarter of the word's 64 flops, amid them. ``rst_n``
reaches three two-flop synchronizers (interface datasheet, section 2). The
one of the ``clk`` domain is released and asserted through its two flops,
and its reset is copied at the spine's centre, at the quarter points and
beside each tile and output strip, so that every tile and its output
registers leave reset at the same edge. The command port has one
synchronizer on each clock whose flops the pin clears at once and releases
through them: on ``fclk`` for the FIFO's write side, on ``clk`` for its read
side and the parser. A side whose clock is stopped is thus in reset from the
pin's fall and stays in it for the first two edges of its clock after the
release, so that it neither takes nor gives a word from before the reset.
The read side's reset and flush also return the parser to header position
and drop its configuration request at once, so that a packet from before the
reset is neither granted nor applied.

Each of these two resets also sets its side's flush request and clears its
side's acknowledge at once, clock running or not, and its synchronizer
releases both. Every register of the handshake thus holds a known value
from the pin's fall, also at power-up with either clock stopped, and no
acknowledge from before the reset can end a request. Each side then holds
until the other side's clock has run that side out of reset and its
request has been acknowledged, so neither side takes or gives a word
between the end of its own flush and the other side's (plan review, DR-30,
DR-33 and DR-34).

7.3 Reset length
----------------

``rst_n`` must be held low until every register that it clears has taken
it. The paths are listed below with their worst case. Each count includes
one edge for the phase of the change, since a change that comes too close
before an edge is taken one edge later, and the pin adds one compute period
of wire (0.941 ns), which the constraints bound. The fabric period is about
2.13 compute periods. The ``clk`` domain's path is the longest.

=========================================  ========================  ========
Path                                       Edges                     Worst
=========================================  ========================  ========
Reset of the ``clk`` domain through two    7 ``clk``                 7.5 ns
synchronizer stages, three spine copies
and the acting edge
Reset of the command port's ``fclk``       2 ``fclk``                4.9 ns
side, cleared by the pin, and the acting
edge
=========================================  ========================  ========

The command FIFO's flush handshake runs after the release. Each side's
reset sets its flush request and clears its acknowledge at once and holds
them for as long as ``rst_n`` is low (section 7.2), so no request is
acknowledged during the reset. Once released, each side acknowledges the
other's request, each request ends when its acknowledge has crossed back,
and each acknowledge ends when the end of the request has crossed to it.
``cmd_ready`` stays low until the four registers of the handshake and their
crossing copies on the ``fclk`` side are all low, and rises then. The time
from the release to that rise is set by the later of the two chains below,
counted as above, with one compute period of wire for the pin and for each
crossing.

=========================================  ========================  ========
From the release to ``cmd_ready`` high     Edges                     Worst
=========================================  ========================  ========
Write side out of reset and its            8 ``fclk``, 4 ``clk``     22.6 ns
acknowledge set, its crossing and the
read request's end, that end's crossing
and the acknowledge's end
Read side out of reset and its             7 ``fclk``, 8 ``clk``     25.3 ns
acknowledge set, its crossing and the
write request's end, that end's crossing
and the acknowledge's end, and its
crossing back to the ``fclk`` side
=========================================  ========================  ========

A side leaves reset within three edges of its own clock after the release
(two synchronizer stages and the phase), and its acknowledge is set at the
next. A change crosses in at most three edges of the other clock, and the
register that it ends takes one more. In the
four-state reset check, with both clocks running (``fclk`` at 2.0 ns),
``cmd_ready`` rose at the seventh ``fclk`` edge after the release, 12 to 14
ns after it, on the RTL and on release 1.6's final netlists.

The specified minimum is 16 cycles of each clock with both clocks running.
With ``fclk`` at 500 MHz that is 32 ns (34 ``clk`` cycles), which covers the
reset paths with about 24 ns to spare. The fabric then waits for
``cmd_ready`` (integration notes, section 7). A reset while one clock is
stopped must be held for 16 cycles of the running clock; the flush then
runs after the other clock has started and the release has reached both
sides, and ``cmd_ready`` rises when it ends.

8. Bit-slice plan
=================

The registers of the tile's multiply-accumulate pipeline are placed in
bit-slice columns before placement, in bit order, and fixed. Every other
cell of the tile is then placed around them. The plan is a hand-off item,
written from the final tile layout as a table (section 8.4).

8.1 Columns and bit order
-------------------------

The tile's core is 40 columns wide, each of 27 sites (1.458 um), after two
end-cap sites at the west end. Column k spans x = 1.188 + 1.458k to
1.188 + 1.458(k + 1) um in the tile's own coordinates, column 0 at the west.
Column k holds bit k of every sliced register, which is the bit of weight
2^k in the product, so each adder's carry runs from column k to column k + 1
and bit k of each stage lies north of bit k of the stage before it. The tap
in every row stands on the boundary between columns 19 and 20, which leaves
26 free sites in each of those two columns.

The sliced registers are listed below. A register of one lane per row is
flattened by lane, so bit k of lane L has the index given.

================================  ============  =====  =====  ============  =======
Register                          Stage (edge)  Width  Flops  Index of bit  Columns
================================  ============  =====  =====  ============  =======
``partial_ii``, ``partial_qq``,   12            32     384    32L + k       0-31
``partial_iq``, ``partial_qi``
``product_i``, ``product_q``      13            33     198    33L + k       0-32
``lane_sum_i``, ``lane_sum_q``    14            35     70     k             0-34
``acc_i``, ``acc_q``              15            40     80     k             0-39
================================  ============  =====  =====  ============  =======

The stage is the pipeline edge of section 3, and the width is per lane
(partial products and products) or per register. The 732 flops are every
register of the pipeline from the partial products to the accumulator, which
is the set that the check of section 8.3 holds the plan to.

8.2 Bands and fixed placement
-----------------------------

A band is a group of rows for one stage, and the bands run south to north
in pipeline order. Each register and lane has its own row in its band, and
each band has one spare row, for a column that the centre tap blocks. A
register that finds no room in its own row in its column goes to the spare
row, then to the band's other rows. The bands of the 201-row tile are listed
below, in the tile's own coordinates.

==========  =========  ====  ==================  =====================================
Band        First row  Rows  y (um)              Rows in order
==========  =========  ====  ==================  =====================================
partial     96         13    27.000 to 30.510    ``ii``, ``qq`` of lanes 0 to 2, then
                                                 ``iq``, ``qi`` of lanes 0 to 2, spare
product     114        7     31.860 to 33.750    ``product_i`` of lanes 0 to 2, then
                                                 ``product_q``, spare
lane_sum    124        3     34.560 to 35.370    ``lane_sum_i``, ``lane_sum_q``, spare
accumulate  132        3     36.720 to 37.530    ``acc_i``, ``acc_q``, spare
==========  =========  ====  ==================  =====================================

The slice script runs on the floorplan, after the taps and end caps, and
places each register at the first free site of its column in its row, in the
row's orientation, and fixes it (DEF status ``FIXED``). No later stage moves
a fixed cell. Every other cell is placed by timing-driven global placement
at a density of 0.70 with the sliced registers in place, and their
connections pull the input registers south of the first band and the hold
register north of the last. No fence or blockage is drawn. On the final
tile of sign-off run ``csu_tile_signoff_3`` the input registers lie at a
median y of 12.7 um (``x_in``) and 7.2 um (``a_in``), and the hold
registers between y = 37.5 and 43.2 um. Scan stitching, the clock tree, repair and
routing follow as for any placed cell. In the south row of the top the tiles
are mirrored about x, so the bands run north to south there and the columns
keep their order.

8.3 Script and check
--------------------

The plan and its check are the project files below.

==================================  ===========================================================
File                                Function
==================================  ===========================================================
``flow/csu_tile/slices.tcl``        Slice script, ``make tile-slices``. Takes ``LANES`` from
                                    ``rtl/csu_pkg.sv`` and the widths from the netlist, places
                                    and fixes the registers, and writes each register's slice
                                    (column by band) to ``build/csu_tile/slices.tsv``
``scripts/slice_check.tcl``         Slice check, run on the placed tile by ``make tile-checks``
                                    and on the final tile by ``make tile-final-checks``. Fails
                                    on a register outside its slice, not fixed, missing from
                                    the layout, or of the pipeline but not in the plan.
                                    ``make tile-slice-fault`` shows it failing
``scripts/slice_plan.tcl``          Plan table of the final tile, ``make slice-plan``
                                    (section 8.4). ``make slice-plan-fault`` shows it refusing
                                    a layout with a register missing and one unplaced
==================================  ===========================================================

On the final tile of sign-off run ``csu_tile_signoff_3`` the slice check
read 732 registers and 0 faults, and ``make slice-plan`` wrote 732
registers in 40 columns.

8.4 Plan table
--------------

``make slice-plan`` reads the final tile layout
(``build/csu_tile/final/csu_tile.def``) and the slice script's plan, and
writes ``build/handoff/csu_tile/slice_plan.csv``. Its first line names the
generator, the layout and the layout's SHA-256. The columns are listed
below. The script writes no table, and exits 1, when a register of the plan
is missing from the layout, is not placed or not fixed, or does not lie
within the column of its bit, and when a register of the pipeline is not in
the plan. It exits 2 on a missing input.

===========  ===============================================================
Column       Content
===========  ===============================================================
register     Register and index, as in the RTL (``acc_i[5]``)
band         Band of section 8.2
bit          Bit k of the register's lane
column       Slice column that holds the cell, read from its placed location
x_um, y_um   Placed origin of the cell (lower left), tile coordinates
orient       Orientation of the cell (``R0`` or ``MX``, by row)
status       Placement status, ``FIXED``
===========  ===============================================================

9. Spare cells
==============

Both levels carry groups of spare cells for metal-only changes. A group is
one run of nine cells side by side in a row. The cells of a group and their
input pins are listed below. Every cell is of the RVT flavour (suffix
``_ASAP7_75t_R``).

=======  =========  =====================  =========================================
Kind     Cell       Inputs on the tie net  Use
=======  =========  =====================  =========================================
tie      TIELOx1    none                   Drives the group's tie net from ``L``
inv_a    INVx2      A                      Inverter
inv_b    INVx2      A                      Inverter
nand2    NAND2x1    A, B                   Two-input NAND
nor2     NOR2x1     A, B                   Two-input NOR
aoi21    AOI21x1    A1, A2, B              AND-OR-invert
oai21    OAI21x1    A1, A2, B              OR-AND-invert
mux2     AO22x1     A1, A2, B1, B2         Two-input multiplexer, with one of the
                                           group's inverters on the select
flop     SDFHx1     D, SI, SE, CLK         Scan flop, kept off the scan chains
=======  =========  =====================  =========================================

The kit has no two-input multiplexer cell, so the group's AO22 and one of
its inverters make one. A group is 3.942 um wide and one row high
(1.064 um2).

9.1 Naming, ties and placement status
-------------------------------------

A spare is named ``spare_<group>_<kind>``, with the group numbered from
``000`` in three digits, and the group's tie net ``spare_<group>_tie_lo``.
Every input pin of the group is on its tie net, the flop's clock pin
included, and every output pin is left open. The cells are fixed where they
are inserted (DEF status ``FIXED``). The gates, the tie cell and the tie net
are marked do-not-touch, so that no repair sizes, buffers or removes them.
The flop is not marked, because the clock tree builder stops on a marked
flop. With its clock pin on the tie net it is on no clock net, and no repair
reaches it.

9.2 Locations
-------------

In the tile the 18 groups are inserted by the slice script once the slices
are fixed, in free sites only. Sixteen stand on a four by four grid over the
rows south and north of the slice bands, at 10%, 32%, 78% and 95% of the
core's height and 12.5%, 37.5%, 62.5% and 87.5% of its width. The other two
stand in the free columns east of the partial-product and product bands
(section 8.2), at 92% of the core's width. Each group takes the free row
nearest to its grid point within 3 um, and in that row the free run nearest
to it. A grid point with no room within 3 um stops the flow. The 162 cells
take 19.16 um2, which adds 0.6 points to the tile's utilisation at the
floorplan (section 6.1), and the floorplan check counts them.

At the top, 81 groups (86.21 um2) are placed and fixed at the floorplan,
before any logic is placed, by the same rule with a reach of 4 um. One
stands in each output strip beside a tile and one in the spine strip that
each tile faces (32), four in each of the eleven logic columns of the SRAM
band at 20%, 40%, 60% and 80% of its height, beside the lanes' state and
steering banks (44), and five more in the west column at the command
port's end (5).

9.3 Scan
--------

Spare flops stay off the scan chains. The scan swap, both scan stitchers
and the floorplan and scan check pass over every instance whose name
matches the spare pattern (``spare_`` in the flow, ``spare_<group>_`` in
the check). The check leaves spare flops out of its chain and scan enable
counts and fails when a spare flop is on a chain. It still fails on an
ordinary flop without scan, since no flop is excused from being a scan
flop. Because the exception goes by name, an ECO that uses a spare flop
renames it out of the pattern, and a later stitch puts it on a chain.

The flow's constraint check lists a spare flop's clock pin as an unclocked
register pin. It passes over a group of such pins only when every pin of the
group is a spare flop's clock pin, and fails on any other.

9.4 Checks and hand-off
-----------------------

The spare targets are listed below. None of them rebuilds a layout.

=======================  ===============================================================
Target                   Function
=======================  ===============================================================
``tile-spare-check``,    Spare check on the final layout of the level. Fails on a group
``top-spare-check``      count other than the plan's, a group without each kind once as
                         its planned cell, a spare not fixed, an input pin off its
                         group's tie net, a tie net with another driver or load, or a
                         spare output on a net with other pins. Prints the spares by
                         kind and their share of the level's cell area. The kinds and
                         cells are read from the flow's own table
``tile-spare-fault``,    The spare check on a copy of the final layout with one spare
``top-spare-fault``      removed and one spare output on ``scan_en``. Passes only when
                         the check fails and names both faults
``scan-spare-fault``     The floorplan and scan check on three copies of the placed
                         tile. An ordinary flop swapped for a plain flop, an ordinary
                         flop taken off its chain, and a spare flop put on a chain must
                         each fail
``spare-table``          Spare table of each level for the hand-off
=======================  ===============================================================

``make spare-table`` writes ``build/handoff/csu_tile/spare_table.csv`` and
``build/handoff/csu_top/spare_table.csv`` from the final layouts. Its first
line names the generator, the layout and the layout's SHA-256. It writes no
table, and exits 1, when the layout holds no spare or an unplaced one. The
columns are listed below.

===========  ===============================================================
Column       Content
===========  ===============================================================
instance     Spare instance (``spare_005_nand2``)
kind         Kind of the table in section 9
cell         Cell of the instance as placed
x_um, y_um   Placed origin of the cell (lower left), level coordinates
orientation  Orientation of the cell as in DEF (``N`` or ``FS``, by row)
===========  ===============================================================

10. Trigger rule and release 1.2's ECO
======================================

From release 1.2 on, the block takes a trigger only on a rising edge of
``trig`` (interface datasheet, section 4.1). Release 1.2 made that change
as a metal-only ECO on release 1.1's final top; release 1.3 carries it in
the RTL and builds the top anew on every layer.

10.1 Logic
----------

A history register ``trig_history`` takes ``trig_capture`` at every edge and
has no reset. The retime register takes ``trig_capture & ~trig_history`` in
place of ``trig_capture``. The latency stays 35 cycles: the edge at which
the capture register takes the rising edge is cycle 0. In reset the
capture register is cleared, so the history register holds 0 from the
second edge of a reset on, and a ``trig`` held high through a reset is a
rising edge at the first edge after it, which the disarmed sequencer
ignores. The history register has no reset because release 1.2's spare
flop had none, and ``rtl/csu_top.sv`` of release 1.3 is, byte for byte, the
RTL against which sign-off proved release 1.2's ECO netlist, so that both
releases have one function (run record "Release 1.3: the trigger rule in
the RTL", section 2).

From release 1.3 the history register is an ordinary scan flop of the top.
Synthesis names it ``trig_history$_DFF_P_``, and the stitcher puts it on a
chain by place like every other flop.

10.2 Release 1.2: the metal-only ECO
------------------------------------

Release 1.2 (commit 3b91919) is release 1.1's final top with spare group 11
in use. The group's flop, renamed ``trig_history$_DFF_P_``, took the history
register; its NAND2 and inverter formed the retime register's new D term.
No cell was added, removed, moved or resized. Only the seven nets whose
pins changed were routed again, in a scratch session that held every other
net as fixed metal, and their wiring was spliced into the DEF. The wires
lie on M1 to M7 and V1 to V6, and no base layer changed. The history flop
joined chain 1 right after ``trig_capture`` (2,249 to 2,250 flops).

The ECO's patches, script, sign-off configuration (``csu_top_trigger_edge``)
and make targets (``eco-*``) stay at that commit, where ``make -k signoff``
rebuilds release 1.1 and applies the ECO. Its sign-off run is
``csu_top_trigger_edge_1``. The run record "Release 1.2: trigger on the
rising edge" gives the cells, nets, paths and checks. From release 1.3 the
81 spare groups of the top are all free again.
