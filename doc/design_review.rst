======================================
Array clutter synthesizer: plan review
======================================

The plan was reviewed before design work by reading it against the
requirements: ordinary operation, limits, errors and mode changes, and the
budgets. A second reading added the cases R-1 to R-5, and the rows P-1 to
P-4 are the project's own findings from its runs. Each row below gives the
failing case, its severity, the fix adopted in the interface datasheet or the
block specification, and the test or run that shows the fix holds. Bench runs
are named by their ``+test`` argument.

1. Findings
===========

The findings and their disposition are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - With synchronous resets and the tile's clock gate shut outside a
       window, tile flops never see a reset edge and a gain write never loads.
     - High
     - Every gate's enable includes its domain's reset; the tile's gates
       together open for reset, ``gain_we`` and every cycle up to the last
       ``ch_valid``.
     - Bench ``dr1``; gate-level runs from random and all-ones starts.
   * - DR-2
     - During reset the FIFO takes and drops words; a truncated packet shifts
       the framing and a payload word is parsed as a header.
     - High
     - ``cmd_ready`` needs both FIFO sides out of reset; headers carry a sync
       field and the parser drops words until one arrives.
     - Bench ``dr2`` and ``framing``.
   * - DR-3
     - Table and gain writes overlap a running window; an arm queued behind
       table writes cannot stop pulses.
     - High
     - Configuration applies only while disarmed and drained, granted by the
       sequencer; the host re-arms.
     - Bench ``dr3``.
   * - DR-4
     - The window closed while the last bins were still in the tiles and the
       bank-change write-backs went to banks already disabled.
     - High
     - Each write-back carries its own bank select and enable; units follow
       windows delayed by their depth.
     - Bench ``workload`` (several pulses, all bins, bit for bit).
   * - DR-5
     - LANES of 1 or 3 breaks the banking, latency and outline.
     - Medium
     - The plan holds for LANES = 2; the first synthesis decides.
     - First synthesis of both levels (README, size table).
   * - DR-6
     - The gain stage's 40x16 product and 57-bit sum do not fit one cycle at
       the slow corner.
     - High
     - Two pipeline stages per product.
     - Placed timing of ``csu_tile`` at the slow corner.
   * - DR-7
     - ``ch_data`` left from tile flops, so its port paths started one tile
       latency before the top's port registers.
     - Medium
     - A block output register after each tile.
     - Sign-off clocks check at ``csu_top``.
   * - DR-8
     - About 1,700 SRAM inputs need 50 ps of hold and would take some 8,500
       buffers.
     - Medium
     - SRAM clock pins planned early; remaining buffers counted in the top.
     - Fast-corner hold and cell count of ``csu_top`` after routing.
   * - DR-9
     - IR drop and insertion delay were not split between the levels.
     - Medium
     - 0.5% and 200 ps in a tile, 2.5% and 395 ps in the top.
     - Sign-off ir check per level; flat timing script.
   * - DR-10
     - A zero seed locks xorshift64 at zero.
     - Medium
     - One seed per lane; zero is replaced by the lane's default seed.
     - Bench ``dr10``.
   * - DR-11
     - An ignored-trigger counter could not be read and would be removed.
     - Low
     - No status counter; an ignored trigger shows as no samples.
     - Bench ``triggers``.
   * - R-1
     - Triggers at the 2,048-cycle pulse period arrive before the last
       window has drained and every second one is ignored, halving the rate.
     - High
     - A trigger is taken once 2,048 cycles have passed since the last one
       taken, unless a configuration packet waits; tails overlap the next
       window.
     - Bench ``workload`` (triggers exactly 2,048 apart) and ``triggers``
       (2,047 and 2,048).
   * - R-2
     - The requirements' bit-slice placement of the tile's multiply-accumulate
       registers had no plan, step or check.
     - High
     - A slice plan in the tile floorplan; the registers are placed and fixed
       by script after the scan swap and before global placement; a check
       after placement and after routing.
     - Tile placement run and the slice check.
   * - R-3
     - The reference edge of the 375 ps channel output delay was undefined, and
       from the ``clk`` pin 595 ps of insertion leaves no room.
     - Medium
     - The integration notes state the reference; the output registers' own
       insertion plus clock-to-port is measured against 538 ps from the pin.
     - Top timing in both modes; flat timing script.
   * - R-4
     - A trigger and a configuration packet meeting at the idle point could
       start a window on tables that are being written.
     - High
     - The sequencer alone owns the armed state; the parser writes only after
       a grant, given when no window is active or starting.
     - Bench ``triggers`` (trigger racing a packet) and ``dr3``.
   * - R-5
     - With synchronous resets, ``cmd_ready`` stayed high for two ``fclk``
       edges after ``rst_n`` fell, and those words were lost.
     - High
     - ``cmd_ready`` is also gated by the ``rst_n`` pin directly.
     - Bench ``dr2`` and ``resets``.
   * - P-1
     - The SRAMs lying flat in the spine, as planned, have their M4 pins inside
       an M4 blockage: a trial found 406 pins without access and 831
       violations that the router could not clear.
     - High
     - The SRAMs stand upright in one band across the spine; the band's
       84 um height sets the spine's height.
     - SRAM orientation trial; top floorplan attempts 1 to 3.
   * - P-2
     - The R-5 fix makes ``rst_n`` to ``cmd_ready`` a combinational path; the
       specification's limits bound the asynchronous reset at 0.941 ns and
       give ``cmd_*`` a 1.0 ns output delay, leaving -59 ps before any cell.
     - Medium
     - None within the limits: the path is bounded at 0.941 ns and listed as
       open against the limit.
     - Top placement timing (-133.6 ps).
   * - P-3
     - A word that the FIFO's read side already presented when ``clk``
       stopped still reaches the parser after a reset that only ``fclk``
       saw.
     - Low
     - Stated in the interface datasheet; the host resends whole packets.
     - Bench ``resets`` (phase 7).
   * - P-4
     - The tile synthesizes to about 9,300 cells against its 24,000 estimate,
       so the block is 167,000 cells against about 402,000 and the top's
       utilisation cannot reach 52%.
     - Medium
     - Recorded; ``LANES`` = 3 comes nearest, and needs the plan redone.
     - First synthesis run record.
