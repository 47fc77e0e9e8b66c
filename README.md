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
GDS, and its whole sign-off run gives SIGNOFF OPEN (run `csu_top_signoff_2`):
27 checks pass, and slack, clocks and record are open, each on the pending
list. What is closed and open is listed in section 4.

![Top level after routing](runs/csu_top_route.png)

## 1. Targets and measured results

Figures come from the runs named; `runs/runs.csv` holds every layout run and
the records in `runs/` hold the paths and the reasoning.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Trigger to first sample | at most 48 cycles | 40 cycles | bench `workload`, 3ba5844 |
| Sample interval per channel | at most 16 cycles | 16 cycles | bench, all runs, 3ba5844 |
| Cells in all | about 402,000 | 204,124 placed (16 x 10,145 tiles + 41,804 top); 171,140 by sign-off's count of all levels | csu_tile_signoff_2, csu_top_signoff_2 |
| Tile cells | about 24,000 (ceiling 48,000) | 9,180 synthesized, 10,145 routed | csu_tile_signoff_2 |
| Top own cells | about 18,000 (ceiling 36,000) | 24,310 synthesized, 41,804 placed after routing | csu_top_signoff_2 |
| Tile setup / hold slack, sign-off | no violation | +37.0 ps SS / +7.7 ps FF | csu_tile_signoff_2 |
| Top setup / hold slack, sign-off | no violation | setup -133.2 ps, `rst_n` to `cmd_ready` only (plan review P-2); func hold +7.5 ps FF; shift hold -311.6 ps | csu_top_signoff_2 |
| Tile utilisation | 58% | 57.8% at the floorplan | csu_tile_signoff_2 |
| Top utilisation | 52% | 35.5% at the floorplan, 37.5% placed | csu_top_place_12 |
| Channels between tiles | at most 10 um | 4.104 um | csu_top_place_12 |
| SLVT share | at most 28% per level | tile 18.9%, top 1.2% | csu_tile_signoff_2, csu_top_place_12 |
| Bit-slice registers in their columns | all | 536 of 536, placed and routed | csu_tile_signoff_2 |
| Insertion delay, skew | 595 ps, 100 ps | 595.9 ps, 102.8 ps at SS; 397.8 ps, 81.8 ps at FF (flat, both levels routed) | `runs/flat_timing.rst` |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.28%, top 1.53% | csu_tile_signoff_2, csu_top_signoff_2 |
| Power, workload | no limit | tile 5.89 mW; top 284.4 mW, most of it the SRAMs' stated power | csu_tile_signoff_2, csu_top_signoff_2 |

## 2. Build and test

The project needs the installed tools named in `tools/README.rst` (synthesis,
place and route, simulation and equivalence), OpenROAD, Verilator, Python 3 with
pytest, and `signoff`, the project's sign-off command. Only a `signoff run`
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
  bit for bit. Coverage: tile 100% of lines and branches, top 98.5% and
  95.3%. Mutants: tile 30 of 30 and 16 of 20 in control logic, top 26 of 30
  and 15 of 20; every survivor is answered in its run record or commit.
- `csu_tile`: SIGNOFF PASS in both modes at SS, TT and FF (run
  `csu_tile_signoff_2`, figures in `runs/signoff.csv`); slices checked after
  placement and routing; placed netlist proved equal to the RTL; scan flush
  and four-state reset checks pass.
- `csu_top`: routed to GDS on its designed floorplan with a designed clock
  trunk; its whole sign-off passes 27 checks, among them bench, coverage,
  mutants, gatesim, equiv, rtl, crossings, structure, routing, drc, lvs, power,
  ir, electrical, sdc, constrained and levels. Flat timing over both levels,
  scan flush through all 16 chains.

Open, each also in `signoff/pending`:

- `LANES`: the first synthesis puts the block at 167,000 cells with two lanes
  and 218,000 with three, against about 402,000. Three lanes come nearest,
  but the plan's banking, latency and outline hold for two only, so the
  design stays at two until the plan is redone (`runs/lanes_first_synthesis.rst`).
- `rst_n` to `cmd_ready`: the combinational reset term that keeps the port
  from taking words in reset cannot meet the specification's limits, which
  bound the asynchronous reset at 0.941 ns and give `cmd_*` a 1.0 ns output
  delay (plan review P-2).
- Top utilisation 37.5% against 52%: the SRAMs must stand upright (84 um),
  since lying flat their pins cannot be reached, and the tile is 40% of its
  estimate (`runs/csu_top_floorplan_2.rst`). Two of three attempts made.
- The top's open sign-off items (`runs/csu_top_signoff.rst`): shift-mode
  hold on the crossings' D pins (-311.6 ps), whose exception is not written
  yet, and clock slew under the command FIFO's word gates (90.9 ps against
  60), which need a tree below them.
- Clock insertion 595.9 ps and skew 102.8 ps at SS, each just over its limit,
  and the output budget counted from the `clk` pin (plan review R-3), which a
  595 ps insertion plan cannot meet; the top's 40,999 cells over its 36,000
  ceiling, mostly hold buffers.

The RTL is not frozen yet.

## 5. Where the figures come from

Figures above are from the runs named in section 1, on the RTL of commit
af9fd99 (top) and f2868b4 (tile); the run table and records are in `runs/`.
Figures for the top rest on the SRAMs' typical-only timing view (derated
10%), so they are estimates.
