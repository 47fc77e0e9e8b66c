===============================
Top level: first whole sign-off
===============================

Sign-off ran on the routed top of run 14 (record "Top level: routing, fill
and GDS"; final DEF and GDS under ``build/csu_top/final``) in both modes,
at the SS, TT and FF corners (``make top-signoff``, ``-j 8``, 23 minutes).
The tile entered as its signed-off abstract, views and GDS.

1. Verdict
==========

``SIGNOFF FAIL csu_top (not signed off): 22 passed; failed: gatesim, equiv,
rtl, structure, crossings, slack, clocks, record``. Layout, grid, IR drop,
routing, drc, lvs, macros, levels, power, electrical and the constraints
checks passed. The failing items are listed below.

=========  ==========================  ===========================================  ==================
Check      Item                        Cause                                        Class
=========  ==========================  ===========================================  ==================
slack      output_setup/func/SS,       ``rst_n`` to ``cmd_ready``, -133.2 /         constraints, on
           TT, FF                      -110.5 / -97.7 ps: the limits leave the      the pending list
                                       path 59 ps short before any cell             under another name
slack      pending/setup/func/*        the pending row names ``setup/func/*``;      pending list
                                       the item is ``output_setup/func/*``
slack      hold/shift/SS, TT, FF       -327.7 / -278.9 / -247.0 ps, 71 ends: the    constraints or
                                       FIFO's Gray pointers, handshakes and 64      clock tree
                                       words (``fclk``) into ``clk`` flops' D
                                       pins. Shift runs both clocks in phase;
                                       ``fclk`` reaches its flops at 170 ps,
                                       ``clk`` at 515 ps (SS means). The D pins
                                       are deselected in shift, and the flow
                                       never times the shift mode
clocks     slew/func/TT, shift/TT      92.8 ps (limit 60), 741 of 8,241 clock       clock tree
                                       pins: the 16 FIFO word gates (ICGx8DC,
                                       ``fclk``) each drive their 64 flops with
                                       no tree below them
structure  latch                       ``scan_lockup_fclk``, the lockup latch of    configuration
                                       chain 0, is not listed under ``[[allow]]``
crossings  unlisted/func               1,040 crossings with no ``[[crossing]]``     configuration
                                       entry: reset pin to both synchronizers,
                                       the FIFO's Gray and handshake
                                       synchronizers, FIFO words into the parser
equiv      macros                      16 of 4,512 tile inputs differ from the      scan insertion
                                       synthesized netlist: each tile's
                                       ``scan_in[0]``, which stitching after
                                       placement moves onto the top's chain
rtl        macros                      the same 16 tile scan inputs                 scan insertion
rtl        registers (error)           407 of 8,240 registers' next states          open; with the
                                       undecided, lane 0's noise and others         item above
gatesim    22 items, synthesized and   from an all-ones start, ``ch_valid`` is      function
           final netlists              ``ffff`` where the bench wants 0 from the
                                       sixth edge after reset (``ch_data``
                                       likewise); the reset reaches the output
                                       registers through six clk stages (two
                                       synchronizer, centre, quarter, output
                                       reset, register)
record     run                         ``runs/signoff.csv`` has no row for the      run record, open
                                       top                                          until a run passes
=========  ==========================  ===========================================  ==================

The gate-level failure shows in the synthesized netlist as in the routed
one, so it is not a layout fault.

2. Figures
==========

The figures below are sign-off's own, from its extraction and its timing of
the flat top with the tile's views.

=============================  ============================================
Figure                         Value
=============================  ============================================
Setup slack, func SS/TT/FF     -133.2 / -110.5 / -97.7 ps (``cmd_ready``)
Hold slack, func SS/TT/FF      +24.0 / +14.9 / +4.5 ps
Setup slack, shift SS          +4,892 ps
Hold slack, shift SS/TT/FF     -327.7 / -278.9 / -247.0 ps
Clock latency, clk (SS mean)   514.7 ps; ``fclk`` 170.1 ps
Clock skew                     69.3 ps
Port registers from the mean   29.8 ps (SS, clk; limit 47.1)
Clock slew at TT               92.8 ps (limit 60)
Power / static drop            284.5 mW (254.8 mW in macros) /
                               1.53%, 10.7 mV (limit 2.5%)
Cells                          24,310 synthesized; 41,001 placed
Cell area / utilisation        6,335.3 um2 / 64.3% (cells, taps, macros)
Wire length / router markers   526,714 um, 398,338 vias / 0
drc                            0 markers on 212 of 1,060 windows (98,170
                               in rules that stock blocks break)
=============================  ============================================

The flow read -133.3 ps of setup at SS and +4.7 ps of hold at FF on its own
extraction, within 0.2 ps of sign-off.

3. Worst paths
==============

The worst setup path at SS is the reset pin's gate on ``cmd_ready``, three
cells, against a required time of -59 ps:

.. code-block:: text

    0.0113 v rst_n (in)
    0.0527 v _27316_/Y (AND2x4_ASAP7_75t_SL)
    0.0742 v cmd_ready (out)
   -0.0590   data required time
   -0.1332   slack (VIOLATED)

The worst hold path in shift mode at SS runs from a Gray pointer bit of the
FIFO's write side to its synchronizer's first stage:

.. code-block:: text

    0.1523 ^ u_cmd_fifo.wr_gray[1]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_R)   fclk
    0.2349 v u_cmd_fifo.u_sync_to_clk.sync_meta[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    0.5509 ^ u_cmd_fifo.u_sync_to_clk.sync_meta[3]$_DFF_P_/CLK           clk
    0.5626   data required time
   -0.3277   slack (VIOLATED)

The worst functional hold path at FF is a scan hop between two FIFO words,
whose clock pins hang on their word gates with no tree (+4.5 ps).

4. Trial: a hold exception in shift mode
=========================================

A copy of the shift constraints with one more line,
``set_false_path -hold -from [get_clocks fclk] -to [get_pins */D]``, was
judged by ``--only slack,exceptions`` on the same layout (its own output
folder). Shift hold then read +24.0 / +14.9 / +4.5 ps at SS / TT / FF, the
same as functional mode; the lockup latch's path to the first ``clk`` scan
input stayed timed. The exceptions check passed with a note that the
exception needs the project's proof or assertion. The project's shift
constraints are unchanged.

5. Next
=======

- Clock stage: build a tree below each FIFO word gate (slew), and bring the
  hold repair to the ends that miss only (run record "Top level: routing,
  fill and GDS", section 5).
- Shift constraints: a hold exception from ``fclk`` to the D pins of the
  ``clk`` flops that the FIFO feeds, which are deselected while shifting;
  the lockup latch's path to the first ``clk`` scan input stays timed.
- Configuration: the lockup latch under ``[[allow]]``, the crossings under
  ``[[crossing]]``, and the tiles' scan inputs as inserted ports.
- The reset depth to the channel outputs against the bench's sixth edge.

Second run: crossings, lockup latch, reset edges
================================================

Three faults of the first run were mended at their cause before the second
run (``make top-signoff``, same RTL):

- The scan stitch let chain 0's ``fclk`` segment end on the ``fclk`` reset
  synchronizer's first stage, which then fed the lockup latch as well as its
  second stage. The stitch now moves the nearest other flop to the end of any
  segment that would end on a first stage; the top was placed and routed again
  from placement.
- The configuration lists the crossings (Gray pointers and flush handshake
  into two-flop synchronizers, the reset pin, the FIFO words as qualified
  data), allows the one lockup latch, and holds the tiles' scan inputs at 0
  for the comparison, since stitching rewires them.
- The top bench counted reset edges from one at power-up and from zero after
  a later reset; from an all-ones start the gate-level runs failed one edge
  early. It now counts from zero in both cases.

.. code-block:: text

    PASS  crossings    5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    fail output_setup/func/SS: -0.13322 ns, rst_n to cmd_ready       [open]
    fail hold/shift/SS: -0.31163 ns, u_cmd_fifo.wr_gray[4] to
         u_cmd_fifo.u_sync_to_clk.sync_meta[6]/D; 71 of 21169 ends     [open]
    fail slew/func/TT: 90.856 ps (at most 60), 688 of 8241 pins        [open]
    SIGNOFF OPEN csu_top (not signed off): 27 passed; open: slack, clocks, record

Figures of this run: placed cells 41,804, cell area 6,361.4 um2, power
284.4 mW, static drop 1.53%, clock latency 517.4 ps mean with 81.2 ps of skew,
port registers within 35.5 ps of their mean, functional hold +7.5 ps at FF,
and ``all_levels_cells`` 171,140. Every failing item is on the pending list.

Third run: a tree under the FIFO word gates (not kept)
======================================================

To clear the clock slew, the clock script listed the outputs of the 16
command FIFO word gates among the nets that get a tree, and the top was
rebuilt from the clock tree. The slew item then passed, but the run showed
two new failures, so the change was not kept and the second run stands:

.. code-block:: text

    fail hold/func/FF: -0.001791 ns, out_data[15][25]/QN to
         out_data[15][11]/SI; 1 of 21136 endpoints
    fail port_skew/func/SS/fclk: 0.14791 ns (at most 0.1),
         u_cmd_fifo.wr_gray[0]/CLK at 0.1812, mean 0.3291; 20 of 1044
    fail port_skew/func/TT/fclk: 0.10303 ns; 15 of 1044
    PASS  (slew: nothing fails under the pending row)

The word trees put the FIFO's words about 150 ps after its ungated pointer
and handshake flops, and the port budgets of ``cmd_*`` count from their
mean. The next attempt must balance the gated and free ``fclk`` branches in
one tree (the tree builder does not balance gated branches against free ones
when the nets are listed), and run the routed change round for the one scan
hop short of hold at FF. The rebuild took 4 minutes; the sign-off run was
stopped after its timing, clock and routing checks (drc and mutants were not
reached), since its outcome was already decided.

Fourth run: word gates sized up, scan order, hold repair
========================================================

The clock, global route and routed ECO stages were rebuilt as the run
record "Top level: clock gates and scan order" describes (word gates ICGx5,
scan chains ordered by clock arrival, hold repair of missed ends with delay
cells and no margin, routed ECO stage), and the shift constraints gained the
hold exception from ``fclk`` to the ``D`` pins of ``clk`` flops. The run
(``make top-signoff``, ``-j 8``, 25 minutes) closed shift hold and left
these:

.. code-block:: text

    fail setup/func/SS: -0.019021 ns, g_lane[0].u_lane.draw_first_e3[26]/QN
         to g_lane[0].u_lane.noise_i_e4[12]/D; 1 of 21169 endpoints
    fail hold/func/FF: -0.003479 ns, u_seq.bin[5]/QN to
         g_lane[0].u_lane.g_bank[2].u_sram.u_ram/ce_in; 27 of 21136
    fail output_setup/func/SS: -0.1331 ns, rst_n to cmd_ready; 4 of 545
         (scan_out[13], [7] and [6] up to -95.3 ps)                  [open]
    fail slew/func/TT: 96.687 ps (at most 60),
         u_cmd_fifo.g_word[4].word_q[48]/CLK; 755 of 8241 pins
    SIGNOFF FAIL csu_top (not signed off): 27 passed; failed: slack, clocks

Each had its cause in the flow, not the design: one word gate's net spans
the FIFO; the hold margin of zero; setup repair stopping at the unreachable
``rst_n`` path; and flow constraints that did not carry the scan ports'
one-period bound. The fixes are in the clock record, section 1 and 3.

Fifth run: word gates split, repair past the unreachable end
============================================================

.. code-block:: text

    PASS  clocks       16 of 16 items passed
    fail hold/func/FF: -0.001647 ns, g_lane[0].u_lane.slot_e7[1]/QN to
         g_lane[0].u_lane.g_bank[2].wb_address[0]/D; 3 of 21188 endpoints
    fail hold/shift/FF: the same 3 endpoints
    fail output_setup/func/SS: -0.13305 ns, rst_n to cmd_ready; 1 of 545
                                                                     [open]

Clock slew, the lane setup path and the scan outputs closed. Three lane
ends that the flow read at +5.1 ps at FF on its own extraction read -1.6 ps
in sign-off, so the routed ECO stage now aims hold 10 ps past the limit on
extracted wires (202 more cells).

Sixth run: hold aimed 10 ps past the limit in the routed ECO
============================================================

.. code-block:: text

    OPEN  slack        33 of 36 items passed
        fail output_setup/func/SS: -0.13305 ns, rst_n to cmd_ready   [open]
    PASS  clocks       16 of 16 items passed
    SIGNOFF OPEN csu_top (not signed off): 28 passed; open: slack

Hold +4.5 ps at FF in both modes, 38,788 placed cells. The run recorded its
figures in ``runs/signoff.csv``. Flat timing on it still read insertion
596.9 ps and skew 103.1 ps at SS, which the seventh run addresses.

Seventh run: sub-taps of at most 16 roots
=========================================

The trunk now shares each half column's cluster roots among sub-taps of at
most 16, and the routed ECO stage holds the scan outputs' paths as routed
(record "Top level: clock gates and scan order", section 6).

.. code-block:: text

    OPEN  slack        33 of 36 items passed
        fail output_setup/func/SS: -0.133616 ns, rst_n to cmd_ready  [open]
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN csu_top (not signed off): 28 passed; open: slack

===========================  ==================  ==================
Figure                       Run 6               Run 7
===========================  ==================  ==================
Placed cells                 38,788              38,883
Hold slack, FF               +4.5 ps             +4.0 ps
Clock latency (mean, SS)     514.5 ps            517.5 ps
Clock skew (sign-off)        72.4 ps             64.2 ps
Port registers from mean     42.1 ps             36.0 ps
Clock slew, TT               25.2 ps             26.0 ps
Flat insertion / skew, SS    596.9 / 103.1 ps    594.4 / 94.6 ps
Power                        284.4 mW            284.9 mW
===========================  ==================  ==================

The run's figures replace run 6's in ``runs/signoff.csv``.

Runs 8 to 10: a wire estimate trial, and the kept layout again
==============================================================

Runs 8 and 9 judged a trial that estimated signal wires on M4 and M5 at
placement (record "Top level: clock gates and scan order", section 7).
Run 8 was stopped once its timing checks had shown a scan input 10 ps
short of hold in shift mode; run 9, after the routed ECO stage read the
constraints again on extracted wires, gave SIGNOFF OPEN with 37,535 placed
cells, but flat timing on it put the insertion 2.5 ps over its limit, and
the trial was not kept. Run 10 judged the kept flow (placement on the
platform's mean wire, ECO reading the constraints again), whose layout
matches run 7's:

.. code-block:: text

    OPEN  slack        33 of 36 items passed
        fail output_setup/func/SS: -0.133616 ns, rst_n to cmd_ready  [open]
    SIGNOFF OPEN csu_top (not signed off): 28 passed; open: slack

Its figures equal run 7's to the fourth digit (38,883 placed cells, hold
+4.0 ps at FF, clock skew 64.2 ps, slew 26.0 ps, power 284.9 mW), and it
recorded them in ``runs/signoff.csv``.

A clean rebuild
===============

``make -k signoff`` ran on a clean clone of commit 17ddd08, with its own
build folder, in 43 minutes. It rebuilt both levels from synthesis and
reproduced the recorded results:

.. code-block:: text

    SIGNOFF PASS csu_tile: 27 passed
    slice check: 536 registers, 0 faults
    SIGNOFF OPEN csu_top (not signed off): 29 passed; open: slack
    FIGURE 6_final cells 38881 area_um2 6209.5
    SCAN FLUSH PASS: 2 of 2 chains / 16 of 16 chains
    RESET X PASS (RTL and tile netlist)
    FLAT SS  insertion_max_ps 594.4 PASS, skew_ps 94.6 PASS
    FLAT SS FAIL: setup_slack_ps, output_port_arrival_ps
    FLAT FF FAIL: setup_slack_ps

The top's record check, which compares the run's figures with
``runs/signoff.csv``, passed there. The steps that failed are those on the
pending list: utilisation in ``top-checks`` and ``top-targets``, and flat
timing's ``rst_n`` to ``cmd_ready`` and output reference (plan review R-3).

Run 15: the clock ECO
=====================

Run 15 judged the top after the clock ECO of the routed ECO stage (record
"Top level: clock ECO on the routed top"), built at commit bafda2d:

.. code-block:: text

    OPEN  slack        33 of 36 items passed
        fail output_setup/func/SS: -0.13362 ns (at least 0), rst_n to cmd_ready  [open]
        fail output_setup/func/TT: -0.110766 ns, rst_n to cmd_ready  [open]
        fail output_setup/func/FF: -0.097838 ns, rst_n to cmd_ready  [open]
    SIGNOFF OPEN csu_top (not signed off): 28 passed; open: slack

===========================  ==================  ==================
Figure                       Run 10              Run 15
===========================  ==================  ==================
Placed cells                 38,883              38,882
Hold slack, FF               +4.0 ps             +3.9 ps
Clock latency (mean, SS)     517.5 ps            516.6 ps
Clock skew (sign-off)        64.2 ps             64.0 ps
Port registers from mean     36.0 ps             33.7 ps
Clock slew, TT               26.0 ps             26.0 ps
Flat insertion / skew, SS    594.4 / 94.6 ps     585.5 / 85.7 ps
Power                        284.9 mW            284.9 mW
IR drop                      1.53 %              1.53 %
===========================  ==================  ==================

Its figures replace run 10's in ``runs/signoff.csv``. The project's checks
on the final layout passed as before: scan flush through 16 of 16 chains on
the final netlists, the four-state reset check, the floorplan and scan
targets but utilisation (33 of 34), and the views in corner order (545
arcs).

A second clean rebuild
======================

``make -k signoff`` ran again on a clean clone of commit 980209c, with the
clock ECO in the flow, in 51 minutes. Both levels' final DEF and netlists
came out identical, byte for byte, to those of runs ``csu_tile_signoff_2``
and ``csu_top_signoff_15``:

.. code-block:: text

    SIGNOFF PASS csu_tile: 27 passed
    slice check: 536 registers, 0 faults
    SIGNOFF OPEN csu_top (not signed off): 29 passed; open: slack
    FIGURE 6_final cells 38880 area_um2 6209.4
    SCAN FLUSH PASS: 2 of 2 chains / 16 of 16 chains
    RESET X PASS (RTL and tile netlist)
    FLAT SS  insertion_max_ps 585.5 PASS, skew_ps 85.7 PASS
    FLAT SS FAIL: setup_slack_ps, output_port_arrival_ps
    FLAT FF FAIL: setup_slack_ps

The failing steps were again those on the pending list.

Run 16: the wire estimate on M4 and M5, with the clock ECO
==========================================================

Run 16 judged the top placed with its long wires estimated on M4 and M5
(commit 456a243; record "Top level: clock ECO on the routed top", section
5). The flow rebuilt at that commit gave the same netlist and DEF, byte for
byte, as the trial on a copy:

.. code-block:: text

    OPEN  slack        33 of 36 items passed
        fail output_setup/func/SS: -0.133042 ns, rst_n to cmd_ready  [open]
    SIGNOFF OPEN csu_top (not signed off): 28 passed; open: slack

===========================  ==================  ==================
Figure                       Run 15              Run 16
===========================  ==================  ==================
Placed cells                 38,882              37,549
Cell area                    6,209.5 um2         6,288.7 um2
Hold slack, FF               +3.9 ps             +6.2 ps
Clock latency (mean, SS)     516.6 ps            519.6 ps
Clock skew (sign-off)        64.0 ps             58.0 ps
Port registers from mean     33.7 ps             31.9 ps
Clock slew, TT               26.0 ps             25.3 ps
Flat insertion / skew, SS    585.5 / 85.7 ps     587.5 / 85.2 ps
Power                        284.9 mW            284.9 mW
IR drop                      1.53 %              1.53 %
===========================  ==================  ==================

Its figures replace run 15's in ``runs/signoff.csv``. The project's checks
on the final layout passed as before (scan flush 16 of 16 chains on the
final netlists, four-state reset, floorplan and scan targets but
utilisation, views in corner order with 545 arcs); SLVT is 728 of 37,581
cells (1.9%). The clean rebuild above was of commit 980209c, before this
change.

Run 17: three lanes
===================

Run 17 judged the top at three lanes (24 SRAMs, the outline of the trunk
trial, the clock ECO with its step that moves late roots up), on the RTL of
commit 13b8ea2 and the flow of commit 3e6907f, with the tile of run
``csu_tile_signoff_3``. It passed every check: ``SIGNOFF PASS csu_top: 29
passed``, in 27 minutes. The pending row of ``rst_n`` to ``cmd_ready`` had
gone, since that path now has its bound of one fabric period. The figures
are in run record "Three lanes: first pass", section 4, and replace run
16's in ``runs/signoff.csv``.

===========================  ==================  ==================
Figure                       Run 16 (two lanes)  Run 17 (three lanes)
===========================  ==================  ==================
Placed cells                 37,549              50,132
Cell area                    6,288.7 um2         8,014.2 um2
Setup slack, SS              -133.0 ps           +23.6 ps
Hold slack, FF               +6.2 ps             +6.2 ps
Clock latency (mean, SS)     519.6 ps            524.8 ps
Clock skew (sign-off)        58.0 ps             73.6 ps
Port registers from mean     31.9 ps             29.4 ps
Clock slew, TT               25.3 ps             31.2 ps
Flat insertion / skew, SS    587.5 / 85.2 ps     594.5 / 79.3 ps
Power                        284.9 mW            419.7 mW
IR drop                      1.53 %              1.68 %
===========================  ==================  ==================
