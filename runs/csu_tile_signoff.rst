====================================
Channel tile: first whole sign-off
====================================

Sign-off ran on the routed tile of ``csu_tile_route_eco_1`` (final DEF and
GDS under ``build/csu_tile/final``) in both modes, at the SS, TT and FF
corners (``make tile-signoff``, 8 cores, under five minutes).

1. Verdict
==========

``SIGNOFF FAIL csu_tile (not signed off): 25 passed; failed: drc, record``.
Every timing, electrical, clock, constraint, layout, function and
equivalence check passed. The failing items are listed below.

======  ================  ==========================================  ==================
Check   Item              Cause                                       Class
======  ================  ==========================================  ==================
drc     rule/M5.W.3       2 markers at (30.35, -0.24) and             layout fault of
                          (30.35, 0.24): the clock port's pin is      the floorplan
                          48 nm wide on M5 (twice the minimum
                          width) and centred on the die's edge
record  run               runs/signoff.csv has no row for the tile    run record, open
                                                                      until a run passes
======  ================  ==========================================  ==================

A trial with the clock pin 24 nm wide and wholly inside the die, run from
the floorplan to fill in a scratch folder, passed drc (3 of 3 items), and
routing, lvs, slack and clocks as well.

2. Figures
==========

The figures below are sign-off's own, from its extraction and its timing of
the flat layout, one corner a session.

=============================  ===================  ==================
Figure                         Functional           Shift
=============================  ===================  ==================
Setup slack SS                 +40.0 ps             +7,408 ps
Hold slack SS / TT / FF        +20.6 / +11.8 /      same as functional
                               +7.7 ps
Clock latency (SS mean)        173.9 ps
Clock skew                     13.6 ps
Port registers from the mean   7.3 ps
Clock slew at TT               25.7 ps (limit 60)
Power / static drop            5.91 mW / 0.28%
                               (limit 0.5%)
Cells / utilisation            10,145 / 62.4%
Wire length / router markers   41,475 um / 0
=============================  ===================  ==================

The flow read +32.7 ps of setup at SS and +7.8 ps of hold at FF on its own
extraction.

3. Worst paths
==============

The worst setup path at SS runs through the accumulator's adder, 26 cells
between the flops:

.. code-block:: text

    0.1887 ^ acc_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.2808 v acc_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    0.6206 v _15375_/CON (FAx1_ASAP7_75t_SL)
    1.0151 ^ acc_q[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    1.0551   data required time
    0.0400   slack (MET)

The worst hold path at FF is a scan hop inside the tile, from one register
to the next one's scan input, with no cell between them:

.. code-block:: text

    0.0846 ^ operand_gain_low[3]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    0.1092 v hold_i[13]$_DFF_P_/SI (SDFHx2_ASAP7_75t_SL)
    0.1015   data required time
    0.0077   slack (MET)

4. Second run: clock pin inside the die
=======================================

The floorplan now draws the clock pin 24 nm wide on its M5 track and wholly
inside the die. The tile was rebuilt from synthesis to GDS with the same
scripts (``make tile-final tile-gds tile-final-views tile-final-checks
tile-signoff``) and signed off with ``--record``:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 233 s
    PASS  slack        30 of 30 items passed, 40 s
    PASS  gatesim      16 of 16 items passed, 160 s
    PASS  mutants      2 of 2 items passed, 234 s
    figures: synth_cells=9180 cell_area_um2=1491.4 power_mw=5.8872
             setup_slack_ns=0.037032 hold_slack_ns=0.007674
    SIGNOFF PASS csu_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

The figures went to ``runs/signoff.csv``. Setup slack at SS is +37.0 ps and
hold at FF +7.7 ps; the SRAM-free tile has no typical-only view, so no figure
rests on an estimate.

5. Third run: three lanes
=========================

Run ``csu_tile_signoff_3`` judged the tile at three lanes (RTL of commit
13b8ea2, 27-site slice columns, 60.696 x 56.430 um) and passed every check:
``SIGNOFF PASS csu_tile: 26 passed``. Its figures replace run 2's in
``runs/signoff.csv``.

===========================  ==================  ==================
Figure                       Run 2 (two lanes)   Run 3 (three lanes)
===========================  ==================  ==================
Synthesized cells            9,180               12,133
Placed cells                 10,031              13,250
Setup slack, SS              +37.0 ps            +38.3 ps
Hold slack, FF               +7.7 ps             +7.3 ps
Clock latency (mean, SS)     174.9 ps            181.2 ps
Clock skew                   6.7 ps              5.7 ps
Clock slew                   26.4 ps             27.1 ps
Power                        5.89 mW             8.43 mW
IR drop                      0.27 %              0.35 %
===========================  ==================  ==================
