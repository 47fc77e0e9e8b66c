=====================================
Hand-off views and standalone timing
=====================================

Chip integration receives the block as ``build/handoff`` and the documents
only, and times it with its own tools. The mode SDCs cannot serve there,
because they source the sign-off helper to find the registers' mean clock
arrival and test settings of the layout flow. ``make handoff`` therefore
writes a standalone SDC for each level, mode and corner, timing reports at
SS and FF, a check that times the folder alone against the layout, and a
manifest. All figures below come from the layouts of runs
``csu_tile_signoff_4`` and ``csu_top_signoff_21`` and their sign-off
extraction, timed at commit 0ccdf23.

1. Contents of the hand-off
===========================

Each level has a folder of its own. The files are listed below.

=======================================  ===================================================
File                                     Content
=======================================  ===================================================
``LEVEL.gds``, ``LEVEL.lef``             Layout and abstract
``LEVEL.v``                              Final netlist, fill and tap cells included
``LEVEL_SS.lib`` (TT, FF)                Timing view of the level, one corner a file
``LEVEL_SS.spef`` (TT, FF)               Sign-off's extraction (one RC set, so the three agree)
``LEVEL_MODE_CORNER.sdc``                Standalone constraints, modes func and shift
``reports/LEVEL_MODE_CORNER.setup.rpt``  Setup by path group, SS and FF
``reports/LEVEL_MODE_CORNER.hold.rpt``   Hold by path group, SS and FF
``csu_top/SIGNOFF.txt``                  Verdict of the top's last sign-off run
``MANIFEST.txt``                         Size and SHA-256 of every file, and the commit
=======================================  ===================================================

The targets run in this order: ``tile-handoff top-handoff`` copy the views,
``handoff-timing`` writes the SDCs and reports, ``handoff-check`` compares
the sessions, and ``handoff-manifest`` lists every file in the folder,
whatever target wrote it.

2. Standalone SDC
=================

``scripts/handoff_timing.tcl`` reads the final DEF, the sign-off SPEF of the
corner and the mode SDC in an OpenROAD session, as sign-off reads them:
helper sourced, tree marked as built, clocks propagated, on-chip variation,
parasitics read again after the SDC. It then writes the mode SDC again with
three changes.

- ``set outside [at_mean_arrival clk]`` becomes two numbers, the early and
  late arrival of the rising edge at the register that the helper chose as
  nearest the mean. An input budget adds the arrival and an output budget
  gives it up, because the timer counts a reference pin so on both.
- The one bound that counts an output delay as its margin
  (``rst_n`` to ``cmd_ready``) gives up the same late arrival, so that the
  limit at the pin stays at one fabric period.
- A test of a flow setting keeps the branch that sign-off takes, and
  ``set_propagated_clock`` and on-chip variation are added at the end.

Every other line, comments included, is copied. The generator stops on any
construct that it cannot make standalone. The arrivals differ by corner, so
each corner has its own file. The table below gives the registers (clock
pin ``CLK``) and the arrivals that the files hold, in ps.

=====  =====  ======  ====================================  =======  =======
Level  Clock  Corner  Reference register                    Early    Late
=====  =====  ======  ====================================  =======  =======
tile   clk    SS      ``a_in[5]``                           166.763  195.715
tile   clk    TT      ``partial_ii[89]``                    116.187  136.871
tile   clk    FF      ``product_q[85]``                     88.408   103.994
top    clk    SS      ``g_lane[0].u_lane.draw_first_e3``    483.052  556.978
top    clk    TT      ``u_pole_table.pole[23][16]``         375.180  434.038
top    clk    FF      ``u_pole_table.pole[12][12]``         313.535  359.625
top    fclk   SS      ``u_cmd_fifo.g_word[15].word_q[58]``  169.146  202.280
top    fclk   TT      ``u_cmd_fifo.g_word[15].word_q[53]``  118.573  139.938
top    fclk   FF      ``u_cmd_fifo.g_word[2].word_q[29]``   89.229   106.131
=====  =====  ======  ====================================  =======  =======

Sign-off reads a copy of the kit's sequential Liberty in which the clock
gates' ``CLK`` to ``GCLK`` arcs carry no ``when`` condition. With the kit's
own file, OpenSTA turns off the gate's rising clock arc once ``scan_en`` is
held at 1, and every register behind a clock gate goes untimed in shift
mode. Both sessions read a run-time copy with the same edit, which is
byte-identical to sign-off's own copy at all nine corners and flavours.

3. Agreement with the layout
============================

``make handoff-check`` runs, for each level, mode and corner, an OpenSTA
session that reads only the hand-off folder and the kit's and SRAMs'
Liberty (netlist, tile Liberty for the top, SPEF, standalone SDC). It
compares the worst setup and hold slack, each path group's worst slack,
TNS and endpoint count, and the setup and hold slack at every port with the
layout session, and fails on any difference over 1 ps. The table below
holds the worst slacks (ps) from ``build/handoff-work/agreement.txt``. Every
layout figure equals the worst slack that sign-off recorded for that mode
and corner.

=====  =====  ======  =============  ===============  ============  ==============  ==================
Level  Mode   Corner  Setup, layout  Setup, hand-off  Hold, layout  Hold, hand-off  Largest difference
=====  =====  ======  =============  ===============  ============  ==============  ==================
tile   func   SS      38.256         38.256           22.514        22.514          0.000
tile   func   TT      292.614        292.614          13.141        13.141          0.000
tile   func   FF      417.379        417.379          7.302         7.302           0.000
tile   shift  SS      7366.285       7366.285         22.514        22.514          0.000
tile   shift  TT      7557.986       7557.986         13.141        13.141          0.000
tile   shift  FF      7663.191       7663.191         7.302         7.302           0.000
top    func   SS      8.380          8.380            23.364        23.364          0.000
top    func   TT      243.137        243.137          14.850        14.850          0.000
top    func   FF      308.844        308.844          6.782         6.782           0.000
top    shift  SS      4769.481       4769.481         23.364        23.364          0.000
top    shift  TT      4835.512       4835.512         14.850        14.850          0.000
top    shift  FF      4873.113       4873.113         6.782         6.782           0.000
=====  =====  ======  =============  ===============  ============  ==============  ==================

All 12 sessions passed: 592 figures of 290 items at the tile and 1,306 of
647 at the top agree within 1 ps. The largest difference is 0.000 ps.

4. Failing runs
===============

``make handoff-check-fault`` links every file of the hand-off folder into a
copy without ``csu_tile/csu_tile_SS.lib`` and runs the top's session there.
It must fail, and it did (``build/handoff-work/fault/missing_view.log``):

::

    hand-off session csu_top func SS from build/handoff-work/fault/folder
    HANDOFF ERROR: missing view in the hand-off folder: build/handoff-work/fault/folder/csu_tile/csu_tile_SS.lib (tile)
    make[1]: *** [Makefile:512: handoff-check-csu_top-func-SS] Error 1

The check also failed once while the generator was written, when the output
budgets added the reference arrival instead of giving it up. The worst
slacks agreed, but the setup and hold slack of every output port of the
tile was off by twice the arrival (391.4 ps and 333.5 ps at SS), 72 figures
in all, for example ``ch_valid`` setup 608.716 ps on the layout against
217.286 ps from the hand-off.

The hand-off session of the tile in shift mode at SS, run by hand with the
kit's unedited Liberty (``build/handoff-work/kit/``), failed as expected:
37 register-to-register endpoints were timed against 3,236, hold came out
at 28.184 ps against 22.514 ps, and the ``clk`` port read -5078.6 ps of
setup slack.

5. Timing reports
=================

Each report opens with a summary by group and then gives the three worst
paths of each group, with the clock paths expanded. A group without paths
says why. The timer lists a path in every group that it matches, so a gating
check launched by a register also appears under register_to_register, and
``rst_n`` to ``cmd_ready`` appears under port_to_port and clk_to_fclk. The
summary of the top's functional setup at SS is the following.

::

    group                    worst (ps)     TNS (ps)  endpoints
    clock_gating                  8.380        0.000        340
    port_to_port                542.690        0.000          1
    port_to_register            132.239        0.000       1118
    register_to_port            104.588        0.000        545
    clk_to_fclk                 542.690        0.000         11
    fclk_to_clk                 591.683        0.000         73
    register_to_register          8.380        0.000      28031

The worst path of each group, functional mode, is given below (slack in ps).

=====  =========  ====================  =================================================================  =======
Level  Check      Group                 Worst path                                                         Slack
=====  =========  ====================  =================================================================  =======
top    setup, SS  clock_gating          ``u_reset_sync_clk.rst_sync_n`` to ``u_gain_gate.u_icg_part_168``  8.380
top    setup, SS  port_to_port          ``rst_n`` to ``cmd_ready``                                         542.690
top    setup, SS  port_to_register      ``trig`` to ``trig_capture``                                       132.239
top    setup, SS  register_to_port      ``u_tile_14`` to ``scan_out[14]``                                  104.588
top    setup, SS  fclk_to_clk           ``u_cmd_fifo.g_word[6].word_q[18]`` to ``u_cmd_parse.word[18]``    591.683
top    hold, FF   clock_gating          ``gain_tile_we[15]`` to ``u_gain_gate.u_icg_part_141``             54.253
top    hold, FF   port_to_register      ``cmd_data[37]`` to ``u_cmd_fifo.g_word[9].word_q[37]``            12.631
top    hold, FF   register_to_port      ``out_valid[6]`` to ``ch_valid[6]``                                47.696
top    hold, FF   register_to_register  ``u_pole_table.pole[20][8]`` to ``u_seq.bin[5]``                   6.782
tile   setup, SS  clock_gating          ``mac_valid`` to ``u_gate_front.u_icg``                            157.285
tile   setup, SS  register_to_port      ``ch_data[6]`` register to ``ch_data[6]``                          587.422
tile   setup, SS  register_to_register  ``partial_qi[64]`` to ``product_q[98]``                            38.256
tile   hold, FF   clock_gating          ``gain_phase[7]`` to ``u_gate_out.u_icg``                          55.718
tile   hold, FF   port_to_register      ``x_data[34]`` to ``x_in[34]``                                     7.466
tile   hold, FF   register_to_port      ``x_in[82]`` to ``scan_out[1]``                                    32.627
tile   hold, FF   register_to_register  ``x_in[53]`` to ``a_cross[53]``                                    7.302
=====  =========  ====================  =================================================================  =======

In functional mode the crossings have no hold paths, since they are bounded
for setup only. The tile has one clock, so its crossing groups are empty in
both modes.

6. Open points
==============

- The hand-off check compares two OpenSTA sessions. An integrator's timer
  that reads ``-reference_pin`` or the kit's ``when`` conditions otherwise
  has not been tried.
- An integrator's OpenSTA session must read the sequential Liberty with the
  edit of section 2, or shift mode goes largely untimed. The edit is a rule
  in the Makefile (``build/handoff-work/liberty``) and not part of the
  folder.
- The hand-off netlist holds the fill and tap cells, which have no Liberty
  and are read as black boxes. The top's hand-off session reports 135
  unannotated drivers, the tile's 4, none of which changed a figure.
- The groups overlap, as section 5 says, so their endpoint counts do not
  add up to the design's.
