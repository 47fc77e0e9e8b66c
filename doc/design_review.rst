======================================
Array clutter synthesizer: plan review
======================================

The plan was reviewed before design work by reading it against the
requirements: ordinary operation, limits, errors and mode changes, and the
budgets. A second reading added the cases R-1 to R-5, and the rows P-1 to
P-7 are the project's own findings from its runs. The change from two lanes
to three was reviewed in the same way before its layout, on the requirements
and the revised plan, and added DR-12 to DR-15; the plan of release 1.1
(area and power recovery, spare cells) added DR-16 to DR-20, the plan of
release 1.2 (trigger on the rising edge, as a metal-only ECO) added DR-21 to
DR-24, and the plan of release 1.3 (the rule in the RTL, the top rebuilt on
every layer) added DR-25 to DR-29. A reading of release 1.4 (the command
port after a reset of one domain alone), on the requirements, the datasheet,
the specification, the RTL and the run record, added DR-30 to DR-32, and
the crossing check written for DR-30's repair in release 1.5 added DR-33.
A four-state simulation of the netlist with one clock started after the
reset added DR-34, and the requirement of full scan, read against releases
1.4 and 1.5, added P-7 (release 1.6).
Each row below gives the failing case, its severity, the fix adopted
in the interface datasheet or the block specification, and the test or run
that shows the fix holds. Bench runs are named by their ``+test`` argument.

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
     - Every gate's enable includes its domain's reset, and the tile's gates
       together open for reset, ``gain_we`` and every cycle up to the last
       ``ch_valid``.
     - Bench ``dr1`` and ``stream`` (resets at the minimum length), and
       gate-level runs from random and all-ones starts.
   * - DR-2
     - During reset the FIFO takes and drops words, so a truncated packet shifts
       the framing and a payload word is parsed as a header.
     - High
     - ``cmd_ready`` needs both FIFO sides out of reset. Headers carry a sync
       field and the parser drops words until one arrives.
     - Bench ``dr2`` and ``framing``.
   * - DR-3
     - Table and gain writes overlap a running window, and an arm queued behind
       table writes cannot stop pulses.
     - High
     - Configuration applies only while disarmed and drained, granted by the
       sequencer. The host re-arms.
     - Bench ``dr3``.
   * - DR-4
     - The window closed while the last bins were still in the tiles and the
       bank-change write-backs went to banks already disabled.
     - High
     - Each write-back carries its own bank select and enable, and units follow
       windows delayed by their depth.
     - Bench ``stream`` (six consecutive windows, all bins and every bank
       change, bit for bit) and ``workload``.
   * - DR-5
     - LANES of 1 or 3 breaks the banking, latency and outline. At 3 an
       11-cycle bin needs 12 accesses of one single-port bank, a third seed
       is missing, and 24 SRAMs do not fit the outline.
     - Medium
     - The first synthesis chose LANES = 3. Four state banks per lane by
       bin mod 4, the empty slot, three seeds with their own defaults, 24
       SRAMs and a latency of 35 cycles are set in the block specification.
       The outline follows DR-12 to DR-14.
     - First synthesis run record. Bench ``stream`` (consecutive windows,
       and a pole and seed on lane 2 that would show a leak into the empty
       slot) and ``dr10``.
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
     - SRAM clock pins planned early, and remaining buffers counted in the top.
     - Fast-corner hold and cell count of ``csu_top`` after routing.
   * - DR-9
     - IR drop and insertion delay were not split between the levels.
     - Medium
     - 0.5% and 200 ps in a tile, 2.5% and 395 ps in the top.
     - Sign-off's ir check at each level and the flat timing script.
   * - DR-10
     - A zero seed locks xorshift64 at zero.
     - Medium
     - One seed per lane, three at LANES = 3. Zero is replaced by the
       lane's own default seed, so no two lanes draw the same noise.
     - Bench ``dr10``.
   * - DR-11
     - An ignored-trigger counter could not be read and would be removed.
     - Low
     - No status counter. An ignored trigger shows as no samples.
     - Bench ``triggers`` and ``stream`` (triggers 1,407 cycles apart,
       counted).
   * - DR-12
     - At a 590 x 210 um outline the top reaches about 45% (31,181 um2 of
       cells and SRAMs in 69,185 um2 of core outside the tiles). 52% needs a
       192 um core with no row beside the 88.8 um band, which is the two-lane
       third floorplan that measured 615.8 ps of insertion and 107.1 ps of
       skew. A die-area goal locked before a clock trial would fix an outline
       that fails the clock.
     - Medium
     - The logic strips stay unless a clock trial shows otherwise. The top's
       utilisation is measured at each floorplan, and the die-area goal joins
       the limits only at RTL freeze, after the first three-lane clock run.
     - The first three-lane floorplan kept the strips and measured 50.7%;
       flat timing on sign-off's parasitics read 594.5 ps and 79.3 ps at SS
       (run record "Three lanes: first pass").
   * - DR-13
     - The trunk (M7 at double width and spacing, BUFx24 about every 120 um)
       costs about 0.42 ps per um. A die 60 um wider adds about 25 ps and puts
       the latest sink near 612 ps against 595, with 7.5 ps of margin at two
       lanes.
     - High
     - A trunk trial (trunk, taps and tile timing views at SS) on two or
       three tile aspects chooses the outline before placement. Insertion and
       skew rank first, then the top's utilisation, then the aspect nearest
       3:1 that they allow.
     - Run record "Top level: trunk trial of three outlines" (the
       two-lane width kept), then flat insertion at SS after routing,
       594.5 ps.
   * - DR-14
     - A 69 x 48 um tile starts at 59.9%, not 58%, because it puts 1.3 times
       the two-lane cell area (58% of a 2,434 um2 core) in a 3,064 um2 core.
     - Low
     - The tile outline is derived from its synthesized cell area at 58%,
       with 40 bit-slice columns, and carried into the die.
     - The tile floorplan of the first three-lane tile: 57.9% at the
       floorplan (run ``csu_tile_signoff_3``).
   * - DR-15
     - The specification's limit ``max_delay_ns`` is one cap for every
       bound. Raised from 0.941 to 2.0 ns for ``rst_n`` to ``cmd_ready``, it
       would also accept 2.0 ns on the FIFO crossings, where a word could still be settling
       when the read side takes it (pointer synchronized by 1.0 ns, word read
       at 1.94 ns). Left at 0.941 ns, the path that the no-transfer-in-reset
       rule needs cannot meet it (-59 ps before any cell).
     - Medium
     - The cap is 2.0 ns, because that path needs it. The constraints bound
       the crossings and ``rst_n`` to the reset synchronizers at one compute
       period and ``rst_n`` to ``cmd_ready`` at one fabric period, each with
       its reason.
     - Sign-off's exceptions and slack checks at the top, both passing in
       run ``csu_top_signoff_17``, and the crossing bounds read at each
       review of the constraints.
   * - DR-16
     - A spare scan flop is taken onto a chain by both stitchers, which take
       every cell with a scan input. Kept off the chain, it fails the scan
       target check (every flop once), and a plain spare flop fails its
       count of flops without scan.
     - Medium
     - Spare flops are scan flops kept off the chains by the spare pattern
       in the scan swap, both stitchers and the scan check, which still
       counts every flop without scan (specification, section 9.3).
     - The scan target check on the placed and final layouts, and
       ``make scan-spare-fault``: an ordinary flop without scan, an ordinary
       flop off its chain and a spare flop on a chain each fail it.
   * - DR-17
     - The tile outline holds 201 rows with 3.5 um2 of headroom. Spares
       counted by the outline rule make 203 rows and 3,457.8 um2 against the
       3,426 um2 goal, and a spare in a sliced row pushes a bit into its
       band's one spare row.
     - Medium
     - Tile spares go in after the outline and the slices are fixed, in free
       sites only: the rows outside the slice bands and the free columns east
       of two bands (specification, section 9.2).
     - Sign-off's goals check on the tile (3,425.1 um2) and the slice check
       (732 of 732), run ``csu_tile_signoff_5``.
   * - DR-18
     - The top's ``power_mw`` already holds each tile's own run and each
       SRAM's Liberty power plus its stated power, so sixteen tiles plus the
       top's own counted the tiles twice. The top's own cells are 45.4 mW,
       and the tile's figure came from random operands.
     - Medium
     - The baseline is split by class from sign-off's instance table, with
       aims per level (the top's own cells, the tile). The tile's power run
       is the bench's window run, named in its configuration before the
       baseline was taken.
     - The before-and-after table of the run record "Release 1.1: area and
       power recovery", on the same runs and corner.
   * - DR-19
     - The top meets the control-logic mutant bar with one survivor to spare
       and the bench is locked for the release, so new clock-gate or enable
       logic in the RTL could add a survivor that no test may catch.
     - Medium
     - No RTL change in release 1.1. A cause that only the RTL can remove is
       recorded as a proposal for a later release.
     - Sign-off's mutants check at both levels, with the bench equal to the
       lock (``signoff lock``).
   * - DR-20
     - Halving the routed repair-buffer area does not show that the placed
       utilisation check passes: it reads the placed layout, and with the
       spares placement may add only about 1,020 um2 against 1,731 um2.
     - Medium
     - The target is the check itself: at most 32,038 um2 of cells and SRAMs
       after placement, judged by ``make top-checks`` at each trial.
     - ``make top-checks`` on each placement trial (run record "Release
       1.1: area and power recovery", section 2) and on the final layout.
   * - DR-21
     - The top bench's ``triggers`` run raises ``trig`` 1,407 cycles after a
       taken trigger and holds it to 1,408, where release 1.1's vectors
       expect a window. Under the rising-edge rule the edge at 1,407 is
       refused and lost and the sample at 1,408 is no edge, so no window
       starts and the run fails. Release 1.1's sign-off reads the same
       vectors, so they cannot be made again in place.
     - High
     - The RTL and bench changes are patches applied to copies under
       ``build/eco/trigger_edge``, and the patched bench reads vectors that
       the model writes with the edge rule into that folder. Release 1.1's
       vectors stay. The case becomes a rising edge inside the hold-off held
       past it, with no window (interface datasheet, section 5).
     - ``make eco-vectors-same``: the level rule's vectors, made again,
       equal release 1.1's byte for byte. ``make eco-function`` on
       ``csu_top_trigger_edge``: bench 16 of 16. ``make eco-rule-fault``:
       ``triggers`` phase 2 fails on release 1.1's RTL. Sign-off's bench and
       gate-simulation checks pass in the ECO configuration's run
       ``csu_top_trigger_edge_1`` and in release 1.1's run
       ``csu_top_signoff_22`` on its own vectors.
   * - DR-22
     - The top bench already has twelve runs, the most that the sign-off
       command takes. Six new runs make eighteen and fail the design and
       bench checks, and an extra bench does not count at a release.
     - Medium
     - The new cases go into phases of the existing runs ``triggers`` (2, 6
       and 7), ``resets`` (8) and ``stream`` (8); twelve runs stay.
     - ``make eco-function`` on ``csu_top_trigger_edge``: lock, design (14
       of 14), bench (16 of 16), coverage and mutants pass; the same in
       sign-off run ``csu_top_trigger_edge_1``, with 12 runs (at most 12).
   * - DR-23
     - Two of the planned cases cannot fail on release 1.1: ``trig``
       toggling at every edge (every high sample follows a low one, so both
       rules take the same triggers) and single-cycle pulses 1,408 apart. A
       history register stuck at 0, which is release 1.1's rule, survives
       them.
     - Medium
     - Only the cases that differ are held to failing on release 1.1.
       Toggling is replaced by runs of two high samples and one low, where
       the second could be taken (``stream`` phase 8). Single-cycle pulses
       1,408 and 1,407 apart (``stream`` phases 2 and 3) are named as
       alike.
     - ``make eco-rule-fault``: on release 1.1's RTL each of the five
       differing phases (``triggers`` 2, 6 and 7, ``resets`` 8, ``stream``
       8) fails and every other phase passes, ``stream`` 2 and 3 included;
       on the patched RTL every phase passes. The mutants check of the ECO
       configuration (run ``csu_top_trigger_edge_1``) caught 26 of 30, as
       in release 1.1, and 15 of 20 control mutants, and drew no mutant in
       the trigger logic; ``make eco-trigger-mutants`` makes three (history
       stuck at 0, inversion dropped, history fed from the pin), and each
       fails all three runs that hold the new cases.
   * - DR-24
     - The scan flush takes each chain's length and polarity from the chain
       report that stitching wrote at placement, which the ECO does not
       redo. The ECO netlist has one more inverting flop on chain 1, so the
       flush fails there (length expected 2249, seen 2250). The flush bench
       is locked, and a patched one would change nothing, since it reads
       the report.
     - Medium
     - ``make eco-chains`` traces all 16 chains again from the ECO netlist
       into a new chain report, which the flush reads; the flush bench is
       not edited (block specification, section 10.3).
     - ``make eco-flush``: 16 of 16 chains on the ECO netlist.
       ``make eco-flush-old-report``: with release 1.1's report the flush
       fails on chain 1 (length expected 2249, seen 2250; polarity expected
       inverting, seen true). ``make eco-chains-same``: release 1.1's final
       netlist traces to its stitch report line for line.
       ``make eco-chains-fault``: a netlist with a chain hop cut fails.
   * - DR-25
     - A netlist equivalence of release 1.2's ECO top against release
       1.3's top fails on three inputs: the tiles' ``scan_in`` pins are
       compare points and a new placement stitches other flops to them;
       1.2's used NAND2 and inverter keep their spare names; a reset on
       ``trig_history`` would give another next state in reset.
     - Medium
     - No netlist is compared across releases. ``rtl/csu_top.sv`` of 1.3 is
       byte for byte the patched copy that proved 1.2's ECO netlist, with
       ``trig_history`` in 1.2's form (no reset), so 1.3's rtl and equiv
       checks prove its netlist against the same RTL.
     - The byte comparison and SHA-256 (run record "Release 1.3: the
       trigger rule in the RTL", section 1), equal to the SHA-256 that
       release 1.2's sign-off report lists; rtl (7 of 7) and equiv (6 of 6)
       in sign-off run ``csu_top_signoff_26``.
   * - DR-26
     - A checkout of 1.3 cannot make 1.2's ECO netlist: none is committed,
       and the ECO's targets start from a top that 1.3 builds from its own
       RTL; a check that needs it could not run.
     - Low
     - With DR-25 no check needs it. The ECO's folder, configuration and
       make targets leave the main line; releases 1.2 and 1.1 are built
       from their commits (README, table of releases).
     - ``make -k signoff`` on a clean clone of commit c5d86fd (run record
       "Release 1.3: the trigger rule in the RTL", section 10) ran every
       step with none failing, and ``make handoff`` handed release 1.3
       off; the earlier clean rebuild of da9b566 failed flat timing at SS
       alone (sections 4.6 and 4.7 of that record).
   * - DR-27
     - Survivor 92 of the plan (numbered 95 in sign-off's present draw:
       ``in_valid`` to ``front_enable`` of tile 14) needs a lone slot,
       which the top never issues; a new tile bench run would change
       ``tb/csu_tile_tb.sv`` and void ``csu_tile_signoff_5``.
     - Low
     - The tile bench is not touched; the survivor stays traced as
       unreachable from the top's ports (run record "Mutant survivors").
     - ``git diff d630d73 -- tb/csu_tile_tb.sv`` is empty; the top's
       mutants check lists the same nine survivors as release 1.1 (4, 9,
       20, 30, 95, 97, 101, 102, 107; 26 of 30 and 15 of 20) in sign-off
       run ``csu_top_signoff_26``; the tile's record check in the clean rebuild.
   * - DR-28
     - Once 1.3's bench is locked for the speed work, the commits of 1.0
       to 1.2 fail ``signoff lock``, since their bench is 1.1's.
     - Low
     - The README's table of releases says that a rebuild of an older
       release then fails only the lock check, and names the run in which
       its lock check passed. In 1.3 the lock holds only the two limits
       files, which every release equals.
     - ``signoff run signoff/csu_top.toml --only lock`` on the trees of
       0ccdf23, d630d73 and 3b91919 with the present lock: PASS, 2 of 2
       (run record, section 10).
   * - DR-29
     - "No change at the pins" is wrong for clock latency: the neighbours
       match the port registers' mean insertion, which a new placement and
       tree move, and sign-off counts from the block's own mean and cannot
       see it.
     - Medium
     - The change list gives 1.3's port-register insertion and worst
       output times at SS and FF beside 1.2's; "unchanged" covers pin
       places, layers and function only.
     - Flat timing at SS and FF on 1.3 and the integration notes' latency
       table with a 1.3 row. ``make handoff-port-clock`` writes
       ``port_clock_change.csv`` in the hand-off of release 1.3 (commit
       c5d86fd), and refused the layout of da9b566, whose flat timing
       failed at SS.
   * - R-1
     - Triggers at the window period arrive before the last window has
       drained and every second one is ignored, halving the rate.
     - High
     - A trigger is taken once a window's length (1,408 cycles at three
       lanes) has passed since the last one taken, unless a configuration
       packet waits. Tails overlap the next window.
     - Bench ``stream``: triggers 1,408 cycles apart (every trigger taken,
       an unbroken stream) and 1,407 apart (every second one dropped).
   * - R-2
     - The requirements' bit-slice placement of the tile's multiply-accumulate
       registers had no plan, step or check.
     - High
     - A slice plan in the tile floorplan. The registers are placed and fixed
       by script after the scan swap and before global placement, with a check
       after placement and after routing.
     - Tile placement run and the slice check.
   * - R-3
     - The reference edge of the 375 ps channel output delay was undefined, and
       from the ``clk`` pin 595 ps of insertion leaves no room.
     - Medium
     - Closed. Every port budget counts from the mean clock arrival at the
       block's own port registers, as sign-off counts it. The integration
       notes give that latency (insertion from the ``clk`` pin to the output
       and trigger registers) at SS and FF from flat timing, for the
       neighbours' clocks. It is a stated figure, not a target.
     - Sign-off's port budgets and clocks check at the top, and the flat timing
       script's port-register latency.
   * - R-4
     - A trigger and a configuration packet meeting at the idle point could
       start a window on tables that are being written.
     - High
     - The sequencer alone owns the armed state, and the parser writes only after
       a grant, given when no window is active or starting.
     - Bench ``triggers`` (trigger racing a packet) and ``dr3``.
   * - R-5
     - With synchronous resets, ``cmd_ready`` stayed high for two ``fclk``
       edges after ``rst_n`` fell, and those words were lost.
     - High
     - ``cmd_ready`` is also gated by the ``rst_n`` pin directly.
     - Bench ``dr2``, ``resets`` and ``stream`` (each reset at its minimum
       length, with an access on the first edge after it).
   * - P-1
     - The SRAMs lying flat in the spine, as planned, have their M4 pins inside
       an M4 blockage. A trial found 406 pins without access and 831
       violations that the router could not clear.
     - High
     - The SRAMs stand upright in one band across the spine, and the band's
       84 um height sets the spine's height.
     - SRAM orientation trial and top floorplan attempts 1 to 3.
   * - P-2
     - The R-5 fix makes ``rst_n`` to ``cmd_ready`` a combinational path. The
       specification's limits bound the asynchronous reset at 0.941 ns and
       give ``cmd_*`` a 1.0 ns output delay, leaving -59 ps before any cell.
     - Medium
     - Closed by DR-15. The path is bounded to one fabric period (2.0 ns),
       of which the 1.0 ns output delay lies outside the block. The
       specification's limit ``max_delay_ns`` is one
       cap for every bound, so the constraints' own 0.941 ns on the crossings and on the
       reset synchronizers is what guards them.
     - Sign-off's exceptions and slack checks at the top.
   * - P-3
     - A reset that one domain alone saw left the other side of the command
       port acting on state from before it. With ``fclk`` stopped,
       ``cmd_ready`` rose with the pin, and the first word taken when
       ``fclk`` restarted was lost (a GAIN header: every sample zero).
       With ``clk`` stopped, the parser kept its place in a cut packet, and
       a header in the read side's synchronizer, on its output or in the
       parser's input register reached the parser, so the resent whole
       packets were misread.
     - High
     - The command port's two sides have reset synchronizers that the pin
       clears at once, so a side whose clock is stopped is in reset until
       its clock has run it out. The read side's reset and flush return
       the parser to header position, empty its input register, clear its
       write strobes and drop its configuration request at once, so that a
       packet from before the reset is neither granted nor applied. The
       reset also sets each of the FIFO's flush requests at once (DR-30,
       DR-33).
     - Bench ``resets`` (phases 1, 9 and 10) and ``reset_phases`` (phases
       30 to 35), each seen to fail on release 1.3's RTL, phase 1 in the
       four-state simulator only. Phase 31 (``clk`` stopped before the
       header reached the read side) passes on both RTLs. ``make
       fifo-crossing`` for the crossings' skew.
   * - P-4
     - The tile synthesizes to about 9,300 cells against its 24,000 estimate,
       so the block is 167,000 cells against about 402,000 and the top's
       utilisation cannot reach 52%.
     - Medium
     - ``LANES`` = 3, the nearest, with the plan redone for it (DR-5). The
       planned size is corrected to a tile of about 12,000 cells, a top of
       about 28,000 of its own and a block of about 220,000, and the cell
       ceilings follow it. Nothing is cut or padded.
     - First synthesis run record.
   * - P-5
     - The flow balanced the top's clock on its own extraction, which read
       the clock up to 19.8 ps earlier than sign-off's, so the clock change
       round aimed at figures that sign-off does not see, and the flat
       insertion was left 0.5 ps inside its limit.
     - Medium
     - The flow extracts each routed stage as sign-off extracts it and
       times that.
     - ``make top-clock-correlation``: 72 clock nets of the routed top agree
       to 0.00 ps (run record "Closure on the frozen RTL", section 1).
   * - P-6
     - The top's chains held 1,789 to 2,926 flops, so the longest set the
       tester's shift time at 1.6 times the shortest.
     - Low
     - Every chain takes an equal share of the top's flops, the ``fclk``
       flops in two lead segments with a lockup latch each.
     - The target check's chain balance (within 5% of the mean) and the
       scan flush simulation of every chain.
   * - DR-30
     - After a reset of both domains, ``clk`` stops at the edge at which
       the write side's flush request has left the read side's
       synchronizer while the read side's acknowledge is still high. A
       reset that only ``fclk`` then sees ends the write side's new request
       on that stale acknowledge. At the restart the read side raises its
       flush request and drops its acknowledge at one edge. If the write
       side's synchronizers take the fall before the rise (150 ps of skew
       on the crossing, within its 941 ps bound, or a first stage that
       resolves late), ``cmd_ready`` is high for one ``fclk`` edge, and the
       word taken there is discarded by the flush.
     - Medium
     - The read side's reset, which the pin clears at once, sets the read
       side's flush request at once, also while ``clk`` is stopped, and
       releases it through the read side's synchronizer, so the write side
       sees a request for every reset
       and holds until the read side's clock has run it out of reset and
       the request has been acknowledged. A stale acknowledge can still
       end the write side's own request, but no longer opens the port.
       Release 1.5. The write-side flag proposed in release 1.4 was
       dropped: on it the crossing check left ``cmd_ready`` low for good
       after a reset that only ``clk`` saw with ``fclk`` stopped four edges
       after a release, and at power-up with ``fclk`` late (run record
       "Release 1.5", section 3).
     - ``make fifo-crossing``, with per-bit skew and metastable outcomes on
       the crossings, passes; ``make fifo-crossing-fault`` sees it fail on
       a copy with release 1.4's handshake on the read side (acknowledges
       without a clear, the read request raised by ``clk`` edges alone: a
       word taken after a power-up with ``clk`` late is lost, the same
       stale-acknowledge race).
   * - DR-31
     - A write or an arm that the parser had issued when ``clk`` stopped
       completes at the first ``clk`` edge after a reset that only ``fclk``
       saw: an ARM whose strobe was registered arms the block, and a
       registered table write lands.
     - Low
     - Stated in the interface datasheet, section 2. Masking the strobes
       at once would put the asynchronous clear on the tables' clock-gate
       enables.
     - A simulation of the ARM case in the reading of release 1.4. No
       bench case: the behaviour is stated, not changed.
   * - DR-32
     - The datasheet's list of what holds in reset said that ``trig`` is
       ignored and the block disarmed for every reset, while a reset that
       only ``fclk`` sees keeps the block armed.
     - Low
     - The list gives the command port's behaviour for every reset and the
       rest for a reset that the ``clk`` domain sees.
     - Bench ``resets`` (phase 10).
   * - DR-33
     - At power-up with ``fclk`` starting late, the write side's
       acknowledge holds its power-up value. If that is high, it ends the
       read side's flush request once ``clk`` has run the read side out of
       reset. When ``fclk`` starts, the acknowledge falls at the edge at
       which the write side raises its request, and if the read side's
       synchronizers take the fall first, the read side leaves its hold for
       one ``clk`` edge and gives a word at the write pointer's power-up
       value. The same holds after a stop of ``fclk`` that leaves the
       acknowledge high.
     - Medium
     - The write side's reset sets its flush request at once as well, so the
       read side holds from the pin's fall until the write side's clock has
       run it out of reset (release 1.5).
     - ``make fifo-crossing`` passes; ``make fifo-crossing-fault`` sees it
       fail on a copy with release 1.4's handshake on the write side
       (acknowledges without a clear, the write request raised by
       ``fclk`` edges alone: a word that was never taken is given at
       power-up with ``fclk`` late). A review of commit 837073c with models
       of its own (skew up to the crossings' 941 ps bound) found the same
       case and no other (run record "Release 1.5", section 3).
   * - DR-34
     - At power-up with one clock starting only after the release, the
       acknowledge on that clock keeps its power-up value while the other
       side leaves reset. In a four-state simulation of the netlist the
       running side's request then takes an unknown value from it, the
       request and the acknowledge keep each other unknown through the
       two synchronizers, and ``cmd_ready`` stays unknown for good once
       the late clock runs. In silicon each flop holds 0 or 1 and the
       handshake ends either way.
     - Low
     - Each side's reset clears its acknowledge at once, as it sets its
       request, so every register of the handshake is known from the
       pin's fall (release 1.6). The interface datasheet, section 2,
       states the power-up with one clock late: ``cmd_ready`` known and
       rising; with ``clk`` late the ``clk`` domain, ``ch_valid`` among
       it, is not reset.
     - ``make reset-x-check`` runs the RTL in three power-ups (both clocks,
       ``fclk`` late, ``clk`` late), with the handshake's registers read as
       well, and ``make top-reset-x-check`` runs the final top netlist in
       the same three. ``make reset-x-fault`` sees the RTL fail on a copy
       whose acknowledges have no clear; release 1.5's final netlists fail
       with ``fclk`` late and with ``clk`` late (run record "Release 1.6",
       section 2).
   * - P-7
     - Releases 1.4 and 1.5 kept six flops off the scan chains, those with
       an asynchronous clear or set, for which the kit has no scan flop,
       and the target check's "flops without scan" left them out.
     - Medium
     - Each flop with an asynchronous clear or set takes a scan
       multiplexer in front of ``D`` and goes on a chain; ``scan_en`` holds
       the handshake flops' set and clear off while the synchronizers'
       flops shift (release 1.6, block specification section 5).
     - The target check's "flops without scan" admits none and "scan
       multiplexers" checks each one's structure; ``make
       top-scan-mux-fault`` sees both fail on doctored copies; the scan
       flush simulation shifts every chain of the final netlists.

The three-lane reading also made smaller points, which were taken in. The
beside-tile broadcast stage is kept, so that ``x_data`` and
``a_data`` reach the tile together. Each lane keeps its own default seed, and
the spare half of a lane's word 5 is always written as zero. The tile's own
clock tree is measured again at three lanes. The top's cells after routing
(about 54,000 against 56,000) and its static drop (about 2.1% against 2.5%)
are estimates that the layout runs measure.
