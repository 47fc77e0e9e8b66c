=====================================
Top level: routing, fill and GDS
=====================================

The top was taken from its clock tree to a routed, filled database and a GDS
(``make top-clock top-groute top-route top-final top-gds``, 6 threads on
cores 8 to 13). Each stage from the tree on times and repairs the slow (SS)
and fast (FF) corners in one session, with the tile's SS and FF views and
the SRAMs' one view, and reads the port budgets again behind the tree.
Figures are the flow's own, from each stage's log (``FIGURE`` lines);
placement and global-route stages are timed on estimated wires, routed
stages on extracted ones. "Func" holds ``scan_en`` at 0 as sign-off's
functional mode does; the other figures leave it free, so that shift paths
are timed too.

1. Scan enable budget
=====================

The flow's functional constraints timed ``scan_en`` from the clock's edge
at the pin (0 ps), against registers clocked at about 520 ps at SS, so hold
repair padded the whole scan enable tree. The constraints now count its
input delay from the mean register arrival, as for the other ports. Sign-off
is not affected: its functional mode holds ``scan_en`` at 0 and its shift
mode at 1. The clock stage was run again on the same placement (run 13, no
new placement: the change has no effect before the tree). The hold buffers
below are counted on each saved database, divided by what each chain of
them ends on.

=========================  ===============  ================
Figure                     Before           After
=========================  ===============  ================
Hold buffers, all          2,783            1,816
- ending on SE pins        618              0
- ending on SI pins        987              935
- ending on SRAM inputs    492              642
- other ends               541              239
Hold repair cells          2,747            1,782
Setup repair cells         484              335
Top cells after the stage  40,431           39,315
Cell area (um2)            6,284.3          6,148.4
Func setup SS (ps)         -133.0           -133.2 (TNS -186.0)
Hold SS / FF (ps)          +13.5 / +7.0     +21.1 / +5.9
=========================  ===============  ================

The run with the change left one more setup miss at SS before routing
(``noise_i_e4[12]`` of lane 0, -52.8 ps), which global-route repair closed.

2. Clock pin
============

A first detailed route on that database left two markers of the router's
checker (a minimum area and a width table on M5), both on the ``clk`` pin,
which the floorplan drew 48 nm wide and centred on the north edge, half
outside the die: the fault that the tile's first sign-off found at its own
pin. The floorplan now draws it 24 nm wide and wholly inside the die. The
top was rebuilt from the floorplan with the same synthesis (run 14); the
stages below are that run.

3. Stages
=========

Each row below is one stage of run 14; slacks are in ps, areas in um2 of
standard cells without taps and fill.

==================  ==========  ======  ========  =======  =======  ======
Stage               Func setup  Setup   Hold SS   Hold FF  Cells    Area
                    SS          TNS
==================  ==========  ======  ========  =======  =======  ======
placement           -134.4      -134.8  +28.4     --       35,688   5644.3
clock tree          -134.2      -134.2  +19.1     +6.1     38,913   6152.0
global route,       -134.0      --      +16.6     -5.1     --       --
before repair
global route        -134.0      -134.0  +23.3     +10.2    40,999   6335.2
detailed route      -133.3      -133.3  +24.1     +4.7     40,999   6335.2
final, fill         -133.3      -133.3  +24.1     +4.7     40,999   6335.2
==================  ==========  ======  ========  =======  =======  ======

The only setup miss at every stage is ``cmd_ready`` from ``rst_n``
(-133.3 ps at SS, -97.7 at FF), which the constraints leave 59 ps short
before any cell. The clock stage of run 14 took 1,373 hold cells
(1,393 hold buffers in all) and reached the registers at 439.3 to 552.8 ps
(SS, late 504.7 to 552.8, skew 79.4 ps) and the tiles' registers at 471.3
to 530.2 ps; the SRAM clock pins came 21.3 to 48.4 ps (SS) and 4.2 to
24.1 ps (FF) ahead of their source registers.

No routed change round was needed: hold at FF stayed positive (+4.7 ps)
after detailed routing. The round's script and target stand
(``top-route-eco``); a trial of it on the first route (FF hold -6.2 ps)
closed hold at +6.6 ps with 2,041 hold buffers.

4. Routing
==========

Global routing ended with no overflow on M2 to M7: the first routes
overflowed 41,140 tracks, and two extra iterations cleared the last two
edges. 8.5% of the resources are in use, M6 the fullest at 16.2% and M4 at
15.0%. The tightest gcell, at (256.5, 62.7) um, over the east edge of
lane 1's state bank 1 (SRAM at x 243.6 to 260.3 um), is at 119% of what
the detailed router can fill; 0.3% of the die is above 100%. No congestion
report was written, as none is written without overflow.

Detailed routing left no marker of the router's checker and no wiring
fault, before and after fill: 526,713 um of signal wire (M4 150,483, M6
121,277, M3 80,969, M5 73,090, M2 73,023, M7 27,870) and 398,338 vias.

5. Hold repair pads ends that meet hold
=======================================

At global route, hold repair found 28 ends below the 5 ps margin at FF
(worst -0.1 ps) and added 1,714 hold buffers on the first database (2,086
in run 14), ending at +10.6 ps: the router's repair also pads ends that
already meet the margin, most of them scan hops (SI pins) and SRAM data
inputs. Trials with its option to pad only the ends that miss the margin
(an option of the layout tool's own, so it stands in the tool notes and
their hook file, "Tools: versions and steps", sections 3 and 6, and not in
the flow's scripts):

=================================  ===================  ===============
Stage                              Stock repair         Ends that miss
=================================  ===================  ===============
Clock tree, run 14, hold cells     1,373 (FF +6.1 ps)   842 (FF +5.1)
Global route, run 13, hold cells   1,714 (FF +10.6)     29 (FF +5.2)
=================================  ===================  ===============

With only the missed ends repaired at global route, FF hold fell to -6.2 ps
after detailed routing, so a routed round would be needed as well.

6. Fill and GDS
===============

Plain fillers of the three flavours fill every row. The GDS is the final
DEF streamed by KLayout with the platform's layer map, each standard cell
an instance of the kit's layout and each of the 16 tiles an instance of the
signed-off tile's GDS (``build/csu_tile/final/csu_tile.gds``). That GDS
holds its own copy of the kit's cells and of the vias both use; it is read with
KLayout's overwrite rule, so that their shapes are not added twice: the
merged ``csu_tile`` cell has the same 3,059,399 shapes as the tile's own
GDS, and each standard cell the same shapes as the kit's. The SRAMs have
no layout in the kit beyond their LEF, and stay empty cells, black boxes to
sign-off. The merge reported no cell without layout and no orphan cell.

7. Open
=======

- Cells: 40,999 against the ceiling of 36,000; 3,479 of them are hold
  buffers. By the trials of section 5 (531 fewer cells at the tree, about
  2,050 fewer at global route, the latter on run 13), about 2,600 of them
  pad ends that met hold.
- The scan hops' SI hold buffers (681 at the clock stage, 1,909 after
  global route) and the SRAM inputs' (563, then 923) are the larger part.
- The picture ``runs/csu_top_route.png`` shows the final DEF without its
  supply wires.
