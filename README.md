# Emmental-CSU: array clutter synthesizer

Emmental-CSU is the hardened array clutter synthesizer of a radar test-scene
ASIC, in ASAP7 at a 1.0625 GHz compute clock. For one 16-channel subarray it
updates a complex AR(1) state for each of 4,096 clutter patches (128 range bins
by 32 angles) once per pulse, projects the patches onto each channel through a
steering table, applies a channel gain and emits one complex 16-bit sample per
channel every 11 cycles. It is built as sixteen placements of one channel tile
(`csu_tile`) and a top (`csu_top`) that holds the command FIFO and parser, the
sequencer, three patch-generator lanes and 24 SRAMs.

**Status: signed off at every level; release 1.2 at commit 3b91919, release 1.1 at commit d630d73, release 1.0 at commit 0ccdf23.**
Release 1.2 takes a trigger only on a rising edge of `trig`; the level
rule of 1.0 and 1.1 started a window every 1,408 cycles while `trig` was
held high. It is made as a metal-only ECO on release 1.1's final top with
one spare group (the history flop, a NAND2 and an inverter), no cell added,
removed, moved or resized, and only the 7 changed nets routed again. Release
1.1's RTL, bench, vectors, constraints and scripts are unchanged: `make`
rebuilds release 1.1 byte for byte and signs it off, then applies the ECO.
The whole sign-off runs give SIGNOFF PASS for `csu_tile` (run
`csu_tile_signoff_5`), `csu_top` (release 1.1, run `csu_top_signoff_22`)
and `csu_top_trigger_edge` (release 1.2, run `csu_top_trigger_edge_1`, with
its frozen check holding release 1.1's base layers, pins and outline), in
both modes, and the project's own checks pass on the final layouts of both
releases (scan flush, four-state reset, floorplan and scan targets, spare
checks, bit slices, flat timing over both levels at SS and FF, and for
1.2 the chain report traced again and the GDS layers that change). Two
power aims of release 1.1 are missed and stand in the pending list; what is
closed and open is listed in section 4, and the clean rebuild of the
release commit in section 5.

| Release | Commit | Sign-off runs | Note |
|---|---|---|---|
| 1.2 | 3b91919 | `csu_tile_signoff_5` (tile of 1.1), `csu_top_trigger_edge_1` | release note "Array clutter synthesizer: release 1.2" (`doc/`), run record "Release 1.2: trigger on the rising edge"; `make handoff` hands it off |
| 1.1 | d630d73 | `csu_tile_signoff_5`, `csu_top_signoff_22` | release note "Array clutter synthesizer: release 1.1" (`doc/`), run record "Release 1.1: area and power recovery"; buildable from its commit, and rebuilt by make at 1.2 as the ECO's start (`make handoff HANDOFF_RELEASE=1.1` hands it off) |
| 1.0 | 0ccdf23 | `csu_tile_signoff_4`, `csu_top_signoff_21` | release note "Array clutter synthesizer: release 1.0" (`doc/`), run record "Release 1.0: clean rebuild and manifest"; buildable from its commit |

![Top level after routing](runs/csu_top_route.png)

## 1. Targets and measured results

All figures are of the three-lane design (`LANES` = 3), RTL frozen at commit
13b8ea2 (release 1.2's top: that RTL with the trigger-edge patch), layouts of
the flow at the release 1.1 commit and, for release 1.2's top, the ECO of
commit 3b91919. Where release 1.2 differs, both figures are given.
`runs/runs.csv` holds every layout run, `runs/signoff.csv` the recorded
figures of the sign-off runs (`csu_tile_signoff_5`, `csu_top_signoff_22`,
`csu_top_trigger_edge_1`), and the records in `runs/` hold the paths and the
reasoning (chiefly "Release 1.2: trigger on the rising edge", "Release 1.1:
area and power recovery", "Closure on the frozen RTL" and "Three lanes:
first pass").

| Target | Limit | Measured | Run |
|---|---|---|---|
| Trigger rule | a trigger on a rising edge of `trig` only (release 1.2) | taken on rising edges only; a pulse held 2 us gives one window; the five cases that differ fail on release 1.1's RTL | bench `triggers`, `resets`, `stream` of `csu_top_trigger_edge_1`; `make eco-rule-fault` |
| Trigger to first sample | at most 48 cycles | 35 cycles | bench, every top run, both releases |
| Metal-only ECO | no cell added, removed, moved or resized; base layers, pins and outline of 1.1 | frozen check 0 changes; cells added 1 and removed 1, the spare flop's rename alone; moved 0, resized 0; 7 nets routed again; layers M1-M7 and V1-V6 | `csu_top_trigger_edge_1`, `make eco-layers eco-change-table` |
| Sample interval per channel | at most 11 cycles | 11 cycles | bench, every top run |
| Cells in all | about 402,000 (estimate) | 224,851 synthesized, 269,701 after routing (16 x 13,513 + 53,493, spares included); see below | csu_tile_signoff_5, csu_top_signoff_22 |
| Tile cells | about 24,000 (estimate); ceiling 24,000 | 12,133 synthesized, 13,513 after routing (162 spares) | csu_tile_signoff_5 |
| Top own cells | about 18,000 (estimate); ceiling 56,000 | 30,723 synthesized, 53,493 after routing (729 spares) | csu_top_signoff_22 |
| Tile die area | goal at most 3,426 um2 | 3,425.1 um2 (60.696 x 56.430 um) | csu_tile_signoff_5 |
| Top die area | goal at most 115,900 um2 | 115,737 um2 (525.312 x 220.320 um) | csu_top_signoff_22 |
| Tile setup / hold slack | no violation | +34.5 ps SS / +6.6 ps FF, both modes | csu_tile_signoff_5 |
| Top setup / hold slack | no violation | +32.0 ps SS / +7.7 ps FF, both modes, both releases; `rst_n` to `cmd_ready` within its bound of one fabric period; release 1.2's new paths +547.1 ps setup, +74.2 ps hold or more | csu_top_signoff_22, csu_top_trigger_edge_1 |
| Insertion delay, skew | 595 ps, 100 ps | 577.6 ps, 67.2 ps at SS; 381.3 ps, 58.2 ps at FF (flat, both levels routed); the same in release 1.2 with the history flop's clock sink | flat timing on the final layouts of both releases |
| Clock margin to 595 ps at SS | aim 10 ps or more | 17.4 ps | flat timing |
| Clock slew at TT | at most 60 ps | tile 26.4 ps, top 41.7 ps | csu_tile_signoff_5, csu_top_signoff_22 |
| Scan chains | longest within 5% of the mean | 2,248 to 2,249 flops, +0.0%; release 1.2: 2,248 to 2,250, +0.1% (chain 1 with the history flop) | `make top-targets`, `make eco-targets` on the final layouts |
| Tile utilisation | 58% | 58.5% at the floorplan with the spares | `make tile-targets` |
| Top utilisation | 52% at the start; project check 52% +- 2% after placement | 52.3% at the floorplan, 53.8% after placement (6,630.5 um2 of cells with the spares) | `make top-targets`, `make top-checks` |
| Channels between tiles | at most 10 um | 4.104 um | `make top-targets` |
| SLVT share | at most 28% per level | tile 13.8% (1,869 of 13,513), top 4.2% (2,227 of 53,533 with the macros) | final layouts, `scripts/layout_figures.py` |
| Bit-slice registers in their columns | all | 732 of 732, placed and routed | `make tile-final-checks` |
| Spare cells | about 1% of each level's cell area | tile 18 groups, 19.16 um2 (0.97%); top 81 groups, 86.21 um2 (1.06%); release 1.2 uses 3 cells of the top's group 11, 726 free | `make tile-spare-check top-spare-check eco-spare-check` |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.36%, top 1.66% (both releases) | csu_tile_signoff_5, csu_top_signoff_22, csu_top_trigger_edge_1 |
| Top's own power, release 1.1 aim | at least 20% under 45.36 mW (36.29 mW) | 42.79 mW, 5.7% under; pending (section 4) | csu_top_signoff_22, `scripts/power_classes.py` |
| Tile power, release 1.1 aim | at least 5% under 9.077 mW (8.623 mW), window run | 8.864 mW, 2.3% under; pending (section 4) | csu_tile_signoff_5 |
| Power, workload | no limit | tile 8.86 mW; block 425.8 mW in both releases (425.761 and 425.764), of it 383.0 mW the tiles and the SRAMs (each SRAM at its Liberty power and its stated power) | csu_tile_signoff_5, csu_top_signoff_22, csu_top_trigger_edge_1 |
| Flow clock against sign-off's | agree within a few ps | 0.00 ps on 89 clock nets | `make top-clock-correlation` on csu_top_signoff_22's parasitics |

The block is about 270,000 cells against the requirements'
estimate of 402,000, and 225,000 at synthesis against the plan's corrected
220,000. With `LANES` at 3, the top of the accepted range, the tile's function
maps to about 12,000 cells, half of its estimate, and the tile is 16 of the
block's 17 parts; nothing is padded or cut. The top grows most in layout, by
repair buffers on the spine's long wires, now chiefly behind the clock
tree for the clock gates' enables (run record "Release 1.1: area and power
recovery", section 2).

The port budgets count from the mean clock arrival at the block's own port
registers, as sign-off counts them. That latency is stated for the
neighbours in the integration notes, section 2: the output registers' mean
insertion is 561.0 ps at SS and 368.1 ps at FF, the trigger capture
register's 553.0 ps and 366.4 ps.

## 2. Build and test

The project needs the installed tools for synthesis, place and route,
simulation and equivalence that the tool notes name ("Tools: versions and
steps", in `tools/`), OpenROAD, OpenSTA, Verilator, Python 3 with pytest and
docutils, and `signoff`, the project's sign-off command. Only a
`signoff run` that ends in SIGNOFF PASS at both levels signs the block off.

The test command, which `.ci/run` calls:

    make ci

It runs the model's tests, the function checks of both levels (lock, design,
bench, coverage, mutants), the tile's flow through global placement, the
equivalence of the placed tile netlist to the RTL, the floorplan and scan
target checks, sign-off's early constraint runs on both levels, and release
1.2's function checks on the patched copy: release 1.1's vectors made again
byte for byte, lock, design and bench of `csu_top_trigger_edge`, the edge
rule's differing cases failing on release 1.1's RTL, and three mutants of
the new trigger logic, each caught. On a clean clone of commit be12e2c
(release 1.2's flow, with its records) it passed in 13.0 minutes; on
3b91919, without the trigger mutants and beside a full rebuild, in 12.9.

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
| Fill, final database, GDS | `make tile-gds` | `make top-gds` |
| Views (LEF, Liberty per corner) | `make tile-final-views` | `make top-final-views` |
| Clock nets, flow against sign-off | | `make top-clock-correlation` |
| Sign-off | `make tile-signoff` | `make top-signoff` |
| Release 1.2: patched copy, vectors, synthesis | | `make eco-copy eco-vectors eco-synth` |
| Release 1.2: ECO on the final top (edit, route of the changed nets, splice, finish), GDS, views | | `make eco-layout eco-gds eco-views` |
| Release 1.2: sign-off and checks | | `make eco-signoff`; `make eco-chains eco-targets eco-flush eco-reset eco-flat-ss eco-flat-ff eco-spare-check eco-layers` |

`make -k signoff` rebuilds every level of release 1.1 from the checkout to
GDS, runs the sign-off command at each level and then the project's own
checks on the final layouts (scan flush, four-state reset, floorplan and
scan targets, the floorplan check after placement, spare checks, flat
timing at SS and FF); it then applies release 1.2's ECO to the final top,
signs off `csu_top_trigger_edge` and runs the ECO's checks (chain report
traced again, targets, scan flush, reset, flat timing at SS and FF, spare
check with the used group, GDS layers), and names each step that fails.
`make handoff` then hands off release 1.2: the ECO'd top's GDS, LEF,
Liberty at three corners, netlist and SPEF per corner, release 1.1's tile
with its views, the standalone SDC of each mode and corner, the timing
reports at SS and FF, the tile's slice plan, the ECO's change table, the
list of GDS layers that differ from release 1.1, both levels' spare tables
(the top's: what is left), a timing session given only the hand-off folder
checked against the final layout (within 1 ps), and a manifest of every
file with its SHA-256 (run record "Hand-off views and standalone timing").
`make handoff HANDOFF_RELEASE=1.1` hands off release 1.1's top instead.

## 3. Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `csu_pkg.sv` holds the sizes |
| `eco/trigger_edge/` | Release 1.2: the RTL and bench patches, the ECO's design description, its make targets |
| `tb/` | Tile and top testbenches, SRAM models |
| `model/` | Bit-exact reference model, its tests and the vector generators |
| `tests/cases/` | Generated vectors (each names its generator) |
| `constraints/` | SDC per level and mode |
| `flow/` | Layout scripts: shared library, and setup, floorplan, clock and ECO files per level |
| `tools/` | Tool-specific make include, synthesis script, equivalence, tool notes |
| `scripts/` | Project checks and hand-off: slices, slice plan, pin map, utilisation, SLVT share, targets, spares and spare table, flat timing, clock correlation, hand-off timing, cells and power by class, repair buffers by net |
| `signoff/` | Sign-off configurations, the specification's limits, the pending list |
| `doc/` | Interface datasheet, block specification, plan review, integration notes, release notes of 1.0, 1.1 and 1.2 |
| `runs/` | Run table, run records and layout pictures |

## 4. Closed and open

Closed:

- Interface datasheet (with the trigger rule of each release, section
  4.1), block specification (with the slice plan, section 8, the spare
  plan, section 9, and release 1.2's ECO, section 10), plan review (DR-1 to
  DR-24, R-1 to R-5 and the project's own P-1 to P-6) and integration
  notes, all at three lanes and on the final layouts of release 1.2.
- RTL of both levels at full size with `LANES` = 3, and the reference model
  (74 tests pass, one skipped by design). RTL and testbenches unchanged from
  release 1.0 (`signoff lock` passes with the bench in the lock).
- Tile testbench (8 runs) and top testbench (12 runs) pass against the model
  bit for bit. The top's `stream` run covers triggers 1,408 and 1,407 cycles
  apart, the empty slot of lane 2, six windows back to back across every bank
  change, and each reset at its 16-cycle minimum alone and together, in
  mid-traffic and from the simulator's start state, with an access on the
  first edge after each. Coverage: tile 100% of lines and branches, top
  99.3% and 96.7%. Mutants: tile 30 of 30 and 16 of 20 in control logic, top
  26 of 30 and 15 of 20 (survivors traced in run record "Three lanes: first pass", section 4: one equivalent, one timing-only, the rest clock-gate activity or inputs that the top never gives a tile).
- `csu_tile`: SIGNOFF PASS in both modes at SS, TT and FF (run
  `csu_tile_signoff_5`, with its die-area goal and its power on the bench's
  window run, which the configuration names); slices checked after
  placement and routing; scan flush and four-state reset checks pass.
- `csu_top`: SIGNOFF PASS (run `csu_top_signoff_22`, 29 checks, among
  them bench, coverage, mutants, gatesim, equiv, rtl, crossings, structure,
  slack, clocks, routing, drc, lvs, power, ir, electrical, sdc, constrained,
  exceptions, levels and goals) on the outline within its die-area goal, with
  balanced scan chains.
- Release 1.1 (run record "Release 1.1: area and power recovery"): the 1.0
  baseline by class with its scripts; the top's utilisation after placement
  at 53.8% within the project check's 52% +- 2% (the row is closed at its
  cause: the scan enable's tree, setup repair's global sizing and buffering
  steps, the reset synchronizer and the steering write copies); spare cells
  at both levels with their checks, faults and hand-off table; the clock
  margin at 17.4 ps (flat insertion 577.6 ps against 595 ps, the row is
  closed); the tile's and the top's power lower by 2.3% and 5.7%.
- Project checks on the final layouts and netlists: scan flush through all
  16 chains of the top and both of the tile, four-state reset check, the
  top's 36 floorplan and scan targets and the tile's 19, the floorplan check
  after placement, the spare checks, flat timing over both levels at SS and
  FF.
- Hand-off: `make handoff` with standalone SDC per mode and corner, its
  timing session agreeing with the final layout's, timing reports at SS and
  FF, the slice plan, the spare tables and the manifest.
- Release 1.2 (run record "Release 1.2: trigger on the rising edge"): the
  rising-edge rule in the model (both rules tested) and in a patch of the
  top's RTL and bench applied to copies; the new cases in the runs
  `triggers`, `resets` and `stream` (twelve runs kept), the five that
  differ each failing on release 1.1's RTL and the single-cycle pulses
  passing on both; the metal-only ECO with spare group 11, only the 7
  changed nets routed again and every other net's wiring kept line for
  line; `csu_top_trigger_edge` SIGNOFF PASS (run `csu_top_trigger_edge_1`,
  30 checks, frozen base layers, pins and outline unchanged, equivalence of
  the ECO netlist to the patched RTL's synthesis, gate simulation); the
  chain report traced again from the ECO netlist, scan flush through all 16
  chains, four-state reset, targets, spare check with the used group, GDS
  layers that change (M1-M7, V1-V6), flat timing at SS and FF; the hand-off
  of release 1.2 with the change table and the changed layers.

Open, in `signoff/pending`:

- The top's own power: 42.79 mW on the workload against the release's aim
  of at most 36.29 mW (20% under release 1.0's 45.36 mW). Three changes
  were tried (the placement's causes, flops bounded and repairs that price
  power from the tree on, and a routed repair that gives slack for area,
  which broke setup). The registers' clock pins and the clock network are
  25.0 mW of it, set by the RTL's clocking of 10,406 flops, and the tree
  stage's setup repair rebuffers the top for the clock gates' enables
  (about 8,000 buffers). The RTL changes that would reach the aim are
  proposals for a later release (run record, section 6).
- The tile's power: 8.864 mW on the window run against the aim of at most
  8.623 mW (5% under 9.077 mW). Three changes were tried (repairs that
  price power, flops bounded, a stronger price); the registers and the
  multiply-accumulate logic are 75% of it and follow the RTL's clocking and
  the operands.

Weaknesses:

- Release 1.2: sign-off's mutant check, which draws at random, drew no
  mutant of the trigger logic on the patched RTL. Three are made by the
  project instead (`make eco-trigger-mutants`: the history register stuck
  at 0, which is release 1.1's rule, its inversion dropped, and fed from
  the pin), and each fails the runs that hold the new cases; a comment-only
  edit survives and fails the target (`make eco-trigger-mutants-fault`).
  These run in the project's four-state simulator, not in sign-off's
  Verilator bench.
- Release 1.2 uses a spare group of the spine strip (group 11, 25 um from
  the capture register), not one of the five at the command port's end,
  which lie 134 um or more from it, since the capture register stands 137 um
  in from the west edge (block specification, section 10.2). The NAND2's
  output net runs 33.8 um to the NOR2 24 um away, on M2 to M7 around the held
  wires; its path has +547.1 ps of setup slack.
- Sign-off's frozen check matches cells by name, so the rename of the spare
  flop to the RTL's register name counts as one cell added and one removed;
  the goals allow that one each, and the change table and the GDS layer
  list show that it is the same cell at the same place.
- The ECO route keeps the other nets' wiring by holding them as special
  wires in a scratch session and splicing the changed nets' text into the
  DEF (`scripts/def_splice.py`, which fails on a net with other pins or no
  wiring); sign-off's routing, drc and lvs checks and the router's own
  check judge the spliced layout.

- The top's placed utilisation has 0.21 points (127 um2) to the check's
  bound, and the figure moved by 938 um2 between two tiles of this release
  whose pins and timing views differ (run record "Release 1.1", section
  2.3): a change to the tile's layout needs `make top-checks` again.
- Cells that placement no longer adds come back behind the clock tree:
  the routed top has 8,084 um2 of cells against 8,260.5 in release 1.0, a
  recovery of 3.2% without the spares.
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

The RTL is frozen at commit 13b8ea2, the last change to `rtl/` (three lanes).
The frozen RTL's figures for the die-area goal, from the floorplans: tile
cell area 1,839.0 um2 (each flop at its scan twin), top cell area 5,651.8 um2
of its own and 25,280.6 um2 of SRAMs. The tile is 3,425.1 um2 against at most
3,426; the top, laid out again on the frozen RTL, is 525.312 x 220.320 um
(115,737 um2) against at most 115,900 (run record "Closure on the frozen
RTL", section 2). Later RTL changes need a reason from a report, a review or
a failing test, and are listed here: none so far.

## 5. Where the figures come from

Figures above are from the runs named, on the RTL of commit 13b8ea2 (for
release 1.2's top, with `eco/trigger_edge/rtl.patch`), the layouts of the
flow at the release 1.1 commit d630d73 and release 1.2's ECO at commit
3b91919. The sign-off runs `csu_tile_signoff_5` and `csu_top_signoff_22`
judged and recorded release 1.1's layouts, which make rebuilds byte for
byte at 3b91919, and `csu_top_trigger_edge_1` the ECO's layout. Flat timing ran on the parasitics of both sign-off runs (`make
flat-timing`, SS and FF). Power by class comes from
`scripts/power_classes.py` on sign-off's instance tables, cells by class
from `scripts/cell_classes.py` on the DEFs. Figures for the top rest on the
SRAMs' typical-only timing view (derated 10%), so they are estimates.
Release 1.0's figures are in its release note and run record; the two-lane
design's runs (up to `csu_top_signoff_16`) and the first three-lane layouts
(up to `csu_top_signoff_17`) stay in `runs/` as history.

`make -k signoff` on a clean clone of commit d630d73 (60.8 minutes) rebuilt
both levels with the same final DEF and netlist as the working build, byte
for byte, ended with no failing step, and gave SIGNOFF PASS at both levels
(tile 28 checks, top 30 with the record check, which compared its figures
with `runs/signoff.csv`), every figure equal to those of
`csu_tile_signoff_5` and `csu_top_signoff_22` but the RTL simulation's wall
time. Slices (732 of 732), scan flush, the four-state reset check, the
floorplan and scan targets, the floorplan check after placement (53.8%),
the spare checks and flat timing at SS and FF (every line equal) passed.
`make handoff` on the same clone passed its 12 timing sessions (largest
difference 0.001 ps) and wrote the spare tables and the manifest (run
record "Release 1.1: area and power recovery", section 8).

`make -k signoff` on a clean clone of commit 3b91919, release 1.2 (146.9
minutes), ended with no failing step: it rebuilt release 1.1 with the same
final DEF and netlists byte for byte and signed it off (tile 28 checks, top
30), applied the ECO with the same DEF and netlist as the working build,
and signed off `csu_top_trigger_edge` (31 checks); each run's record check
compared its figures with `runs/signoff.csv`, and every figure equals that
of `csu_tile_signoff_5`, `csu_top_signoff_22` and `csu_top_trigger_edge_1`
but the RTL simulation's wall time. Every check of both releases passed,
and the ECO's flat timing at SS and FF, on its sign-off parasitics, equals
the figures above line for line. `make handoff` on the same clone handed
off release 1.2 (24 timing figures from the hand-off folder within 0.001
ps of the layout's, the change table, the changed layers, the spare tables
and a manifest of 56 files; run record "Release 1.2: trigger on the rising
edge", section 8). Later commits add records, the ECO's picture and CI's
trigger mutants; none changes a rule that builds a layout.
