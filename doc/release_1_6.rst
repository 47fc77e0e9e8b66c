================================================
Array clutter synthesizer: release 1.6
================================================

Release 1.6 makes every register of the command FIFO's flush handshake
known from the fall of ``rst_n`` and puts every flop of the block on a scan
chain. Each side's reset clears its flush acknowledge at once, as it sets
its flush request, so that a four-state simulation of a power-up with
either clock started after the release sees ``cmd_ready`` rise; and the
eight flops with an asynchronous clear or set stand on the chains behind
scan multiplexers. The change is in the top's RTL and flow, so the top is
laid out again. The tile is release 1.1's. For a chip the outline, pins
and layers are release 1.5's; the top's masks, its clock latencies and its
scan chains are new.

1. Source and runs
==================

The release is made of the sources and runs listed below.

=========================  =====================================================
Item                       Value
=========================  =====================================================
Release commit             e3da490, rebuilt from a clean clone by
                           ``make -k signoff`` (run record "Release 1.6: the
                           command port's acknowledges and full scan");
                           later commits change documents and records only
RTL                        Top: commit c0c83c2; tile: frozen at 13b8ea2
Layout flow                Release 1.5's, with the scan multiplexers (commit
                           244b305), the shift-mode hold exception narrowed
                           (d14e852) and the gain registers held at their
                           loads' centre in placement (e3da490)
Tile sign-off              Run ``csu_tile_signoff_5`` (release 1.1), its
                           record check passed in the rebuild
Top sign-off               Run ``csu_top_signoff_29``, recorded
Outline                    525.312 x 220.320 um (115,737 um2), tile 60.696 x
                           56.430 um (3,425.1 um2), as in 1.1 to 1.5
=========================  =====================================================

2. What changed from 1.5
========================

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Effect
   * - Command FIFO (``rtl/csu_cmd_fifo.sv``)
     - Each flush acknowledge is cleared asynchronously by its side's
       reset, as the request is set, and both are held so while
       ``scan_en`` is low. Every register of the handshake is known from
       the pin's fall, and a power-up with one clock started after the
       release ends with ``cmd_ready`` high in a four-state simulation too
       (plan review DR-34)
   * - Four-state reset check
     - Three power-ups (both clocks, ``fclk`` late, ``clk`` late) on the
       RTL, with the handshake registers checked, and on the final top
       netlist with the tile's netlist inside
   * - Scan
     - Every flop on a chain: the four flops of the command port's reset
       synchronizers and the FIFO's two requests and two acknowledges
       behind an AO22 scan multiplexer each. 16 chains of 2,248 to 2,249
       flops; chains 0 to 6 invert
   * - Top layout
     - Every layer new: 53,965 cells, 8,086.2 um2 of cells (1.5: 52,882
       and 7,946.2); the spine's gain registers held at their loads' centre
       through placement
   * - Clock latencies
     - The port registers' mean insertion and the trigger capture
       register's moved (section 3)
   * - Power on the workload
     - 425.9 mW for the block, 42.98 mW of it the top's own cells
       (1.5: 426.3 and 43.40 mW)

3. What an integrator must do
=============================

The following apply to a chip that takes release 1.6 in place of 1.5.

1. Views. Take the top's views of release 1.6 from its hand-off; every mask
   of the top is new. The tile's views are release 1.1's.
2. Clock latencies. The neighbours' clocks follow the port registers'
   insertion from the ``clk`` pin (integration notes, section 2.1):

   ================================================  ======  ======  ======  ======
   Figure, from the ``clk`` pin                      SS 1.5  SS 1.6  FF 1.5  FF 1.6
   ================================================  ======  ======  ======  ======
   Block output registers, mean insertion (ps)       547.6   551.3   360.8   364.8
   Trigger capture register, insertion (ps)          552.1   545.8   363.2   361.3
   Worst output time (ps)                            794.1   782.4   479.8   473.0
   ================================================  ======  ======  ======  ======

   ``csu_top/port_clock_change.csv`` of the hand-off gives the same
   figures with the change.
3. Scan. Test patterns are made again from the release 1.6 netlist and its
   chain report (integration notes, section 9); those of release 1.5 do not
   fit. The tester holds ``rst_n`` high while shifting, as before.
4. Fabric. Unchanged: the fabric waits for ``cmd_ready`` after a reset, and
   after a reset that one domain alone saw the host resends whole packets.
5. Chip simulation. After a power-up with ``clk`` held low through the
   reset, the ``clk`` domain has seen no reset, and ``ch_valid`` and
   ``ch_data`` stay unknown in a four-state simulation until a reset that
   ``clk`` sees (interface datasheet, section 2).

4. What is unchanged
====================

The trigger rule, the sample format and timing, the ports, the port budgets
and the constraints' bounds are release 1.5's. The outline, rows, tile
placement, supply straps and every signal pin's place, layer and size are
release 1.1's to 1.5's. The tile's GDS, LEF, Liberty, netlist and
parasitics are those of ``csu_tile_signoff_5``.

5. What is signed off
=====================

The top's whole sign-off run ``csu_top_signoff_29``, in both modes at SS,
TT and FF, gave verdict PASS: 29 checks passed; not applicable: frozen,
antenna (the kit has no antenna rules), rebuilt, faults and record (the
run wrote its figures). Setup slack +17.5 ps at SS (a lane path), hold
slack +8.1 ps at FF (a broadcast register to the next; the weakest removal
check +35.1 ps), static drop 1.60% (11.2 mV), clock slew 33.9 ps at TT,
the ``clk`` port registers within 35.6 ps of their mean (47.05 allowed).
The tile's run in the same rebuild passed 28 checks with its record check.

The project's checks on the final layouts and netlists are listed below,
each a step of ``make -k signoff``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Flat timing at SS
     - Insertion 583.0 ps (limit 595), skew 93.1 ps (limit 100), setup
       +17.5 ps, hold +20.4 ps, on both sign-off runs' parasitics
   * - Flat timing at FF
     - Insertion 390.1 ps, skew 77.4 ps, hold +8.1 ps
   * - Scan flush
     - 16 of 16 chains of the top, 2 of 2 of the tile
   * - Four-state reset
     - RESET X PASS on the RTL and on both final netlists, with both
       clocks, ``fclk`` late and ``clk`` late
   * - Floorplan and scan targets
     - 37 of 37; chains of 2,248 to 2,249 flops (+0.0%); no flop without
       scan, 8 of 8 scan multiplexers
   * - Floorplan check after placement, pins
     - 53.87% of the free area (bound 54%); 631 of 631 pins at their plan
   * - Spares
     - Top 81 groups intact and free, 1.07% of its cell area; tile 18
   * - Clock correlation
     - 96 clock nets, flow against sign-off's extraction: 0.00 ps
   * - SLVT share
     - Top 2.4%, tile 13.8% (limit 28%)
   * - Command FIFO crossings
     - 8 full and 600 power-up seeds pass

6. How to build each release
============================

Each release is built as listed below.

=======  =================================================================
Release  Build
=======  =================================================================
1.6      ``make -k signoff``, then ``make handoff``, on the main line
         (commit e3da490 and later)
1.5      A clean clone of its commit e87215f, with ``make -k signoff`` and
         ``make handoff``
1.4      A clean clone of its commit e931374, with ``make -k signoff`` and
         ``make handoff``
1.3      A clean clone of its commit c5d86fd, with ``make -k signoff`` and
         ``make handoff``
1.2      A clean clone of its commit 3b91919, with ``make -k signoff``
         (release 1.1, then the ECO) and ``make handoff``
1.1      A clean clone of its commit d630d73, with ``make -k signoff`` and
         ``make handoff``
1.0      A clean clone of its commit 0ccdf23, with ``make -k signoff`` and
         ``make handoff``
=======  =================================================================

7. What is open
===============

The rows below stand in ``signoff/pending`` with their figures and causes.

==================  ==============================================================
Row                 Figure and cause
==================  ==============================================================
top_power_aim       The top's own cells draw 42.98 mW against the aim of 36.29
                    mW (20% under 1.0). Registers and the clock network are 59%
                    of it (25.3 mW) and follow the RTL's clocking
tile_power_aim      The tile draws 8.864 mW against the aim of 8.623 mW (5% under
                    1.0). Registers and the multiply-accumulate logic are 75% of
                    it, set by the RTL's clocking and the operands
==================  ==============================================================

The thinnest margins of the release are the flat clock at SS (12.0 ps to
the 595 ps insertion limit, 6.9 ps to the 100 ps skew limit), the ``clk``
port registers' spread (35.6 of 47.05 ps) and the hold of a broadcast
register at FF (+8.1 ps in sign-off and in flat timing); all meet their
limits.
