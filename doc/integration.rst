============================================
Array clutter synthesizer: integration notes
============================================

The block is delivered as one hardened macro, ``csu_top``, that contains its
sixteen channel tiles and 24 SRAMs. Four copies serve the 64 channels of the
scene ASIC. These notes give what chip integration needs beyond the interface
datasheet.

1. Views
========

The hand-off views are collected by ``make handoff`` under ``build/handoff``,
one folder per level, and are listed below. Each comes from its level's
final layout. The top's folder also holds the verdict of its last sign-off
run (``SIGNOFF.txt``), and the block is signed off only when that reads PASS.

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

Every port budget counts from the mean arrival of ``clk`` at the block's own
port registers, as sign-off counts it. The port registers are top-level
flops. They are the trigger capture register at the west edge and the block
output registers beside the channel pins. The output delay of 375 ps on ``ch_*`` and the input delay of
425 ps on ``trig`` are the neighbours' share of the cycle on that reference.
The neighbours' capture and launch clocks must therefore arrive with the
latency of those registers, measured from the ``clk`` pin. The latencies are
listed below, from the flat timing of both levels routed on the parasitics
of sign-off runs ``csu_tile_signoff_3`` and ``csu_top_signoff_17``. They are
stated figures for integration and not limits of the block.

=====================================  ==========================  ==========================
Port registers, mean insertion         SS                          FF
from the ``clk`` pin
=====================================  ==========================  ==========================
Block output registers (``ch_*``)      566.7 ps (544.0 to 591.2)   375.5 ps (358.9 to 395.0)
Trigger capture register (``trig``)    561.0 ps                    371.1 ps
=====================================  ==========================  ==========================

The command stream counts from the mean arrival of ``fclk`` at the command
FIFO's write side in the same way, with 1.0 ns of input and output delay
outside the block.

3. Power
========

Power enters on M8 and M9 straps. The tiles are fed at their M6 pins through
M7. The static drop is shared out as 2.5% in the top and 0.5% in a tile. The
drop is computed with 5 mW for each of the 12 ``fakeram_256x64`` and 9 mW for
each of the 12 ``fakeram_256x128``, 168 mW in all.

4. Reset and command stream
===========================

``rst_n`` may be asserted at any time and must be held for the minimum that
the interface datasheet, section 2, gives, with both clocks running.
``cmd_ready`` falls combinationally with ``rst_n``, so the fabric must not
treat a word offered during reset as taken.

The constraints bound the asynchronous paths as follows. The path from
``rst_n`` to ``cmd_ready`` is bounded to one fabric period (2.0 ns), of which
the 1.0 ns output delay lies outside the block, so that ``cmd_ready`` is low
at the fabric's register before the FIFO's write side enters reset. The
command FIFO's crossings and the path from ``rst_n`` to the two reset
synchronizers are bounded to one compute period (0.941 ns). The
specification's limit on a maximum-delay bound (``max_delay_ns``) is one cap
for every bound, now 2.0 ns, so it does not guard the crossings. The
constraints' own 0.941 ns bounds guard them, and they must be kept when the
constraints are merged into the chip's.
