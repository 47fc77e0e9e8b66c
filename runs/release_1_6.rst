==================================================================
Release 1.6: the command port's acknowledges and full scan
==================================================================

Release 1.6 mends two things that release 1.5 left. In a four-state
simulation of the netlist with one clock started only after the reset, the
command port's flush handshake never settled and ``cmd_ready`` stayed
unknown (plan review DR-34); and six flops with an asynchronous clear or
set were off the scan chains against the requirement of full scan (P-7).
Each side's reset now clears its acknowledge at once, as it sets its
request, and every flop of the block is on a chain, the eight with an
asynchronous clear or set behind a scan multiplexer. The change is in the
top's RTL and flow, so the top is laid out again; the tile is release
1.1's. This record gives the fault and its cause (1), the repair and the
four-state check (2), the crossing check (3), scan (4), the first layouts
and the placement of the gain registers (5), constraints (6), the release
run and sign-off (7), the project's checks (8), the before-and-after table
(9), the hand-off (10) and what was not run (11).

1. Fault and cause
==================

Each side of the command FIFO raises a flush request from its reset and
ends it when it sees the other side's acknowledge, the other side's
registered copy of the request. In release 1.5 the two requests were set
at once by their side's synchronized reset, but the acknowledges
(``wr_ack <= rd_req_wsync`` on ``fclk``, ``rd_ack <= wr_req_rsync`` on
``clk``) had no reset.

At power-up with ``fclk`` held low through the reset, ``wr_ack`` keeps its
power-up value. Once ``clk`` has run the read side out of reset, the read
request takes ``else if (wr_ack_rsync) rd_req <= 1'b0`` with an unknown
condition. In a netlist the request's multiplexer then gives an unknown
value, which reaches ``wr_ack`` through ``u_sync_to_fclk`` once ``fclk``
runs, and ``wr_ack`` returns it through ``u_sync_to_clk``: the loop never
settles, and ``wr_hold``, through ``wr_ack`` and ``rd_req_wsync``, holds
``cmd_ready`` unknown. With ``clk`` late the mirror runs through ``rd_ack``
and ``wr_req``. In silicon each flop holds 0 or 1 and the handshake ends
either way; the fault is that a chip-level four-state simulation never
sees ``cmd_ready`` rise. An RTL simulation reads the unknown condition as
false and settles, and the project's four-state reset check ran both clocks
through the reset, where both acknowledges take known values, so neither
met it.

2. Repair and the four-state check
==================================

Each acknowledge is cleared by its side's synchronized reset at the pin's
fall, as its request is set (``rtl/csu_cmd_fifo.sv``, commit c0c83c2):

.. code-block:: systemverilog

   assign wr_clear_n = frst_n | scan_en;

   always_ff @(posedge fclk or negedge wr_clear_n) begin : wr_acknowledge
     if (!wr_clear_n) begin
       wr_ack <= 1'b0;
     end else begin
       wr_ack <= rd_req_wsync;
     end
   end

and the same for ``rd_ack`` on ``clk`` with ``rd_clear_n = rst_n |
scan_en``, which now also sets ``rd_req``, as ``wr_clear_n`` sets
``wr_req``. Every register of the handshake is known from the pin's fall,
whether its clock runs or not. The OR with ``scan_en`` is for scan (section
4); in the functional mode ``scan_en`` is 0.

The four-state reset bench (``tb/csu_reset_x_tb.sv``) takes two more
power-ups (``+late=fclk``, ``+late=clk``): the late clock is held low from
time zero, ``rst_n`` is low for at least 40 ns and 16 edges of the running
clock, and the late clock starts 100 ns after the release. ``cmd_ready`` is
checked at the edges of either clock, low in reset and known after it, must
be high at the end with the FIFO empty, and must rise within 60 ``fclk``
edges once both clocks run. In the RTL runs (``RESET_PROBES``) the four
handshake registers must be known from the pin's fall and their
synchronized copies from the third edge of their own clock. With ``clk``
late the ``clk`` domain sees no reset, and the datasheet has that domain
keep its state, which at power-up is unknown: ``ch_valid`` is counted there
and not checked (section 11). ``make reset-x-check`` runs the RTL in the
three power-ups and the tile's netlist; ``make top-reset-x-check`` runs the
top's netlist, with the tile's netlist inside, in the three.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Design
     - Power-up
     - Result
   * - Release 1.5's final netlists (``csu_top_signoff_28``)
     - ``fclk`` late
     - FAIL, 1,049 checks: ``cmd_ready`` unknown from the sixth ``fclk``
       edge after its start to the end, never rising
   * - Release 1.5's final netlists
     - ``clk`` late
     - FAIL, 790 checks: ``cmd_ready`` unknown from the eighth ``clk``
       edge after its start to the end, never rising
   * - Release 1.5's RTL (probes)
     - all three
     - FAIL: ``wr_ack`` and ``rd_ack`` unknown from the fall until their
       clock has run; ``cmd_ready`` itself settles
   * - Commit c0c83c2's RTL with the acknowledges' clear removed (``make
       reset-x-fault``)
     - ``fclk`` late / ``clk`` late
     - FAIL, 622 and 296 checks (``wr_ack_rsync`` from the third ``clk``
       edge, ``rd_ack_wsync`` from the third ``fclk`` edge)
   * - Commit c0c83c2's RTL
     - all three
     - PASS (24,958, 26,916 and 8,227 checks); ``cmd_ready`` rises at the
       seventh ``fclk`` edge once both clocks run
   * - Release 1.6's final netlists
     - all three
     - PASS (15,692, 16,544 and 949 checks); ``cmd_ready`` rises at the
       seventh ``fclk`` edge once both clocks run

3. Crossing check
=================

``make fifo-crossing`` passes on the new RTL: 8 full and 600 power-up
seeds, none failing. The fault copies of release 1.5, each with one flush
request raised by clock edges alone, now passed as well (8 and 600 seeds
each, none failing): a stale acknowledge was what let such a request end
early, and the reset now clears it. Each fault copy now takes release
1.4's whole handshake on one side, both acknowledges without a clear and
one request raised by edges alone, and the check fails on each:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - FIFO
     - Seeds
     - Result
   * - Commit c0c83c2 (release 1.6)
     - 8 full, 600 power-up; again 28 full, 3,000 power-up
     - All pass
   * - Release 1.4's handshake, read request by ``clk`` edges (``make
       fifo-crossing-fault``)
     - 8 full, 600 power-up
     - 3 power-up seeds fail, ``clk`` late: ``words lost before the one
       given: expected 0000000000000000, saw 0000000000000001``
   * - Release 1.4's handshake, write request by ``fclk`` edges
     - 8 full, 600 power-up
     - Full seed 1 and 3 power-up seeds fail, ``fclk`` late: ``word given
       with none accepted since the reset``
   * - Commit c0c83c2 without the write hold's ``rd_ack_wsync`` term (a
       trial, not a project target)
     - 8 full, 600 power-up
     - All pass: the term is not needed in the cases that the check makes

4. Scan
=======

The kit has no scan flop with an asynchronous clear or set. The scan swap
(``flow/lib/scan.tcl``) now puts a multiplexer in front of ``D`` of each
flop that ``scan_async_pattern`` names: the four flops of the command
port's two reset synchronizers and the FIFO's two requests and two
acknowledges. The multiplexer is an AO22 whose A1 takes the chain while
``scan_en`` (A2) is high and whose B1 takes the function while ``scan_en``'s
inverse (B2, from one INVx1 for all eight) is. The flop keeps its master,
and its ``QN`` inverts the chain as a scan flop's does. The stitch, the
reorder by clock arrival and the placement of register copies take the
flop and its multiplexer as one element (``scan_input``).

While shifting, the synchronizers' flops carry chain data, so their
outputs would set and clear the handshake flops at random. The RTL
therefore takes ``scan_en`` into the set and clear (``frst_n | scan_en``,
``rst_n | scan_en``); the tester holds ``rst_n`` high while shifting, as
before, so the synchronizers' own clears stay off.

Timing repair swaps the alike pins of a cell for timing: on the first
layout two of the eight multiplexers had the chain on A2 and ``scan_en`` on
A1. ``scan_input`` and the target check find the chain's pin by its net
(the pin of the pair that is not on ``scan_en``'s buffer tree), not by its
name. The target check recognises a multiplexer by its structure (one pin
of a pair on ``scan_en`` through buffers, one pin of the other pair on it
through one inverter more, Y on one flop's ``D`` alone), counts the flop as
a scan flop and traces the chains through it; "flops without scan" admits
none again, and the new check "scan multiplexers" holds every instance
named as one to that structure. ``make top-scan-mux-fault`` cuts one
multiplexer's inverted enable (fails "flops without scan" with 1 and
"scan multiplexers") and the flop's output (fails "scan flops on a chain");
both failed on the first layout's final DEF. On that layout the scan flush
passed on all 16 chains of the placed netlist and of the final one, the
latter with the two swapped multiplexers, and sign-off's crossings,
equiv, rtl and gatesim checks passed (section 5).

The ``fclk`` lead segments now hold 526 flops each (release 1.5: 525 and
524), and chains 0 to 6 hold 651 top flops, 7 to 15 hold 650.

5. First layouts and the gain registers
=======================================

The first layout of the new RTL (layout A: commit 244b305's flow, in the
working build) reached global route with -92.3 ps at SS (a scan input's
path to the first flop of chain 15, which the routed round repairs),
detailed route with -47.4 ps, and the routed change round with -28.9 ps
(TNS -55.5 ps):

.. code-block:: text

   Startpoint: gain_spine_data[22]$_DFF_P_   (x 227.5 um)
   Endpoint:   gain_tile_data[8][22]$_DFF_P_ (x 35.6 um, tile 8)
     QN 72.6, INVx3 28.7, then 14 slew buffers of 38 to 71 ps each
     data arrival 1415.4 ps, required 1386.5 ps, slack -28.9 ps
   Startpoint: gain_spine_data[8]$_DFF_P_ -> gain_tile_data[0][8]$_DFF_P_, slack -20.7 ps

Each ``gain_spine_data`` bit drives the same bit of all 16 tiles' gain
registers, from the west end of the block to the east, and these paths
were already the worst of release 1.5 (+34.3 ps after its routed round).
Placement by wire length leaves each register between its source at the
west end and its loads: in layout A from x = 212 to 374 um, in release
1.5's from 160 to 307 um, as far as 263 um from the farthest load, while
the loads' centre is at (261.3, 110.3) um. A sign-off run of layout A,
stopped once its slack was known, failed slack alone (the -28.9 ps path)
and passed lock, design, size, structure, crossings, placement, grid,
equiv, bench, lvs, parasitics, electrical, corners, power, exceptions,
clocks, constrained, sdc, coverage, macros, ir, routing, rtl and gatesim,
with the scan multiplexers in place.

Layout B (commit 46d91f9) moved each gain register with its inverter to
the centre of its loads before the incremental placement, by the step that
already moves the steering groups' write copies. The final stage read
+33.8 ps at SS and +8.3 ps at FF, and a clean-clone run of it (``make -k
signoff``) passed the tile's sign-off and every one of the top's sign-off
checks that had finished (slack 48 of 48, lvs, equiv, crossings, rtl,
gatesim, routing and the rest) when it was stopped. It was stopped because
the registers had not stayed: the incremental placement had pulled them
back to x = 212 to 373 um (bit 22 at 227.1 against 227.4 um in layout A),
so the gain came from a different placement of everything else and not
from the step, and the flow's comment was wrong.

Layout C (commit e3da490) holds the gain registers and their inverters
``FIRM`` through the incremental placement and releases them to the
legalization with the rest. They end at x = 255.6 to 268.1 um, y = 107.5
to 110.7 um, half the block from their farthest load, and no gain path is
among the worst at any stage. The flow's timing of layout C and of the
release run, which rebuilt it from a clean clone, is below; the worst path
from global route on is a lane multiplier path.

=====================  =============  =============  =============
Stage (flow's timing)  Layout A       Layout B       Layout C
=====================  =============  =============  =============
Placement, setup SS    -13.7 ps       -19.7 ps       -3.3 ps
Global route, setup    -92.3 ps       +24.0 ps       +4.8 ps
Detailed route, setup  -47.4 ps       +33.8 ps       +16.6 ps
Final, setup SS        -29.0 ps       +33.8 ps       +16.6 ps
Final, hold FF         +6.7 ps        +8.3 ps        +8.1 ps
Placed utilisation     --             53.77%         53.87%
=====================  =============  =============  =============

The shift-mode stage ``5_5_reset`` found no hold end short on layouts B
and C (+8.3 and +8.1 ps at FF before and after).

6. Constraints
==============

The functional mode's bound on paths from ``rst_n`` (one compute period)
holds the synchronizers' clears and the paths from them into the FIFO's
handshake, now through the OR with ``scan_en``, which the mode holds low;
its comment says so. In the shift mode the hold exception from ``fclk`` to
the ``D`` pins of ``clk`` flops, whose ``D`` captures nothing while
shifting, leaves out the flops with an asynchronous clear or set: they take
the chain at ``D`` through their multiplexer, so a chain step from the
``fclk`` lockup latch into one of them keeps its hold check, like a step
into an SI pin (``constraints/csu_top_shift.sdc``, commit d14e852). Read by
sign-off's timing on the first layout, the effective shift constraints list
no such ``D`` pin in the exception. Sign-off's crossings check takes the
acknowledges under the existing synchroniser scheme and the synchronized
resets behind the OR under the reset scheme, with ``scan_en`` held at 0.

7. Release run and sign-off
===========================

``make -k signoff TOP_SIGNOFF_ARGS=--record`` on a clean clone of commit
e3da490 ran every step with none failing, in 117 minutes. The tile rebuilt
to release 1.1's layout and passed 28 checks with its record check (15 of
15). The top's layout was layout C's, and its sign-off run, recorded as
``csu_top_signoff_29``, gave:

.. code-block:: text

   SIGNOFF PASS csu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack setup/func/SS   0.017503 ns, g_lane[2].u_lane.pole_e4[7]$_DFF_P_/QN to g_lane[2].u_lane.part_qq_high_e5[20]$_DFF_P_/D
   slack hold/func/FF    0.00809 ns, bc_quarter_x[3][16]$_DFF_P_/QN to bc_tile_x[12][16]$_DFF_P_/D
   slack removal/func/FF 0.035142 ns, u_reset_async_cmd.rst_sync_n$_DFF_PN0_/QN to u_cmd_fifo.rd_ack$_DFF_PP0_/RESETN
   slack removal/shift/FF 0.030957 ns, rst_n to u_reset_async_cmd.rst_meta_n$_DFF_PN0_/RESETN
   crossings 5 of 5; mutants 26 of 30 and 15 of 20 (nine survivors, the kinds of release 1.5, none in the command port)
   ir drop/VSS 1.602 % (at most 2.5), 11.2 mV; clock slew TT 33.9 ps; port skew func SS clk 35.6 ps (at most 47.05)

8. Project checks
=================

Each step of ``make -k signoff`` after the sign-off runs passed on the
final layouts and netlists: the floorplan check after placement (53.87%
against 52% +- 2%), the 37 floorplan and scan targets ("flops without
scan" 0, "scan multiplexers" 8 of 8, 10,407 of 10,407 flops on a chain,
chains of 2,248 to 2,249 flops), the scan flush of all 16 chains of the top
and both of the tile (2,504 or 2,505 bits a chain, no mismatch), the
four-state reset on the RTL and the tile's netlist and the top's final
netlist in all three power-ups (section 2), flat timing at SS and FF,
spares of both levels (81 and 18 groups whole and free), clock correlation
(96 clock nets, 0.00 ps), every pin at its plan (631 of 631), the SLVT
share (2.4%) and the crossing check (8 full and 600 power-up seeds).
``make top-scan-mux-fault`` failed, as it must, on both copies of the final
DEF of layout C.

.. code-block:: text

   FLAT SS  setup_slack_ps       17.5  PASS  g_lane[2].u_lane.pole_e4[7]$_DFF_P_/QN -> g_lane[2].u_lane.part_qq_high_e5[20]$_DFF_P_/D
   FLAT SS  insertion_max_ps    583.0  PASS  out_data[5][20]$_SDFFE_PP0P_/CLK
   FLAT SS  skew_ps              93.1  PASS  over 34947 sinks
   FLAT FF  hold_slack_ps         8.1  PASS  bc_quarter_x[3][16]$_DFF_P_/QN -> bc_tile_x[12][16]$_DFF_P_/D
   FLAT FF  tile_crossing_hold_ps 14.2 PASS  u_tile_5/ch_data[20]$_SDFF_PP0_/QN -> out_data[5][20]$_SDFFE_PP0P_/D
   FLAT FF  insertion_max_ps    390.1  PASS  out_data[2][27]$_SDFFE_PP0P_/CLK
   FLAT FF  skew_ps              77.4  PASS  over 34947 sinks

The insertion at SS keeps 12.0 ps to its 595 ps limit (aim 10 ps; release
1.5: 17.8 ps) and the skew 6.9 ps to its 100 ps limit (release 1.5: 24.8
ps); the latest sink is a block output register.

9. Before and after
===================

======================================  ==================  ==================
Figure                                  Release 1.5         Release 1.6
======================================  ==================  ==================
Top cells synthesized                   30,750              30,808
Top cells after routing                 52,882              53,965
Top cell area                           7,946.2 um2         8,086.2 um2
Wire length                             803,610 um          768,819 um
Setup slack, SS (sign-off)              +31.1 ps            +17.5 ps
Hold slack, FF (sign-off)               +8.6 ps             +8.1 ps
Flat insertion / skew, SS               577.2 / 75.2 ps     583.0 / 93.1 ps
Flat insertion / skew, FF               384.3 / 63.0 ps     390.1 / 77.4 ps
Clock slew, TT                          34.0 ps             33.9 ps
``clk`` port register spread, SS        27.2 ps             35.6 ps
Static drop (VSS)                       1.53%               1.60%
Block power                             426.3 mW            425.9 mW
Top's own cells                         43.40 mW            42.98 mW
Placed utilisation                      53.81%              53.87%
SLVT share, top                         4.5%                2.4%
Flops off the chains                    6                   0
======================================  ==================  ==================

The top's own power is the block's 425.93 mW less the 382.95 mW of the
tiles and SRAMs. The clock figures moved with the new placement: the
skew and the port register spread are nearer their limits than in 1.5.

10. Hand-off
============

``make handoff`` on the release clone, brought to commit 718f2ad (records,
documents and the cell class script beyond e3da490; the hand-off folder
and its work folder emptied first), ran in 30 minutes with none of its
steps failing. Its standalone timing sessions, read from the hand-off
folder alone, agreed with the final layouts within 0.01 ps in both modes at
SS, TT and FF at both levels (12 sessions, 11,199 numbers; the check allows
1.0 ps), and its manifest lists 51 files. The port clock change against
release 1.5 is written as below.

.. code-block:: text

   Block output registers (ch_*), mean insertion   SS  547.6 -> 551.3  +3.7 ps
   Block output registers (ch_*), mean insertion   FF  360.8 -> 364.8  +4.0 ps
   Trigger capture register (trig), insertion      SS  552.1 -> 545.8  -6.3 ps
   Trigger capture register (trig), insertion      FF  363.2 -> 361.3  -1.9 ps
   Worst output time from the clk pin              SS  794.1 -> 782.4  -11.7 ps
   Worst output time from the clk pin              FF  479.8 -> 473.0  -6.8 ps

The worst output at SS is ``ch_valid[8]`` (insertion 545.6 ps, clock to
port 236.8 ps), at FF ``ch_data[374]`` (384.9 and 88.1 ps). The layout
picture of the top (``runs/csu_top_route.png``) was made by ``make
top-route-picture`` on the same clone.

11. What was not run, and what is open
======================================

- After a power-up with ``clk`` held low through the reset, the ``clk``
  domain has seen no reset, and the datasheet has it keep its state, which
  is unknown at power-up: ``ch_valid`` and ``ch_data`` stay unknown in a
  four-state simulation until a reset that ``clk`` sees (6,368 of 6,368
  samples in the bench's ``clk``-late run). The bench reports this and does
  not check it. Making them known would need the ``clk`` domain to enter
  reset while ``clk`` is stopped, which changes what the datasheet states
  for a reset that only ``fclk`` sees (its tables, gains, seeds and arm
  state kept); that is a change of function, not made here.
- The crossing check models the synchronizers, not the layout's delays:
  per-bit delays of 30 to 630 ps, a 10 ps window of random resolution and a
  50 ps window for a release, around the FIFO alone, and metastability
  that lasts no longer than one stage.
- No bench case was added for DR-31, which the datasheet states.
- The scan multiplexers and the OR with ``scan_en`` are tested by the scan
  flush (shift) and by the functional checks (``scan_en`` at 0); no test
  pattern exercises capture through them, as for every other flop.
- Pending, unchanged in kind: ``top_power_aim`` (42.98 mW against 36.29
  mW) and ``tile_power_aim`` (8.864 mW against 8.623 mW).
- ``scripts/power_classes.py`` and ``scripts/cell_classes.py`` stopped on
  this layout at the scan swap's enable inverter, which no class took; the
  scan multiplexers and the inverter now have a class of their own (9
  cells, 1.09 um2). Neither script is a step of ``make -k signoff``.
