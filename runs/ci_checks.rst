============================================
CI checks: equivalence and floorplan targets
============================================

CI runs ``make ci``: the tile through global placement (``ci-flow``), the
equivalence of its placed netlist with the RTL (``tile-equiv``), the
floorplan and scan target check (``tile-targets``) and sign-off's early run
(``tile-early``), in that order. The runs below used a clean build folder
outside the checkout, 4 threads on cores 4-7, and the RTL of the working tree
on 25 December.

1. Whole CI run
===============

``make BUILD=<clean folder> THREADS=4 CPUS=4-7 ci`` passed in 78 s of wall
time. The steps took the times below, read from the files each one wrote.

====================  =======  ==================================================
Step                  Time     Result
====================  =======  ==================================================
synthesis             9 s      8,923 cells, 1,146 registers
floorplan, placement  8 s      9,548 cells, 0.603 placed, WNS +1.7 ps, hold +18.4 ps
tile-checks           1 s      536 slice registers, 0 faults; 0.578 at the
                               floorplan; SLVT share 0.182
tile-equiv            9 s      EQUIVALENT (exit 0), proof 7.8 s, 354 MB
tile-targets          1 s      18 checks, 0 failed
tile-early            51 s     SIGNOFF PARTIAL: lock, placement, exceptions,
                               constrained (19 items), sdc (20 items) passed
====================  =======  ==================================================

Sign-off's early run writes to its default folder, ``build/signoff/csu_tile.early``,
whatever ``BUILD`` is.

2. Equivalence
==============

The placed netlist ``3_place.v`` (scan flops swapped and stitched, port
buffers and repair buffers in) was proved equal to the RTL: 33 outputs and
1,151 registers and clock gates on each side compared, registers free, scan_en
held at 0, scan_out left out of both. The 444 instances that the check drops
from the netlist are the tap and end cap cells.

``make tile-equiv-fault`` makes the first ``AND2x2_ASAP7_75t_R`` of a copy an
``OR2x2_ASAP7_75t_R`` (``_10322_`` in that netlist). The check ended NOT-EQUIVALENT
(exit 1) in 5 s, with 60 points that differ and ``_10322_`` the first suspect,
and the target passed. A first form of that target wrote a netlist that the
check could not read; it ended REJECTED (exit 3), and the target failed, as it
must on any exit but 1.

3. Target check, tile
=====================

``scripts/check_targets.py`` read the placed and floorplan DEFs, the kit LEFs
and ``flow/csu_tile/setup.tcl``. Every check passed on the clean build: 0.578
at the floorplan against 0.58 +- 0.01; 210 signal pins, none above M6, each
on its planned edge (inputs and scan on the south, ``ch_data`` and
``ch_valid`` on the north); VDD and VSS pins on M6; grid on M1-M6; no macros;
two chains of 573 flops from ``scan_in[i]`` to ``scan_out[i]`` covering all
1,146 scan flops once; 1,151 SE pins on ``scan_en``.

Each check was then run once on a bad input: a copy of the placed DEF, the
floorplan DEF or the settings with one change. The table below gives the
change and the failing line; every run exited 1, and the missing input 2.

=========================  ===============================================  ===========================================
Check                      Bad input                                        Result
=========================  ===============================================  ===========================================
settings (six checks)      setup copy: core_utilisation 0.60, signal        FAIL core_utilisation 0.60 (= 0.58),
                           M2-M7, clock M4-M7, pins M8 and M7, 3 chains     signal_layers M2-M7 (up to M6), ...,
                                                                            scan_chains 3 (= 2)
utilisation                floorplan DEF without its rows 130 to 151        FAIL 0.658 (0.58 +- 0.01)
signal pin layers          ``ch_valid`` shape on M7                         FAIL 1 pin shape above M6
supply pin layers          one VDD shape on M7                              FAIL VDD, VSS on M6, M7
supply grid layers         one M6 strap on M7                               FAIL M1 ... M7 (none above M6)
macros in the tile         an end cap made a ``fakeram_256x64``             FAIL 1 (none)
pin edges                  ``ch_valid`` at y 0.042                          FAIL 209 of 210; ch_valid on south
scan ports                 port ``scan_in[1]`` deleted                      FAIL 1 scan_in; chain 1 has no port;
                                                                            573 of 1,146 flops on a chain
flops without scan         ``acc_i[10]`` made a DFFHQNx1                    FAIL 1 (0)
chain, flops on a chain    SI after ``ch_data[3]`` cut from its net         FAIL chain 0 stops after 280 flops;
                                                                            853 of 1,146 flops on a chain
scan enable                one SE pin cut from the enable tree              FAIL 1,150 of 1,151 reached
missing input              placed DEF that does not exist                   exit 2, can't run: no DEF
=========================  ===============================================  ===========================================

4. Target check, top
====================

The top's placed DEF of the main build (tile abstract of 17:30) was read the
same way (``make top-targets`` does it; the run here wrote its report
elsewhere). It failed one check, the known utilisation miss of the top
floorplan record: 0.300 against 0.52 +- 0.02. The other 33 checks passed.
The table below lists their figures.

=================================  =================================================================
Check                              Figure
=================================  =================================================================
layers                             631 signal pins up to M7; VDD and VSS on M9; grid M1-M9
tile placement                     16 tiles, rows of 8; channels 0-7 north (N), 8-15 south (FS)
SRAM orientation                   16 of 16 upright, pins facing 18.144 um of logic column
keep-outs                          nearest row 2.006 um and nearest cell 2.01 um from a macro
                                   (sram_halo 2.000 um)
pin edges                          631 of 631 (channel pins above or below their tile)
scan                               16 chains from ``scan_in[k]`` to ``scan_out[k]``, 7,513 flops
                                   once, both segments of each tile, one lockup latch in chain 0;
                                   7,564 enable pins on ``scan_en``
=================================  =================================================================

Each top check was also run once on a bad copy of that DEF, and each failed
as the table below shows.

=========================  ===============================================  ===========================================
Check                      Bad input                                        Result
=========================  ===============================================  ===========================================
tile placement             ``u_tile_10`` N instead of FS                    FAIL u_tile_10 is N, planned FS
SRAM orientation           lane 0 state bank 1 FN                           FAIL 15 of 16; pins face bank 2
keep-outs (rows)           a row across that bank                           FAIL nearest row -0.648 um (>= 2.000)
keep-outs (cells)          a flop moved 1 um west of it                     FAIL 2 cells inside, nearest 0.986 um
pin edges                  ``ch_valid[0]`` at y 0.042                       FAIL 630 of 631; on south, planned north
tile segments              tile 3's ``scan_out[0]`` to ``scan_in[1]`` cut   FAIL chain 3; 15 of 16 tiles
=========================  ===============================================  ===========================================
