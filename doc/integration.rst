============================================
Array clutter synthesizer: integration notes
============================================

The block is delivered as one hardened macro, ``csu_top``, that contains its
sixteen channel tiles and 24 SRAMs. The scene ASIC carries four copies, one
for each 16-channel subarray, so that the four serve its 64 channels. Each
copy is placed with its north edge towards the north upconverter block
(channels 0-7 of its subarray), its south edge towards the south
upconverter (channels 8-15), its west edge towards the command fabric and
the trigger, and its northeast corner at the landing of the clock
generator's output. These notes give what chip integration needs beyond the
interface datasheet.

Figures that follow from the final layout (outline, pin positions, clock
latencies, strap positions, chain lengths, drop) stand in tables that name
the run that made them, and they will change when either level is laid out
again (section 11). They describe release 1.6: the outline, pins, straps
and scan chains are those of the top's layout of sign-off run
``csu_top_signoff_29``, with the tile's layout of ``csu_tile_signoff_5``
(release 1.1), and the ``clk`` latencies of sections 2.1 and 2.2 come from
flat timing over both of them.

Release 1.6 has each side of the command FIFO clear its flush acknowledge
at the fall of ``rst_n``, as it sets its flush request, so that every
register of the handshake is known from the fall with or without its clock
(section 7), and has every flop on a scan chain, those with an asynchronous
clear or set behind a scan multiplexer (section 9). Its top is laid out
again from that RTL, with every signal pin at release 1.1's place by the
top's pin plan; the tile is release 1.1's, unchanged. For an integrator the
change from release 1.5 is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.6 against release 1.5
   * - Function
     - Unchanged at the ports. In a chip's four-state simulation of a
       power-up with one clock started after the release, ``cmd_ready`` has
       a known value throughout and rises once both clocks have run the
       flush; with ``clk`` the late one, the ``clk`` domain's outputs stay
       unknown until a reset that ``clk`` sees (interface datasheet,
       section 2)
   * - Outline, pins and layers
     - Unchanged: outline, rows, tile placement, supply straps, and every
       one of the 631 signal pins at release 1.1's to 1.5's place, layer
       and size (sections 3 to 5)
   * - Masks
     - Every mask of the top is new; the tile's are release 1.1's
   * - Port registers' clock
     - Mean insertion and worst output times at SS and FF moved, 1.6
       beside 1.5 in section 2.1; the ``fclk`` arrival moved (section 2.3)
   * - Flat timing
     - Passes at SS and FF: latest insertion 583.0 ps at SS against 595
       ps, skew 93.1 ps against 100 ps (release 1.5: 577.2 and 75.2 ps;
       section 2.2)
   * - Scan chains
     - Stitched anew, every flop on a chain, chains 0 to 6 inverting
       (section 9); test patterns of release 1.5 do not fit
   * - Cells and power
     - 53,965 top cells, 8,086.2 um2, 425.9 mW (release 1.5: 52,882,
       7,946.2 um2, 426.3 mW; section 5)
   * - Spare cells
     - All 81 groups of the top free (section 12)

1. Views
========

The hand-off views are collected by ``make handoff`` under ``build/handoff``,
one folder per level, and are listed below. Each comes from its level's
final layout. The top's folder also holds the verdict of its last sign-off
run (``SIGNOFF.txt``), and the block is signed off only when that reads PASS.
``MANIFEST.txt`` lists every file of the hand-off with its size and SHA-256.

==================  =====================================================
View                Content
==================  =====================================================
GDS                 ``csu_top`` with the tiles and SRAMs as instances,
                    and ``csu_tile``
LEF                 Abstract of each level, pins and obstructions
Liberty             One timing view per corner (SS, TT, FF)
Netlist             Final Verilog of each level
SPEF                Extracted parasitics of each level, one file per
                    corner. The kit has one set of RC rules, so the three
                    files of a level are the same extraction
SDC                 Constraints of each mode (``func``, ``shift``)
Slice plan          ``csu_tile/slice_plan.csv``, the tile's bit-slice
                    registers and their placed locations, written by
                    ``make slice-plan`` (block specification, section 8.4)
Spare table         ``csu_tile/spare_table.csv`` and
                    ``csu_top/spare_table.csv``, every spare cell with its
                    kind, cell, location and orientation, written by
                    ``make spare-table`` (section 12)
==================  =====================================================

The GDS of the top holds the SRAMs as instances of the kit's
``fakeram_256x64`` and ``fakeram_256x128``, whose layouts come from the kit.

``make handoff`` hands off release 1.6; older releases are handed off from
their own commits. The sources of release 1.6's hand-off are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Files
     - Source
   * - ``csu_top``: GDS, LEF, netlist, Liberty at SS, TT and FF
     - The top's final layout (``build/csu_top/final``); the GDS holds
       release 1.1's tile GDS as the tiles' cell
   * - ``csu_top``: SPEF per corner, ``SIGNOFF.txt``
     - Sign-off run ``csu_top_signoff_29`` of that layout
   * - ``csu_top``: SDC per mode and corner, timing reports at SS and FF
     - Sessions of the final DEF with that run's parasitics
       (``make handoff-timing``)
   * - ``csu_top``: ``port_clock_change.csv``
     - The port registers' mean clock insertion and worst output time at
       SS and FF, release 1.6 beside release 1.5 (section 2.1), from flat
       timing on sign-off's parasitics (``make handoff-port-clock``)
   * - ``csu_top``: ``spare_table.csv``
     - The top's spares (section 12)
   * - ``csu_tile``: every file
     - Release 1.1's tile (``csu_tile_signoff_5``), with its slice plan and
       spare table

2. Clocks
=========

2.1 Clock reference of the ports
--------------------------------

Every port budget counts from the mean arrival of ``clk`` at the block's own
port registers, as sign-off counts it. The port registers are top-level
flops. They are the trigger capture register at the west edge and the block
output registers beside the channel pins. The output delay of 375 ps on
``ch_*`` and the input delay of 425 ps on ``trig`` are the neighbours' share
of the cycle on that reference. The neighbours' capture and launch clocks
must therefore arrive with the latency of those registers, measured from
the ``clk`` pin. The latencies are listed below, from flat timing over both
levels routed (``make flat-timing FLAT_CORNER=SS``, then ``FF``), with the
5% derates of the constraints, on the parasitics of ``csu_tile_signoff_5``
and ``csu_top_signoff_29``, beside release 1.5's (flat timing in its clean
rebuild, run record "Release 1.5", section 7). They are stated figures for
integration and not limits of the block. The top's new placement and clock
tree moved them from release 1.5's, and sign-off, which counts from the
block's own mean, does not see that, so the neighbours' clocks follow the
figures of the release that the chip carries. The input delay of ``trig``
and the output delay of ``ch_*`` are unchanged. Release 1.6's flat timing
passed at both corners (section 2.2).

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Figure, from the ``clk`` pin
     - Release
     - SS
     - FF
   * - Block output registers (``ch_*``), mean insertion
     - 1.6
     - 551.3 ps (526.2 to 583.0)
     - 364.8 ps (345.0 to 390.1)
   * -
     - 1.5
     - 547.6 ps (530.6 to 573.2)
     - 360.8 ps (348.3 to 384.3)
   * - Trigger capture register (``trig``), insertion
     - 1.6
     - 545.8 ps
     - 361.3 ps
   * -
     - 1.5
     - 552.1 ps
     - 363.2 ps
   * - Worst output time
     - 1.6
     - 782.4 ps (``ch_valid[8]``)
     - 473.0 ps (``ch_data[374]``)
   * -
     - 1.5
     - 794.1 ps (``ch_data[104]``)
     - 479.8 ps (``ch_data[104]``)

From release 1.5 to 1.6 the output registers' mean moved by +3.7 ps at SS
and +4.0 ps at FF, the trigger capture register by -6.3 ps and -1.9 ps,
and the worst output by -11.7 ps and -6.8 ps. Release 1.6's worst output
at SS, ``ch_valid[8]``, is 545.6 ps of insertion and 236.8 ps from the
register's clock pin to the port; at FF, ``ch_data[374]``, 384.9 ps and
88.1 ps. Sign-off run ``csu_top_signoff_29`` holds the ``clk`` port
registers within 35.6 ps of their mean at SS, of the 47.05 ps allowed.
``port_clock_change.csv`` of the hand-off gives these figures with the
change (section 1); ``make handoff-port-clock`` writes it only from flat
timing that ended in PASS at both corners.

2.2 Compute clock
-----------------

``clk`` enters on M5 at the north edge, 3.0 um from the northeast corner
(section 4.1), where the clock generator's output lands. The block's own
tree runs from that pin to every flop and SRAM clock pin, including those
of the tiles, so the chip drives the pin alone and adds no tree inside the
outline. The figures below are from the same flat timing as section 2.1.

================================  ============  ===================  ===================
Figure                            Limit         SS                   FF
================================  ============  ===================  ===================
Insertion, earliest sink          --            489.9 ps             312.7 ps
Insertion, latest sink            595 ps        583.0 ps             390.1 ps
Skew over all 34,947 sinks        100 ps        93.1 ps              77.4 ps
Setup slack                       0 ps          +17.5 ps             +337.3 ps
Hold slack                        0 ps          +20.4 ps             +8.1 ps
Verdict                                         FLAT SS PASS         FLAT FF PASS
================================  ============  ===================  ===================

Release 1.6 meets the specification's insertion limit with 12.0 ps to
spare at SS (the margin aim is 10 ps) and the skew limit with 6.9 ps. The
latest sink is a block output register at both corners (``out_data[5][20]``
at SS, ``out_data[2][27]`` at FF), and the earliest is the SRAM clock pin of
``g_lane[1].u_lane.g_bank[3]`` at both. The worst setup path at SS is a lane
path (+17.5 ps), and sign-off reads the same. The worst hold at FF is a
broadcast register of the spine's quarter points to the one beside tile 12
(+8.1 ps), and sign-off reads the same. The tile crossings hold with +101.3
ps at SS and +14.2 ps at FF, and their worst setup is +57.8 ps at SS.
Sign-off does not see the insertion: its clock checks bound the port
registers' spread and the slew, not the latest insertion, and it times each
tile by its timing view, not flat. Release 1.5's flat timing read a latest
insertion of 577.2 ps at SS, skew 75.2 ps, setup +31.1 ps (a lane path) and
hold +8.1 ps at FF. Sign-off run ``csu_top_signoff_29`` reads a clock slew
of 33.9 ps at TT (limit 60 ps).

2.3 Fabric clock
----------------

``fclk`` enters on M4 at the west edge beside the command pins and clocks
only the write side of the command FIFO. It is asynchronous to ``clk``. The
command stream counts from the mean arrival of ``fclk`` at the FIFO's write
side in the same way, with 1.0 ns of input and output delay outside the
block. Sign-off run ``csu_top_signoff_29`` read that mean arrival as
191.5 ps at SS, 133.3 ps at TT and 100.7 ps at FF (release 1.5: 178.1,
123.5 and 93.1 ps), and the fabric's clocks follow it as in section 2.1.

The constraints bound the asynchronous paths as follows. The path from
``rst_n`` to ``cmd_ready`` is bounded to one fabric period (2.0 ns), of which
the 1.0 ns output delay lies outside the block, so that ``cmd_ready`` is low
at the fabric's register within one ``fclk`` period of the pin's fall. The
command FIFO's crossings, the path from ``rst_n`` to the reset
synchronizers, the clears of the command port's two synchronizers and the
paths from them (to the FIFO's flush requests and acknowledges among them) are bounded
to one compute period (0.941 ns). The
specification's limit on a maximum-delay bound (``max_delay_ns``) is one cap
for every bound, now 2.0 ns, so it does not guard the crossings. The
constraints' own 0.941 ns bounds guard them, and they must be kept when the
constraints are merged into the chip's.

3. Outline and layers
=====================

The block's outline and layers are listed below, from the abstract of the
layout of ``csu_top_signoff_29``. They are release 1.1's to 1.5's.

==================  =====================================================
Item                Value
==================  =====================================================
Outline             525.312 x 220.320 um (115,737 um2), origin at the
                    southwest corner
Rows                Start 1.080 um inside the outline on every side
Signal layers       M1 to M7 inside the block, with the pins on M4 (west)
                    and M5 (north and south)
Power layers        M8 and M9 mesh, with the supply pins on M9 (section 5)
Tiles               Two rows of eight ``csu_tile`` (60.696 x 56.430 um),
                    north row unmirrored, south row mirrored about x
==================  =====================================================

4. Pins
=======

The tables below were printed by ``python3 scripts/pin_map.py --lef
build/csu_top/final/csu_top.lef`` on the top's abstract, and are copied
here as printed. The final DEF of the layout of ``csu_top_signoff_29``
holds every one of the abstract's 633 pins, the 631 signal pins and the
M9 straps of ``VDD`` and ``VSS``, at the same layer, place and size.
Positions are pin centres in um from the southwest corner, x along the
north and south edges and y along the west edge. Every signal pin is a
shape 0.024 um wide and 0.084 um deep at the edge, except ``clk``
(0.024 x 0.480 um). No pin lies on the east edge.

The pins stand at release 1.1's places. The floorplan places every signal
pin from the top's pin plan (``flow/csu_top/pin_plan.tsv``, written by
``scripts/pin_plan.py`` from release 1.1's final DEF), and ``make
top-pin-check`` reads all 631 at their planned layer, place and size in the
final DEF. Release 1.2's metal-only change kept every pin, and each later
layout placed them by the plan, so the chip's routes to the block are
those of release 1.1 in every release since.

4.1 Pins by edge
----------------

The signal pins by edge and layer are listed below.

=====  =====  =============  ======  ====  ==================
Edge   Layer  Port           Dir     Pins  Position (um)
=====  =====  =============  ======  ====  ==================
North  M5     ``ch_data``    output  256   51.036 to 517.596
North  M5     ``ch_valid``   output  8     63.132 to 509.916
North  M5     ``clk``        input   1     522.300
South  M5     ``ch_data``    output  256   50.076 to 517.404
South  M5     ``ch_valid``   output  8     63.132 to 517.596
West   M4     ``scan_in``    input   16    59.676 to 160.476
West   M4     ``scan_out``   output  16    61.212 to 160.284
West   M4     ``scan_en``    input   1     115.548
West   M4     ``cmd_data``   input   64    131.676 to 157.404
West   M4     ``fclk``       input   1     151.260
West   M4     ``cmd_valid``  input   1     152.028
West   M4     ``rst_n``      input   1     152.988
West   M4     ``cmd_ready``  output  1     153.372
West   M4     ``trig``       input   1     154.716
=====  =====  =============  ======  ====  ==================

4.2 Channel pins
----------------

Each channel's pins stand on its own edge above or below its tile, as
listed below (x of the pin centres).

=======  =====  ====================  ==================  ===============
Channel  Edge   Data                  Data x (um)         ch_valid x (um)
=======  =====  ====================  ==================  ===============
0        North  ``ch_data[31:0]``     51.036 to 64.092    63.132
1        North  ``ch_data[63:32]``    113.052 to 128.796  110.748
2        North  ``ch_data[95:64]``    178.332 to 193.692  174.684
3        North  ``ch_data[127:96]``   248.220 to 258.396  257.436
4        North  ``ch_data[159:128]``  304.092 to 323.292  322.332
5        North  ``ch_data[191:160]``  366.876 to 387.804  387.996
6        North  ``ch_data[223:192]``  440.220 to 452.892  440.028
7        North  ``ch_data[255:224]``  509.724 to 517.596  509.916
8        South  ``ch_data[287:256]``  50.076 to 64.092    63.132
9        South  ``ch_data[319:288]``  113.820 to 128.796  115.740
10       South  ``ch_data[351:320]``  175.260 to 193.692  176.796
11       South  ``ch_data[383:352]``  247.644 to 258.396  257.628
12       South  ``ch_data[415:384]``  304.668 to 323.100  323.292
13       South  ``ch_data[447:416]``  370.524 to 387.804  387.996
14       South  ``ch_data[479:448]``  440.796 to 452.892  451.932
15       South  ``ch_data[511:480]``  508.188 to 517.404  517.596
=======  =====  ====================  ==================  ===============

5. Power
========

The block has one supply, ``VDD`` and ``VSS``, and its pins are the M9
straps of its own M8/M9 mesh. The chip connects its grid to every M9 strap.
The straps of the layout of ``csu_top_signoff_29`` are listed below
(centres across the strap, extent along it, in um).

=====  =====  ==========  =====  =====  ================  ======  =======================
Net    Layer  Direction   Count  Width  Centres           Pitch   Extent
=====  =====  ==========  =====  =====  ================  ======  =======================
VDD    M9     vertical    24     1.600  8.280 to 505.080  21.600  y 1.071 to 219.249
VSS    M9     vertical    25     1.600  5.080 to 523.480  21.600  y 1.071 to 219.249
VDD    M8     horizontal  10     1.600  8.280 to 202.680  21.600  x 1.664 to 522.520 (four
                                                                  from 3.576)
VSS    M8     horizontal  10     1.600  5.080 to 199.480  21.600  x 2.808 to 524.280
=====  =====  ==========  =====  =====  ================  ======  =======================

The M9 straps are the supply pins of the abstract, as the pin map prints
them (section 4). The M8 straps are inside the block and are not pins, and
are read from the final DEF's special nets. The chip connects to the M9
straps only. Below the mesh, M7 straps cross the whole die and join the
tiles' M6 supply pins, and M5 and M6 straps feed the spine and the SRAMs.
The straps are release 1.1's to 1.5's, every one at the same place.

The static drop limit of 3% per rail is shared out between the levels,
because their drops add. Sign-off feeds each level over its supply pins on
their top layer, so the figures below hold with every M9 strap of the top
held at the supply along its length. The drop in the chip's grid up to the
straps is not part of them.

=========  ======  =====================================  ====================
Level      Share   Measured, static, sustained workload   Run
=========  ======  =====================================  ====================
csu_top    2.5%    1.60% (11.2 mV, VSS)                   csu_top_signoff_29
csu_tile   0.5%    0.36% (2.5 mV)                         csu_tile_signoff_5
=========  ======  =====================================  ====================

Sign-off builds the block's power from three parts, and the drop counts
the same. Each SRAM counts twice: the power that its Liberty view gives on
the workload (73.1 mW for the 24 SRAMs), and on top of it the power that
the specification states for it, 5 mW for each of the 12 ``fakeram_256x64``
and 9 mW for each of the 12 ``fakeram_256x128`` (168 mW). Each tile counts
with the power of the tile's own sign-off run on the tile's window run
(8.864 mW, 141.8 mW for the sixteen). The top's own cells add 43.0 mW. The
block's power in run ``csu_top_signoff_29`` is 425.9 mW, of which
382.9 mW is the tiles and SRAMs (release 1.5: 426.3 mW, the top's own cells
43.4 mW). The top's drop on ``VDD`` is 1.51% (10.6 mV).

6. Keep-outs and blockages
==========================

The abstract obstructs the whole outline on every routing layer, M1 to M9,
and on the six threshold-voltage layers. The chip routes no wire across the
block on any layer and places no cell inside it, and reaches each signal pin
from outside the outline at the edge where the pin stands. The abstract asks
for no halo. The block's rows end 1.080 um inside the outline, so the chip's
own spacing rules to the outline apply as for any macro. The layout itself
has no placement or routing blockage.

7. Reset
========

``rst_n`` is asynchronous and active low. The command port's two sides enter
reset at its fall, with or without their clock, and its release is
synchronized into each clock domain by a two-flop synchronizer (interface
datasheet, section 2). The minimum length covers the longest path by which
the reset reaches the registers that it clears in each domain, as listed
below (block specification, section 7.3).

==================================  =======================  ==========================
Domain                              Minimum low time         Longest path cleared
==================================  =======================  ==========================
``clk`` (compute)                   16 ``clk`` cycles        Synchronizer, three spine
                                    (15.1 ns)                copies, 7.5 ns
``fclk`` (fabric)                   16 ``fclk`` cycles       Write side, cleared by
                                    (32 ns at 500 MHz)       the pin, 4.9 ns
Both, with both clocks running      32 ns (the longer)       The ``clk`` domain's,
                                                             7.5 ns
==================================  =======================  ==========================

The command FIFO's flush handshake runs after the release, since each side's
reset holds its flush request set and its acknowledge clear for as long as
``rst_n`` is low. ``cmd_ready`` rises when the handshake ends, at most 25.3
ns after the release with both clocks running (block specification,
section 7.3).

The reset sequence is as follows.

1. Start both clocks.
2. Pull ``rst_n`` low for at least 16 cycles of each clock, 32 ns with
   ``fclk`` at 500 MHz. ``cmd_ready`` falls combinationally within 1.0 ns of
   the fall at the pin. ``ch_valid`` is low and ``ch_data`` zero from the
   sixth ``clk`` edge after the fall. A reset while one clock is stopped is
   held for 16 cycles of the running clock, and the FIFO's flush then runs
   once the other clock has started after the release. It flushes the FIFO and returns
   the parser to header position, and after one that only ``fclk`` saw the
   ``clk`` domain keeps its configuration and arm state (interface
   datasheet, section 2).
3. Release ``rst_n``. ``cmd_ready`` stays low until both domains are out of
   reset and the flush handshake has ended, also while the other clock is
   stopped, and then rises. The fabric waits for it and needs no timer of its own.
   After a reset that one domain alone saw, the host resends whole packets.
4. Configure and arm the block (section 8). Triggers are ignored until it is
   armed.

After reset the pole table, gains and arm register hold zero and each lane's
seed its default. The state and steering memories hold unknown values until
written, or cleared by an ARM with clear-state.

8. Command stream and trigger
=============================

The command port is a 64-bit valid/ready stream on ``fclk``, behind an
asynchronous FIFO of 16 words. A word is taken on a rising ``fclk`` edge at
which ``cmd_valid`` and ``cmd_ready`` are both high. Words form packets of a
header and ``length`` payload words, and the header carries the sync value
16'hC5A7 at bits 63:48, the opcode at 47:40, a parameter at 39:24, flags at
23:16 and the length at 15:0 (interface datasheet, section 3.1). The
opcodes are STEER (8'h01), POLE (8'h02), SEED (8'h03), GAIN (8'h04) and ARM
(8'h05), with the payloads of the interface datasheet, section 3.2. A
configuration packet waits until no window runs and the last sample has
left, then disarms the block and is applied (interface datasheet,
section 3.3). While it waits the parser reads nothing more, so the FIFO
fills with the 16 words that follow the header and ``cmd_ready`` falls.

A bring-up after reset therefore sends the steering table (STEER), the
poles (POLE), the seeds if the defaults are not wanted (SEED), the channel
gains (GAIN) and an ARM with clear-state (flags bit 16). From then on the
block takes a trigger while it is armed and no configuration packet waits,
once at least 1,408 cycles have passed since the last trigger taken, and
channel k's sample of bin b is presented with ``ch_valid[k]`` high in the
cycle after edge 35 + 11b (interface datasheet, sections 4.1 and 4.2). What
counts as a trigger depends on the release, as listed below.

=======  ================================================  ============================
Release  Trigger                                           ``trig`` held high
=======  ================================================  ============================
1.0      Every ``clk`` edge at which ``trig`` is sampled   A window every 1,408 cycles
         high (level rule)
1.1      As 1.0 (level rule)                               A window every 1,408 cycles
1.2      A ``clk`` edge at which ``trig`` is sampled high  One window
         after a low sample at the edge before (rising
         edge)
1.3      As 1.2 (rising edge)                              One window
1.4      As 1.2 (rising edge)                              One window
1.5      As 1.2 (rising edge)                              One window
1.6      As 1.2 (rising edge)                              One window
=======  ================================================  ============================

Single-cycle pulses are taken alike by both rules, and pulses exactly
1,408 cycles apart give an unbroken stream, one sample every 11 cycles in
every channel. Under the rising-edge rule a refused edge is lost: a rising
edge less than 1,408 cycles after the last trigger taken gives no window
even if ``trig`` stays high past that point, and ``trig`` high when the ARM
packet is granted, or held through a reset, gives no window until it falls
and rises (interface datasheet, section 5). A trigger source for release
1.2 to 1.6 therefore brings ``trig`` low for at least one ``clk`` edge
between triggers and raises it once the hold-off has passed.

9. Scan
=======

Every flop of the block, tiles included, is on one of 16 scan
chains from ``scan_in[k]`` to ``scan_out[k]``, all on the west edge with
``scan_en``
(section 4.1). Shift mode holds ``scan_en`` at 1 and runs both clocks at
100 MHz, in phase, with ``rst_n`` held high. The constraints of that mode
give every port 2.0 ns of the 10 ns period outside the block. In functional
mode ``scan_en`` must be held at 0, and ``scan_out`` carries no function.
Every clock gate's test enable is ``scan_en``, so shifting clocks every
flop.

Chain k runs through an equal share of the top's own flops and then through
both chains of tile k (799 flops each). The 1,052 ``fclk`` flops of the
command FIFO are split in two lead segments of 526, at the start of chains
1 and 9. Each segment ends in its own lockup latch (``scan_lockup_fclk_1``,
``scan_lockup_fclk_9``), a latch that is transparent while ``fclk`` is low,
and the chain's ``clk`` flops follow it. Chains 1 and 9 are the only chains
that cross between clocks. The eight flops with an asynchronous clear or
set (the command port's reset synchronizers and the FIFO's flush requests
and acknowledges) take the chain through a scan multiplexer in front of
``D``, selected by ``scan_en`` (block specification, section 5); while
``scan_en`` is high their clears and sets from the synchronizers are held
off, and the tester holds ``rst_n`` high while shifting. The kit's scan
flop has only an inverted output, and a flop behind a scan multiplexer
inverts the same way, so a chain inverts when it holds an odd number of
flops. The tile's 1,598 flops are even in number, so the top's own count
sets the polarity.

The chains of the layout of ``csu_top_signoff_29`` are listed below, from
the top's stitching report (``build/csu_top/reports/scan_chains.txt``). The
scan flush simulation shifted every one of them on the final netlists with
these lengths and polarities, 2,504 or 2,505 bits a chain with no mismatch
(run record "Release 1.6: the command port's acknowledges and full scan",
section 8).

=====  ==========  ==========  ======  =============
Chain  Top, clk    Top, fclk   Total   Polarity
=====  ==========  ==========  ======  =============
0      651         0           2,249   inverting
1      125         526         2,249   inverting
2      651         0           2,249   inverting
3      651         0           2,249   inverting
4      651         0           2,249   inverting
5      651         0           2,249   inverting
6      651         0           2,249   inverting
7      650         0           2,248   non-inverting
8      650         0           2,248   non-inverting
9      124         526         2,248   non-inverting
10     650         0           2,248   non-inverting
11     650         0           2,248   non-inverting
12     650         0           2,248   non-inverting
13     650         0           2,248   non-inverting
14     650         0           2,248   non-inverting
15     650         0           2,248   non-inverting
=====  ==========  ==========  ======  =============

The totals count 1,598 tile flops in each chain and leave out the lockup
latches. Every chain holds 2,248 or 2,249 flops, so a full load takes 2,249
shift cycles.

The history register of the trigger rule is an ordinary scan flop of the
top, stitched by place like the others (block specification, section 10.1).
Test patterns are made for the chains of the release that the chip
carries; those of another release do not fit.

10. Estimates
=============

The SRAMs have one typical timing view for every corner. The constraints
derate its arcs by 10%, early and late, in place of the 5% of every other
cell, so every figure that rests on an SRAM arc or pin is an estimate. The
tile holds no SRAM, and its figures are not affected.

=========================================  ====================================================
Figure                                     How it rests on the SRAMs' view
=========================================  ====================================================
Top setup and hold slack at SS and FF      SRAM read and write paths use the typical arcs,
(+17.5 ps, +8.1 ps in run                  derated 10%
``csu_top_signoff_29``), and flat timing
Insertion and skew (section 2.2)           24 of the sinks are SRAM clock pins, loaded with
                                           the typical pin capacitance
Drop and power (section 5)                 The SRAMs count their Liberty power and their
                                           stated power, 5 or 9 mW each
=========================================  ====================================================

The top's worst setup path at SS (+17.5 ps, from
``g_lane[2].u_lane.pole_e4[7]`` to ``g_lane[2].u_lane.part_qq_high_e5[20]``)
and its worst hold path at FF (+8.1 ps, from ``bc_quarter_x[3][16]`` to
``bc_tile_x[12][16]``) pass no SRAM, though the slack of other paths that
end at an SRAM pin rests on the typical view's setup and hold times. The
weakest removal check, +35.1 ps at FF, is the release of the read
acknowledge's clear by the command port's ``clk`` synchronizer. Its worst
output at SS, from a tile's scan output to ``scan_out[14]``, has +57.8 ps.

No port path passes through an SRAM, so the port budgets and the port
registers' latencies (section 2.1) rest on no SRAM arc. The channel and
trigger ports meet the top's port registers, the command ports the FIFO,
and ``rst_n`` reaches ``cmd_ready`` through logic alone.

11. Figures that follow the layout
==================================

The tables of sections 2 to 5 and 9 are those of the layouts named in
them, and are remade from the new layouts as follows.

=========  ===========================================================================
Section    Source
=========  ===========================================================================
2          ``make flat-timing FLAT_CORNER=SS`` and ``FF``, lines ``FLAT`` of
           ``build/flat/CORNER/flat_timing.log``, and the ``fclk`` arrival from
           the clocks check of the top's sign-off report. Flat timing reads the
           top's sign-off parasitics where they exist, and otherwise extracts the
           top's final DEF with the same tool and rules as sign-off. The earlier
           release's figures of section 2.1 are its flat timing's lines, kept in
           the repository as its runs printed them; ``make handoff-port-clock``
           tables both releases
3, 4       ``python3 scripts/pin_map.py --lef build/csu_top/final/csu_top.lef``, and
           ``make top-pin-check`` for the pin plan
5          The pin map's supply table, the final DEF's special nets for M8, and the
           drop and power of each level's sign-off run
9          ``build/csu_top/reports/scan_chains.txt``, and the scan flush on the final
           netlists (``make top-scan-flush`` with ``TOP_SCAN_NETLIST`` and
           ``TILE_SCAN_NETLIST`` set to the final netlists)
=========  ===========================================================================

12. Spare cells
===============

Each level carries groups of spare cells for metal-only changes, as the
block specification's section 9 plans them: the tile 18 groups (162 cells,
19.16 um2, 0.97% of its cells' area), the top 81 groups (729 cells,
86.21 um2, 1.07% of the 8,086.2 um2 of its 53,965 cells). A group is a
tie-low cell, two inverters, NAND2, NOR2, AOI21, OAI21, AO22 and a scan
flop, side by side in one row, every input on the group's tie net and every
output open.
The spare table of the hand-off gives each cell's name, kind, cell,
location and orientation in the level's coordinates; in the chip a tile's
spares stand at each tile's placement.

A change that uses a spare reconnects its inputs from the tie net to the
signals and its output to its load in metal only, and leaves the rest of
the group tied. A spare flop is kept off the scan chains by its name; a
change that uses one renames it out of the spare pattern, and connects its
scan pins onto a chain in the same metal change, as release 1.2's change
did (block specification, section 10.2).

In release 1.6 every group of both levels is whole and free, with every
input on its tie net (``make top-spare-check`` and ``make
tile-spare-check``, 7 of 7 items each).
