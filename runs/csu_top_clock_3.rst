=======================================
Top level: clock gates and scan order
=======================================

The second sign-off run of the top (run record "Top level: sign-off runs")
left clock slew under the command FIFO's word gates and shift-mode hold on
the FIFO crossings open, and the routed top held 41,804 cells against the
36,000 of the specification (41,729 in the flow's count of the third run,
whose stages were the starting point here). This record follows the clock, global route and
routed ECO stages rebuilt from the same placement (35,694 cells, ``make
top-route-eco``), one cause at a time. Figures are the flow's own, from
``build/csu_top/4_cts.log`` and the later stage logs, at SS and FF with
placement or global-route wire estimates, and on extracted wires after
routing.

1. Word gates
=============

Each of the 16 word gates (ICGx1) drives its word's 64 flops with no tree
below it, which gave 92.8 ps of slew at TT in sign-off. A tree below them
(third sign-off run) put the words about 150 ps after the free ``fclk``
flops and broke the port skew of ``cmd_*``. The first change sized every
gate on ``fclk`` up to ICGx5 before the tree. The flow's placement estimate
then showed about 30 ps at TT, but the fourth sign-off run read 96.7 ps at
TT on 755 pins: the flops of one word lie by bit along the FIFO (50 by
20 um, measured on the final DEF), so the net's wire decides, and the
estimate had given that net no wire at all. Repair had also sized the gates
up to ICGx8DC. An extraction of the final layout at TT in the flow (the
sign-off rules, ``extract_parasitics -for_timing``) read 97.6 ps and so
matches sign-off. That extraction, not the estimate, is the check now.

The clock stage now splits each gate by place: the flops are sorted by x
and cut into four groups of 16, and each group gets its own copy of the
gate (same enable and test enable, on ``fclk``) at the group's centre. The
words stay one gate below the tree that reaches the free flops. Extracted at
TT, the worst clock slew on ``fclk`` is 25.3 ps. Before hold repair, the
worst hold end went from -114.7 ps (a FIFO word's scan input) to -41.0 ps
once the gates were sized up.

2. Scan order
=============

The hold repair's buffers were traced to the pins that they feed (a script
on ``4_cts.odb``). Of the 2,024 buffers after the tree, 772 chains ended on
scan inputs, 434 on SRAM inputs, 91 on ``D`` pins: a chain stitched by
location crosses from one leaf cluster to the next, and a hop from QN to SI
into a flop clocked later than its own needs buffers. The clock stage now
reads each chain back from its tile's scan input and stitches the same flops
again, group by group (the flops on one clock net), latest clock first; among
the groups within 10 ps of the latest one left, the nearest comes next. Scan
inputs behind hold buffers fell from 772 to 18. Strict order by arrival gave
longer scan wires, which the design and setup repair then buffered (478 and
438 cells against 353 and 197 with the 10 ps choice).

3. Repair settings
==================

Three settings of the repair itself cost most of what was left, or let a
path go:

- The layout bars the kit's delay cells (HB1xp67 to HB4xp67) with the other
  xp cells. Hold repair alone may now take them; a delay cell stands for
  three or four BUFx2 on an SRAM input.
- The placer's repair pads ends that meet hold narrowly unless told to aim at
  missed ends only. At global route it found 58 ends that missed (TNS
  -30 ps) and inserted 1,286 buffers. Aimed at missed ends only it inserted
  197. With no margin, though, the fourth sign-off run found 27 SRAM and
  scan ends 3.5 ps short at FF that the flow had met, so the margin is back
  at 5 ps, for missed ends only. The routed ECO stage (``5_3_eco``, now in
  the default path) repairs on extracted wires what routing leaves.
- With ``rst_n`` to ``cmd_ready`` as the worst end, missing by design (plan
  review P-2), setup repair took the clock to be out of reach and stopped
  early. The fourth sign-off run then found a lane path 19 ps short at SS.
  Setup repair now goes on past that end and closes the rest.

The fourth run also found three scan outputs up to 95 ps over their
one-period bound: the sign-off constraints bound ``scan_in`` and
``scan_out`` to one period from the pin, and the flow's constraints did not
carry that bound. They do now.

4. Figures
==========

The table gives the top's cells at the end of each stage. The rows up to
"missed ends only" start from the same placement (35,694 cells); the last
row starts from a new placement with the scan ports' bound (35,825).

=================================  ==========  ==========  ==========  ==========
Step                               Clock tree  Global rt.  Routed ECO  Hold FF
=================================  ==========  ==========  ==========  ==========
Third sign-off run's flow          39,881      41,729      41,729      -0.3 ps
Word gates ICGx5                   39,619
Scan order, strict                 39,183
Scan order, 10 ps window           38,861
Delay cells in hold repair         38,478      39,764
Missed ends only, zero margin      38,055      38,172      38,270      +0.2 ps
Split gates, margin 5 ps, reach    38,467      38,552      38,584      +5.1 ps
=================================  ==========  ==========  ==========  ==========

The hold buffers after the tree went 2,088, 1,999, 1,112, 1,156, 773, 350
and 472 down the table. In the last row the routed ECO stage ends with
``rst_n`` to ``cmd_ready`` as the only setup miss in the flow (TNS equal
to WNS, -133.1 ps at SS). The clock's figures barely moved: registers
438.8 to 561.3 ps at SS, skew 91.0 ps late to late, SRAM clock pins 14.0
to 54.1 ps ahead of their source registers at SS and -2.8 to 26.3 ps at
FF (row "missed ends only").

5. What is left
===============

The top still holds 2,584 cells over the 36,000 of the specification. The
placement alone gives about 35,700: repair after placement inserted 8,623
buffers in 2,308 nets (2,260 of them long wires across the spine), and the
tree adds about 1,500 cells. The SRAM inputs' 50 ps of hold keeps about 500 delay and
buffer cells.

6. Sub-taps and the flat clock figures
======================================

Flat timing of sign-off run 6 (run record "Flat timing over both levels",
second run) put the latest sink at 596.9 ps and the skew at 103.1 ps at SS.
The clock path of the latest register (``g_steer_group[0].group_data[96]``)
showed why: its sub-tap drove 40 roots (64 fF, 53.6 ps of slew), and a delay
buffer that an earlier round had put ahead of the cluster, when it was early,
added 68.7 ps once moving other roots to the taps had made everything on that
tap later. Two changes were tried in the balance rounds and dropped, since
the flow's figures did not move: sizing up late gates (latest cluster 554.9
against 553.1 ps) and making late roots' delay buffers faster (554.3 ps).
Moving late roots to their taps in every round made it worse (606.3 ps):
each move loads the tap.

The trunk now shares each half column's roots among sub-taps of at most 16
roots, split by y. The figures of the flow and of flat timing with the
top's own extraction (``FLAT_TOP_SOURCE=extract``, which reads the clock
about 20 ps earlier than sign-off's extraction) were:

==========================================  ===============  ===============
Figure (ps, SS unless marked)               One sub-tap      At most 16
==========================================  ===============  ===============
Largest sub-tap load (roots)                46               18
Flow: latest register, late                 554.0            551.3
Flow: skew late to late                     79.2             77.3
Flow: skew late to late, FF                 54.1             50.5
Flat, own extraction: latest sink           576.5            574.9
Flat, own extraction: earliest sink         474.4            488.2
Flat, own extraction: skew                  102.1            86.7
Clock tree stage cells                      38,467           38,152
==========================================  ===============  ===============

The routed ECO stage then rebuilt the buffers on ``scan_out[6]``'s path
from tile 6 to the west edge with small ones and left it 83.3 ps over its
one-period bound (+161.5 ps after routing). The stage now holds the scan
outputs' nets and buffers as routed (127 nets, 111 buffers), and ends with
``rst_n`` to ``cmd_ready`` as its only setup miss and hold +10.1 ps at FF.

7. Wire estimate at placement (kept later)
==========================================

Slew repair after placement put 6,300 buffers (``load_slew*``) on the
spine's long nets, estimated at the platform's mean signal wire of
32 ohm/um, which is M2's and M3's. The routed top of run
``csu_top_signoff_7`` has its wire on M2 to M7 at 24 ohm/um by length
(M4 154 mm, M6 125 mm, M3 85 mm, M2 76 mm, M5 75 mm, M7 25 mm), and its long
nets on M4 and above. A trial estimated signal wires on M4 and M5 at
placement (about 20 ohm/um) and left the rest to the routed ECO stage:

=================================  ==============  ==============
Figure                             M2/M3 mean      M4 and M5
=================================  ==============  ==============
Placement: repair buffers, nets    8,623 / 2,308   6,497 / 1,975
Placed cells                       35,825          34,091
Pins over limits after routing     15              42
Cells after the routed ECO         38,881          37,533
Sign-off                           run 7, OPEN     run 9, OPEN
Flat insertion / skew, SS (ps)     594.4 / 94.6    597.5 / 95.3
Flat output register to port (ps)  791.9           845.1
=================================  ==============  ==============

It saved 1,350 cells but moved the clusters enough that the latest sink
(``g_steer_group[0].group_data[96]`` again) came 2.5 ps over the insertion
limit, and the output ports' arrival from the pin 53 ps later. Run again with
the tap cap of the third floorplan's run record, it gave the same 37,533
cells and the same 597.5 ps: no tap reached the cap. With the clock ECO of the
routed stage (run record "Top level: clock ECO on the routed top", section
5) the same placement met the limit at 587.5 ps, and it was kept from run
``csu_top_signoff_16`` on. That sink's clock
comes through a gate copy whose output slews at 82 ps at SS on the top's
extraction. The
insertion limit is a requirement and the cell ceiling is missed either way,
so the placement keeps the platform's mean.

On the way, a sign-off run on the trial's layout (run 8, stopped once its
timing checks had run) found ``scan_in[1]`` to the scan input of
``bc_tile_a[2][51]`` 10 ps short of hold at SS in shift mode, which the flow
had read as met. The port budgets count from the register nearest the mean
clock arrival, and the constraints pick that register when they are read;
the ECO stage read them before extraction. It now reads them again on
extracted wires: the trial's ECO then read that end at -9.2 ps before
repair and +33.9 ps after, and run 9 passed it. On the kept layout the
re-read changed nothing: the ECO stage gives the same 38,881 cells and
figures as for run 7.

8. Stronger gates (tried, not kept)
===================================

The gate copy ahead of that sink drives its cluster's first buffer at 82 ps
of slew on the top's extraction, where the placement estimate that the
balance rounds use sees far less. A trial made every gate of the trunk and
every copy an ICGx2 in place of the ICGx1, on the kept placement and on the
M4/M5 estimate. Flat timing used sign-off's parasitics of each layout (runs
``csu_top_signoff_12`` to ``14``, the timing check only):

=================================  ==============  ==============  ==============  ==============
Figure                             Kept            ICGx2           M4/M5, cap      M4/M5, ICGx2
=================================  ==============  ==============  ==============  ==============
Cells after routing                38,881          38,295          37,533          38,388
Sign-off hold, FF                  +4.0 ps         +5.6 ps         +5.6 ps         +5.8 ps
Flat SS: latest sink (595 ps)      594.4 ps        598.7 ps        597.5 ps        586.1 ps
Flat SS: skew (100 ps)             94.6 ps         92.7 ps         95.3 ps         100.1 ps
Flat SS: output arrival (538 ps)   791.9 ps        788.2 ps        845.1 ps        796.5 ps
=================================  ==============  ==============  ==============  ==============

Each variant misses the insertion or the skew limit, so none is kept. The
figures show how little margin the kept layout has: small changes to the
tree move the latest sink by up to 10 ps either way, because the balance
rounds judge the clusters on placement estimates: on the kept layout they
put the latest register at 551.3 ps, the top's own extraction at 572.7 ps
and sign-off's at 594.4 ps, most of the difference on the gated nets. Balancing on global-route
or extracted parasitics is the step that would give the limits margin; it
has not been built. The layout tool's own clock tree repair on the routed
kept layout (two rounds, rerouted and extracted) moved its latest register
by 0.1 ps and its hold at FF from +10.1 to +6.4 ps, so it is not used. The
command is named in the tool notes ("Tools: versions and steps",
section 6).
