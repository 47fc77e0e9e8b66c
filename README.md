# Emmental-CSU: array clutter synthesizer

Emmental-CSU is the hardened array clutter synthesizer of a radar test-scene
ASIC, in ASAP7 at a 1.0625 GHz compute clock. For one 16-channel subarray it
updates a complex AR(1) state for each of 4,096 clutter patches (128 range bins
by 32 angles) once per pulse, projects the patches onto each channel through a
steering table, applies a channel gain and emits one complex 16-bit sample per
channel every 11 cycles. It is built as sixteen placements of one channel tile
(`csu_tile`) and a top (`csu_top`) that holds the command FIFO and parser, the
sequencer, three patch-generator lanes and 24 SRAMs.

**Status: release 1.3 at commit c5d86fd is the current release (1.2 at 3b91919, 1.1 at d630d73, 1.0 at 0ccdf23).**
Release 1.3 carries release 1.2's function, a trigger only on a rising
edge of `trig`, in the main line's RTL, bench and vectors: `rtl/csu_top.sv`
is byte for byte the RTL that proved release 1.2's ECO netlist, and the top
is built anew from synthesis to GDS on every layer, with its pins at
release 1.1's places and all 81 spare groups free. The tile is release
1.1's, rebuilt to the same DEF byte for byte. `make -k signoff` on a clean clone of
c5d86fd gave SIGNOFF PASS for `csu_tile` (record check against
`csu_tile_signoff_5`) and `csu_top` (run `csu_top_signoff_26`, recorded),
in both modes at SS, TT and FF, and every project check passed, flat
timing over both levels among them: latest clock insertion 581.9 ps at SS
(limit 595, 13.1 ps to spare against the 10 ps aim), skew 82.5 ps (limit
100). A first rebuild, at da9b566, missed the insertion (599.9 ps); the
cause was the clock stage's count of delay buffers, which pushed clusters
past their aim (run record "Release 1.3: the trigger rule in the RTL",
sections 4.6 and 4.7). `make handoff` hands release 1.3 off. Two power
aims of release 1.1 are still missed and pending; what is closed and open
is listed in section 4, and the clean rebuild in section 5.

| Release | Commit | Sign-off runs (lock check passed in) | How to build it | Note |
|---|---|---|---|---|
| 1.3 | c5d86fd | `csu_tile_signoff_5` (tile of 1.1), `csu_top_signoff_26` | `make -k signoff`, then `make handoff` | trigger rule in the RTL, top rebuilt on every layer; release note and run record "Release 1.3: the trigger rule in the RTL" |
| 1.2 | 3b91919 | `csu_tile_signoff_5`, `csu_top_trigger_edge_1` | at its commit: `make -k signoff` (release 1.1, then the ECO), `make handoff` | metal-only ECO on 1.1's top; release note and run record "Release 1.2: trigger on the rising edge" |
| 1.1 | d630d73 | `csu_tile_signoff_5`, `csu_top_signoff_22` | at its commit: `make -k signoff`, `make handoff` | release note and run record "Release 1.1: area and power recovery" |
| 1.0 | 0ccdf23 | `csu_tile_signoff_4`, `csu_top_signoff_21` | at its commit: `make -k signoff`, `make handoff` | release note and run record "Release 1.0: clean rebuild and manifest" |

Each older release is built from its own commit, in a clone beside the
specification's lock. Today the lock holds only the two limits files, which
every release equals: `signoff run signoff/csu_top.toml --only lock` passes
on the trees of 0ccdf23, d630d73 and 3b91919 (run record "Release 1.3",
section 10). Once the lock also holds a later bench (before the speed work
that follows 1.3), a rebuild of 1.0 to 1.2 from its commit fails the lock
check alone, since its bench differs; each release's lock check passed in
the sign-off runs named in the table.

![Top level after routing](runs/csu_top_route.png)

## 1. Targets and measured results

All figures are of the three-lane design (`LANES` = 3), release 1.3: the
tile's RTL and layout of release 1.1, the top's RTL of commit 2af7f12
(release 1.2's function) laid out by the flow of release 1.3 at commit
c5d86fd. Where a
figure of release 1.2 is useful it is given beside. `runs/runs.csv` holds
every layout run, `runs/signoff.csv` the recorded figures of the sign-off
runs (`csu_tile_signoff_5`, `csu_top_signoff_26`; release 1.2's
`csu_top_trigger_edge_1` under its configuration's name), and the records
in `runs/` hold the paths and the reasoning (chiefly "Release 1.3: the
trigger rule in the RTL", "Release 1.2: trigger on the rising edge",
"Release 1.1: area and power recovery" and "Closure on the frozen RTL").

| Target | Limit | Measured | Run |
|---|---|---|---|
| Trigger rule | a trigger on a rising edge of `trig` only (from release 1.2) | taken on rising edges only; a pulse held 2 us gives one window; the five cases that differ fail on the level rule | bench `triggers`, `resets`, `stream` of `csu_top_signoff_26`; `make trigger-rule-fault trigger-mutants` |
| Trigger to first sample | at most 48 cycles | 35 cycles | bench, every top run |
| Sample interval per channel | at most 11 cycles | 11 cycles | bench, every top run |
| Cells in all | about 402,000 (estimate) | 224,884 synthesized, 269,272 after routing (16 x 13,513 + 53,064, spares included); see below | csu_tile_signoff_5, csu_top_signoff_26 |
| Tile cells | about 24,000 (estimate); ceiling 24,000 | 12,133 synthesized, 13,513 after routing (162 spares) | csu_tile_signoff_5 |
| Top own cells | about 18,000 (estimate); ceiling 56,000 | 30,756 synthesized, 53,064 after routing (729 spares); 1.2: 30,756 and 53,493 | csu_top_signoff_26 |
| Tile die area | goal at most 3,426 um2 | 3,425.1 um2 (60.696 x 56.430 um) | csu_tile_signoff_5 |
| Top die area | goal at most 115,900 um2 | 115,737 um2 (525.312 x 220.320 um), as in 1.1 and 1.2; pins at 1.1's places (631 of 631) | csu_top_signoff_26, `make top-pin-check` |
| Tile setup / hold slack | no violation | +34.5 ps SS / +6.6 ps FF, both modes | csu_tile_signoff_5 |
| Top setup / hold slack | no violation | +15.1 ps SS (a lane path; scan outputs +21.0 ps) / +1.4 ps FF (a scan shift path in an output strip), both modes; 1.2: +32.0 / +7.7 | csu_top_signoff_26 |
| Insertion delay, skew | 595 ps, 100 ps | 581.9 ps, 82.5 ps at SS; 393.1 ps, 72.1 ps at FF (flat, both levels routed, 34,945 sinks); 1.2: 577.6, 67.2 and 381.3, 58.2 ps | flat timing on csu_top_signoff_26's parasitics |
| Clock margin to 595 ps at SS | aim 10 ps or more | 13.1 ps (1.2: 17.4) | flat timing |
| Clock slew at TT | at most 60 ps | tile 26.4 ps, top 34.8 ps | csu_tile_signoff_5, csu_top_signoff_26 |
| Scan chains | longest within 5% of the mean | 2,248 to 2,249 flops, +0.0% | `make top-targets` on the final layout |
| Tile utilisation | 58% | 58.5% at the floorplan with the spares | `make tile-targets` |
| Top utilisation | 52% at the start; project check 52% +- 2% after placement | 52.3% at the floorplan, 53.9% after placement (6,690.0 um2 of cells with the spares; 1.1: 53.8%) | `make top-targets`, `make top-checks` |
| Channels between tiles | at most 10 um | 4.104 um | `make top-targets` |
| SLVT share | at most 28% per level | tile 13.8% (1,869 of 13,513), top 2.4% (1,299 of 53,104 with the macros) | final layouts, `scripts/layout_figures.py` |
| Bit-slice registers in their columns | all | 732 of 732, placed and routed | `make tile-final-checks` |
| Spare cells | about 1% of each level's cell area | tile 18 groups, 19.16 um2 (0.97%); top 81 groups, 86.21 um2 (1.08%), all free | `make tile-spare-check top-spare-check` |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.36%, top 1.84% | csu_tile_signoff_5, csu_top_signoff_26 |
| Top's own power, release 1.1 aim | at least 20% under 45.36 mW (36.29 mW) | 42.33 mW, 6.7% under; pending (section 4) | csu_top_signoff_26, `scripts/power_classes.py` |
| Tile power, release 1.1 aim | at least 5% under 9.077 mW (8.623 mW), window run | 8.864 mW, 2.3% under; pending (section 4) | csu_tile_signoff_5 |
| Power, workload | no limit | tile 8.86 mW; block 425.4 mW (1.2: 425.8), of it 383.0 mW the tiles and the SRAMs (each SRAM at its Liberty power and its stated power) | csu_tile_signoff_5, csu_top_signoff_26 |
| Flow clock against sign-off's | agree within a few ps | 0.00 ps on 83 clock nets | `make top-clock-correlation` on csu_top_signoff_26's parasitics |

The block is about 269,000 cells against the requirements'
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
layout of the top: in release 1.3 the output registers' mean insertion is
548.2 ps at SS and 361.4 ps at FF (1.2: 561.0 and 368.1), the trigger
capture register's 564.1 ps and 372.7 ps (1.2: 554.1 and 367.0).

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
c5d86fd (release 1.3) it passed in 11.4 minutes.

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

`make -k signoff` rebuilds every level of release 1.3 from the checkout to
GDS (the tile as release 1.1, the top from its RTL), runs the sign-off
command at each level and then the project's own checks on the final
layouts (scan flush, four-state reset, floorplan and scan targets, the
floorplan check after placement, spare checks, flat timing at SS and FF),
and names each step that fails. `make handoff` then hands off release 1.3,
once its flat timing passes at both corners (it refuses a layout whose
flat timing fails):
the top's GDS, LEF, Liberty at three corners, netlist and SPEF per corner,
release 1.1's tile with its views, the standalone SDC of each mode and
corner, the timing reports at SS and FF, the tile's slice plan, both
levels' spare tables, a timing session given only the hand-off folder
checked against the final layout (within 1 ps), the change for an
integrator from release 1.2 (`csu_top/port_clock_change.csv`: the port
registers' clock insertion and the worst output time at SS and FF, beside
1.2's), and a manifest of every file with its SHA-256 (run record "Hand-off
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
| `doc/` | Interface datasheet, block specification, plan review, integration notes, release notes of 1.0 to 1.3 |
| `runs/` | Run table, run records and layout pictures |

## 4. Closed and open

Closed:

- Interface datasheet (with the trigger rule of each release, section
  4.1), block specification (with the slice plan, section 8, the spare
  plan, section 9, and the trigger rule and release 1.2's ECO, section
  10), plan review (DR-1 to DR-29, R-1 to R-5 and the project's own P-1 to
  P-6) and integration notes, all at three lanes and on the final layouts
  of release 1.3.
- RTL of both levels at full size with `LANES` = 3, and the reference model
  with both trigger rules (113 tests pass, one skipped by design). The
  top's RTL is release 1.2's patched copy byte for byte; the tile's RTL and
  bench are unchanged since release 1.0 (`signoff lock` passes; the lock
  holds the two limits files).
- Tile testbench (8 runs) and top testbench (12 runs) pass against the model
  bit for bit. The top's `stream` run covers triggers 1,408 and 1,407 cycles
  apart, the empty slot of lane 2, six windows back to back across every bank
  change, and each reset at its 16-cycle minimum alone and together, in
  mid-traffic and from the simulator's start state, with an access on the
  first edge after each; `triggers`, `resets` and `stream` hold the cases
  of the rising-edge rule, each of the five that differ from the level rule
  failing on it. Coverage: tile 100% of lines and branches, top 99.3% and
  96.7%. Mutants: tile 30 of 30 and 16 of 20 in control logic, top 26 of 30
  and 15 of 20, the same nine survivors as release 1.1 (traced in run
  records "Three lanes: first pass", section 4, and "Mutant survivors":
  one equivalent, one timing-only, the rest clock-gate activity or inputs
  that the top never gives a tile); three trigger mutants made by the
  project, each caught.
- `csu_tile`: SIGNOFF PASS in both modes at SS, TT and FF (run
  `csu_tile_signoff_5`, with its die-area goal and its power on the bench's
  window run, which the configuration names); slices checked after
  placement and routing; scan flush and four-state reset checks pass.
- `csu_top`: SIGNOFF PASS (run `csu_top_signoff_26`, 29 checks, among
  them bench, coverage, mutants, gatesim, equiv, rtl, crossings, structure,
  slack, clocks, routing, drc, lvs, power, ir, electrical, sdc, constrained,
  exceptions, levels and goals) on release 1.1's outline within its
  die-area goal, with release 1.1's pin places, balanced scan chains and
  all 81 spare groups free.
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
  top's 36 floorplan and scan targets and the tile's 19, the floorplan check
  after placement, the spare checks, flat timing over both levels at SS and
  FF, clock correlation, SLVT share, and every signal pin at its planned
  place.
- Hand-off: `make handoff` of release 1.3 with standalone SDC per mode and
  corner, its timing session agreeing with the final layout's, timing
  reports at SS and FF, the slice plan, the spare tables, the port clock
  change against release 1.2 and the manifest.

Open, in `signoff/pending`:

- The top's own power: 42.33 mW on the workload against the release 1.1
  aim of at most 36.29 mW (20% under release 1.0's 45.36 mW); release 1.2
  read 42.79 mW. Three changes were tried in release 1.1 (the placement's
  causes, flops bounded and repairs that price power from the tree on, and
  a routed repair that gives slack for area, which broke setup). The
  registers and the clock network are 25.1 mW of it, set by the
  RTL's clocking of 10,407 flops, and the tree stage's setup repair
  rebuffers the top for the clock gates' enables (about 8,000 buffers). The
  RTL changes that would reach the aim are proposals for a later release
  (run record "Release 1.1", section 6).
- The tile's power: 8.864 mW on the window run against the aim of at most
  8.623 mW (5% under 9.077 mW). Three changes were tried (repairs that
  price power, flops bounded, a stronger price); the registers and the
  multiply-accumulate logic are 75% of it and follow the RTL's clocking and
  the operands.

Weaknesses:

- The top's placed utilisation has 0.11 points (about 65 um2) to the
  check's bound, and a two-gate change of the RTL moved it by 0.32 points
  before the placement's repair was changed (run record "Release 1.3",
  section 4.2): any change to the top's netlist or the tile's layout needs
  `make top-checks` again.
- The top's hold slack at FF is +1.4 ps (sign-off and flat timing), on a
  scan shift path in the output strip of channel 1, against +7.7 ps in
  release 1.2: the routed change round's hold repair works on the ends
  that miss and stopped there. Its setup slack at SS is +15.1 ps against
  +32.0 ps, since the clock stage now leaves clusters up to a delay step
  before the aim rather than after it; the `clk` port registers spread
  34.1 ps of the 47.05 ps allowed (1.2: 17.7).
- The scan output chains are held as routed by the routed change round
  and sized afterwards only where they miss 10 ps on the flow's
  extraction. In release 1.3's final layout none did (`scan_out[15]`
  +21.0 ps in sign-off), but a new placement can leave one short: a trial
  of the clock stage's change left `scan_out[7]` at -29.8 ps, which that
  stage sized to +102.7 ps.
- The clock stage's delay step (34.5 ps a BUFx4 at SS) and the SRAMs' lead
  (at most 50 ps ahead of the aim) are measured on this top; a new
  placement or cell set needs them read again from the balance rounds'
  reports.
- Sign-off times the tile by its Liberty view, whose clock-to-output arcs
  at FF are longer than the tile's own paths in flat timing (169.8 against
  146.2 ps to one channel output), so sign-off reads the top's hold on the
  tile crossings better than flat timing does; only flat timing, a project
  check, guards them (run record "Release 1.3", section 4.6).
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
  the routed top of release 1.3 has 7,973.0 um2 of cells against 8,260.5
  in release 1.0.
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
changed once since, at commit 2af7f12 (release 1.3), to carry the
rising-edge trigger rule that release 1.2 made as an ECO; the reason is the
release's plan, and the file is byte for byte the RTL that proved release
1.2's netlist. The die-area goal's figures from the floorplans: tile cell
area 1,839.0 um2 (each flop at its scan twin), top cell area 5,651.8 um2 of
its own at 13b8ea2 and 25,280.6 um2 of SRAMs. The tile is 3,425.1 um2
against at most 3,426; the top is 525.312 x 220.320 um (115,737 um2)
against at most 115,900 (run record "Closure on the frozen RTL", section
2). Later RTL changes need a reason from a report, a review, a failing test
or a release plan, and are listed here.

## 5. Where the figures come from

Figures above are from the runs named: the tile's layout of the flow at
commit d630d73, which make rebuilds to the same DEF byte for byte, judged by
`csu_tile_signoff_5`; the top's layout of release 1.3's flow at commit
c5d86fd, judged and recorded by `csu_top_signoff_26` in the clean rebuild
below. Flat timing ran on the parasitics of both sign-off runs (`make
flat-timing`, SS and FF). Power by class comes from
`scripts/power_classes.py` on sign-off's instance tables, cells by class
from `scripts/cell_classes.py` on the DEFs. Figures for the top rest on the
SRAMs' typical-only timing view (derated 10%), so they are estimates.
Release 1.2's and 1.1's figures are in their release notes and run
records; the two-lane design's runs (up to `csu_top_signoff_16`) and the
first three-lane layouts (up to `csu_top_signoff_17`) stay in `runs/` as
history. Runs `csu_top_signoff_23` (release 1.3's first layout, whose pins
had moved), `csu_top_signoff_24` (before the routed clock change of
section 4.6 of that run record) and `csu_top_signoff_25` (the clean
rebuild of da9b566, whose flat insertion at SS missed) passed sign-off and
were not kept.

`make -k signoff TOP_SIGNOFF_ARGS=--record` on a clean clone of commit
c5d86fd (70.4 minutes) ran every step with none failing: SIGNOFF PASS for
`csu_tile` (28 checks, its record check finding 15 of 15 figures equal to
`csu_tile_signoff_5`'s) and for `csu_top` (29 checks, recorded as
`csu_top_signoff_26`), and every project check (scan flush, the
four-state reset on the RTL and both netlists, the 36 floorplan and scan
targets, the floorplan check after placement, pins, spares at both levels,
slices, SLVT, clock correlation on 83 nets at 0.00 ps, flat timing at SS
and FF). `make handoff` on the same clone then handed release 1.3 off. The
figures above are that rebuild's (run record "Release 1.3: the trigger
rule in the RTL", sections 5 to 10); later commits add records only. CI
(`.ci/run`) passed on a clean clone of c5d86fd in 11.4 minutes. Release
1.2's clean rebuild of 3b91919 (146.9 minutes, no failing step) is in its
run record, section 8.
