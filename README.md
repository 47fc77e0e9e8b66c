# Emmental-CSU: array clutter synthesizer

Emmental-CSU is the hardened array clutter synthesizer of a radar test-scene
ASIC, in ASAP7 at a 1.0625 GHz compute clock. For one 16-channel subarray it
updates a complex AR(1) state for each of 4,096 clutter patches (128 range bins
by 32 angles) once per pulse, projects the patches onto each channel through a
steering table, applies a channel gain and emits one complex 16-bit sample per
channel every 11 cycles. It is built as sixteen placements of one channel tile
(`csu_tile`) and a top (`csu_top`) that holds the command FIFO and parser, the
sequencer, three patch-generator lanes and 24 SRAMs.

**Status: release 1.4 at commit e931374 is the current release (1.3 at c5d86fd, 1.2 at 3b91919, 1.1 at d630d73, 1.0 at 0ccdf23).**
Release 1.4 repairs the command port after a reset that one clock domain
alone sees (its clock running while the other is stopped). In release 1.3
such a reset could lose the first word taken when `fclk` restarted, and
words and parser state from before it could take the packets that the host
resent. Both sides of the port now enter reset at the fall of `rst_n`
through synchronizers that the pin clears at once, and the FIFO's flush
returns the parser to header position, so that no word taken before the
reset is applied after it; the interface datasheet, section 2, states it.
Nine new bench cases pass on 1.4's RTL, and eight of them fail on 1.3's
(one in the four-state simulator only). The top is laid out again by release 1.3's flow from the changed RTL; the tile is
release 1.1's, rebuilt to the same DEF byte for byte. `make -k signoff` on a
clean clone of e931374 gave SIGNOFF PASS for `csu_tile` (record check
against `csu_tile_signoff_5`) and `csu_top` (run `csu_top_signoff_27`,
recorded), in both modes at SS, TT and FF, and every project check passed,
flat timing over both levels among them: latest clock insertion 581.9 ps at
SS (limit 595), skew 78.3 ps (limit 100). `make handoff` hands release 1.4
off. A reading of release 1.4 found one case still open (plan review,
DR-30): a reset that only `fclk` sees just after an earlier flush, when
`clk` stopped, can let the write side take a stale acknowledge and, at the
restart, take and lose one word; its fix is proposed and not yet in the RTL.
Two power aims of release 1.1 are still missed and pending; what is closed
and open is listed in section 4, and the clean rebuild in section 5.

| Release | Commit | Sign-off runs (lock check passed in) | How to build it | Note |
|---|---|---|---|---|
| 1.4 | e931374 | `csu_tile_signoff_5` (tile of 1.1), `csu_top_signoff_27` | `make -k signoff`, then `make handoff` | command port after a reset of one domain alone, top laid out again; release note and run record "Release 1.4: the command port after a reset of one domain alone" |
| 1.3 | c5d86fd | `csu_tile_signoff_5` (tile of 1.1), `csu_top_signoff_26` | at its commit: `make -k signoff`, `make handoff` | trigger rule in the RTL, top rebuilt on every layer; release note and run record "Release 1.3: the trigger rule in the RTL" |
| 1.2 | 3b91919 | `csu_tile_signoff_5`, `csu_top_trigger_edge_1` | at its commit: `make -k signoff` (release 1.1, then the ECO), `make handoff` | metal-only ECO on 1.1's top; release note and run record "Release 1.2: trigger on the rising edge" |
| 1.1 | d630d73 | `csu_tile_signoff_5`, `csu_top_signoff_22` | at its commit: `make -k signoff`, `make handoff` | release note and run record "Release 1.1: area and power recovery" |
| 1.0 | 0ccdf23 | `csu_tile_signoff_4`, `csu_top_signoff_21` | at its commit: `make -k signoff`, `make handoff` | release note and run record "Release 1.0: clean rebuild and manifest" |

Each older release is built from its own commit, in a clone beside the
specification's lock. Today the lock holds only the two limits files, which
every release equals: `signoff run signoff/csu_top.toml --only lock` passes
on the trees of 0ccdf23, d630d73 and 3b91919 (run record "Release 1.3",
section 10). Once the lock also holds a later bench, a rebuild of an older release from
its commit fails the lock check alone, since its bench differs; each
release's lock check passed in the sign-off runs named in the table. No
script or patch of an ECO is needed by release 1.4's layout; release 1.2's
metal-only ECO of 1.1's top runs at commit 3b91919.

![Top level after routing](runs/csu_top_route.png)

## 1. Targets and measured results

All figures are of the three-lane design (`LANES` = 3), release 1.4: the
tile's RTL and layout of release 1.1, the top's RTL of commit 7b5c720 laid
out by release 1.3's flow (with the scan swap's exception, commit ddebb17)
in the clean rebuild of e931374. Where a figure of release 1.3 is
useful it is given beside. `runs/runs.csv` holds every layout run,
`runs/signoff.csv` the recorded figures of the sign-off runs
(`csu_tile_signoff_5`, `csu_top_signoff_27`), and the records in `runs/`
hold the paths and the reasoning (chiefly "Release 1.4: the command port
after a reset of one domain alone", "Release 1.3: the trigger rule in the
RTL", "Release 1.1: area and power recovery" and "Closure on the frozen
RTL").

| Target | Limit | Measured | Run |
|---|---|---|---|
| Reset of one domain alone | the specification says what it does; no port accepts a transfer while the logic behind it is in reset | flushes the FIFO and returns the parser to header position; `cmd_ready` low until the flush ends; nine cases pass, each but one failing on release 1.3's RTL; one case open (plan review DR-30, a stale acknowledge after a `clk` stop) | bench `resets` and `reset_phases` of `csu_top_signoff_27` |
| Trigger rule | a trigger on a rising edge of `trig` only (from release 1.2) | taken on rising edges only; a pulse held 2 us gives one window; the five cases that differ fail on the level rule | bench `triggers`, `resets`, `stream` of `csu_top_signoff_27`; `make trigger-rule-fault trigger-mutants` |
| Trigger to first sample | at most 48 cycles | 35 cycles | bench, every top run |
| Sample interval per channel | at most 11 cycles | 11 cycles | bench, every top run |
| Cells in all | about 402,000 (estimate) | 224,893 synthesized, 270,416 after routing (16 x 13,513 + 54,208, spares included); see below | csu_tile_signoff_5, csu_top_signoff_27 |
| Tile cells | about 24,000 (estimate); ceiling 24,000 | 12,133 synthesized, 13,513 after routing (162 spares) | csu_tile_signoff_5 |
| Top own cells | about 18,000 (estimate); ceiling 56,000 | 30,765 synthesized, 54,208 after routing (729 spares); 1.3: 30,756 and 53,064 | csu_top_signoff_27 |
| Tile die area | goal at most 3,426 um2 | 3,425.1 um2 (60.696 x 56.430 um) | csu_tile_signoff_5 |
| Top die area | goal at most 115,900 um2 | 115,737 um2 (525.312 x 220.320 um), as in 1.1 to 1.3; pins at 1.1's places (631 of 631) | csu_top_signoff_27, `make top-pin-check` |
| Tile setup / hold slack | no violation | +34.5 ps SS / +6.6 ps FF, both modes | csu_tile_signoff_5 |
| Top setup / hold slack | no violation | +19.7 ps SS (a tile crossing) / +4.6 ps FF (the removal check of `rst_n` at the command port's `clk` synchronizer in shift mode; registers +6.3 ps), both modes; 1.3: +15.1 / +1.4 | csu_top_signoff_27 |
| Insertion delay, skew | 595 ps, 100 ps | 581.9 ps, 78.3 ps at SS; 381.2 ps, 56.1 ps at FF (flat, both levels routed, 34,947 sinks); 1.3: 581.9, 82.5 and 393.1, 72.1 ps | flat timing on csu_top_signoff_27's parasitics |
| Clock margin to 595 ps at SS | aim 10 ps or more | 13.1 ps (1.3: 13.1) | flat timing |
| Clock slew at TT | at most 60 ps | tile 26.4 ps, top 41.3 ps | csu_tile_signoff_5, csu_top_signoff_27 |
| Scan chains | longest within 5% of the mean; full scan | 2,248 to 2,249 flops, +0.0%; every flop on a chain but the four of the command port's reset synchronizers, which clear asynchronously (no such scan flop in the kit) | `make top-targets` on the final layout |
| Tile utilisation | 58% | 58.5% at the floorplan with the spares | `make tile-targets` |
| Top utilisation | 52% at the start; project check 52% +- 2% after placement | 52.3% at the floorplan, 53.7% after placement (1.3: 53.9%) | `make top-targets`, `make top-checks` |
| Channels between tiles | at most 10 um | 4.104 um | `make top-targets` |
| SLVT share | at most 28% per level | tile 13.8% (1,869 of 13,513), top 2.7% (1,476 of 54,248 with the macros) | final layouts, `scripts/layout_figures.py` |
| Bit-slice registers in their columns | all | 732 of 732, placed and routed | `make tile-final-checks` |
| Spare cells | about 1% of each level's cell area | tile 18 groups, 19.16 um2 (0.97%); top 81 groups, 86.21 um2 (1.06%), all free | `make tile-spare-check top-spare-check` |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.36%, top 1.77% | csu_tile_signoff_5, csu_top_signoff_27 |
| Top's own power, release 1.1 aim | at least 20% under 45.36 mW (36.29 mW) | 42.93 mW, 5.4% under; pending (section 4) | csu_top_signoff_27, `scripts/power_classes.py` |
| Tile power, release 1.1 aim | at least 5% under 9.077 mW (8.623 mW), window run | 8.864 mW, 2.3% under; pending (section 4) | csu_tile_signoff_5 |
| Power, workload | no limit | tile 8.86 mW; block 425.9 mW (1.3: 425.4), of it 383.0 mW the tiles and the SRAMs (each SRAM at its Liberty power and its stated power) | csu_tile_signoff_5, csu_top_signoff_27 |
| Flow clock against sign-off's | agree within a few ps | 0.00 ps on 85 clock nets | `make top-clock-correlation` on csu_top_signoff_27's parasitics |

The block is about 270,000 cells against the requirements'
estimate of 402,000, and 225,000 at synthesis against the plan's corrected
220,000. With `LANES` at 3, the top of the accepted range, the tile's function
maps to about 12,000 cells, half of its estimate, and the tile is 16 of the
block's 17 parts; nothing is padded or cut. The top grows most in layout, by
repair buffers on the spine's long wires, chiefly behind the clock tree for
the clock gates' enables (run record "Release 1.1: area and power
recovery", section 2).

The port budgets count from the mean clock arrival at the block's own port
registers, as sign-off counts them. That latency is stated for the
neighbours in the integration notes, section 2, and it moves with each new
layout of the top: in release 1.4 the output registers' mean insertion is
548.6 ps at SS and 361.7 ps at FF (1.3: 548.2 and 361.4), the trigger
capture register's 552.2 ps and 365.2 ps (1.3: 564.1 and 372.7).

## 2. Build and test

The project needs the installed tools for synthesis, place and route,
simulation and equivalence that the tool notes name ("Tools: versions and
steps", in `tools/`), OpenROAD, OpenSTA, Verilator, Python 3 with pytest and
docutils, and `signoff`, the project's sign-off command. Only a
`signoff run` that ends in SIGNOFF PASS at both levels signs the block off.

The test command, which `.ci/run` calls:

    make ci

It runs the model's tests (both trigger rules), the function checks of
both levels (lock, design, bench, coverage, mutants), the tile's flow
through global placement, the equivalence of the placed tile netlist to the
RTL, the floorplan and scan target checks, sign-off's early constraint runs
on both levels, and the trigger rule's own checks: the vectors made again
by both rules (the edge rule's equal to `tests/cases`, the level rule's to
release 1.1's), the differing cases failing on the level rule, and three
mutants of the trigger logic, each caught. On a clean clone of commit
89fd343 (release 1.4's code and flow) it passed in 14.6 minutes.

Stages, each saving a database under `build/` (a link to a cache folder):

| Stage | Tile | Top |
|---|---|---|
| Synthesis | `make tile-synth` | `make top-synth` |
| Floorplan, power grid, scan swap (top: spare cells) | `make tile-floorplan` | `make top-floorplan` |
| Trunk trial (trunk and tile taps on the floorplan) | | `make top-trunk-trial TILE_INSERTION_PS=...` |
| Bit slices, then the tile's spare cells | `make tile-slices` | |
| Placement, scan stitch | `make tile-place` | `make top-place` |
| Project checks | `make tile-checks tile-targets`; final: `make tile-final-checks tile-spare-check` | `make top-checks top-targets`; final: `make top-spare-check` |
| Early sign-off | `make tile-early` | `make top-early` |
| Clock tree (top: trunk, gate copies, scan order) | `make tile-clock` | `make top-clock` |
| Global route, detailed route | `make tile-groute tile-route` | `make top-groute top-route` |
| Routed ECO (top: clock ECO, then timing repair on extracted wires) | `make tile-route-eco` | `make top-route-eco` |
| Scan output chains sized where they miss their aim on extracted wires | | `make top-scan-out` |
| Fill, final database, GDS | `make tile-gds` | `make top-gds` |
| Views (LEF, Liberty per corner) | `make tile-final-views` | `make top-final-views` |
| Clock nets, flow against sign-off | | `make top-clock-correlation` |
| Sign-off | `make tile-signoff` | `make top-signoff` |
| Trigger rule: vectors, rule fault, mutants | | `make vectors-same trigger-rule-fault trigger-mutants` (and each `-fault`) |

`make -k signoff` rebuilds every level of release 1.4 from the checkout to
GDS (the tile as release 1.1, the top from its RTL), runs the sign-off
command at each level and then the project's own checks on the final
layouts (scan flush, four-state reset, floorplan and scan targets, the
floorplan check after placement, spare checks, flat timing at SS and FF),
and names each step that fails. `make handoff` then hands off release 1.4,
once its flat timing passes at both corners (it refuses a layout whose
flat timing fails):
the top's GDS, LEF, Liberty at three corners, netlist and SPEF per corner,
release 1.1's tile with its views, the standalone SDC of each mode and
corner, the timing reports at SS and FF, the tile's slice plan, both
levels' spare tables, a timing session given only the hand-off folder
checked against the final layout (within 1 ps), the change for an
integrator from release 1.3 (`csu_top/port_clock_change.csv`: the port
registers' clock insertion and the worst output time at SS and FF, beside
1.3's), and a manifest of every file with its SHA-256 (run record "Hand-off
views and standalone timing").

## 3. Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `csu_pkg.sv` holds the sizes |
| `tb/` | Tile and top testbenches, SRAM models |
| `model/` | Bit-exact reference model (both trigger rules), its tests and the vector generators |
| `tests/cases/` | Generated vectors (each names its generator) |
| `constraints/` | SDC per level and mode |
| `flow/` | Layout scripts: shared library, and setup, floorplan, clock and ECO files per level |
| `tools/` | Tool-specific make includes (flow, simulation, flat timing, trigger checks), synthesis script, equivalence, tool notes |
| `scripts/` | Project checks and hand-off: slices, slice plan, pin map, utilisation, SLVT share, targets, spares and spare table, flat timing, clock correlation, hand-off timing, port clock change, cells and power by class, repair buffers by net, rule fault |
| `signoff/` | Sign-off configurations, the specification's limits, the pending list |
| `doc/` | Interface datasheet, block specification, plan review, integration notes, release notes of 1.0 to 1.4 |
| `runs/` | Run table, run records and layout pictures |

## 4. Closed and open

Closed:

- Interface datasheet (with what a reset of one domain alone does,
  section 2, the configuration latency, section 3.3, and the trigger rule
  of each release, section 4.1), block specification (with the reset
  synchronizers and the reset length, section 7, the slice plan, section
  8, the spare plan, section 9, and the trigger rule and release 1.2's
  ECO, section 10), plan review (DR-1 to DR-29, R-1 to R-5 and the
  project's own P-1 to P-6, DR-30 to DR-32 from the reading of release 1.4)
  and integration notes, all at three lanes and on the final layouts of
  release 1.4.
- RTL of both levels at full size with `LANES` = 3, and the reference model
  with both trigger rules and the command port's flush (115 tests pass,
  one skipped by design). The tile's RTL and bench are unchanged since
  release 1.0 (`signoff lock` passes; the lock holds the two limits
  files).
- Tile testbench (8 runs) and top testbench (12 runs) pass against the model
  bit for bit. The top's `stream` run covers triggers 1,408 and 1,407 cycles
  apart, the empty slot of lane 2, six windows back to back across every bank
  change, and each reset at its 16-cycle minimum alone and together, in
  mid-traffic and from the simulator's start state, with an access on the
  first edge after each; `triggers`, `resets` and `stream` hold the cases
  of the rising-edge rule, each of the five that differ from the level rule
  failing on it; `resets` and `reset_phases` hold the nine cases of a reset
  that one domain alone sees (run record "Release 1.4", section 3).
  Coverage: tile 100% of lines and branches, top 99.3% and 96.8%. Mutants:
  tile 30 of 30 and 16 of 20 in control logic, top 26 of 30 and 15 of 20,
  nine survivors of the kinds traced for release 1.1 (run records "Three
  lanes: first pass", section 4, and "Mutant survivors": one equivalent,
  one timing-only, the rest clock-gate activity or inputs that the top
  never gives a tile), none in the command port; three trigger mutants
  made by the project, each caught.
- `csu_tile`: SIGNOFF PASS in both modes at SS, TT and FF (run
  `csu_tile_signoff_5`, with its die-area goal and its power on the bench's
  window run, which the configuration names); slices checked after
  placement and routing; scan flush and four-state reset checks pass.
- `csu_top`: SIGNOFF PASS (run `csu_top_signoff_27`, 29 checks, among
  them bench, coverage, mutants, gatesim, equiv, rtl, crossings, structure,
  slack, clocks, routing, drc, lvs, power, ir, electrical, sdc, constrained,
  exceptions, levels and goals) on release 1.1's outline within its
  die-area goal, with release 1.1's pin places, balanced scan chains and
  all 81 spare groups free.
- Release 1.4 (run record "Release 1.4: the command port after a reset of
  one domain alone"): both reported faults mended at their causes in the
  RTL (a further case, DR-30, is open below), the
  new cases seen to fail on release 1.3's RTL and to pass on 1.4's, the
  scan swap and target check taking in the four asynchronous flops (the
  check seen to fail on two bad settings), the four-state check's fault
  copy made again, the top laid out again, the before-and-after table
  against release 1.3 with the top's cells and power explained; release
  note 1.4.
- Release 1.3 (run record "Release 1.3: the trigger rule in the RTL"):
  the RTL comparison with release 1.2's patched copy; the bench with 1.2's
  changes and every earlier check; the model's default rule and the
  vectors; the ECO's files off the main line; the top built anew with the
  same scripts and plans, its pins at release 1.1's places from a checked
  pin plan, and four changes at their causes (the placement no longer
  closes ends past reach, which had put the utilisation over its bound; a
  stage that sizes a held scan output chain that misses its aim once
  routed; a sub-tap of its own for a late root in an output strip; the
  clock stage's delay buffers in whole steps, never past the aim, which
  brought the flat insertion at SS from 599.9 to 581.9 ps); the
  before-and-after table against releases 1.2 and 1.1, with the top's own
  power and cells explained; release note 1.3.
- Project checks on the final layouts and netlists: scan flush through all
  16 chains of the top and both of the tile, four-state reset check, the
  top's 37 floorplan and scan targets and the tile's 19, the floorplan check
  after placement, the spare checks, flat timing over both levels at SS and
  FF, clock correlation, SLVT share, and every signal pin at its planned
  place.
- Hand-off: `make handoff` of release 1.4 with standalone SDC per mode and
  corner, its timing session agreeing with the final layout's, timing
  reports at SS and FF, the slice plan, the spare tables, the port clock
  change against release 1.3 and the manifest.

Open:

- Plan review DR-30 (found by a reading of release 1.4): after a reset of
  both domains, `clk` stopped at the one edge at which the write side's
  flush request has left the read side's synchronizer but the read side's
  acknowledge is still high, then a reset that only `fclk` sees, ends the
  write side's new request on that stale acknowledge. At the restart the
  read side raises its request and drops its acknowledge at one edge; with
  skew on the crossing or a late-resolving first stage, `cmd_ready` is high
  for one `fclk` edge and the word taken is lost. The proposed fix (the
  write side holds after its reset until it has seen the read side's
  request) needs an RTL change, a check on a copy of the FIFO with a
  delayed crossing bit, which the port-level bench cannot model, and the
  top's layout and sign-off again. Release 1.4's datasheet states the
  exception (section 2).

Open, in `signoff/pending`:

- The top's own power: 42.93 mW on the workload against the release
  1.1 aim of at most 36.29 mW (20% under release 1.0's 45.36 mW); release
  1.3 read 42.33 mW. Three changes were tried in release 1.1 (the placement's
  causes, flops bounded and repairs that price power from the tree on, and
  a routed repair that gives slack for area, which broke setup). The
  registers and the clock network are 25.2 mW of it, set by the
  RTL's clocking of 10,409 flops, and the tree stage's setup repair
  rebuffers the top for the clock gates' enables (about 8,000 buffers). The
  RTL changes that would reach the aim are proposals for a later release
  (run record "Release 1.1", section 6).
- The tile's power: 8.864 mW on the window run against the aim of at most
  8.623 mW (5% under 9.077 mW). Three changes were tried (repairs that
  price power, flops bounded, a stronger price); the registers and the
  multiply-accumulate logic are 75% of it and follow the RTL's clocking and
  the operands.

Weaknesses:

- The top's placed utilisation has 0.28 points (about 166 um2) to the
  check's bound (53.72% against 54%): any change to the top's netlist or
  the tile's layout needs `make top-checks` again.
- The top's hold-side slack at FF is +4.6 ps in sign-off, the removal check
  of `rst_n` at the command port's `clk` synchronizer in shift mode (the
  tester holds `rst_n` high there); the worst register path holds with
  +6.3 ps, which flat timing also reads: the routed change round's hold
  repair works on the ends that miss and stops there. Its setup
  slack at SS is +19.7 ps in sign-off, but flat timing reads +7.7 ps on a
  tile crossing (`gain_tile_we[7]` to tile 7's configuration clock gate),
  which sign-off times through the tile's Liberty view. The `clk` port
  registers spread 25.9 ps of the 47.05 ps allowed at SS (1.3: 34.1).
- The scan output chains are held as routed by the routed change round
  and sized afterwards only where they miss 10 ps on the flow's
  extraction. In release 1.4's final layout none did, but a new placement
  can leave one short: a trial of release 1.3's clock stage left
  `scan_out[7]` at -29.8 ps, which that stage sized to +102.7 ps.
- The clock stage's delay step (34.5 ps a BUFx4 at SS) and the SRAMs' lead
  (at most 50 ps ahead of the aim) are measured on this top; a new
  placement or cell set needs them read again from the balance rounds'
  reports.
- Sign-off times the tile by its Liberty view, whose clock-to-output arcs
  at FF are longer than the tile's own paths in flat timing (169.8 against
  146.2 ps to one channel output), so sign-off reads the top's hold on the
  tile crossings better than flat timing does; only flat timing, a project
  check, guards them (run record "Release 1.3", section 4.6).
- A write or an arm that the parser had issued when `clk` stopped completes
  at the first `clk` edge after a reset that only `fclk` saw (plan review
  DR-31, stated in the datasheet); the parser's strobes are not masked at
  once, which would put the asynchronous clear on the tables' clock-gate
  enables.
- The four flops of the command port's reset synchronizers are off the
  scan chains, as the kit has no scan flop with an asynchronous clear, so
  scan patterns do not reach them; the bench's resets and the four-state
  reset check exercise them.
- The command port's clears act at the pin's fall, asynchronously to a
  running clock, on the parser's and the FIFO's read side's registers, the
  sequencer's grant and the write strobes. That a register which samples
  them as they change resolves to a harmless value (cleared again by the
  reset that follows, or a whole word of a cut packet written or not) is
  argued in the run record ("Release 1.4", section 2), not simulated with
  delays.
- On release 1.3's RTL the power-up case with `fclk` started after the
  release fails only in the four-state simulator (`cmd_ready` unknown);
  Verilator, from zero and from 230 random starts, never started the five
  `fclk` flops at the values that lose the word.
- Sign-off's mutant check, which draws at random, draws no mutant of the
  trigger logic. The project's three trigger mutants (`make
  trigger-mutants`) stand for it, in the project's four-state simulator,
  not in sign-off's Verilator bench; a comment-only edit survives and fails
  the target.
- The level rule's vectors are held to release 1.1's by SHA-256
  (`model/level_rule_vectors.sha256`); their first line still names the
  generator without `--rule level`, so that the files stay release 1.1's
  byte for byte.
- Cells that placement no longer adds come back behind the clock tree:
  the routed top of release 1.4 has 8,152.1 um2 of cells against 8,260.5
  in release 1.0 and 7,973.0 in release 1.3. A nine-cell change of the
  synthesized top moved its placement and gave the routed repairs 179 um2
  more work (run record "Release 1.4", section 8).
- The routed repair rounds judge their own changes on the layout tool's
  extraction inside each round, which reads the clock about 17 ps earlier
  than sign-off's; every report after them, and the clock change round,
  reads the extraction that sign-off uses (tool notes, section 7).
- The layout flow bounds `scan_en` to 8,000 ps from the pin, where
  sign-off holds it constant in both modes and times no path from it.
- A port-only bench cannot see a stray read or write of lane 2's unused word
  5, which holds no patch; the empty slot's generator step and a non-zero x
  there are both seen.
- The hand-off's timing session needs the kit's sequential Liberty with the
  clock gates' `when` condition removed, as sign-off reads it; the edit is a
  make rule, and an integrator's timer needs the same (run record "Hand-off
  views and standalone timing").
- Flat timing gives a net that crosses a tile boundary the parasitics of its
  driver's side only, so its figures across a tile boundary are somewhat
  optimistic.

## 4.1 RTL freeze

The tile's RTL is frozen at commit 13b8ea2 (three lanes). The top's RTL
changed twice since: at commit 2af7f12 (release 1.3), to carry the
rising-edge trigger rule that release 1.2 made as an ECO, the file byte for
byte the RTL that proved release 1.2's netlist; and at commit 7b5c720
(release 1.4), to mend the command port after a reset of one domain alone,
for the two failing cases that the run record gives. The die-area goal's figures from the floorplans: tile cell
area 1,839.0 um2 (each flop at its scan twin), top cell area 5,651.8 um2 of
its own at 13b8ea2 and 25,280.6 um2 of SRAMs. The tile is 3,425.1 um2
against at most 3,426; the top is 525.312 x 220.320 um (115,737 um2)
against at most 115,900 (run record "Closure on the frozen RTL", section
2). Later RTL changes need a reason from a report, a review, a failing test
or a release plan, and are listed here.

## 5. Where the figures come from

Figures above are from the runs named: the tile's layout of the flow at
commit d630d73, which make rebuilds to the same DEF byte for byte, judged by
`csu_tile_signoff_5`; the top's layout of release 1.4 at commit
e931374, judged and recorded by `csu_top_signoff_27` in the clean
rebuild below. Flat timing ran on the parasitics of both sign-off runs
(`make flat-timing`, SS and FF). Power by class comes from
`scripts/power_classes.py` on sign-off's instance tables, cells by class
from `scripts/cell_classes.py` on the DEFs. Figures for the top rest on the
SRAMs' typical-only timing view (derated 10%), so they are estimates.
Release 1.3's figures beside them come from its clean rebuild
(`csu_top_signoff_26`) and, for flat timing and the cells by class, from a
rebuild of c5d86fd in this release (run record "Release 1.4", section 8);
older releases' figures are in their release notes and run records. The
two-lane design's runs (up to `csu_top_signoff_16`) and the first
three-lane layouts (up to `csu_top_signoff_17`) stay in `runs/` as history.

`make -k signoff TOP_SIGNOFF_ARGS=--record` on a clean clone of commit
e931374 (101 minutes, beside other runs) ran every step with none failing:
SIGNOFF PASS for `csu_tile` (28 checks, its record check finding 15 of 15
figures equal to `csu_tile_signoff_5`'s) and for `csu_top` (29 checks,
recorded as `csu_top_signoff_27`), and every project check (scan flush, the
four-state reset on the RTL and both netlists, the 37 floorplan and scan
targets, the floorplan check after placement, pins, spares at both levels,
slices, SLVT, clock correlation on 85 nets at 0.00 ps, flat timing at SS
and FF). Its final DEFs equal those of a trial layout in the working build
byte for byte. `make handoff` on the same clone, brought to commit 89fd343
(records only beyond e931374), then handed release 1.4 off. The figures
above are that rebuild's (run record "Release 1.4: the command port after
a reset of one domain alone", sections 5 to 8); later commits add records
only. CI (`.ci/run`) passed on a clean clone of 89fd343 in 14.6 minutes.
Release 1.3's clean rebuild of c5d86fd (70.4 minutes, no failing step) is
in its run record, section 10.
