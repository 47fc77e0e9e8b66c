=======================================
Flat timing over both levels, first run
=======================================

Sign-off times the top with the tile's Liberty view and does not judge flat
timing. ``scripts/flat_timing.tcl`` times the design flat: the top and all
16 tiles from their netlists, each level with its own parasitics, one corner
a session, functional mode, clocks propagated. It runs with ``make
flat-timing FLAT_CORNER=SS`` (or ``FF``) and exits non-zero on a missed
limit or a missing input.

1. Inputs
=========

Both levels came from sign-off's own export and extraction of the final
layouts. The table below names them (time of writing, first 16 hex digits of
SHA-256).

=================  ==================================================  =====  ================
Input              File                                                Time   SHA-256
=================  ==================================================  =====  ================
Top netlist        ``build/signoff/csu_top/layout/final.v``            19:46  1304233882ebaa0d
Top parasitics     ``build/signoff/csu_top/parasitics/SS.spef``        19:46  8b1ee7df8c70353e
Tile netlist       ``build/signoff/csu_tile/layout/final.v``           18:55  b02f4874d0289b66
Tile parasitics    ``build/signoff/csu_tile/parasitics/SS.spef``       18:55  242cddc39270200f
Constraints        ``constraints/csu_top_func.sdc`` (as in the tree)
=================  ==================================================  =====  ================

The top's parasitics were extracted, not estimated: sign-off's export of
``build/csu_top/final/csu_top.def`` (routed ``5_2_route``, with fill). Its
extraction writes one SPEF for all corners, so FF.spef equals SS.spef, at
both levels. The SS session reads the slow libraries, the FF session the
fast ones. Both read the SRAMs' single typical view.

2. Figures
==========

The figures below are from ``build/flat/SS/flat_timing.log`` and
``build/flat/FF/flat_timing.log``, in ps. Latencies are late arrivals of the
rising edge from the ``clk`` port, with the 5 % derate of the constraints.

===================================  =========  ========  ========  ============
Figure                               Limit      SS        FF        Verdict
===================================  =========  ========  ========  ============
Setup slack, whole design            >= 0       -133.2    -97.7     fail, both
Hold slack, whole design             >= 0       +23.6     +4.5      pass
Setup slack across a tile boundary   >= 0       +208.5    +536.3    pass
Hold slack across a tile boundary    >= 0       +112.9    +17.8     pass
Insertion, earliest sink             (none)     493.1     316.0
Insertion, latest sink               <= 595     595.9     397.8     fail at SS
Skew over all 27,588 sinks           <= 100     102.8     81.8      fail at SS
SRAM clock pins                      (none)     493.1 to  318.0 to
                                                551.6     365.4
Output registers' insertion          (none)     532.2 to  346.3 to
                                                580.9     394.9
Output register to port, worst       <= 538     777.2     477.0     fail at SS
===================================  =========  ========  ========  ============

- The sinks are 27,572 flops on ``clk`` (rising edge) and the 16 SRAM clock
  pins. The latest at SS is ``g_steer_group[0].group_address[3]``, a top
  register; the earliest is the SRAM ``g_lane[0].u_lane.g_bank[0]``.
- The setup miss at both corners is ``rst_n`` to ``cmd_ready``, the path
  already listed as pending; no other setup path misses.
- The worst hold path at SS is a scan hop inside ``u_tile_0``, at FF a scan
  hop between words of the command FIFO.
- The worst output at SS is ``ch_data[146]`` from ``out_data[4][18]``:
  572.8 ps of insertion, 103.4 ps clock to output, then an inverter and the
  port buffer (100.9 ps), 777.2 ps against 538. Even the earliest output
  register (532.2 ps) leaves no room for its clock to output.

3. Limits of the method
=======================

OpenSTA keeps one parasitic network a net. A net that crosses a tile
boundary gets the network of its driver's side only: 3,352 drivers (175
into and 35 out of each tile, and the clock pins) are reported partially
annotated. A top driver into a tile thus misses the short stub inside the
tile, and a tile's output driver misses the top's wire to its loads. The
script accepts such drivers only where the missing loads lie on another
level, and fails on any other unannotated driver with loads (143 drivers
without parasitics are full-adder outputs that drive nothing). The boundary
figures above are therefore somewhat optimistic; a stitched SPEF of the
whole is not written.

4. The check fails on bad inputs
================================

``make flat-timing-fault`` runs the script with a 1 ps skew limit and with a
tile SPEF that does not exist, and passes only if both runs fail.
At FF both failed as they should (``build/flat/faults``): the first printed
``skew_ps 81.8 limit <= 1 FAIL`` and exited 1 (with the known ``cmd_ready``
setup miss beside it), the second stopped at once with ``missing input
build/flat/faults/missing.spef (FLAT_TILE_SPEF)``.

A session takes about 3 minutes on two cores (4 on one), most of it in
reading the netlists and parasitics and in the constraints' measure of the
mean register arrival.

5. Open
=======

- Insertion (595.9 ps), skew (102.8 ps) and the output registers' arrival
  at the port (777.2 ps) miss their limits at SS on the routed top; FF
  meets all three.
- The estimate branch (placement parasitics on the latest stage DEF, in
  OpenROAD) and the extraction branch (from the final DEF) are written but
  were not run: sign-off's extraction of the routed top existed.

Second run: the top of sign-off run 6
=====================================

The script ran again on the top of run ``csu_top_signoff_6`` (FIFO word
gates split, scan chains ordered by clock arrival, record "Top level: clock
gates and scan order") with the same tile, both from sign-off's export and
extraction (``make flat-timing FLAT_CORNER=SS``, then ``FF``). Figures in ps:

===================================  =========  ========  ========  ========
Figure                               Limit      First SS  SS        FF
===================================  =========  ========  ========  ========
Setup slack, whole design            >= 0       -133.2    -133.0    -97.6
Hold slack, whole design             >= 0       +23.6     +19.3     +4.5
Setup slack across a tile boundary   >= 0       +208.5    +220.3    +531.7
Hold slack across a tile boundary    >= 0       +112.9    +103.5    +20.8
Insertion, earliest sink             (none)     493.1     493.8     313.3
Insertion, latest sink               <= 595     595.9     596.9     391.9
Skew over all 27,588 sinks           <= 100     102.8     103.1     78.6
Output register to port, worst       <= 538     777.2     802.2     481.7
===================================  =========  ========  ========  ========

The earliest sink at SS is again the SRAM ``g_lane[0].u_lane.g_bank[0]``,
the latest a register of the steering write group 0
(``g_steer_group[0].group_data[96]``). The only setup miss is ``rst_n`` to
``cmd_ready``. The extraction branch was also run once on the same final
DEF (``FLAT_TOP_SOURCE=extract``): it read the latest sink 20 ps earlier
(576.5 ps) and the skew 102.1 ps, so the top's own extraction and sign-off's
differ by about 20 ps on the clock, and sign-off's figures stand.

Third run: sub-taps of at most 16 roots
=======================================

On the top of run ``csu_top_signoff_7`` (record "Top level: clock gates and
scan order", section 6), with sign-off's export and extraction as before:

===================================  =========  ========  ========  ========
Figure                               Limit      Second    SS        FF
                                                SS
===================================  =========  ========  ========  ========
Setup slack, whole design            >= 0       -133.0    -133.6    -97.8
Hold slack, whole design             >= 0       +19.3     +23.6     +4.0
Setup slack across a tile boundary   >= 0       +220.3    +241.1    +565.9
Hold slack across a tile boundary    >= 0       +103.5    +109.9    +20.4
Insertion, earliest sink             (none)     493.8     499.8     315.7
Insertion, latest sink               <= 595     596.9     594.4     397.7
Skew over all 27,588 sinks           <= 100     103.1     94.6      82.0
Output register to port, worst       <= 538     802.2     791.9     486.0
===================================  =========  ========  ========  ========

Insertion and skew meet their limits at both corners; insertion at SS does
so by 0.6 ps. The SRAM clock pins lie from 504.2 to 545.2 ps at SS, no
longer the earliest sinks. What fails is ``rst_n`` to ``cmd_ready`` and the
output registers' arrival at the port counted from the ``clk`` pin (plan
review R-3), both on the pending list.

The same script on the top of run ``csu_top_signoff_10``, the kept layout,
read the same figures to the tenth of a picosecond as on run 7's. On run
9's trial layout (not kept) it read insertion 597.5 ps and skew 95.3 ps at
SS.

Fourth run: the clock ECO
=========================

On the top of run ``csu_top_signoff_15`` (record "Top level: clock ECO on
the routed top"), with sign-off's export and extraction as before:

===================================  =========  ========  ========  ========
Figure                               Limit      Third     SS        FF
                                                SS
===================================  =========  ========  ========  ========
Setup slack, whole design            >= 0       -133.6    -133.6    -97.8
Hold slack, whole design             >= 0       +23.6     +23.6     +3.9
Setup slack across a tile boundary   >= 0       +241.1    +241.2    +565.8
Hold slack across a tile boundary    >= 0       +109.9    +97.1     +13.1
Insertion, earliest sink             (none)     499.8     499.8     315.7
Insertion, latest sink               <= 595     594.4     585.5     396.2
Skew over all 27,588 sinks           <= 100     94.6      85.7      80.5
Output register to port, worst       <= 538     791.9     788.1     479.3
===================================  =========  ========  ========  ========

The latest sink at SS is now ``bc_tile_x[12][58]``, whose cluster has no
delay buffer ahead of it; insertion meets its limit by 9.5 ps. The SRAM
clock pins lie from 504.2 to 545.5 ps at SS, the output registers from
533.7 to 583.7 ps. What fails is again ``rst_n`` to ``cmd_ready`` and the
output reference of plan review R-3.

Fifth run: the wire estimate on M4 and M5
=========================================

On the top of run ``csu_top_signoff_16``:

===================================  =========  ========  ========  ========
Figure                               Limit      Fourth    SS        FF
                                                SS
===================================  =========  ========  ========  ========
Setup slack, whole design            >= 0       -133.6    -133.0    -97.6
Hold slack, whole design             >= 0       +23.6     +19.2     +6.2
Setup slack across a tile boundary   >= 0       +241.2    +243.1    +557.0
Hold slack across a tile boundary    >= 0       +97.1     +97.0     +16.6
Insertion, earliest sink             (none)     499.8     502.2     317.4
Insertion, latest sink               <= 595     585.5     587.5     396.2
Skew over all 27,588 sinks           <= 100     85.7      85.2      78.9
Output register to port, worst       <= 538     788.1     845.2     498.5
===================================  =========  ========  ========  ========

Insertion meets its limit by 7.5 ps. The output registers' arrival counted
from the ``clk`` pin is 57 ps later than on run 15's layout; it misses the
538 ps of plan review R-3 on both.
