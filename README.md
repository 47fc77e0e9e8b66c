# Emmental-CSU: array clutter synthesizer

Emmental-CSU is the hardened array clutter synthesizer of a radar test-scene
ASIC, in ASAP7 at a 1.0625 GHz compute clock. For one 16-channel subarray it
updates a complex AR(1) state for each of 4,096 clutter patches (128 range bins
by 32 angles) once per pulse, projects the patches onto each channel through a
steering table, applies a channel gain and emits one complex 16-bit sample per
channel every 16 cycles. It is built as sixteen placements of one channel tile
(`csu_tile`) and a top (`csu_top`) that holds the command FIFO and parser, the
sequencer, two patch-generator lanes and sixteen SRAMs.

**Status: not signed off.** The channel tile is routed and its whole sign-off
run passes (SIGNOFF PASS, run `csu_tile_signoff_2`). The top is routed to
GDS, and its whole sign-off run gives SIGNOFF OPEN (run `csu_top_signoff_16`):
28 checks pass, and the one open item is the setup of `rst_n` to
`cmd_ready`, where the specification's limits conflict with the requirement
that no word is taken during reset (plan review P-2). What is closed and open
is listed in section 4.

![Top level after routing](runs/csu_top_route.png)

## 1. Targets and measured results

Figures come from the runs named; `runs/runs.csv` holds every layout run,
`runs/signoff.csv` the recorded figures of both levels' sign-off runs, and the
records in `runs/` hold the paths and the reasoning.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Trigger to first sample | at most 48 cycles | 40 cycles | bench `workload`, af9fd99 |
| Sample interval per channel | at most 16 cycles | 16 cycles | bench, all runs, af9fd99 |
| Cells in all | about 402,000 | 198,045 placed (16 x 10,031 tiles + 37,549 top); 171,140 by sign-off's count of all levels | csu_tile_signoff_2, csu_top_signoff_16 |
| Tile cells | about 24,000 (ceiling 48,000) | 9,180 synthesized, 10,031 placed after routing | csu_tile_signoff_2 |
| Top own cells | about 18,000 (ceiling 36,000) | 24,310 synthesized, 37,549 placed after routing | csu_top_signoff_16 |
| Tile setup / hold slack, sign-off | no violation | +37.0 ps SS / +7.7 ps FF | csu_tile_signoff_2 |
| Top setup / hold slack, sign-off | no violation | setup -133.0 ps, `rst_n` to `cmd_ready` only (plan review P-2); hold +6.2 ps FF in both modes | csu_top_signoff_16 |
| Clock slew at TT | at most 60 ps | tile within it; top 25.3 ps | csu_tile_signoff_2, csu_top_signoff_16 |
| Tile utilisation | 58% | 57.8% at the floorplan | csu_tile_signoff_2 |
| Top utilisation | 52% | 35.4% at the floorplan; 39.9% on a third outline, not kept (it broke insertion and skew) | csu_top_signoff_16 layout, `make top-checks`; csu_top_signoff_11 |
| Channels between tiles | at most 10 um | 4.104 um | csu_top_signoff_16 layout |
| SLVT share | at most 28% per level | tile 21.0% (2,103 of 10,031), top 1.9% (728 of 37,581), final layouts | csu_tile_signoff_2, csu_top_signoff_16 layouts, `scripts/layout_figures.py` |
| Bit-slice registers in their columns | all | 536 of 536, placed and routed | csu_tile_signoff_2 |
| Insertion delay, skew | 595 ps, 100 ps | 587.5 ps, 85.2 ps at SS; 396.2 ps, 78.9 ps at FF (flat, both levels routed, sign-off's parasitics) | run record "Flat timing over both levels, first run", csu_top_signoff_16 |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.27%, top 1.53% | csu_tile_signoff_2, csu_top_signoff_16 |
| Power, workload | no limit | tile 5.89 mW; top 284.9 mW, most of it the SRAMs' stated power | csu_tile_signoff_2, csu_top_signoff_16 |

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
target checks, and sign-off's early constraint runs on both levels.

Stages, each saving a database under `build/` (a link to a cache folder):

| Stage | Tile | Top |
|---|---|---|
| Synthesis | `make tile-synth` | `make top-synth` |
| Floorplan, power grid, scan swap | `make tile-floorplan` | `make top-floorplan` |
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
| `scripts/` | Project checks: slices, utilisation, SLVT share, channels, targets |
| `signoff/` | Sign-off configurations and the specification's limits |
| `doc/` | Interface datasheet, block specification, plan review, integration notes |
| `runs/` | Run table, run records and layout pictures |

## 4. Closed and open

Closed:

- Interface datasheet, block specification, plan review (DR-1 to DR-11,
  R-1 to R-5 and the project's own P-1 to P-4) and integration notes.
- RTL of both levels at full size with `LANES` = 2, and the reference model
  (55 tests).
- Tile testbench (8 runs) and top testbench (11 runs) pass against the model
  bit for bit. Coverage: tile 100% of lines and branches, top 98.6% and
  95.6% (run `csu_top_signoff_16`). Mutants: tile 30 of 30 and 16 of 20 in control logic, top 26 of 30
  and 15 of 20. Each survivor is traced in the run record "Function
  checks: mutant survivors": one is equivalent, one changes only timing,
  and the rest change only when a clock gate opens, or need inputs that
  the block is never given (a lone slot, a reset shorter than the
  specification's); a bench at the ports cannot see them.
- `csu_tile`: SIGNOFF PASS in both modes at SS, TT and FF (run
  `csu_tile_signoff_2`, figures in `runs/signoff.csv`); slices checked after
  placement and routing; placed netlist proved equal to the RTL; scan flush
  and four-state reset checks pass.
- `csu_top`: routed to GDS on its designed floorplan with a designed clock
  trunk; its whole sign-off (run `csu_top_signoff_16`, figures in
  `runs/signoff.csv`) passes 28 checks, among them bench, coverage, mutants,
  gatesim, equiv, rtl, crossings, structure, clocks, routing, drc, lvs,
  power, ir, electrical, sdc, constrained, exceptions and levels; the slack
  check is open on `rst_n` to `cmd_ready` alone. Hand-off views of both
  levels (`make handoff`).
- Project checks on the final layouts and netlists: scan flush through all
  16 chains of the top and both of the tile, four-state reset check, the
  top's floorplan and scan targets but utilisation, flat timing over both
  levels at SS and FF (`make -k signoff` runs them all after the sign-off
  runs).

Open, each also in `signoff/pending`:

- `LANES`: the first synthesis puts the block at 167,000 cells with two lanes
  and 218,000 with three, against about 402,000. Three lanes come nearest,
  but the plan's banking, latency and outline hold for two only, so the
  design stays at two until the plan is redone (run record "Run record: first
  synthesis and LANES size").
- `rst_n` to `cmd_ready`: the combinational reset term that keeps the port
  from taking words in reset cannot meet the specification's limits, which
  bound the asynchronous reset at 0.941 ns and give `cmd_*` a 1.0 ns output
  delay (plan review P-2). -133.0 ps at SS in sign-off.
- Top utilisation 35.4% against 52%, after three attempts: the SRAMs must
  stand upright (84 um), since lying flat their pins cannot be reached, and
  the tile is 40% of its estimate (run record "Top level: second floorplan",
  section 5). The third outline, with the spine's logic strips folded into
  the SRAM band, reached 39.9% and a die 6.5% smaller, but put the flat
  insertion at 615.8 ps and the skew at 107.1 ps at SS and added 1,205 cells,
  so it was not kept (run record "Top level: third floorplan (not kept)").
- The output budget counted from the `clk` pin (plan review R-3): the output
  registers' insertion plus clock-to-port is 845.2 ps at SS in flat timing
  against 538 ps, which a 595 ps insertion plan cannot meet. Insertion
  (587.5 ps) and skew (85.2 ps) themselves meet their limits.
- Weakness: the clock stage balances the tree on placement estimates,
  which read it about 43 ps earlier than sign-off's extraction, and trials
  of small changes to the tree moved the latest sink by up to 10 ps either
  way (run record "Top level: clock gates and scan order", section 8). A
  clock ECO on the routed top now takes delay buffers out from ahead of the
  clusters that extraction shows late, which raised the insertion margin
  from 0.6 to 9.5 ps, and to 7.5 ps on the placement that is now kept (run
  record "Top level: clock ECO on the routed top"); clusters with no delay
  buffer ahead of them are left as they are.
- The top's 37,549 cells against its ceiling of 36,000, after three
  attempts: most of the cells over the estimate are buffers on the spine's
  long wires (run record "Top level: clock gates and scan order", section
  5). Hold repair of missed ends only brought the top down from 41,804 to
  38,883; stronger clock gates (38,295) broke the flat insertion limit; the
  long wires estimated on M4 and M5, where they are routed, gave 37,549, and
  meet the insertion limit with the clock ECO (run record "Top level: clock
  ECO on the routed top", section 5).

## 4.1 RTL freeze

The RTL is frozen at commit af9fd99, the last change to `rtl/` (the lane's
copy of the state read register for the cross products, from placed timing).
Coverage and mutants meet their bars at both levels on it, and every later
run in section 1 is on it. Later RTL changes need a reason from a report, a
review or a failing test, and are listed here: none so far. Redoing the plan
for three lanes would be such a change.

## 5. Where the figures come from

Figures above are from the runs named in section 1, on the RTL of commit
af9fd99 (top) and f2868b4 (tile, whose files did not change after it); the
top's layout and sign-off figures come from the flow of commit 10c73c4
(run `csu_top_signoff_10`, the same layout as run 7) with three later
changes: the clock stage's cap on tap loads, from the third floorplan's
runs, which left that layout as it was (the same netlist and DEF, byte for
byte), the clock ECO in the routed ECO stage of commit bafda2d (run
`csu_top_signoff_15`), and the placement's wire estimate on M4 and M5 of
commit 456a243, whose layout sign-off run `csu_top_signoff_16` judged and
recorded. Runs `csu_top_signoff_11` to `14` ran sign-off's timing check
alone on trial layouts that were not kept (the third floorplan, the M4/M5
wire estimate without the clock ECO, stronger clock gates). The run table and records are in `runs/`.
Figures for the top rest on the SRAMs' typical-only timing view (derated
10%), so they are estimates.

`make -k signoff` on a clean clone of commit 980209c (51 minutes), before
the wire estimate change, rebuilt
both levels from their sources and gave the same layouts, byte for byte
(final DEF and netlist of each level), and the same results: tile SIGNOFF
PASS (27 checks), top SIGNOFF OPEN (29 checks, the record check among them,
slack open on `rst_n` to `cmd_ready` alone), slices 536 of 536, views in
corner order, scan flush and reset checks passing, flat insertion 585.5 ps
and skew 85.7 ps at SS. The steps that failed were the listed ones: the
top's utilisation (`top-checks`, `top-targets`) and flat timing on `rst_n`
to `cmd_ready` and the output reference of plan review R-3. The layout of
run `csu_top_signoff_16` was built by the same make targets from the files
of commit 456a243, and rebuilding it gave the same netlist and DEF as the
trial on a copy.
