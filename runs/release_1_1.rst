=====================================
Release 1.1: area and power recovery
=====================================

Release 1.1 recovers area and power on the layouts of release 1.0 and adds
spare cells, with the RTL and the testbenches unchanged. This record opens
with the baseline that the recovery is measured against: where the power
and the cell area of the signed-off 1.0 layouts go, class by class. The
figures are read from sign-off's own reports of runs ``csu_top_signoff_21``
and ``csu_tile_signoff_4`` and from the tile's power on the window run of
the 1.0 layout, by three scripts that read the 1.1 layouts the same way.

1. Baseline on the 1.0 layouts
==============================

1.1 Scripts and inputs
----------------------

The three scripts share one set of class rules, listed below.

==================================  ==============================================
Class                               Rule
==================================  ==============================================
SRAMs, tiles                        Cell ``fakeram*``, cell ``csu_tile``
Taps, fillers                       Cells ``TAPCELL*``, ``FILLER*`` and ``DECAP*``
Spare cells                         Name ``spare_*``
Clock gates                         Cells ``ICG*``
Registers and latches               Cells ``DFF*``, ``SDF*``, ``DLL*``, ``DHL*``
Clock network                       Names ``clkbuf_*`` and ``clock_*``, and every
                                    other cell that drives a clock net, traced
                                    back from each clock pin through buffers,
                                    inverters and clock gates
Ties                                Cells ``TIE*``
Repair and port buffers             The name prefix that the layout flow gives
                                    the cells it adds (table in section 1.6)
Logic, inverters                    Synthesis names (``_N_`` or a name with
                                    ``$``), inverters apart
==================================  ==============================================

A rule is tried in the order of the table. A buffer or inverter with a
prefix that the table does not list is put in a class of its own and
reported. Any other instance that no rule takes, or a cell without a LEF,
makes each script exit 1, so no instance is dropped. On the 1.0 layouts the
clock trace found no clock driver beyond the named cells. At the top the
2,279 clock nets are driven by the 1,937 named clock cells and 340 clock
gates, and in the tile the 81 clock nets by 75 named cells and 5 clock
gates.

The inputs were copies of the sign-off run folders and layouts of release
1.0, named below. The routed DEFs and the tile's abstract have the SHA-256
that the sign-off runs recorded for them.

=====================================  ==================================================
Input                                  Source
=====================================  ==================================================
Top power, figures                     Run ``csu_top_signoff_21``, ``power/instances.tsv``
                                       and ``report.json``
Top layout                             Routed DEF of that run, and the DEF after
                                       placement of the same layout
Tile power, window run                 The tile's power on the window run of the 1.0
                                       layout (``+test=window``, power check alone)
Tile power, random operands            Run ``csu_tile_signoff_4``
Tile layout                            Routed DEF of ``csu_tile_signoff_4``
Cell sizes                             The kit's R, L and SL cell LEFs, the SRAM LEFs,
                                       the tile's abstract of ``csu_tile_signoff_4``
=====================================  ==================================================

The commands, as they read a rebuilt layout and its sign-off runs (``LEFS``
holds the kit's technology and cell LEFs, the two SRAM LEFs and
``build/csu_tile/final/csu_tile.lef``):

.. code-block:: text

   python3 scripts/power_classes.py --instances build/signoff/csu_top/power/instances.tsv \
     --report build/signoff/csu_top/report.json --def build/csu_top/final/csu_top.def --lef $LEFS \
     --limits signoff/csu_top.limits.toml --block-report build/signoff/csu_tile/report.json --own
   python3 scripts/power_classes.py --instances build/signoff/csu_tile/power/instances.tsv \
     --report build/signoff/csu_tile/report.json --def build/csu_tile/final/csu_tile.def --lef $LEFS
   python3 scripts/cell_classes.py --level top --def build/csu_top/3_place.def --lef $LEFS
   python3 scripts/cell_classes.py --level top --def build/csu_top/final/csu_top.def --lef $LEFS
   python3 scripts/cell_classes.py --level tile --def build/csu_tile/final/csu_tile.def --lef $LEFS
   python3 scripts/repair_nets.py --def build/csu_top/final/csu_top.def --lef $LEFS \
     --report build/signoff/csu_top/report.json

Each power run's sums over all classes were compared with sign-off's
``power_mw``, ``internal_power_mw``, ``switching_power_mw`` and
``leakage_power_mw``, and all four agreed within 0.0001% in every run
(the limit is 0.1%). Each utilisation was compared with the project's own
check on the same DEF and agreed to its last printed digit.

1.2 Power of the tile
---------------------

The tile's power on the window run of the 1.0 layout is 9.077 mW. Its
classes and components, written by ``scripts/power_classes.py``, are listed
below (power corner TT, glitches left out, as sign-off computes it).

.. list-table:: Tile power by class, window run of the 1.0 layout (mW)
   :header-rows: 1
   :widths: 34 10 10 10 10 10 10 10

   * - Class
     - Instances
     - Internal
     - Switching
     - Leakage
     - Liberty total
     - Added by sign-off
     - Counted
   * - Logic
     - 7,712
     - 1.727
     - 1.784
     - 0.0194
     - 3.530
     - 
     - 3.530
   * - Inverters
     - 2,697
     - 0.133
     - 0.740
     - 0.0013
     - 0.874
     - 
     - 0.874
   * - Registers and latches
     - 1,598
     - 2.661
     - 0.703
     - 0.0077
     - 3.371
     - 
     - 3.371
   * - Clock gates
     - 5
     - 0.015
     - 0.016
     - 0.0004
     - 0.032
     - 
     - 0.032
   * - Clock network
     - 75
     - 0.288
     - 0.471
     - 0.0000
     - 0.759
     - 
     - 0.759
   * - Fan-out repair (fanout)
     - 33
     - 0.001
     - 0.004
     - 0.0000
     - 0.004
     - 
     - 0.004
   * - Setup repair buffers (rebuffer, split)
     - 462
     - 0.043
     - 0.237
     - 0.0002
     - 0.280
     - 
     - 0.280
   * - Hold buffers (hold)
     - 395
     - 0.081
     - 0.026
     - 0.0000
     - 0.108
     - 
     - 0.108
   * - Port buffers (input, output)
     - 273
     - 0.079
     - 0.039
     - 0.0001
     - 0.119
     - 
     - 0.119
   * - Taps
     - 603
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - 
     - 0.000
   * - Fillers
     - 42,794
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - 
     - 0.000
   * - All
     - 56,647
     - 5.027
     - 4.021
     - 0.0292
     - 9.077
     - 
     - 9.077

The same layout on the bench's first run, random operands, reads 8.426 mW
(run ``csu_tile_signoff_4``), so the window run is 7.7% higher. Registers
(3.371 mW) and synthesized logic and inverters (4.404 mW) take 86% of the
tile. Repair and port buffers take 0.511 mW and the clock network and gates
0.791 mW.

1.3 Power of the top
--------------------

The top's power in run ``csu_top_signoff_21`` is 421.291 mW. Its classes
and components, written by ``scripts/power_classes.py --own``, are listed
below. The column "Added by sign-off" is the power that sign-off counts
beyond the instances' own rows (section 1.4).

.. list-table:: Top power by class, run csu_top_signoff_21 (mW)
   :header-rows: 1
   :widths: 34 10 10 10 10 10 10 10

   * - Class
     - Instances
     - Internal
     - Switching
     - Leakage
     - Liberty total
     - Added by sign-off
     - Counted
   * - Logic
     - 10,289
     - 1.842
     - 1.772
     - 0.0157
     - 3.630
     - 
     - 3.630
   * - Inverters
     - 9,833
     - 0.374
     - 1.977
     - 0.0012
     - 2.352
     - 
     - 2.352
   * - Registers and latches
     - 10,406
     - 13.789
     - 2.546
     - 0.0183
     - 16.354
     - 
     - 16.354
   * - Clock gates
     - 340
     - 0.260
     - 0.125
     - 0.0059
     - 0.391
     - 
     - 0.391
   * - Clock network
     - 1,937
     - 6.821
     - 4.684
     - 0.0012
     - 11.507
     - 
     - 11.507
   * - Slew and capacitance repair (load_slew)
     - 6,501
     - 1.421
     - 3.229
     - 0.0054
     - 4.655
     - 
     - 4.655
   * - Fan-out repair (fanout)
     - 29
     - 0.005
     - 0.015
     - 0.0000
     - 0.020
     - 
     - 0.020
   * - Wire-length repair (max_length)
     - 983
     - 0.286
     - 0.643
     - 0.0002
     - 0.930
     - 
     - 0.930
   * - Setup repair buffers (rebuffer, split)
     - 8,365
     - 1.708
     - 3.423
     - 0.0052
     - 5.136
     - 
     - 5.136
   * - Setup repair, rebuilt logic (remap)
     - 312
     - 0.039
     - 0.047
     - 0.0009
     - 0.087
     - 
     - 0.087
   * - Hold buffers (hold)
     - 2,526
     - 0.125
     - 0.107
     - 0.0002
     - 0.233
     - 
     - 0.233
   * - Port buffers (input, output)
     - 629
     - 0.026
     - 0.044
     - 0.0001
     - 0.070
     - 
     - 0.070
   * - Taps
     - 8,862
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - 
     - 0.000
   * - Fillers
     - 484,329
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - 
     - 0.000
   * - SRAMs
     - 24
     - 68.693
     - 1.329
     - 3.0936
     - 73.116
     - 168.000
     - 241.116
   * - Tiles
     - 16
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - 134.813
     - 134.813
   * - Own cells (no SRAMs, no tiles)
     - 545,341
     - 26.697
     - 18.612
     - 0.0544
     - 45.363
     - 
     - 45.363
   * - All
     - 545,381
     - 95.389
     - 19.941
     - 3.1480
     - 118.478
     - 302.813
     - 421.291

The top's own cells, without tiles and SRAMs, take 45.363 mW. Of that, the
registers take 16.354 mW (36%), the clock network 11.507 mW (25%) and the
repair buffers 11.061 mW (24%, of which setup repair 5.136 mW and slew and
capacitance repair 4.655 mW). Synthesized logic and inverters take only
5.982 mW (13%).

1.4 How sign-off builds the top's power
---------------------------------------

Sign-off's ``power_mw`` of the top is the sum of the instance rows and two
additions, listed below as the script rebuilds them.

=======================================================  ============
Part                                                     Power (mW)
=======================================================  ============
Instance rows, own cells                                 45.363
Instance rows, 24 SRAMs (their Liberty view)             73.116
Stated SRAM power, 12 x 5 mW (256x64) + 12 x 9 mW        168.000
(256x128)
Tiles, 16 x 8.426 mW (the tile's own run,                134.813
``csu_tile_signoff_4``)
Total, equal to ``power_mw`` of ``csu_top_signoff_21``   421.291
=======================================================  ============

This confirms the reading that each SRAM is counted twice, once by its
Liberty view and once by the power that the specification's limits state
for it (5 mW for each 256x64, 9 mW for each 256x128), and that each tile
counts as the tile's own run. Sign-off's note on the run names that figure
("each csu_tile counts with the 8.426 mW of its own run"), and its
``macro_power_mw`` (375.928 mW) is the sum of the SRAM rows, the stated
SRAM power and the tiles. The
``internal_``, ``switching_`` and ``leakage_power_mw`` figures (95.389,
19.941 and 3.148 mW) cover the instance rows only (118.478 mW).

The SRAM rows match their Liberty view. Both views give the clock pin
1.345 pJ on each edge, which at 0.941 ns is 2.859 mW, and a leakage of
128.9 uW. Each 256x64 row reads 2.866 mW internal and 0.129 mW leakage
(3.010 mW in all), each 256x128 row 2.859 mW and 0.129 mW (3.082 mW in
all), so the clock pins, which toggle every cycle of the workload, set
almost all of the 73.1 mW.

The tile's configuration now names the window run as its power run. With
16 x 9.077 mW in place of 16 x 8.426 mW, the same top would count
431.711 mW (computed here, not a sign-off run), 10.42 mW more with no
change to the layout. The comparisons of release 1.1 are therefore made
class by class, with the tiles and SRAMs apart.

1.5 Cells and area
------------------

The cells and their LEF area by class, written by
``scripts/cell_classes.py``, are listed below for the top after placement,
the routed top and the routed tile. Taps, fillers, SRAMs and tiles are
counted apart from the cell area.

.. list-table:: Top after placement, 1.0 layout
   :header-rows: 1
   :widths: 50 15 20 15

   * - Class
     - Cells
     - Area (um2)
     - Share of cell area
   * - Logic
     - 10,383
     - 1,435.5
     - 19.4%
   * - Inverters
     - 9,846
     - 487.1
     - 6.6%
   * - Registers and latches
     - 10,406
     - 3,966.5
     - 53.7%
   * - Clock gates
     - 43
     - 11.3
     - 0.2%
   * - Slew and capacitance repair (load_slew)
     - 6,453
     - 735.4
     - 10.0%
   * - Fan-out repair (fanout)
     - 30
     - 3.0
     - 0.0%
   * - Wire-length repair (max_length)
     - 743
     - 73.0
     - 1.0%
   * - Setup repair buffers (rebuffer, split)
     - 6,483
     - 609.2
     - 8.3%
   * - Setup repair, rebuilt logic (remap)
     - 151
     - 13.2
     - 0.2%
   * - Port buffers (input, output)
     - 629
     - 48.4
     - 0.7%
   * - Taps
     - 8,862
     - 258.4
     - apart
   * - SRAMs
     - 24
     - 25,280.6
     - apart
   * - Tiles
     - 16
     - 54,801.2
     - apart
   * - Cells in the cell area
     - 45,167
     - 7,382.7
     - 100.0%

.. list-table:: Top routed, run csu_top_signoff_21
   :header-rows: 1
   :widths: 50 15 20 15

   * - Class
     - Cells
     - Area (um2)
     - Share of cell area
   * - Logic
     - 10,289
     - 1,425.2
     - 17.3%
   * - Inverters
     - 9,833
     - 490.5
     - 5.9%
   * - Registers and latches
     - 10,406
     - 3,973.5
     - 48.1%
   * - Clock gates
     - 340
     - 117.2
     - 1.4%
   * - Clock network
     - 1,937
     - 386.4
     - 4.7%
   * - Slew and capacitance repair (load_slew)
     - 6,501
     - 701.4
     - 8.5%
   * - Fan-out repair (fanout)
     - 29
     - 2.8
     - 0.0%
   * - Wire-length repair (max_length)
     - 983
     - 87.6
     - 1.1%
   * - Setup repair buffers (rebuffer, split)
     - 8,365
     - 790.9
     - 9.6%
   * - Setup repair, rebuilt logic (remap)
     - 312
     - 32.5
     - 0.4%
   * - Hold buffers (hold)
     - 2,526
     - 205.0
     - 2.5%
   * - Port buffers (input, output)
     - 629
     - 47.4
     - 0.6%
   * - Taps
     - 8,862
     - 258.4
     - apart
   * - Fillers
     - 484,329
     - 13,939.0
     - apart
   * - SRAMs
     - 24
     - 25,280.6
     - apart
   * - Tiles
     - 16
     - 54,801.2
     - apart
   * - Cells in the cell area
     - 52,150
     - 8,260.5
     - 100.0%

.. list-table:: Tile routed, run csu_tile_signoff_4
   :header-rows: 1
   :widths: 50 15 20 15

   * - Class
     - Cells
     - Area (um2)
     - Share of cell area
   * - Logic
     - 7,712
     - 1,135.5
     - 58.0%
   * - Inverters
     - 2,697
     - 125.8
     - 6.4%
   * - Registers and latches
     - 1,598
     - 591.1
     - 30.2%
   * - Clock gates
     - 5
     - 3.5
     - 0.2%
   * - Clock network
     - 75
     - 15.3
     - 0.8%
   * - Fan-out repair (fanout)
     - 33
     - 2.9
     - 0.1%
   * - Setup repair buffers (rebuffer, split)
     - 462
     - 28.9
     - 1.5%
   * - Hold buffers (hold)
     - 395
     - 30.6
     - 1.6%
   * - Port buffers (input, output)
     - 273
     - 24.9
     - 1.3%
   * - Taps
     - 603
     - 17.6
     - apart
   * - Fillers
     - 42,794
     - 1,200.7
     - apart
   * - Cells in the cell area
     - 13,250
     - 1,958.5
     - 100.0%

The routed top holds 52,150 cells of 8,260.5 um2, as sign-off's
``placed_cells`` and ``cell_area_um2`` give it. From placement to routing
the top gained 6,983 cells and 877.7 um2: the clock network (1,937 cells,
386.4 um2), clock gate copies (297, 105.9 um2), hold buffers (2,526,
205.0 um2), setup repair (1,882 buffers and 161 rebuilt cells, 201.0 um2)
and wire-length repair (240, 14.5 um2). Repair buffers of every kind take
1,820.2 um2 of the routed top, 22.0% of its cell area, against 1,425.2 um2
of synthesized logic.

The utilisations, as the project's checks count them, are listed below.

=========================  ========  ========================================  ===========================
Layout                     Figure    Count                                     Check
=========================  ========  ========================================  ===========================
Top after placement        55.05%    (7,382.7 + 25,280.6) / 59,329.6 um2       Top floorplan check, equal
Top routed                 56.53%    (8,260.5 + 25,280.6) / 59,329.6 um2       Top floorplan check, equal
Tile routed                61.6%     1,958.5 / 3,176.7 um2                     Layout figures, equal
=========================  ========  ========================================  ===========================

The top counts its own cells and SRAMs over the core less the tiles'
footprints, and the tile its cells over its rows. The top's 55.05% after
placement is the figure that the pending list holds against 52% +- 2%.
Sign-off's ``utilisation_pct`` counts taps too (62.2% for the tile) and,
at the top, the tiles and SRAMs over the whole core (77.6%).

1.6 Repair buffers on the routed top
------------------------------------

Each repair buffer carries the name prefix of the pass and the limit that
made it, as listed below.

=====================  =======================================  =========
Prefix                 Made by                                  Routed top
=====================  =======================================  =========
``load_slew``          Slew and capacitance repair (both        6,501
                       limits use this one prefix)
``fanout``             Fan-out repair                           29
``max_length``         Wire-length repair                       983
``rebuffer``,          Setup repair, buffers                    8,365
``split``
``remap``              Setup repair, rebuilt logic              312
``hold``               Hold repair                              2,526
``input``, ``output``  Port buffers                             629
=====================  =======================================  =========

The placement stage's repair pass of the 1.0 top counted 1,576 slew, 462
capacitance and 204 fan-out violations and 2,844 long wires, and inserted
9,283 buffers in 3,087 nets. Its setup repair then removed 2,913 buffers
and inserted 7,361. The placed DEF holds 6,453 ``load_slew``, 30
``fanout``, 743 ``max_length`` and 6,483 ``rebuffer`` cells. Because
slew and capacitance repair share one prefix, the name does not tell for
which of the two limits a ``load_slew`` buffer was inserted.

``scripts/repair_nets.py`` walks from each slew and capacitance, fan-out,
wire-length and setup repair buffer upstream through buffers and inverters
to the first other cell or a port, whose output net is the root net, and
groups the roots by family (the root's name with its indices stripped, or
for a root in synthesized logic its cell type). For each family it sums
the routed length of every net from the root through the buffers and
inverters below it. The 20 families with the most buffer area, written by
that script, are listed below. The buffer area counts the four kinds, and
hold buffers inside the trees are counted apart.

.. list-table:: Repair buffers of the routed top by root family, run csu_top_signoff_21
   :header-rows: 1

   * - Root family
     - Root nets
     - slew/cap
     - fan-out
     - length
     - setup
     - Hold
     - Area (um2)
     - Routed (um)
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - On M4/M5
   * - ``bc_tile_a[*][*]``
     - 938
     - 1,126
     - 0
     - 107
     - 975
     - 6
     - 231.4
     - 112,874
     - 0
     - 11,079
     - 13,224
     - 19,868
     - 19,544
     - 35,784
     - 13,374
     - 35%
   * - ``g_steer_group[*].group_data[*]``
     - 256
     - 895
     - 0
     - 35
     - 1,378
     - 34
     - 229.2
     - 66,674
     - 0
     - 6,528
     - 4,297
     - 13,633
     - 7,255
     - 25,760
     - 9,202
     - 31%
   * - ``port scan_en``
     - 1
     - 818
     - 0
     - 9
     - 493
     - 0
     - 169.5
     - 23,023
     - 0
     - 3,866
     - 5,996
     - 4,110
     - 2,024
     - 4,191
     - 2,836
     - 27%
   * - ``bc_quarter_x[*][*]``
     - 384
     - 943
     - 0
     - 47
     - 756
     - 5
     - 155.9
     - 68,849
     - 0
     - 15,578
     - 5,266
     - 26,684
     - 2,854
     - 18,189
     - 278
     - 43%
   * - ``logic FAx1``
     - 1,727
     - 97
     - 0
     - 0
     - 1,701
     - 0
     - 137.8
     - 11,443
     - 0
     - 1,834
     - 3,145
     - 1,792
     - 1,926
     - 1,942
     - 803
     - 32%
   * - ``gain_spine_data[*]``
     - 38
     - 563
     - 0
     - 71
     - 460
     - 9
     - 122.2
     - 42,562
     - 0
     - 9,394
     - 3,179
     - 13,362
     - 3,576
     - 11,250
     - 1,801
     - 40%
   * - ``bc_centre_x[*]``
     - 96
     - 533
     - 0
     - 7
     - 333
     - 5
     - 85.0
     - 33,035
     - 0
     - 2,747
     - 3,860
     - 5,516
     - 9,587
     - 6,842
     - 4,482
     - 46%
   * - ``g_lane[*].u_steer.g_bank[*].u_sram.u_ram/rd_out[*]``
     - 433
     - 1
     - 0
     - 494
     - 128
     - 0
     - 53.5
     - 39,595
     - 0
     - 2,180
     - 3,307
     - 8,186
     - 11,103
     - 13,752
     - 1,068
     - 49%
   * - ``steer_centre_data[*]``
     - 84
     - 207
     - 0
     - 13
     - 190
     - 5
     - 37.6
     - 17,174
     - 0
     - 3,381
     - 1,474
     - 4,568
     - 1,695
     - 5,216
     - 839
     - 36%
   * - ``setup repair logic (remap)``
     - 55
     - 90
     - 0
     - 14
     - 84
     - 0
     - 24.5
     - 7,113
     - 0
     - 853
     - 1,236
     - 1,314
     - 1,205
     - 1,697
     - 810
     - 35%
   * - ``bc_tile_x[*][*]``
     - 149
     - 71
     - 0
     - 11
     - 159
     - 1
     - 21.8
     - 11,270
     - 0
     - 2,013
     - 938
     - 3,310
     - 1,004
     - 3,760
     - 244
     - 38%
   * - ``logic AND2x2``
     - 104
     - 50
     - 21
     - 39
     - 110
     - 0
     - 20.9
     - 8,720
     - 0
     - 633
     - 1,489
     - 1,980
     - 2,422
     - 1,258
     - 937
     - 50%
   * - ``g_lane[*].u_steer.address_e8[*]``
     - 24
     - 98
     - 0
     - 2
     - 67
     - 0
     - 18.9
     - 6,806
     - 0
     - 1,168
     - 398
     - 1,534
     - 378
     - 3,228
     - 100
     - 28%
   * - ``u_cmd_parse.data_low[*]``
     - 62
     - 109
     - 0
     - 2
     - 68
     - 1
     - 17.6
     - 8,978
     - 0
     - 833
     - 995
     - 1,541
     - 2,300
     - 2,611
     - 698
     - 43%
   * - ``port cmd_data[*]``
     - 64
     - 0
     - 0
     - 0
     - 143
     - 5
     - 13.6
     - 6,245
     - 0
     - 774
     - 829
     - 2,141
     - 525
     - 1,941
     - 35
     - 43%
   * - ``logic OAI22x1``
     - 96
     - 4
     - 0
     - 7
     - 115
     - 108
     - 10.2
     - 3,115
     - 0
     - 261
     - 656
     - 606
     - 1,076
     - 159
     - 356
     - 54%
   * - ``port scan_in[*]``
     - 16
     - 87
     - 0
     - 5
     - 10
     - 4
     - 9.7
     - 4,471
     - 0
     - 1,016
     - 315
     - 1,875
     - 460
     - 756
     - 48
     - 52%
   * - ``logic NOR2x1``
     - 59
     - 27
     - 0
     - 0
     - 62
     - 0
     - 9.5
     - 2,473
     - 0
     - 363
     - 680
     - 566
     - 249
     - 573
     - 41
     - 33%
   * - ``logic AND5x1``
     - 59
     - 10
     - 0
     - 1
     - 90
     - 0
     - 9.3
     - 5,445
     - 0
     - 209
     - 718
     - 566
     - 1,520
     - 2,162
     - 270
     - 38%
   * - ``u_tile_*/scan_out[*]``
     - 14
     - 44
     - 0
     - 6
     - 20
     - 0
     - 9.1
     - 4,120
     - 0
     - 1,247
     - 263
     - 1,160
     - 163
     - 1,255
     - 33
     - 32%
   * - Other 109 families
     - 843
     - 728
     - 8
     - 113
     - 1,023
     - 51
     - 195.6
     - 74,258
     - 0
     - 8,917
     - 11,254
     - 17,219
     - 12,984
     - 16,651
     - 7,234
     - 41%
   * - All 129 families
     - 5,502
     - 6,501
     - 29
     - 983
     - 8,365
     - 234
     - 1582.7
     - 558,243
     - 0
     - 74,874
     - 63,519
     - 131,532
     - 83,853
     - 158,977
     - 45,489
     - 39%

The 15,878 buffers of the four kinds (1,582.7 um2) serve 5,502 root nets
of 129 families. The steering and broadcast registers that feed the tiles
(``bc_tile_a``, ``g_steer_group[*].group_data``, ``bc_quarter_x``,
``bc_centre_x``, ``bc_tile_x`` and ``steer_centre_data``) carry 760.9 um2,
48% of it. ``scan_en``, which sign-off holds constant in both modes, alone
carries 1,320 buffers (169.5 um2), of which 818 are slew and capacitance
buffers. The steering SRAMs' read data carries 494 of the 983 wire-length
buffers.

The buffered trees hold 558,243 um of the top's 761,789 um of routed signal
wire (73.3%). Only 38.6% of it lies on M4 and M5, the layers on which the
placement stage estimated every signal wire (the top's placement script).
28.5% lies on M6, 24.8% on M2 and M3 and 8.1% on M7. The script's routed
length of all nets, layer by layer, equals sign-off's ``wire_length_M1_um``
to ``wire_length_M7_um`` of run ``csu_top_signoff_21``, and it fails on a
difference over 0.1%.

1.7 Checks of the scripts, and what is open
-------------------------------------------

Each script was run on doctored copies of its inputs, in a scratch folder.
The cases and their results are listed below. Every bad input made the
script exit 1, and the unlisted prefix was reported in a class of its own.

====================================================  ===============================================
Doctored input                                        Result
====================================================  ===============================================
Tile DEF with ``input663`` renamed ``widget663x``     ``cell_classes.py`` and ``repair_nets.py``:
                                                      "FAIL no class for widget663x", exit 1
The same rename in the DEF and ``instances.tsv``      ``power_classes.py``: exit 1, no class
Renamed in ``instances.tsv`` only                     ``power_classes.py``: "the power run and the
                                                      DEF differ", exit 1
One buffer's leakage raised by 20 uW                  ``power_classes.py``: ``power_mw`` +0.22% and
                                                      ``leakage_power_mw`` +68.6%, exit 1
Top given the window run as the tile's report         ``power_classes.py``: "sign-off counts each
                                                      csu_tile with 8.426 mW; the block report given
                                                      reads 9.077 mW", ``power_mw`` +2.47%, exit 1
Top placed DEF read with a row height of 0.300 um     ``cell_classes.py``: 0.5504 against the
                                                      check's 0.5505, exit 1
Tile DEF against the top's report                     ``repair_nets.py``: six layers differ from
                                                      sign-off's lengths, exit 1
``hold1221`` renamed ``detour1221`` in both files     Reported as "Repair, other prefix (detour)",
                                                      1 cell, sums unchanged, exit 0
====================================================  ===============================================

Open points and limits of this baseline:

- The window run of the 1.0 tile ran sign-off's power check alone (verdict
  PARTIAL), on the layout of ``csu_tile_signoff_4``. The 1.0 top counted
  the tile's random-operand run.
- Power is sign-off's, at TT on the sustained workload, with glitches left
  out. The SRAMs' stated power is a limit, not a measurement, and no
  recovery changes it.
- A repair tree rooted in synthesized logic is grouped by that cell's type
  (``logic FAx1`` holds 1,727 root nets), not by the registers behind it.
- A family's routed length includes every branch of its root net, also the
  branches that carry no buffer.
- The 2,292 hold buffers outside the four kinds' trees were not grouped.
