============================================
Channel tile: synthesis and placement timing
============================================

The tile was synthesized at the slow corner (SS, 0.63 V, 100 C) and placed
through global placement, scan stitching, port buffers and electrical repair.
Timing is at the slow corner with scan flops, clock gates, 5% derates, 28 ps
setup uncertainty, ideal clocks and placement parasitics. The target at this
stage is a worst setup slack of -47 ps (5% of the period).

1. Runs
=======

The runs below were made in order; each row changed one thing.

================  ===================================  ======  =======  =====  ======  =====
Run               Change                               WNS ps  TNS ps   Hold   Area    SLVT
================  ===================================  ======  =======  =====  ======  =====
csu_tile_place_1  first placement                      -53.1   -823.2   14.8   1411.6  31.0%
csu_tile_place_2  no SLVT buffers or inverters         -33.6   -435.1   18.9   1415.5  22.4%
                  in layout
csu_tile_place_3  rst_n named as the reset in          -76.8   -2147.6  18.2   1402.2  20.7%
                  synthesis (8,843 cells)
csu_tile_place_4  synthesis setup uncertainty 48 ps    -25.6   -267.2   18.5   1402.6  21.8%
                  (28 + 20 for the scan flops)
================  ===================================  ======  =======  =====  ======  =====

Areas are in um2 of standard cells without taps. The last run stands:
8,856 cells after synthesis (1,110 registers, 7,746 logic cells, 1,258.3 um2,
19.0% SLVT), 9,518 after placement, utilisation 57.6% at the floorplan and
60.4% placed, both scan chains of 555 flops and inverting, 71 buffers in the
scan enable's tree. A trial clock tree with setup and hold repair on it
(``csu_tile_cts_2``) read +26.7 ps setup, 0 TNS and +12.2 ps hold, with
152 to 196 ps of clock latency.

OpenROAD, reading the same DEF with the same constraints and placement
parasitics, reads -17.9 ps WNS, -128.0 ps TNS and +18.5 ps hold: the layout
tool's estimate is the more pessimistic of the two, and the table keeps it.

2. Diagnosis
============

The first placement broke the SLVT limit: port buffers (209) and repair
buffers were taken in SLVT, the strongest of the smallest. Layout now adds
buffers and inverters in RVT and LVT only; sizing may still pick SLVT logic.

Runs 2 and 3 differ by one synthesis setting, yet by 43 ps, because every
layout paid for a difference that synthesis did not see. Synthesis maps to
DFFHQNx1, and the floorplan swaps in SDFHx1, whose setup at the slow corner
is 12 to 20 ps longer (36.1 against 16.2 ps in RVT at 20 ps slews, 20.7
against 8.1 in SLVT). Synthesis met the clock with 0 to 2 ps to spare, so the
layout started that much behind. The synthesis script now takes 20 ps more
setup uncertainty, for no area (1,258.3 against 1,258.4 um2).

3. Paths for the RTL
====================

The worst paths all start at ``gain_phase[1]`` and end at
``u_gain.gain_part_high[*]`` and ``u_gain.gain_part_low[*]`` (the first
stage of the gain multiplier in ``csu_tile_gain``): 23 cells between the
flops. The first 340 ps go to the decode of ``select_y_q`` and
``select_gain_q`` from ``gain_phase`` (AND2x6 with 19 loads), the operand
multiplexers, the recoding of the gain operand, and two buffers that fan
that out to the 20 x 16 rows (15 and 19 loads, 127 ps). Lines of the worst
path:

.. code-block:: text

    45.6   gain_phase[1]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
    78.2   _10787_/Y (AND2x6_ASAP7_75t_SL)        19 loads
   210.7   _10871_/Y (AO33x2_ASAP7_75t_SL)
   259.5   rebuffer337/Y (BUFx2_ASAP7_75t_L)      15 loads
   338.4   fanout914/Y (BUFx2_ASAP7_75t_R)        19 loads
   898.0   u_gain.gain_part_high[25]$_DFF_P_/D, required 872.5, slack -25.6

Since ``gain_i``, ``gain_q`` and ``gain_shift`` are static through a window,
the selected gain operand (and its recoding) can be registered one cycle
ahead from ``gain_phase`` with no change of latency, and the two selects can
be register outputs of their own. The other failing endpoints are
``u_gain.gain_sum[57]`` to ``u_gain.gain_sat[*]`` (17 cells, -9.5 ps) and
``x_in[1]`` to ``partial_iq[20]`` (-9.9 ps).

4. Not checked
==============

No routing, so no overflow or DRC figure. Hold is at the slow corner only.
The clock tree run is a trial of the flow's clock step, timed on placement
parasitics.

5. Run 5: gain operands from registers
======================================

The RTL was changed at the cause found in run 4 (commit f2868b4). The hold
register now turns over between the four issues, so that it always holds the
next y operand, and the gain operand is registered one cycle ahead; the
subtract control is copied four times, the saturation test reads the
registered sum, and the multiplier inputs are copied for the cross products.
Placement at the slow corner (``make tile-place``, 8 threads):

==================  ==========  ==========
Figure              Run 4       Run 5
==================  ==========  ==========
WNS / TNS (ps)      -25.6/-267  +19.2/0.0
Hold WNS (ps)       18.5        20.2
Placed cells        9,518       9,697
Cell area (um2)     1,402.6     1,456.6
Die height (um)     41.85       43.74
SLVT share          21.8%       15.9%
Slice check         0 faults    0 faults
==================  ==========  ==========

Without the copied multiplier inputs the run gave -5.3 ps on the
``x_in`` to ``partial_qi`` paths for 235 fewer cells, and those paths moved
by about 10 ps between runs with no change to their logic, so the copies
stay. The worst path is now ``operand_gain_high[1]`` to
``u_gain.gain_part_high[26]`` at +19.2 ps.
