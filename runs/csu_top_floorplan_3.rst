=======================================
Top level: third floorplan (not kept)
=======================================

The top's utilisation stands at 35.4 % against the requirement's 52 %
(sign-off run ``csu_top_signoff_10``, ``make top-checks``). The first
floorplan gave 30.0 % and the second, which derived the outline from what
the top must hold, 35.3 % (run record "Top level: second floorplan"). This
third attempt takes out the last part of the height stack that the second
record found could give height back: the two logic strips of the spine. It
was taken to GDS, through sign-off's timing check and through flat timing,
and is not kept. The runs are ``csu_top_floorplan_3``,
``csu_top_floorplan_3_taps`` and ``csu_top_signoff_11`` in the run table.

1. Change
=========

Each spine strip was 8.64 um: the tile's 2 um keep-out, 16 rows for the
register copies beside each tile, and the SRAMs' 2 um keep-out. The copies
fill a third of their rows (second record, section 2), and the band has free
logic area in its columns and at both ends. The strip was cut to 2.16 um, so
that the tiles' keep-outs meet the SRAMs', and the copies go into the band:

.. code-block:: tcl

   # flow/csu_top/setup.tcl
   set spine_strip    2.160

.. image:: csu_top_floorplan_3.png
   :alt: Top level placed on the third floorplan

The tile pins are on M5 and the SRAMs block M1 to M4 only, so the pins above
an SRAM are reached over it; routing closed with no marker.

2. Clock taps
=============

In the first pass, flat timing on the top's own extraction put the latest
sink at 598.5 ps, 25.8 ps later than the kept layout by the same measure.
Its clock path showed the cause: in the first balance round 29 late roots
(19 on the kept layout) moved from their sub-taps to their taps, and one tap
then drove 20 pins, 79.9 fF at 64.7 ps of slew, which made every sub-tap
behind it late. A second pass capped each tap at 12 pins, the most that a
tap drives on the kept layout, and moved the latest roots first:

.. code-block:: tcl

   # flow/csu_top/clock.tcl, first balance round
   set max_tap_loads 12
   # advance_root moves a root only while its tap drives fewer than
   # max_tap_loads pins; the late roots are taken latest first

21 roots moved, and the flow's skew fell from 90.0 to 73.1 ps. Flat timing
on sign-off's parasitics still put the latest sink 21.4 ps later than on the
kept layout (below). The flow's placement estimate and the extraction part
further here than on the kept layout (550.0 against 594.5 ps on the top's own
extraction, where the kept layout reads 551.3 against 572.7 ps); where the
extra delay comes from was not traced.

3. Results
==========

Kept: the layout of sign-off run ``csu_top_signoff_10``. Third: the second
pass, with the tap cap. Both at six threads, from the same synthesis.

==============================================  ==================  ==================
Figure                                          Kept                Third
==============================================  ==================  ==================
Die (um)                                        525.312 x 198.180   525.312 x 185.220
Die area (um2)                                  104,106             97,298
Aspect ratio                                    2.65 : 1            2.84 : 1
Utilisation at the floorplan (top-checks)       35.4 %              39.9 %
Placed cells                                    35,825              36,470
Repair after placement: buffers, nets           8,623 / 2,308       9,616 / 2,704
Cells after routing (flow)                      38,881              40,086
Sign-off timing: setup, SS                      rst_n to cmd_ready  rst_n to cmd_ready
                                                only, -133.6 ps     only, -132.6 ps
Sign-off timing: hold, FF                       +4.0 ps             +1.0 ps
Flat SS: latest sink (limit 595 ps)             594.4 ps            615.8 ps
Flat SS: skew (limit 100 ps)                    94.6 ps             107.1 ps
Flat FF: latest sink, skew                      397.7 / 82.0 ps     415.9 / 93.2 ps
Flat SS: output register to port (R-3, 538 ps)  791.9 ps            841.7 ps
==============================================  ==================  ==================

Flat timing reads sign-off's netlist and parasitics of each layout (the
third's from ``signoff run ... --only slack``, run ``csu_top_signoff_11``).
The first pass gave 39,841 cells after routing and, on the top's own
extraction, a latest sink of 598.5 ps and a skew of 99.6 ps.

The copies that stood in the strips now stand in the band's logic columns
and ends, beside rather than under the tiles that they feed: repair after
placement buffered 396 more nets, and the top ends 1,205 cells further over
its ceiling of 36,000.

4. Decision
===========

The third floorplan is not kept. It raises utilisation by 4.5 points and
takes 6.5 % off the die, but breaks the insertion and skew limits, which are
requirements, by 20.8 and 7.1 ps at SS, and adds 1,205 cells. Utilisation
stays short of 52 % on either outline: with 84 um SRAMs standing upright,
the spine alone bounds it at 49.2 % (second record, section 5).

This was the third attempt at the target. The requirement stays failed at
35.4 % on the kept outline; the best figure reached is 39.9 %, limited by the
upright SRAM band that sets the spine's height and by the tile's size (40 %
of its estimate, plan review P-4).

5. Also tried
=============

``repair_design -max_wire_length 100`` at placement on this floorplan, to
leave long wires that meet their slew unbuffered: the layout tool sets no
length limit by default, and the limit gave 10,194 buffers on 2,961 nets
against 9,616 on 2,704 without it. Not pursued.

6. Not done
===========

- Closing the clock on this outline: the gap between estimate and extraction
  was not traced.
- A whole sign-off run: only the timing check ran on the third layout.

7. Kept from this attempt
=========================

The tap cap of section 2 stays in the clock stage. On the kept floorplan no
tap reaches it: the flow with the cap gave the same netlist and DEF, byte
for byte, and the same GDS but for its dates, as run ``csu_top_signoff_10``.
