# Emmental-CSU: array clutter synthesizer

Emmental-CSU is the hardened array clutter synthesizer of a radar test-scene
ASIC, in ASAP7 at a 1.0625 GHz compute clock. For one 16-channel subarray it
updates a complex AR(1) state for each of 4,096 clutter patches (128 range bins
by 32 angles) once per pulse, projects the patches onto each channel through a
steering table, applies a channel gain and emits one complex 16-bit sample per
channel every 11 cycles. It is built as sixteen placements of one channel tile
(`csu_tile`) and a top (`csu_top`) that holds the command FIFO and parser, the
sequencer, three patch-generator lanes and 24 SRAMs.

**Status: signed off at both levels.** The whole sign-off runs give SIGNOFF
PASS for `csu_tile` (run `csu_tile_signoff_3`, 26 checks) and `csu_top` (run
`csu_top_signoff_17`, 29 checks), in both modes, and the project's own checks
pass on the final layouts: scan flush, four-state reset, floorplan and scan
targets, bit slices, and flat timing over both levels at SS and FF. The flat
insertion at SS meets its 595 ps limit by 0.5 ps. What is closed and open is
listed in section 4.

![Top level after routing](runs/csu_top_route.png)

## 1. Targets and measured results

All figures are of the three-lane design (`LANES` = 3), RTL frozen at commit
13b8ea2, layouts of the flow at commit 3e6907f. `runs/runs.csv` holds
every layout run, `runs/signoff.csv` the recorded figures of both levels'
sign-off runs (`csu_tile_signoff_3`, `csu_top_signoff_17`), and the records in
`runs/` hold the paths and the reasoning (chiefly "Three lanes: first pass").

| Target | Limit | Measured | Run |
|---|---|---|---|
| Trigger to first sample | at most 48 cycles | 35 cycles | bench, every top run |
| Sample interval per channel | at most 11 cycles | 11 cycles | bench, every top run |
| Cells in all | about 402,000 (estimate) | 224,851 synthesized, 262,132 after routing (16 x 13,250 + 50,132); see below | csu_tile_signoff_3, csu_top_signoff_17 |
| Tile cells | about 24,000 (estimate); ceiling 24,000 | 12,133 synthesized, 13,250 after routing | csu_tile_signoff_3 |
| Top own cells | about 18,000 (estimate); ceiling 56,000 | 30,723 synthesized, 50,132 after routing | csu_top_signoff_17 |
| Tile setup / hold slack | no violation | +38.3 ps SS / +7.3 ps FF, both modes | csu_tile_signoff_3 |
| Top setup / hold slack | no violation | +23.6 ps SS / +6.2 ps FF, both modes; `rst_n` to `cmd_ready` within its bound of one fabric period | csu_top_signoff_17 |
| Insertion delay, skew | 595 ps, 100 ps | 594.5 ps, 79.3 ps at SS; 398.2 ps, 67.1 ps at FF (flat, both levels routed) | flat timing on csu_top_signoff_17's parasitics |
| Clock slew at TT | at most 60 ps | tile 27.1 ps, top 31.2 ps | csu_tile_signoff_3, csu_top_signoff_17 |
| Tile utilisation | 58% | 57.9% at the floorplan | csu_tile_signoff_3 layout |
| Top utilisation | 52% | 50.7% at the floorplan | `make top-targets` on the final layout |
| Channels between tiles | at most 10 um | 4.104 um | `make top-targets` |
| SLVT share | at most 28% per level | tile 18.6% (2,467 of 13,250), top 2.7% (1,365 of 50,172) | final layouts, `scripts/layout_figures.py` |
| Bit-slice registers in their columns | all | 732 of 732, placed and routed | `make tile-final-checks` |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.35%, top 1.68% | csu_tile_signoff_3, csu_top_signoff_17 |
| Power, workload | no limit | tile 8.43 mW; top 419.7 mW, most of it the SRAMs' stated power | csu_tile_signoff_3, csu_top_signoff_17 |

The block is about 262,000 cells against the requirements' estimate of
402,000, and 225,000 at synthesis against the plan's corrected 220,000. With
`LANES` at 3, the top of the accepted range, the tile's function maps to about
12,000 cells, half of its estimate, and the tile is 16 of the block's 17
parts; nothing is padded or cut. The top grows most in layout, by repair
buffers on the spine's long wires (run record "Three lanes: first pass",
section 1).

The port budgets count from the mean clock arrival at the block's own port
registers, as sign-off counts them. That latency is stated for the
neighbours in the integration notes, section 2: the output registers' mean
insertion is 566.7 ps at SS and 375.5 ps at FF, the trigger capture
register's 561.0 ps and 371.1 ps.

## 2. Build and test

The project needs the installed tools for synthesis, place and route,
simulation and equivalence that the tool notes name ("Tools: versions and
steps", in `tools/`), OpenROAD, Verilator, Python 3 with pytest, and
`signoff`, the project's sign-off command. Only a `signoff run`
that ends in SIGNOFF PASS at both levels signs the block off.

The test command, which `.ci/run` calls:

    make ci

It runs the model's tests, the function checks of both levels (lock, design,
bench, coverage, mutants), the tile's flow through global placement, the
equivalence of the placed tile netlist to the RTL, the floorplan and scan
target checks, and sign-off's early constraint runs on both levels. On a
clean clone of commit 89eb206 it passed in 7.4 minutes.

Stages, each saving a database under `build/` (a link to a cache folder):

| Stage | Tile | Top |
|---|---|---|
| Synthesis | `make tile-synth` | `make top-synth` |
| Floorplan, power grid, scan swap | `make tile-floorplan` | `make top-floorplan` |
| Trunk trial (trunk and tile taps on the floorplan) | | `make top-trunk-trial TILE_INSERTION_PS=...` |
| Bit slices | `make tile-slices` | |
| Placement, scan stitch | `make tile-place` | `make top-place` |
| Project checks | `make tile-checks tile-targets` | `make top-checks top-targets` |
| Early sign-off | `make tile-early` | `make top-early` |
| Clock tree (top: trunk, gate copies, scan order) | `make tile-clock` | `make top-clock` |
| Global route, detailed route | `make tile-groute tile-route` | `make top-groute top-route` |
| Routed ECO (top: clock ECO, then timing repair on extracted wires) | `make tile-route-eco` | `make top-route-eco` |
| Fill, final database, GDS | `make tile-gds` | `make top-gds` |
| Views (LEF, Liberty per corner) | `make tile-final-views` | `make top-final-views` |
| Sign-off | `make tile-signoff` | `make top-signoff` |

`make -k signoff` rebuilds every level from the checkout to GDS, runs the
sign-off command at each level and then the project's own checks on the final
layouts (scan flush, four-state reset, floorplan and scan targets, flat
timing at SS and FF), and names each step that fails. `make handoff` collects
GDS, LEF, Liberty, netlists, SPEF and SDC of both levels.

## 3. Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `csu_pkg.sv` holds the sizes |
| `tb/` | Tile and top testbenches, SRAM models |
| `model/` | Bit-exact reference model, its tests and the vector generators |
| `tests/cases/` | Generated vectors (each names its generator) |
| `constraints/` | SDC per level and mode |
| `flow/` | Layout scripts: shared library, and setup, floorplan, clock and ECO files per level |
| `tools/` | Tool-specific make include, synthesis script, equivalence, tool notes |
| `scripts/` | Project checks: slices, utilisation, SLVT share, channels, targets, flat timing |
| `signoff/` | Sign-off configurations, the specification's limits, the pending list |
| `doc/` | Interface datasheet, block specification, plan review, integration notes |
| `runs/` | Run table, run records and layout pictures |

## 4. Closed and open

Closed:

- Interface datasheet, block specification, plan review (DR-1 to DR-15,
  R-1 to R-5 and the project's own P-1 to P-4; R-3 and P-2 closed at three
  lanes) and integration notes, all at three lanes.
- RTL of both levels at full size with `LANES` = 3, and the reference model
  (74 tests pass, one skipped by design).
- Tile testbench (8 runs) and top testbench (12 runs) pass against the model
  bit for bit. The top's `stream` run covers triggers 1,408 and 1,407 cycles
  apart, the empty slot of lane 2, six windows back to back across every bank
  change, and each reset at its 16-cycle minimum alone and together, in
  mid-traffic and from the simulator's start state, with an access on the
  first edge after each. Coverage: tile 100% of lines and branches, top
  99.3% and 96.7%. Mutants: tile 30 of 30 and 16 of 20 in control logic, top
  26 of 30 and 15 of 20 (each survivor traced in run record "Three lanes: first pass", section 4: one equivalent, one timing-only, the rest clock-gate activity or inputs that the top never gives a tile).
- `csu_tile`: SIGNOFF PASS in both modes at SS, TT and FF (run
  `csu_tile_signoff_3`); slices checked after placement and routing; scan
  flush and four-state reset checks pass.
- `csu_top`: routed to GDS on the outline that the trunk trial chose, with a
  designed clock trunk and the clock ECO; its whole sign-off (run `csu_top_signoff_17`) passes 29 checks, among them bench, coverage, mutants, gatesim, equiv, rtl, crossings, structure, slack, clocks, routing, drc, lvs, power, ir, electrical, sdc, constrained, exceptions, levels and goals. Hand-off views of both levels (`make handoff`).
- Project checks on the final layouts and netlists: scan flush through all
  16 chains of the top and both of the tile, four-state reset check, the
  top's 34 floorplan and scan targets, flat timing over both levels at SS and
  FF.

Open: nothing is listed in `signoff/pending`.

Weaknesses:

- The flat insertion at SS is 594.5 ps against 595, a margin of 0.5 ps. The
  clock stage balances on placement estimates and the clock ECO on the
  flow's extraction, and sign-off's extraction reads the top's clusters about
  17 ps later than the flow's (run record "Three lanes: first pass",
  section 3.2). A second round of the ECO, tried on a copy, brought the
  latest sink earlier but another cluster on the same sub-tap later
  (597.6 ps), and was not kept.
- A port-only bench cannot see a stray read or write of lane 2's unused word
  5, which holds no patch; the empty slot's generator step and a non-zero x
  there are both seen.
- Each top scan chain carries 191 to 1,236 of the top's own flops, so the
  chains are of unequal length.

## 4.1 RTL freeze

The RTL is frozen at commit 13b8ea2, the last change to `rtl/` (three lanes).
The three-lane pass has run on it: both levels to GDS and views, a whole
sign-off at both levels in both modes, flat timing, scan flush and the reset
check. The frozen RTL's figures for the die-area goal, from the floorplans:
tile cell area 1,839.0 um2 (each flop at its scan twin), top cell area
5,651.8 um2 of its own and 25,280.6 um2 of SRAMs. Tiles at 58% and the top at
52% give a die of about 518.4 x 223.6 um (115,884 um2) at the kept height,
against the laid-out 525.312 x 223.560 um (117,439 um2), as derived in run
record "Three lanes: first pass", section 5.
Later RTL changes need a reason from a report, a review or a failing test,
and are listed here: none so far.

## 5. Where the figures come from

Figures above are from the runs named, on the RTL of commit 13b8ea2 and the
layouts of the flow at commit 3e6907f (the clock ECO's step that moves late
roots up to their tap). The sign-off runs `csu_tile_signoff_3` and
`csu_top_signoff_17` judged and recorded those layouts, and flat timing ran
on their parasitics. The outline was chosen by the trunk trial of run record
"Top level: trunk trial of three outlines". Figures for the top rest on the
SRAMs' typical-only timing view (derated 10%), so they are estimates.

The two-lane design's runs (up to `csu_top_signoff_16`) and records stay in
`runs/` as history; no figure above comes from them.

`make -k signoff` on a clean clone of commit d01a600 (45 minutes) rebuilt
both levels from their sources with the same layouts as the recorded runs,
byte for byte (final DEF and netlist of each level), and ended with no
failing step: tile SIGNOFF PASS (27 checks, the record check among them,
which compared its figures with `runs/signoff.csv`), top SIGNOFF PASS (30
checks, the record check among them), slices 732 of 732, views in corner
order, scan flush of every chain, the four-state reset check, the 34
floorplan and scan targets, and flat timing at SS (594.5 ps, 79.3 ps) and FF
(398.2 ps, 67.1 ps). Later commits changed documents and records only.
