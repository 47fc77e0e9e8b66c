==================================================================
Release 1.4: the command port after a reset of one domain alone
==================================================================

Release 1.4 repairs the command port after a reset that only one clock
domain sees (its clock running while the other is stopped). In release 1.3
such a reset could lose the first word taken when ``fclk`` restarted, and
could let words and parser state from before the reset take the packets
that the host resent after it. The repair is in the RTL of the top, so the
top is laid out again by release 1.3's flow; the tile is release 1.1's.
This record gives the faults and their causes (1), the repair (2), the
tests (3), the scan, constraint and check changes (4), the layout (5), the
sign-off runs (6), the project's checks (7), the before-and-after table (8),
what was not run and what is open (9), and the configuration figures of the
datasheet (10).

1. Faults and causes
====================

Fault 1. With ``fclk`` stopped, a reset that only ``clk`` saw left every
``fclk`` flop as it was: the write side's reset synchronizer never sampled
the low pin. ``cmd_ready`` (the pin AND'ed with the write side's hold
terms) rose with the pin, and the first ``fclk`` edge after the restart
wrote the offered word and advanced the write pointer. The read side's
flush request reached the write side only at the second edge, and the
third cleared the pointer, while the read side held its own at zero: the
word was taken and lost. A GAIN header lost this way left every gain at its
reset value and every sample zero. A power-up in which ``fclk`` starts only
after the release behaves alike whenever the ``fclk`` flops start with no
flush pending.

Fault 2. With ``clk`` stopped, a reset that only ``fclk`` saw reached the
``clk`` domain only through the read side's hold, which kept the read
pointer at zero and nothing else. The parser kept its state, input register
and packet fields, so it went on with a cut packet and took the resent
words as its payload. A header whose write pointer stood in the first stage
of the ``clk`` synchronizer when ``clk`` stopped was shown by the read side
for one edge after the restart, before the flush request arrived one edge
later, and the parser took it. A header on the read side's output or in the
parser's input register was taken or parsed likewise. The host's remedy,
resending whole packets, then failed in every form.

2. Repair
=========

Both causes are mended where they arise, with no special case for the
failing inputs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``rtl/csu_reset_sync_async.sv`` (new)
     - Two-flop reset synchronizer whose flops the pin clears at once and
       whose release passes through both. The kit maps them to
       ``DFFASRHQNx1``.
   * - ``rtl/csu_top.sv``
     - The write side's synchronizer (``u_reset_async_fclk``) is the new
       one, in place of the plain one. A second one on ``clk``
       (``u_reset_async_cmd``) resets the FIFO's read side and the
       parser. The rest of the ``clk`` domain keeps the plain synchronizer
       and its copies along the spine.
   * - ``rtl/csu_cmd_fifo.sv``
     - The read side runs on the new ``clk`` reset and gives ``rd_flush``
       (its reset or flush, the existing ``rd_hold``) to the parser.
       ``cmd_ready`` keeps its pin term, which holds it low at the pin's
       level before any edge of the pin has cleared the synchronizer.
   * - ``rtl/csu_cmd_parse.sv``
     - ``rd_flush`` empties the input register, returns the state to
       header position and clears the write strobes, and masks
       ``cfg_req`` at once, so a packet from before the reset is neither
       granted nor applied. Packet fields need no clear, as the next
       header loads them.

With the pin clearing both sides' synchronizers, a side whose clock is
stopped is in reset from the fall of ``rst_n`` and stays in it for the
first two edges of its clock after the release. ``cmd_ready`` is low all
that time, and each side sets its flush request itself, so neither side
takes or gives a word until both flushes have ended, with one exception that
a later reading found (plan review, DR-30): a stale acknowledge from an
earlier flush, left when ``clk`` stopped, can end the write side's request
early, and a skew between the read side's request and acknowledge at the
restart then opens ``cmd_ready`` for one ``fclk`` edge. After a reset that only
``fclk`` saw, the rest of the ``clk`` domain keeps its tables, gains, seeds,
patch states and arm state; a configuration packet that was waiting for its
grant is dropped before it can disarm the block. The interface datasheet,
section 2, states this in place of release 1.3's exception.

The clears are asynchronous to a running clock, so a register that the
masks feed may sample them as they change. Each such register is either
cleared again at the next edges by the reset that follows (the parser, the
FIFO's read side, the sequencer's grant) or is a write strobe, whose
resolved value writes the word of a cut packet or not, so no entry takes a
mixed value.

3. Tests
========

The cases go into the existing runs ``resets`` and ``reset_phases`` (the
bench keeps twelve runs), under the edge rule only, so that the level rule
still writes release 1.1's vectors byte for byte. The model gains
``flush_command`` (the parser back to header position, the rest kept) with
two tests of its own. The bench's ``rst_n`` now starts high, so that its
first fall, the first step of every run, is an edge that the asynchronous
clears see in every simulator.

.. list-table::
   :header-rows: 1
   :widths: 12 38 25 25

   * - Phase
     - Case
     - Release 1.3's RTL
     - Release 1.4's RTL
   * - resets 1
     - Power-up with ``fclk`` started 40 ``clk`` cycles after the release,
       the configuration offered before
     - Fails in the four-state simulator (``cmd_ready`` unknown from the
       release: no ``fclk`` flop is defined); passes in Verilator from
       zero and from 230 random starts
     - Passes in both
   * - resets 9
     - ``clk`` alone, ``fclk`` stopped; a GAIN header (every gain 3000 +
       j3000, shift 30) offered before ``fclk`` restarts, then the steering
       table and an ARM with clear-state
     - Fails, 2,048 errors (window 9, bin 0, channel 0: expected
       ``fffffdd3``, saw ``00000000``)
     - Passes
   * - resets 10
     - ``fclk`` alone, ``clk`` stopped while a GAIN packet waits for the
       running window to drain; no resend, then a trigger
     - Fails, 4,224 errors (the packet is granted after the window and
       waits for its payload, so the trigger is refused)
     - Passes: the packet is dropped, the block stays armed
   * - reset_phases 30
     - ``fclk`` alone, a STEER packet (start 100, length 80) cut after 25
       payload words; the whole table, poles, gains and an ARM resent
     - Fails, 128 errors
     - Passes
   * - reset_phases 31 to 34
     - ``fclk`` alone, ``clk`` stopped 0, 1, 2 and 3 edges after the
       ``fclk`` edge that took a POLE header of length 40; GAIN, STEER,
       POLE and an ARM resent
     - 31 passes (the header never reached the read side); 32, 33 and 34
       fail, 2,048 errors each
     - Pass
   * - reset_phases 35
     - ``fclk`` alone, ``clk`` stopped three edges after the tenth payload
       word of a GAIN packet was taken (that word in the parser's input
       register); only an ARM sent after
     - Fails, 2,176 errors
     - Passes: channels 0 to 8 take the new gains, 9 to 15 keep theirs

The runs on release 1.3's RTL used release 1.3's files from commit 0df6211
with the new bench and vectors, in Verilator (the simulator of sign-off's
bench check) and in the project's four-state simulator. Resets phase 1 can
lose the first word only when five ``fclk`` flops start at their idle
values; none of 230 random starts in Verilator did, and the four-state
simulator shows the cause instead, as an unknown ``cmd_ready``. All twelve
runs pass on release 1.4's RTL in both simulators, in 11 seconds together in
Verilator.

The existing phase 7 of ``resets`` (a junk word on the read side's output
when ``clk`` stopped) passes on both: release 1.3 passed the word to the
parser, which dropped it; release 1.4 never shows it.

4. Scan, constraints and checks
===============================

The kit has no scan flop with an asynchronous clear, so the four flops of
the two new synchronizers stay off the chains. The top's setup names them
(``scan_async_pattern``), the scan swap leaves them, and the target check
keeps them out of "flops without scan" and holds them to a check of their
own, "asynchronous flops off scan": every flop named is cleared from the
``rst_n`` port, none is a scan flop, and at least one is named. Their input
is a constant one and the tester holds ``rst_n`` high while shifting, so
they hold the command port out of reset during shift. The check was seen to
fail on two bad settings, run on the top's placement with a copy of the
setup:

.. code-block:: text

   pattern also naming the FIFO's words:
   FAIL asynchronous flops off scan: 4 named, 4 cleared from rst_n, 1076 scan flops named
   no pattern:
   FAIL flops without scan: 4 (limit 0)
        u_reset_async_cmd.rst_meta_n$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R)
   the top's setup:
   PASS asynchronous flops off scan: 4 named, 4 cleared from rst_n, 0 scan flops named
   target check: 37 checks, 0 failed

The constraints keep their one bound on paths from ``rst_n`` (one compute
period), which now also holds the clears' recovery and the paths from the
cleared flops into the FIFO, the parser and the sequencer's grant; the
comment in ``constraints/csu_top_func.sdc`` says so. Sign-off's crossings
check takes the new synchronizers under the existing ``reset`` scheme of the
configuration, unchanged.

The four-state reset check's fault copy for ``cmd_ready`` removed only the
pin term, which no longer fails the check, since the write side's
synchronizer now also clears at the fall. ``make reset-x-fault`` now also
gives that copy the plain synchronizer, and fails the check on it as it must
(``cmd_ready as rst_n falls: expected 0, seen x``).

5. Layout
=========

The top is laid out by release 1.3's flow and plans, from synthesis: the
same floorplan, pins at release 1.1's places, trunk, clock stage, routed
change round and scan output stage. The tile is rebuilt to release 1.1's
DEF byte for byte. Synthesis gives 30,765 cells against 1.3's 30,756 (the
four asynchronous flops, two plain synchronizer flops fewer, the parser's
masks and three ties). The stage figures below come from the clean rebuild
(section 6) and, for release 1.3, from a rebuild of commit c5d86fd made in
this release's work with the same thread counts, whose final top DEF has
the cells and area of ``csu_top_signoff_26``.

=================================  ===================  ===================
Stage (setup at SS / hold at FF)   Release 1.3          Release 1.4
=================================  ===================  ===================
Placement, after the floorplan     53.89% placed        53.72% placed
check
Clock tree                         52,598 cells,        52,535 cells,
                                   7,939.9 um2          8,008.5 um2
Global route, before repair        -95.8 ps / -1.2 ps   -26.0 ps / -5.1 ps
Global route, after repair         52,668 cells         53,372 cells,
                                                        +23.2 / +5.3 ps
Routed change round                +14.7 / +1.4 ps,     +19.8 / +6.4 ps,
                                   52,983 cells,        54,124 cells,
                                   7,969.5 um2          8,148.5 um2
Clock change round, latest sink    582.0 ps (3 delay    577.8 ps (none
(flow's estimate)                  buffers out)         out)
=================================  ===================  ===================

Global routing ended with no overflow, and the router with no marker. The
nine-cell change of the synthesized netlist moved the placement of the
whole spine, and the repairs from global route on bought about 1,100 cells
more than in release 1.3 (section 8).

6. Sign-off runs
================

A trial layout in the working build, at commit 573da51 (the RTL, flow and
checks of this release), passed 29 of sign-off's checks and failed only
``record``, which held the figures of ``csu_top_signoff_26``:

.. code-block:: text

   FAIL  record       18 of 20 items passed
           fail cell_area_um2: 8152.1, recorded as 7973 (within 159)
           fail excepted_endpoints: 318, recorded as 310 (within 0.02)
   SIGNOFF FAIL csu_top (not signed off): 29 passed; failed: record

The design changed, so the figures are recorded again.

``make -k signoff TOP_SIGNOFF_ARGS=--record`` on a clean clone of commit
e931374 (101 minutes, beside other runs) ran every step, and none failed.
The tile's run passed 28 checks, its record check 15 of 15 against
``csu_tile_signoff_5``; the top's passed 29 and wrote its figures, recorded
as ``csu_top_signoff_27``:

.. code-block:: text

   SIGNOFF PASS csu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS csu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   N/A   record       18 figures were written to runs/signoff.csv, not compared

Its final top and tile DEFs equal the trial's byte for byte (MD5
``2bd6deab...`` and ``5e80606e...``), and every figure of the two top
reports is the same. ``make handoff`` then ran on the same clone, brought
to commit 89fd343, which adds release 1.3's flat timing lines and records
only (section 8). It took 33 minutes and wrote a manifest of 54 files; a
timing session given only the hand-off folder agreed with the final layout
within 1.0 ps in both modes and every corner at both levels (the worst
difference 0.001 ps), and the port clock change against release 1.3 is the
table of the integration notes, section 2.1:

.. code-block:: text

   HANDOFF csu_top func SS PASS: 1306 figures of 647 items agree within 1.0 ps
   HANDOFF csu_top shift FF PASS: 1306 figures of 647 items agree within 1.0 ps
   PASS port clock change: release 1.4 against 1.3, 6 figures
   54 build/handoff/MANIFEST.txt

The main figures of the top's run are listed below.

.. code-block:: text

   setup/func/SS      +19.7 ps  gain_tile_we[7]$_SDFF_PP0_/QN to u_tile_7/gain_we
   hold/func/FF        +6.3 ps  g_lane[1].u_lane.slot_e3[2]$_DFF_P_/QN to g_lane[1].u_lane.g_bank[1].wb_data[4]$_DFF_P_/SI
   removal/shift/FF    +4.6 ps  rst_n to u_reset_async_cmd.rst_sync_n$_DFF_PN0_/RESETN
   recovery/func/SS  +799.1 ps  rst_n to u_reset_async_fclk.rst_sync_n$_DFF_PN0_/RESETN
   output_setup/func/SS +65.0 ps u_tile_15/scan_out[1] to scan_out[15]
   port_skew/func/SS/clk  25.9 ps (at most 47.05)
   slew/func/TT           41.3 ps (at most 60)
   ir drop/VSS            1.77% (12.4 mV), drop/VDD 1.56% (10.9 mV)
   crossings              5 of 5 items passed
   mutants                26 of 30, 15 of 20 in control logic

The new synchronizers bring recovery checks in both modes and a removal
check in shift mode, where ``rst_n`` is timed as a port of the shift clock
with no hold exception; that removal check at FF is the run's smallest
hold-side figure. The crossings check takes the pin's clears under the
configuration's ``reset`` scheme. The mutant draw has nine survivors of the
kinds traced for release 1.1 (run record "Mutant survivors"), none in the
command port; mutant 12, the write side's synchronizer that never resets,
is caught by ``resets``.

7. Project checks
=================

Each step of ``make -k signoff`` after the sign-off runs passed on the
final layouts and netlists: the tile's slice and final checks (732 of 732
registers), the floorplan check after placement (53.72% against 52% +- 2%),
the 37 floorplan and scan targets (chains of 2,248 to 2,249 flops; the four
asynchronous flops named and cleared from ``rst_n``), the scan flush of all
16 chains of the top and both of the tile (2,504 or 2,505 bits a chain, no
mismatch), the four-state reset on the RTL and both final netlists
(``cmd_ready`` 0 as ``rst_n`` falls), flat timing at SS and FF, spares of
both levels (81 and 18 groups whole and free), clock correlation (85 clock
nets, 0.00 ps), every pin at its plan (631 of 631) and the SLVT share
(2.7%).

.. code-block:: text

   FLAT SS  setup_slack_ps        7.7  PASS  gain_tile_we[7]$_SDFF_PP0_/QN -> u_tile_7/u_gate_config.u_icg/ENA
   FLAT SS  insertion_max_ps    581.9  PASS  g_steer_group[0].group_data[51]$_DFF_P_/CLK
   FLAT SS  skew_ps              78.3  PASS  over 34947 sinks
   FLAT FF  hold_slack_ps         6.3  PASS  g_lane[1].u_lane.slot_e3[2]$_DFF_P_/QN -> g_lane[1].u_lane.g_bank[1].wb_data[4]$_DFF_P_/SI
   FLAT FF  insertion_max_ps    381.2  PASS  out_data[9][27]$_SDFFE_PP0P_/CLK
   FLAT FF  skew_ps              56.1  PASS  over 34947 sinks

Flat timing reads the worst setup path at SS into tile 7's configuration
clock gate at +7.7 ps, where sign-off, which times the tile through its
Liberty view, reads +19.7 ps to the tile's pin. In release 1.3 the same
crossing had +99.9 ps: the register ``gain_tile_we[7]`` now stands farther
from its tile. It meets the limit, and it is listed as a weakness.

8. Before and after
===================

Release 1.3's figures are those of ``csu_top_signoff_26`` and of the
rebuild of c5d86fd named in section 5, whose flat timing printed exactly
the figures of release 1.3's record (``runs/release_1_3_flat.txt``). That
rebuild's sign-off ran for its parasitics only; with the tile copied in,
its ``levels`` and ``record`` checks fail, and its block power lacks the
tiles, so only its flat timing, cells and own power are used.

======================================  ==================  ==================
Figure                                  1.3                 1.4
======================================  ==================  ==================
Setup slack, sign-off, SS               +15.1 ps            +19.7 ps
Hold slack, sign-off, FF                +1.4 ps             +4.6 ps
Flat insertion and skew, SS             581.9 and 82.5 ps   581.9 and 78.3 ps
Flat insertion and skew, FF             393.1 and 72.1 ps   381.2 and 56.1 ps
Flat setup at SS, hold at FF            +15.1 and +1.4 ps   +7.7 and +6.3 ps
Port registers' spread, SS              34.1 ps             25.9 ps
Top cells after routing                 53,064              54,208
Top cell area                           7,973.0 um2         8,152.1 um2
Placed utilisation                      53.89%              53.72%
Block power, workload                   425.38 mW           425.95 mW
Top's own cells                         42.33 mW            42.93 mW
Static drop, worst rail                 1.84%               1.77%
Scan flops of the top, on chains        10,405              10,403
======================================  ==================  ==================

The top's own cells grew by 1,144 and 179.1 um2 (2.2%). By class
(``scripts/cell_classes.py`` on both final DEFs): setup repair buffers
+850 cells and +126.3 um2, rebuilt logic -558 and -57.0 um2, slew and
capacitance repair +477 and +50.6 um2, wire-length repair +134 and +11.9
um2, hold buffers +79 and +8.3 um2, logic +106 and +14.4 um2, registers
+2 and +19.6 um2 (the repairs' flop sizes), clock network +32 and +5.8
um2. The RTL's own change is a few cells; the rest is the repairs' answer
to a new placement. The top's own power grew by 0.60 mW (1.4%), by
``scripts/power_classes.py``: setup repair buffers +0.53 mW and rebuilt
logic -0.19 mW, registers +0.25 mW, wire-length repair +0.13 mW, clock
network -0.12 mW, the rest within 0.06 mW.

9. What was not run, and what is open
=====================================

A reading of the release on the requirements, the datasheet, the
specification, the RTL and this record found three points (plan review,
DR-30 to DR-32). DR-30 is open: after a reset of both domains, ``clk``
stopped at the edge at which ``wr_req_rsync`` has just fallen while
``rd_ack`` is still high, then a reset that only ``fclk`` sees, clears the
write side's new request on the stale ``rd_ack_wsync``. At the restart
``rd_req`` rises and ``rd_ack`` falls at the first ``clk`` edge. In a copy of
the FIFO with 150 ps of delay on the ``rd_req`` crossing (within its 941 ps
bound), an ``fclk`` edge 0.02 to 0.14 ns after that ``clk`` edge saw both
synchronized bits low, ``cmd_ready`` rose, a GAIN header was taken and the
flush discarded it; the same happened with no delay when the first stage
was made to resolve late. The port-level bench cannot show it, as it can
neither delay a crossing nor force a synchronizer. The proposed fix, for
``rtl/csu_cmd_fifo.sv``, is below: the write side holds after its own reset
until it has seen the read side's flush request, which every reset raises
and which stays up until the write side acknowledges it.

.. code-block:: systemverilog

   logic wr_wait;
   always_ff @(posedge fclk) begin : wr_wait_flag
     if (rd_req_wsync) begin
       wr_wait <= 1'b0;
     end else if (!frst_n) begin
       wr_wait <= 1'b1;
     end
   end
   assign wr_hold = ~frst_n | wr_wait | wr_req | wr_ack | rd_req_wsync | rd_ack_wsync;

In the copy with the delayed ``rd_req`` crossing, the unchanged FIFO lost
one word at restart offsets of 0.02 to 0.14 ns and none at -0.05, 0, 0.16
and 0.3 ns; with the change it lost none at any of these ten offsets. With
the change and no delay, all twelve bench runs passed in Verilator. The
flag's request term takes priority over the reset, because an ordinary
reset can end the read side's request at the very ``fclk`` edge at which the
write side leaves reset, and a flag cleared only after the reset would then
hold ``cmd_ready`` low for good. The change, the delayed-crossing check as a
project check seen to fail on release 1.4's RTL, a mutant review of the new
flag, and the top laid out and signed off again are the next work; none of
it is in this release. DR-31 (a write or arm that the
parser had issued when ``clk`` stopped completes after the restart) and
DR-32 (the datasheet's reset list) are stated in the datasheet.


- The clears' effect on a register that samples them as they change is
  argued (section 2), not simulated with delays.
- The power-up case fails on release 1.3's RTL only in the four-state
  simulator; no random start of the two-state simulator reached the
  failing values.
- Scan patterns do not reach the four asynchronous flops.

10. Configuration figures of the datasheet
==========================================

The figures that the interface datasheet, section 3.3, gives for the
configuration latency and rate were measured on this release's RTL in
Verilator with a throwaway bench, not part of the project, that looked
inside the block: eight ``fclk`` phases against ``clk``, each with 0 to 7
idle ``fclk`` cycles before the word, so that the gap from the ``fclk``
edge to the next ``clk`` edge ran from 0.5 to 940.5 ps. Counts are ``clk``
edges after the ``fclk`` edge that took the word.

==================================================  ===========  ==========
Figure                                              Measured     Datasheet
==================================================  ===========  ==========
Header of a GAIN packet to its grant, nothing       5            within 6
ahead
ARM of length 0 to the block armed                  8            within 9
ARM with two payload words, last word to armed      6 to 7       within 9
Parser cycles, header to next header, length 0      4            4
Parser cycles, lengths 1 and 4, words queued        6 and 9      at most
                                                                 6 + length
Words taken while a packet waits for its grant      17 (header   header and
                                                    and 16)      16
==================================================  ===========  ==========

The input register is empty while a packet waits; the header is held in the
packet registers. A packet ahead of an ARM whose payload was still arriving
at the port's rate took 10 to 11 cycles for length 4, one over the bound,
because the parser then waits for words; the datasheet's bound is for
packets already in the FIFO. A reset ends the hold-off, since the
sequencer's issue state is the hold-off and a reset returns it to idle; 16
tries of a trigger 287 to 290 cycles after the last one, across a reset and
a new ARM, were all taken. A SEED packet's start lane is all 16 bits of
``param``: starts of 3, 0x0100, 0x0101 and 0xFFFF wrote no seed.

