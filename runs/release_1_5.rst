==================================================================
Release 1.5: the command FIFO's flush requests set by the reset
==================================================================

Release 1.5 closes the case that a reading of release 1.4 left open (plan
review DR-30) and a mirror of it that the new crossing check found
(DR-33). In both, an acknowledge left over from before a clock stop, or at
its power-up value, ended one side's flush request early, and the other
side's request, raised only by its own clock's edges, reached it after the
restart. With skew on the crossing the write side took one word that the
flush then dropped (DR-30), or the read side gave one word that was never
taken (DR-33). Each side's reset, which the pin clears at once, now sets
that side's flush request at once. The repair is in the top's RTL, so the
top is laid out again by release 1.4's flow; the tile is release 1.1's.
This record gives the faults (1), the repair (2), the crossing check (3),
the bench (4), scan, constraints and checks (5), the layout and sign-off
(6), the project's checks (7), the before-and-after table (8), the hand-off
(9) and what was not run (10).

1. Faults and causes
====================

Each side of the command FIFO raises a flush request while it is in reset,
and ends it when it sees the other side's acknowledge, which is that
side's synchronized copy of the request. The other side holds its pointers
at zero while it sees the request or its own acknowledge. In release 1.4
both requests were set by their own clock's edges, while the command port's
reset synchronizers were cleared by the pin at once.

DR-30. After a reset of both domains, ``clk`` stops at the one edge at which
the read side's acknowledge ``rd_ack`` is still high although the write
request has already left its synchronizer. A reset that only ``fclk`` sees
then ends the write side's new request on that stale acknowledge. While
``clk`` is stopped the stale ``rd_ack`` holds the write side, but at the
first ``clk`` edge after the restart ``rd_req`` rises (the read side is in
reset) and ``rd_ack`` falls. If the write side's synchronizer takes the fall
before the rise, ``cmd_ready`` is high for one ``fclk`` edge, and the word
taken there is dropped when ``rd_req`` arrives. The power-up form is the
same with ``clk`` starting late and ``rd_ack`` at a power-up value of one.

DR-33. At power-up with ``fclk`` starting late, or after an ``fclk`` stop
that leaves the write acknowledge ``wr_ack`` high, the read side ends its
request on that ``wr_ack`` once ``clk`` has run it out of reset, and holds
on ``wr_ack`` alone. When ``fclk`` starts, ``wr_ack`` falls at the edge at
which ``wr_req`` rises. If the read side's synchronizer takes the fall
first, the read side leaves its hold for one ``clk`` edge, and while the
write pointer's old value is still in its synchronizer it gives a word that
was never taken. After a stop this needs a write pointer that is not zero
with ``wr_ack`` high, which the flush rules out; at power-up both are
arbitrary.

2. Repair
=========

Each request is set asynchronously by its own side's reset, the output of
the command port's synchronizer that the pin clears at once, and released
through that synchronizer (``rtl/csu_cmd_fifo.sv``, commit 4dd913b):

.. code-block:: systemverilog

   always_ff @(posedge clk or negedge rst_n) begin : rd_request
     if (!rst_n) begin
       rd_req <= 1'b1;
     end else if (wr_ack_rsync) begin
       rd_req <= 1'b0;
     end
   end

and the same for ``wr_req`` on ``fclk`` with ``frst_n``. Release 1.4 had
the same block without ``or negedge rst_n``. Each request is now high from
the pin's fall until its own side's clock has run it out of reset and it
has seen an acknowledge, so the other side holds from its first edges after
the reset until then. A stale acknowledge can still end a side's own
request early, but the other side's request stays up, and neither side
takes or gives a word before both have flushed. The set is released by the
side's own clock, like every other reset of the domain. The parser and the
rest of the ``clk`` domain are as in release 1.4.

The first two commits (837073c and 768521d) set the requests from the pin
itself. A layout and sign-off of that form (commit 9af9c3b, clean clone)
reached the final layout with setup +9.2 ps at SS and hold +8.3 ps at FF,
and sign-off's crossings check failed it:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 187 s
         fail reset/rst_n: rst_n to u_cmd_fifo.rd_req: stage 1 of 2 (u_cmd_fifo.rd_req) must feed
         one flip-flop of its own clock and nothing else, and feeds u_cmd_fifo.rd_bin[0], ...

The raw reset may reach only reset synchronizer chains, so each request
now takes its side's synchronized reset, with the same behaviour. The run
was stopped there; a layout of 837073c alone had been stopped during
routing when the check below found DR-33, and kept no figures.

The write-side flag that the record of release 1.4 proposed (set by the
write side's reset, cleared by the read request) was tried first on the new
check and dropped: it held ``cmd_ready`` low for good (section 3).

3. Crossing check
=================

The bench of the block cannot show these faults, since a zero-delay
simulation of the RTL sees every bit of a crossing change at the same edge.
``make fifo-crossing`` runs the FIFO with the command port's two reset
synchronizers as the top wires them, where testbench models stand in for
the synchronizers (``tb/models``): each crossing bit arrives a fixed delay
of 30 to 630 ps (drawn per bit and seed) after its change, a change within
10 ps of that instant resolves at random, and a release within 50 ps before
an edge takes one more edge. A host offers numbered words on ``fclk`` and a
reader takes them on ``clk`` at random. Clocks stop only low. The stimulus
stops either clock at each of the first 24 edges after a reset's release,
resets the other domain alone once or twice, restarts the stopped clock at
32 phases, and then runs 200 random steps of stops, restarts and resets.
After each case both clocks run with no reset until the FIFO has drained.
It checks that no word is taken while ``rst_n`` is low, that every word
given is the oldest taken since the last fall of ``rst_n``, and that after
each drain no word is left, ``cmd_ready`` is high and the FIFO is empty.
``scripts/fifo_crossing.py`` runs 8 seeds through every case (about 3,100
cases and 37,000 words each) and 600 seeds through the power-up alone. The
bench's pin falls just after time zero, so that the flops with an
asynchronous clear or set act on it. A first version held it low from time
zero, so those flops never saw a fall and kept random values, and it gave
words at power-up that the cells, which act on the pin's level, would not
give.

The results, run on one core each, are given below.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - FIFO
     - Seeds
     - Result
   * - Release 1.5 (both requests set by their side's reset)
     - 8 full, 600 power-up; again 28 full, 3,000 power-up
     - All pass
   * - Read request set by ``clk`` edges alone (release 1.4's form, ``make
       fifo-crossing-fault``)
     - 8 full, 600 power-up
     - Power-up seeds 344, 413 and 653 fail (``clk`` late: the first word
       taken is lost, ``expected 0000000000000000, saw 0000000000000001,
       1 words later``); the full runs pass
   * - Write request set by ``fclk`` edges alone (the form of commit
       837073c, ``make fifo-crossing-fault``)
     - 8 full, 600 power-up
     - Full seed 1 and power-up seeds 124, 178 and 616 fail (``fclk``
       late: ``word given with none accepted since the reset: expected no
       word, saw a3485421c76e0bbc``)
   * - Release 1.4 with the proposed write-side flag
     - 4 full, 300 power-up
     - 27 fail, ``cmd_ready after the drain: expected 1, saw 0``: after a
       reset that only ``clk`` saw with ``fclk`` stopped four edges after a
       release, and at power-up with ``fclk`` late

The full runs reach DR-30's state (a traced run of the first version
restarted from it 14 times in one seed), but the loss needs the ``rd_req`` bit's delay
to exceed ``rd_ack``'s and a restart phase between them, so the eight full
seeds did not show it on release 1.4's form, and its power-up form did. The
check runs in CI and in ``make signoff``.

A review of commit 837073c (the read request set at once by the pin, the
write request not yet) was made apart from this work, with a bench and
synchronizer models of its own: per-bit delays of 0 to 941 ps (the
crossings' bound, 80 seeds at its two ends), a pin delay of 0 to 941 ps to
each reset synchronizer, a FIFO full in a quarter of the cases, and both
clocks stopped at once in one family. It found DR-33 and nothing else, as
listed below. Its files are not part of the project.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Runs of the review
     - Seeds
     - Result on 837073c
   * - Stops 0 to 20 edges after a release, a flush's end or the rise of
       ``cmd_ready``; one or two resets of the other domain alone
     - 230 (57,960 cases)
     - Only DR-33, at one seed's power-up
   * - Alternating stops, both clocks stopped, up to two resets in each
       domain
     - 120 (48,000 cases)
     - As above
   * - Random walk, both clocks may stop
     - 60 (180,000 steps)
     - As above
   * - Power-up with ``fclk`` 0 to 60 ns late
     - 2,000
     - 48 give a word never taken (DR-33); none with the write request
       also set at once, the form of commit 768521d
   * - A directed DR-33 case
     - 50
     - 50 fail; 50 pass with the write request set at once
   * - Release 1.4's RTL (commit 1ae0cda), first family
     - 20
     - 4 lose a word: ``clk`` stopped 7 to 9 edges after a release, then
       one or two resets that ``fclk`` alone saw (DR-30)

The review also noted that ``cmd_ready`` can rise while the read side is
still ending its flush. No word is lost, since the read pointer stays at
zero, and the datasheet now says so. In the up to 0.941 ns between the
pin's fall and the clear of the write side's synchronizer, a word can be
stored that the host sees refused (``cmd_ready`` falls with the pin at
once); the flush drops it, with no effect that a port can see.

4. Bench
========

The twelve bench runs pass on the new RTL in Verilator. Sign-off's bench,
gate-level, coverage and mutant checks ran in the release run (section 6).
No bench case was added: the port-level bench cannot skew one bit of a
crossing against another, and the cases of release 1.4 (``resets`` 1, 9
and 10, ``reset_phases`` 30 to 35) still apply.

5. Scan, constraints and checks
===============================

The two request flops map to the kit's flop with an asynchronous set
(``DFFASRHQNx1``), which has no scan twin, so they stay off the chains
with the four flops of the reset synchronizers. The top's setup names all
six (``scan_async_pattern``), and the target check's "asynchronous flops
off scan" now takes a set pin as well as a clear, reached from ``rst_n``
directly or through the output of a named flop that ``rst_n`` clears.
The tester holds ``rst_n`` high while shifting, so their sets do not act
during shift. The ``fclk`` segments of the chains now hold 525 and 524
flops. The check passed, and it failed on three bad inputs, run with copies
of the setup or of the script on the final layout of the release run:

.. code-block:: text

   the top's setup:
   PASS asynchronous flops off scan: 6 named, 6 cleared or set from rst_n, 0 scan flops named
   pattern naming the two synchronizers alone:
   FAIL flops without scan: 2 (limit 0)
        u_cmd_fifo.rd_req$_DFFE_PN1P_ (DFFASRHQNx1_ASAP7_75t_SL)
        u_cmd_fifo.wr_req$_DFFE_PN1P_ (DFFASRHQNx1_ASAP7_75t_R)
   pattern naming the whole FIFO:
   FAIL asynchronous flops off scan: 6 named, 6 cleared or set from rst_n, 1074 scan flops named
   set or clear pins that rst_n reaches through buffers and inverters alone:
   FAIL asynchronous flops off scan: 6 named, 4 cleared or set from rst_n, 0 scan flops named

The constraints keep their one bound on paths from ``rst_n`` (one compute
period), which now also holds the paths from the two synchronizers to the
requests' set pins; the comment in ``constraints/csu_top_func.sdc`` says
so. The sets' release is a path of the requests' own clock, timed as a
recovery check like every other reset of the domain. Sign-off's crossings
check takes the two requests under the existing synchroniser scheme, and
the synchronized resets that set them under the reset scheme.

6. Layout and sign-off
======================

The top is laid out by release 1.4's flow from synthesis, with one stage
added at the end of the routed stages. A clean clone of commit 4dd913b
reached the final layout with setup +30.7 ps at SS and hold +8.6 ps at FF
in the flow's own timing, and sign-off passed every check but slack, which
failed in shift mode alone:

.. code-block:: text

   FAIL  slack        42 of 48 items passed
         fail removal/shift/SS: -0.037638 ns (at least 0), rst_n to u_reset_async_cmd.rst_meta_n$_DFF_PN0_/RESETN
         fail hold/shift/SS: -0.000463 ns (at least 0), rst_n to u_reset_sync_clk.rst_meta_n$_DFF_P_/D
         fail removal/shift/FF: -0.04061 ns (at least 0), rst_n to u_reset_async_cmd.rst_meta_n$_DFF_PN0_/RESETN
         fail hold/shift/FF: -0.018924 ns (at least 0), rst_n to u_reset_sync_clk.rst_meta_n$_DFF_P_/D

The layout's stages time the functional constraints, which take no hold
from the asynchronous ``rst_n``. Shift mode times it as a port of the shift
clock, 0 ps after the port registers' mean clock arrival, and the removal
and hold checks of the synchronizers that it reaches directly then hold it
against their own clock. At FF the ``clk`` command synchronizer took the
clock at 359.3 ps against a reference register at 308.7 ps, and the pin
reached it through two buffers in 35 ps. Release 1.4's layout met the same
checks by +4.6 ps, by the chance of its placement; the new placement moved
them. The flow had no step that could see this, so the stage
``5_5_reset`` (``flow/csu_top/reset_hold_eco.tcl``) now reads the shift
constraints alone on the routed top, with the clock tree taken as built so
that the port budgets count from the mean arrival as sign-off counts them,
extracts, and repairs only the hold ends that miss, with the routed
round's 10 ps margin. The repair is hold alone: with the existing hook,
the design repair under the shift mode's open clock gates rebuilt 559
nets that the functional rounds had passed, so a hold-only hook was added
(``tools/layout_hooks_top.tcl``). On the layout of 4dd913b the stage read
-38.3 ps at SS and -41.2 ps at FF before, inserted five hold buffers after
the ``rst_n`` input buffer, read +23.7 and +8.6 ps after, and left the
functional figures of the final stage as they were.

``make -k signoff TOP_SIGNOFF_ARGS=--record`` on a clean clone of commit
e87215f then ran every step with none failing, in 99 minutes. The tile
rebuilt to release 1.1's DEF byte for byte and its run passed 28 checks
with its record check (15 of 15 figures equal to ``csu_tile_signoff_5``).
The top's layout up to ``5_4_scan`` was the same as that of 4dd913b, byte
for byte; the new stage read -38.3 ps at SS and -41.2 ps at FF before and
+23.7 ps and +8.6 ps after, with five hold buffers. The top's sign-off run,
recorded as ``csu_top_signoff_28``, gave:

.. code-block:: text

   SIGNOFF PASS csu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack setup/func/SS  0.031069 ns, g_lane[2].u_lane.x_e4[3]$_DFF_P_/QN to g_lane[2].u_lane.part_qq_low_e5[21]$_DFF_P_/D
   slack hold/func/FF   0.008606 ns, g_lane[0].u_lane.g_bank[2].wb_data[29]$_DFF_P_/QN to ...u_sram.u_ram/wd_in[29]
   slack removal/func/FF 0.010514 ns, u_reset_async_cmd.rst_sync_n$_DFF_PN0_/QN to u_cmd_fifo.rd_req$_DFFE_PN1P_/SETN
   crossings 5 of 5; mutants 26 of 30 and 15 of 20 (nine survivors, none in the command port)
   ir drop/VSS 1.5303 % (at most 2.5), 10.7 mV; clocks: port skew func SS clk 27.2 ps (at most 47.05)

7. Project checks
=================

Each step of ``make -k signoff`` after the sign-off runs passed on the
final layouts and netlists: the tile's slice and final checks, the
floorplan check after placement (53.81% against 52% +- 2%), the 37
floorplan and scan targets (chains of 2,248 to 2,249 flops; the six
asynchronous flops named and set or cleared from ``rst_n``), the scan flush
of all 16 chains of the top and both of the tile (2,504 or 2,505 bits a
chain, no mismatch), the four-state reset on the RTL and both final
netlists (``cmd_ready`` 0 as ``rst_n`` falls), flat timing at SS and FF,
spares of both levels (81 and 18 groups whole and free), clock correlation
(86 clock nets, 0.00 ps), every pin at its plan (631 of 631), the SLVT
share (4.5%) and the crossing check (8 full and 600 power-up seeds).

.. code-block:: text

   FLAT SS  setup_slack_ps       31.1  PASS  g_lane[2].u_lane.x_e4[3]$_DFF_P_/QN -> g_lane[2].u_lane.part_qq_low_e5[21]$_DFF_P_/D
   FLAT SS  insertion_max_ps    577.2  PASS  bc_tile_x[6][1]$_DFF_P_/CLK
   FLAT SS  skew_ps              75.2  PASS  over 34947 sinks
   FLAT FF  hold_slack_ps         8.1  PASS  u_tile_12/x_cross[35]$_DFF_P_/QN -> u_tile_12/x_cross[36]$_DFF_P_/SI
   FLAT FF  tile_crossing_hold_ps 12.7 PASS  u_tile_3/ch_data[21]$_SDFF_PP0_/QN -> out_data[3][21]$_SDFFE_PP0P_/D
   FLAT FF  insertion_max_ps    384.3  PASS  out_data[2][18]$_SDFFE_PP0P_/CLK
   FLAT FF  skew_ps              63.0  PASS  over 34947 sinks

The tile crossing from ``gain_tile_we[7]``, +7.7 ps at SS in release 1.4,
has moved out of the worst paths; the tile crossings' worst setup is now
+95.2 ps.

8. Before and after
===================

The table gives release 1.4's clean rebuild (``csu_top_signoff_27``) beside
release 1.5's (``csu_top_signoff_28``).

======================================  ==================  ==================
Figure                                  Release 1.4         Release 1.5
======================================  ==================  ==================
Top cells synthesized                   30,765              30,750
Top cells after routing                 54,208              52,882
Top cell area                           8,152.1 um2         7,946.2 um2
Wire length                             766,160 um          803,610 um
Setup slack, SS (sign-off)              +19.7 ps            +31.1 ps
Hold-side slack, FF (sign-off)          +4.6 ps (removal)   +8.6 ps
Flat insertion / skew, SS               581.9 / 78.3 ps     577.2 / 75.2 ps
Flat insertion / skew, FF               381.2 / 56.1 ps     384.3 / 63.0 ps
Flat setup SS / hold FF                 +7.7 / +6.3 ps      +31.1 / +8.1 ps
Clock slew, TT                          41.3 ps             34.0 ps
``clk`` port register spread, SS        25.9 ps             27.2 ps
Static drop (VSS)                       1.77%               1.53%
Block power                             425.9 mW            426.3 mW
Top's own cells                         42.93 mW            43.40 mW
Placed utilisation                      53.72%              53.81%
SLVT share, top                         2.7%                4.5%
Flops off the chains                    4                   6
======================================  ==================  ==================

The RTL change is two asynchronous sets. Synthesis then gave 15 cells
fewer and a new placement, and the routed repairs did less work: 1,326
cells and 206 um2 fewer, mostly repair buffers (``scripts/power_classes.py``
counts 8,531 setup repair buffers against 9,377 and 7,397 slew repair
buffers against 8,004), with 4.9% more wire. The top's own power grew by
0.47 mW: slew repair +0.46 mW, logic +0.20 mW and rebuilt logic +0.19 mW,
against setup repair buffers -0.27 mW and registers -0.16 mW. The SLVT
share rose with the repair's choices on the new placement and stays far
under its 28% limit.

9. Hand-off
===========

``make handoff`` on the release clone, brought to commit f11bab9 (records
only beyond e87215f), ran in 39 minutes with none of its steps failing. Its
standalone timing sessions, read from the hand-off folder alone, agreed with
the final layouts within 0.001 ps in both modes at SS, TT and FF at both
levels (12 sessions), and its manifest lists 51 files. The port clock change
against release 1.4 is written as below.

.. code-block:: text

   Block output registers (ch_*), mean insertion   SS  548.6 -> 547.6  -1.0 ps
   Block output registers (ch_*), mean insertion   FF  361.7 -> 360.8  -0.9 ps
   Trigger capture register (trig), insertion      SS  552.2 -> 552.1  -0.1 ps
   Trigger capture register (trig), insertion      FF  365.2 -> 363.2  -2.0 ps
   Worst output time from the clk pin              SS  765.7 -> 794.1  +28.4 ps
   Worst output time from the clk pin              FF  470.6 -> 479.8  +9.2 ps

10. What was not run, and what is open
======================================

- The crossing check models the synchronizers, not the layout's delays: per
  bit delays of 30 to 630 ps, a 10 ps window of random resolution and a
  50 ps window for a release, around the FIFO alone. The parser is not in
  it, and metastability that lasts past one stage is not modelled. The
  review with its own models ran delays up to the crossings' 941 ps bound
  on commit 837073c only.
- No bench case was added for DR-31 (a write or arm issued before ``clk``
  stopped completes after the restart), which the datasheet states.
- The hold of ``rst_n`` in shift mode depends on the stage ``5_5_reset``,
  which only the shift mode's constraints see; release 1.4 met it by
  chance.
- Pending, unchanged in kind: ``top_power_aim`` (43.40 mW against 36.29 mW)
  and ``tile_power_aim`` (8.864 mW against 8.623 mW).
