==========================================
Top level: clock ECO on the routed top
==========================================

Sign-off run ``csu_top_signoff_10`` met the flat insertion limit by 0.6 ps
(594.4 against 595 ps at SS), and trials of small changes to the tree moved
the latest sink by up to 10 ps either way (run record "Top level: clock
gates and scan order", section 8). The balance rounds of the clock stage
judge each cluster on placement estimates, and put delay buffers ahead of
the clusters that these read early. This record adds a scripted clock ECO
on the routed database, where the clusters are judged on extracted wires.

1. What the extraction showed
=============================

On the routed top of run ``csu_top_signoff_10``, timed on the flow's own
extraction at SS, the latest registers were one cluster behind a gate copy
(``u_spine_gate.u_icg_part_5``: ``bc_quarter_x``, ``bc_centre_x``) at
584.9 ps, with a delay buffer (``clock_delay14044``) ahead of its gate; the
tiles' latest register came at 553.8 ps (pin plus the tile's 173.9 ps). Of
the 22 clusters more than one balance step (15 ps) after that register,
every one had a delay buffer ahead of it.

2. The ECO
==========

``flow/csu_top/clock_eco.tcl``, sourced by the routed ECO stage after its
first extraction and before its timing repair:

- Bound: the tiles' latest register plus one balance step (15 ps), both as
  the clock stage counts them.
- Each cluster root (a clock gate or a free root buffer) that a delay buffer
  drives is measured: the latest late arrival of its registers at SS.
- A cluster over the bound loses delay buffers, nearest the root first, each
  counted at its own delay from input to output, while it stays over the
  bound and has one left. The buffer's loads move to its input net, whose
  wire is taken up and routed again (incremental global route, then
  detailed route).
- The wires are extracted again and the clusters measured again, up to
  three passes, since routing a sub-tap's net again moves the other clusters
  on it. The stage's own repair then mends hold on the paths that leave the
  clusters made earlier.

A first version made one pass: it took 22 buffers out and put the latest
sink at 590.2 ps in flat timing, but routing two sub-tap nets again made
their other clusters about 20 ps later, up to 590.4 ps on the flow's
extraction. The passes take those out as well.

3. Results
==========

The kept flow, at six threads (``make top-route-eco top-gds``):

====  =================================  ===============
Pass  Latest cluster with delay buffers  Buffers out
====  =================================  ===============
1     585.4 ps                           22
2     593.7 ps                           6
3     569.7 ps                           1
====  =================================  ===============

Bound 568.8 ps. The stage then repaired hold (-6.7 ps at FF after the ECO,
+10.0 ps after repair), with no router marker and no wiring fault; the top
ends with 38,880 cells (38,881 before).

Flat timing on sign-off's parasitics of each layout, the new one from the
whole sign-off run ``csu_top_signoff_15`` (SIGNOFF OPEN, 28 checks pass,
slack open on ``rst_n`` to ``cmd_ready`` alone); the flow rebuilt at commit
bafda2d gave the same netlist and DEF, byte for byte, as the trial:

=================================  ===============  ===============
Figure                             Run 10           Run 15
=================================  ===============  ===============
Latest sink, SS (limit 595 ps)     594.4 ps         585.5 ps
Skew, SS (limit 100 ps)            94.6 ps          85.7 ps
Latest sink, FF                    397.7 ps         396.2 ps
Skew, FF                           82.0 ps          80.5 ps
Output register to port, SS        791.9 ps         788.1 ps
Sign-off hold, FF                  +4.0 ps          +3.9 ps
Sign-off setup, SS                 rst_n to         rst_n to
                                   cmd_ready only   cmd_ready only
Cells                              38,881           38,880
=================================  ===============  ===============

The latest sink is now ``bc_tile_x[12][58]``, whose cluster has no delay
buffer. The insertion margin is 9.5 ps.

5. With the wire estimate on M4 and M5
======================================

Placement had estimated the spine's long nets on the platform's mean signal
wire (M2 and M3). Estimating them on M4 and M5, where they are routed, cut
the slew buffers of placement repair by about 2,100 but broke the insertion
limit by 2.5 ps (record "Top level: clock gates and scan order", section
7). With the clock ECO the same placement meets it. Placement then gave
34,091 cells (6,497 buffers on 1,975 nets, against 8,623 on 2,308), the
ECO took 27 delay buffers out in two passes (bound 572.4 ps), and the
layout was kept, as sign-off run ``csu_top_signoff_16``:

=================================  ===============  ===============
Figure                             Run 15           Run 16
=================================  ===============  ===============
Cells after routing (flow)         38,880           37,547
Latest sink, SS (limit 595 ps)     585.5 ps         587.5 ps
Skew, SS (limit 100 ps)            85.7 ps          85.2 ps
Latest sink, FF                    396.2 ps         396.2 ps
Skew, FF                           80.5 ps          78.9 ps
Output register to port, SS        788.1 ps         845.2 ps
Sign-off hold, FF                  +3.9 ps          +6.2 ps
=================================  ===============  ===============

The output registers' arrival at their ports, counted from the ``clk`` pin
(plan review R-3), is 57 ps later: clock to port on the worst port is
286.4 ps against 217.0 ps, a change not traced further. The port budget
that sign-off checks, counted from the port registers' mean arrival, still
holds, and the R-3 figure misses its 538 ps on either layout.

6. Not done
===========

- Clusters over the bound with no delay buffer ahead of them (the latest,
  and ``out_data[7]``'s) are left as they are.
- The clock stage's balance rounds are unchanged; the ECO mends what their
  placement estimates got wrong.
