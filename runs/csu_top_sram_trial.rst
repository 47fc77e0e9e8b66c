=========================================
Top level: orientation trial of the SRAMs
=========================================

The first plan lays the spine's SRAMs flat (turned by 90 degrees), so that
two rows of 16.72 um fit the spine and their pin edge faces the logic
channel. The trial checked pin access and the grid's join before the
floorplan was written. It placed one ``fakeram_256x64`` and one
``fakeram_256x128`` in a 110 x 76 um block with 404 flops on every SRAM pin,
built a grid (M1/M2 rails, M5, M6 and M7 straps), placed, and routed
globally and in detail on M2 to M7. The script and its logs stay in the
build folder (``build/csu_top/sram_trial``); nothing of it is part of the
flow.

1. Runs
=======

The runs and what they gave are listed below.

====  ===================================  ==========================  ===================================
Run   SRAMs                                Grid join                   Result
====  ===================================  ==========================  ===================================
1     flat: R90 (pins south), R270         M6 straps across the        406 of 406 SRAM pins without an
      (pins north), as placed              vertical M4 stripes,        access point (DRT-0073)
                                           V4/V5 stacks
2     flat, each moved so that its pin     as run 1                    831 violations left after four
      centres lie on M5 and M4 tracks                                  rounds, none movable; grid
      (24 and 32 nm in x, 0 and 8 in y)                                connected
3     upright: R0 (pins west), MY (pins    M5 straps (0.12 um, 2.16    0 violations, all nets routed;
      east), facing across the logic       pitch) across the           grid connected, 164 PDN-0110
                                           horizontal M4 stripes       where a strap only grazes a stripe
====  ===================================  ==========================  ===================================

The markers of run 2, all on M4 at the pin edges:

.. code-block:: text

   Short              406   net:s128_rd_0 inst:u_s128 (10.069 21.024) - (10.153 21.048)
   Metal Spacing      321   net:s128_rd_0 net:VSS
   Corner Spacing      84
   EOL                 18
   eolKeepOut           2
   [WARNING DRT-9910] 831 violations are left after 4 rounds; this layout does not close.

2. Diagnosis
============

The macro's pins are 24 x 24 nm squares on M4 at one long edge, inside an
M4 obstruction that covers the whole macro, and each sits 24 nm from the end
of one of the macro's own M4 supply stripes. Upright, an M4 wire reaches the
pin along the track from outside. Turned flat, the pin lies on a horizontal
edge and can be reached only by a V4 from M5; the via's M4 landing is 46 nm
long along M4, so it overlaps the obstruction (the 406 shorts) and comes
within spacing of the stripe ends. No placement of the macro removes this.
A narrower M5 strap laid on the stripes is not possible either: M5 takes
only the widths 0.024, 0.12, 0.216 um and so on (PDN-0114).

3. Decision
===========

The SRAMs stand upright in one band across the spine, in pairs: the west
macro of a pair mirrored (MY, pins east), the east one upright (R0, pins
west), with a logic column between them. Their M4 supply stripes run across
the band and are joined by M5 straps over each macro (0.12 um at 2.16 um),
tied to the die's M6 straps. The 84 um steering macros set the spine's
height; the state macros stand two to a column, lane 0 above lane 1.

Not checked here: timing and hold at the SRAM pins, and the drop in the
grid; those come with the top's own runs.
