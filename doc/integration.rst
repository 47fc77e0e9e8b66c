============================================
Array clutter synthesizer: integration notes
============================================

The block is delivered as one hardened macro, ``csu_top``, that contains its
sixteen channel tiles. Four copies serve the 64 channels of the scene ASIC.
These notes give what chip integration needs beyond the interface datasheet.

1. Views
========

The hand-off views are collected by ``make handoff`` under ``build/handoff``,
one folder per level, and are listed below. Each comes from its level's
final layout. The top's folder also holds the verdict of its last sign-off
run (``SIGNOFF.txt``); the block is signed off only when that reads PASS.

==================  =====================================================
View                Content
==================  =====================================================
GDS                 ``csu_top`` with the tiles and SRAMs as instances
LEF                 Abstract of each level, pins and obstructions
Liberty             One timing view per corner (SS, TT, FF)
Netlist             Final Verilog of each level
SPEF                Extracted parasitics of each level
SDC                 Constraints of each mode
==================  =====================================================

2. Clock reference of the ports
===============================

Port delays count from the mean arrival of ``clk`` at the block's own port
registers, which are top-level flops. The output delay of 375 ps on ``ch_*``
and the input delay of 425 ps on ``trig`` are the neighbours' share of the
cycle on that reference. The receiving upconverter's capture clock must
therefore arrive with the latency of the block's output registers, which the
flat timing report of each release states, measured from the ``clk`` pin.

The same paths are also measured from the ``clk`` pin: output-register
insertion plus clock-to-port delay must fit 941 - 28 - 375 = 538 ps, so that
the block also meets its budget against an ideal clock at the pin.

3. Power
========

Power enters on M8 and M9 straps. The tiles are fed at their M6 pins through
M7. The static drop is shared out as 2.5% in the top and 0.5% in a tile.

4. Reset and command stream
===========================

``rst_n`` may be asserted at any time and must be held for at least 16 cycles
of each clock with both clocks running. ``cmd_ready`` falls combinationally
with ``rst_n``, so the fabric must not treat a word offered during reset as
taken.
