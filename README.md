# Emmental-CSU: array clutter synthesizer

Emmental-CSU is the hardened array clutter synthesizer of a radar test-scene
ASIC, in ASAP7 at a 1.0625 GHz compute clock. For one 16-channel subarray it
updates a complex AR(1) state for each of 4,096 clutter patches (128 range bins
by 32 angles) once per pulse, projects the patches onto each channel through a
steering table, applies a channel gain and emits one complex 16-bit sample per
channel every 11 cycles. It is built as sixteen placements of one channel tile
(`csu_tile`) and a top (`csu_top`) that holds the command FIFO and parser, the
sequencer, three patch-generator lanes and 24 SRAMs.

**Status: release 1.6 is signed off at commit e3da490 (make -k signoff on a clean clone) and handed off (make handoff on the same clone, section 5). Earlier releases: 1.5 at e87215f, 1.4 at e931374, 1.3 at c5d86fd, 1.2 at 3b91919, 1.1 at d630d73, 1.0 at 0ccdf23.**

Release 1.6 is the design as it stands. Every register of the command
FIFO's flush handshake is known from the fall of `rst_n`, so that a
four-state simulation of the netlist with either clock started after the
reset sees `cmd_ready` rise (plan review DR-34), and every flop of the
block is on a scan chain, the eight with an asynchronous clear or set
behind a scan multiplexer (P-7). `make -k signoff
TOP_SIGNOFF_ARGS=--record` on a clean clone of e3da490 gave SIGNOFF PASS
for `csu_tile` (record 15 of 15) and `csu_top` (run `csu_top_signoff_29`,
recorded), and every project check passed. The tables below give release
1.6's figures; run record "Release 1.6: the command port's acknowledges
and full scan" holds the runs, the paths and the reasoning.

| Release | Commit | Sign-off runs (lock check passed in) | How to build it | Note |
|---|---|---|---|---|
| 1.6 | e3da490 | `csu_tile_signoff_5` (tile of 1.1), `csu_top_signoff_29` | `make -k signoff`, then `make handoff` | acknowledges cleared by the reset, every flop on a chain, top laid out again; release note and run record "Release 1.6: the command port's acknowledges and full scan" |
| 1.5 | e87215f | `csu_tile_signoff_5` (tile of 1.1), `csu_top_signoff_28` | at its commit: `make -k signoff`, `make handoff` | the command FIFO's flush requests set by the reset, top laid out again; release note and run record "Release 1.5: the command FIFO's flush requests set by the reset" |
| 1.4 | e931374 | `csu_tile_signoff_5` (tile of 1.1), `csu_top_signoff_27` | at its commit: `make -k signoff`, `make handoff` | command port after a reset of one domain alone, top laid out again; release note and run record "Release 1.4: the command port after a reset of one domain alone" |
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
script or patch of an ECO is needed by release 1.6's layout (that of
`csu_top_signoff_29`); release 1.2's metal-only ECO of 1.1's top runs at
commit 3b91919.

![Top level after routing: release 1.6, the layout of csu_top_signoff_29](runs/csu_top_route.png)

## 1. Targets and measured results

All figures are of the three-lane design (`LANES` = 3), release 1.6: the
tile's RTL and layout of release 1.1, the top's RTL of commit c0c83c2 laid
out by the flow of commit e3da490 in the clean rebuild of e3da490. Where a
figure of release 1.5 is useful it is given beside. `runs/runs.csv` holds
every layout run, `runs/signoff.csv` the recorded figures of the sign-off
runs (`csu_tile_signoff_5`, `csu_top_signoff_29`), and the records in
`runs/` hold the paths and the reasoning (chiefly "Release 1.6: the
command port's acknowledges and full scan", "Release 1.5: the command
FIFO's flush requests set by the reset", "Release 1.4: the command port
after a reset of one domain alone", "Release 1.3: the trigger rule in the
RTL", "Release 1.1: area and power recovery" and "Closure on the frozen
RTL").

| Target | Limit | Measured | Run |
|---|---|---|---|
| Reset of one domain alone | the specification says what it does; no port accepts a transfer while the logic behind it is in reset | flushes the FIFO and returns the parser to header position; `cmd_ready` low until the flush handshake has ended; nine bench cases pass; the crossing check passes 8 full and 600 power-up seeds and fails on each of its two fault copies | bench `resets` and `reset_phases` of `csu_top_signoff_29`; `make fifo-crossing` in the same rebuild |
| Four-state reset | no control output unknown after reset | both clocks through the reset, or `fclk` started 100 ns after it: `cmd_ready` low from the fall and known throughout, rising at the seventh `fclk` edge once both clocks run; `ch_valid` low from the sixth `clk` edge. `clk` started after the reset: `cmd_ready` the same; the `clk` domain has seen no reset, and `ch_valid` and `ch_data` stay unknown until one that it sees (interface datasheet, section 2) | `make reset-x-check top-reset-x-check` on the RTL and the final netlists of the same rebuild |
| Trigger rule | a trigger on a rising edge of `trig` only (from release 1.2) | taken on rising edges only; a pulse held 2 us gives one window; the five cases that differ fail on the level rule | bench `triggers`, `resets`, `stream` of `csu_top_signoff_29`; `make trigger-rule-fault trigger-mutants` |
| Trigger to first sample | at most 48 cycles | 35 cycles | bench, every top run |
| Sample interval per channel | at most 11 cycles | 11 cycles | bench, every top run |
| Cells in all | about 402,000 (estimate) | 224,936 synthesized, 270,173 after routing (16 x 13,513 + 53,965, spares included); see below | csu_tile_signoff_5, csu_top_signoff_29 |
| Tile cells | about 24,000 (estimate); ceiling 24,000 | 12,133 synthesized, 13,513 after routing (162 spares) | csu_tile_signoff_5 |
| Top own cells | about 18,000 (estimate); ceiling 56,000 | 30,808 synthesized, 53,965 after routing (729 spares); 1.5: 30,750 and 52,882 | csu_top_signoff_29 |
| Tile die area | goal at most 3,426 um2 | 3,425.1 um2 (60.696 x 56.430 um) | csu_tile_signoff_5 |
| Top die area | goal at most 115,900 um2 | 115,737 um2 (525.312 x 220.320 um), as in 1.1 to 1.5; pins at 1.1's places (631 of 631) | csu_top_signoff_29, `make top-pin-check` |
| Tile setup / hold slack | no violation | +34.5 ps SS / +6.6 ps FF, both modes | csu_tile_signoff_5 |
| Top setup / hold slack | no violation | +17.5 ps SS (a lane path) / +8.1 ps FF (a broadcast register to the next; the weakest removal check +35.1 ps), both modes; 1.5: +31.1 / +8.6 | csu_top_signoff_29 |
| Insertion delay, skew | 595 ps, 100 ps | 583.0 ps, 93.1 ps at SS; 390.1 ps, 77.4 ps at FF (flat, both levels routed, 34,947 sinks); 1.5: 577.2, 75.2 and 384.3, 63.0 ps | flat timing on csu_top_signoff_29's parasitics |
| Clock margin to 595 ps at SS | aim 10 ps or more | 12.0 ps (1.5: 17.8) | flat timing |
| Clock slew at TT | at most 60 ps | tile 26.4 ps, top 33.9 ps | csu_tile_signoff_5, csu_top_signoff_29 |
| Scan chains | longest within 5% of the mean; full scan | 2,248 to 2,249 flops, +0.0%; every flop on a chain (10,407 of 10,407 top flops, eight behind scan multiplexers) | `make top-targets` on the final layout of csu_top_signoff_29 |
| Tile utilisation | 58% | 58.5% at the floorplan with the spares | `make tile-targets` |
| Top utilisation | 52% at the start; project check 52% +- 2% after placement | 52.3% at the floorplan, 53.87% after placement (1.5: 53.81%) | `make top-targets`, `make top-checks` |
| Channels between tiles | at most 10 um | 4.104 um | `make top-targets` |
| SLVT share | at most 28% per level | tile 13.8% (1,869 of 13,513), top 2.4% (1,282 cells; 1.5: 4.5%) | final layouts, `scripts/layout_figures.py` |
| Bit-slice registers in their columns | all | 732 of 732, placed and routed | `make tile-final-checks` |
| Spare cells | about 1% of each level's cell area | tile 18 groups, 19.16 um2 (0.97%); top 81 groups, 86.21 um2 (1.07%), all free | `make tile-spare-check top-spare-check` |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.36%, top 1.60% (1.5: 1.53%) | csu_tile_signoff_5, csu_top_signoff_29 |
| Top's own power, release 1.1 aim | at least 20% under 45.36 mW (36.29 mW) | 42.98 mW, 5.2% under (1.5: 43.40); pending (section 4) | csu_top_signoff_29, `scripts/power_classes.py` |
| Tile power, release 1.1 aim | at least 5% under 9.077 mW (8.623 mW), window run | 8.864 mW, 2.3% under; pending (section 4) | csu_tile_signoff_5 |
| Power, workload | no limit | tile 8.86 mW; block 425.9 mW (1.5: 426.3), of it 382.9 mW the tiles and the SRAMs (each SRAM at its Liberty power and its stated power) | csu_tile_signoff_5, csu_top_signoff_29 |
| Flow clock against sign-off's | agree within a few ps | 0.00 ps on 96 clock nets | `make top-clock-correlation` on csu_top_signoff_29's parasitics |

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
layout of the top: in release 1.6 the output registers' mean insertion is
551.3 ps at SS and 364.8 ps at FF (1.5: 547.6 and 360.8), the trigger
capture register's 545.8 ps and 361.3 ps (1.5: 552.1 and 363.2).

## 2. Build and test

The project needs the installed tools for synthesis, place and route,
simulation and equivalence that the tool notes name ("Tools: versions and
steps", in `tools/`), OpenROAD, OpenSTA, Verilator, Python 3 with pytest and
docutils, and `signoff`, the project's sign-off command. Only a
`signoff run` that ends in SIGNOFF PASS at both levels signs the block off.

The test command, which `.ci/run` calls:

    make ci

It runs the model's tests (both trigger rules), the function checks of
both levels (lock, design, bench, coverage, mutants), the command FIFO's
crossing check (`make fifo-crossing`: clock stops, resets of one domain
alone and per-bit skew on the crossings, in Verilator), the tile's flow
through global placement, the equivalence of the placed tile netlist to the
RTL, the floorplan and scan target checks, sign-off's early constraint runs
on both levels, and the trigger rule's own checks: the vectors made again
by both rules (the edge rule's equal to `tests/cases`, the level rule's to
release 1.1's), the differing cases failing on the level rule, and three
mutants of the trigger logic, each caught. On a clean clone of commit
e1b1f58 (release 1.6's code and flow, with its documents) it passed in
14.8 minutes (section 5).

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
| Hold of `rst_n` in shift mode, repaired where it misses on extracted wires | | `make top-reset-hold` |
| Fill, final database, GDS | `make tile-gds` | `make top-gds` |
| Views (LEF, Liberty per corner) | `make tile-final-views` | `make top-final-views` |
| Clock nets, flow against sign-off | | `make top-clock-correlation` |
| Sign-off | `make tile-signoff` | `make top-signoff` |
| Trigger rule: vectors, rule fault, mutants | | `make vectors-same trigger-rule-fault trigger-mutants` (and each `-fault`) |
| Command FIFO crossing check | | `make fifo-crossing` (and `fifo-crossing-fault`) |

`make -k signoff` rebuilds every level of release 1.6 from the checkout to
GDS (the tile as release 1.1, the top from its RTL), runs the sign-off
command at each level and then the project's own checks on the final
layouts (scan flush, four-state reset, floorplan and scan targets, the
floorplan check after placement, spare checks, flat timing at SS and FF)
and the command FIFO's crossing check, and names each step that fails.
`make handoff` then hands off release 1.6,
once its flat timing passes at both corners (it refuses a layout whose
flat timing fails):
the top's GDS, LEF, Liberty at three corners, netlist and SPEF per corner,
release 1.1's tile with its views, the standalone SDC of each mode and
corner, the timing reports at SS and FF, the tile's slice plan, both
levels' spare tables, a timing session given only the hand-off folder
checked against the final layout (within 1 ps), the change for an
integrator from release 1.5 (`csu_top/port_clock_change.csv`: the port
registers' clock insertion and the worst output time at SS and FF, beside
1.5's), and a manifest of every file with its SHA-256 (run record "Hand-off
views and standalone timing").

## 3. Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `csu_pkg.sv` holds the sizes |
| `tb/` | Tile and top testbenches, the command FIFO's crossing testbench, SRAM and synchronizer models |
| `model/` | Bit-exact reference model (both trigger rules), its tests and the vector generators |
| `tests/cases/` | Generated vectors (each names its generator) |
| `constraints/` | SDC per level and mode |
| `flow/` | Layout scripts: shared library, and setup, floorplan, clock and ECO files per level |
| `tools/` | Tool-specific make includes (flow, simulation, flat timing, trigger checks), synthesis script, equivalence, tool notes |
| `scripts/` | Project checks and hand-off: the command FIFO's crossing check, slices, slice plan, pin map, utilisation, SLVT share, targets, spares and spare table, flat timing, clock correlation, hand-off timing, port clock change, cells and power by class, repair buffers by net, rule fault |
| `signoff/` | Sign-off configurations, the specification's limits, the pending list |
| `doc/` | Interface datasheet, block specification, plan review, integration notes, release notes of 1.0 to 1.6 |
| `runs/` | Run table, run records and layout pictures |

## 4. Closed and open

Closed:

- Interface datasheet (with the reset length and what a reset of one
  domain alone or a power-up with one clock late does, section 2, the
  configuration latency, section 3.3, and the trigger rule of each
  release, section 4.1), block specification (with the scan multiplexers,
  section 5, the reset synchronizers, the flush handshake and the reset
  length, section 7, the slice plan, section 8, the spare plan, section 9,
  and the trigger rule and release 1.2's ECO, section 10), plan review
  (DR-1 to DR-29, R-1 to R-5 and the project's own P-1 to P-7, DR-30 to
  DR-32 from the reading of release 1.4, DR-33 from release 1.5's crossing
  check, DR-34 from a four-state simulation of a power-up with one clock
  late) and integration notes, all at three lanes and on the final layouts
  of release 1.6.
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
  that one domain alone sees (run record "Release 1.4", section 3). The
  command FIFO's crossing check (`make fifo-crossing`) passes 8 full and
  600 power-up seeds (and 28 and 3,000 more), and fails, as it must, on
  each of two copies that take release 1.4's handshake on one side (run
  record "Release 1.6", section 3). The four-state reset check runs three
  power-ups (both clocks, `fclk` late, `clk` late) on the RTL, with the
  handshake registers checked from the pin's fall, and on the final top
  netlist with the tile's netlist inside; it fails on a copy with the
  acknowledges' clear removed (`make reset-x-fault`). Coverage: tile 100%
  of lines and branches, top 99.3% and 96.8%. Mutants: tile 30 of 30 and
  16 of 20 in control logic, top 26 of 30 and 15 of 20, nine survivors of
  the kinds traced for release 1.1 (run records "Three lanes: first pass",
  section 4, and "Mutant survivors": one equivalent, one timing-only, the
  rest clock-gate activity or inputs that the top never gives a tile),
  none in the command port; three trigger mutants made by the project,
  each caught.
- `csu_tile`: SIGNOFF PASS in both modes at SS, TT and FF (run
  `csu_tile_signoff_5`, with its die-area goal and its power on the bench's
  window run, which the configuration names); slices checked after
  placement and routing; scan flush and four-state reset checks pass.
- `csu_top`: SIGNOFF PASS (run `csu_top_signoff_29`, 29 checks, among
  them bench, coverage, mutants, gatesim, equiv, rtl, crossings, structure,
  slack, clocks, routing, drc, lvs, power, ir, electrical, sdc, constrained,
  exceptions, levels and goals) on release 1.1's outline within its
  die-area goal, with release 1.1's pin places, balanced scan chains with
  every flop on one, and all 81 spare groups free.
- Release 1.6 (run record "Release 1.6: the command port's acknowledges
  and full scan"): DR-34 mended at its cause in the RTL; the four-state
  check's two new power-ups, seen to fail on release 1.5's final netlists
  and on the fault copy; the crossing check's faults made again; the scan
  swap's multiplexers with the target check's new item, seen to fail on
  two doctored copies (`make top-scan-mux-fault`); the shift-mode hold
  exception narrowed to the flops that take no chain at `D`; the spine's
  gain registers held at their loads' centre in placement, for the setup
  miss of the first layout; release note 1.6.
- Releases 1.1 to 1.5: their changes, checks and before-and-after tables
  are in their release notes and run records ("Release 1.5: the command
  FIFO's flush requests set by the reset", "Release 1.4: the command port
  after a reset of one domain alone", "Release 1.3: the trigger rule in
  the RTL", "Release 1.2: trigger on the rising edge", "Release 1.1: area
  and power recovery").
- Project checks on the final layouts and netlists: scan flush through all
  16 chains of the top and both of the tile, four-state reset check, the
  top's 37 floorplan and scan targets and the tile's 19, the floorplan check
  after placement, the spare checks, flat timing over both levels at SS and
  FF, clock correlation, SLVT share, and every signal pin at its planned
  place.
- Hand-off: `make handoff` of release 1.6 with standalone SDC per mode and
  corner, its timing session agreeing with the final layout's, timing
  reports at SS and FF, the slice plan, the spare tables, the port clock
  change against release 1.5 and the manifest.

Open, in `signoff/pending`:

- The top's own power: 42.98 mW on the workload in release 1.6 (1.5:
  43.40) against the release 1.1 aim of at most 36.29 mW (20% under
  release 1.0's 45.36 mW). Three changes were tried in release 1.1 (the
  placement's causes, flops bounded and repairs that price power from the
  tree on, and a routed repair that gives slack for area, which broke
  setup). The registers and the clock network are 25.3 mW of it (59%), set
  by the RTL's clocking of 10,407 flops, and the tree stage's setup repair
  rebuffers the top for the clock gates' enables (8,871 buffers in release
  1.6). The RTL changes that would reach the aim are proposals for a later
  release (run record "Release 1.1", section 6).
- The tile's power: 8.864 mW on the window run against the aim of at most
  8.623 mW (5% under 9.077 mW). Three changes were tried (repairs that
  price power, flops bounded, a stronger price); the registers and the
  multiply-accumulate logic are 75% of it and follow the RTL's clocking and
  the operands.

Weaknesses:

- The top's placed utilisation has 0.13 points to the check's bound
  (53.87% against 54%): any change to the top's netlist or the tile's
  layout needs `make top-checks` again.
- The top's hold slack at FF is +8.1 ps in sign-off and in flat timing (a
  broadcast register at a quarter point to the one beside tile 12): the
  routed change round's hold repair works on the ends that miss and stops
  there. Flat timing reads +14.2 ps on the tile crossings at FF, where
  sign-off times the tile through its Liberty view. The `clk` port
  registers spread 35.6 ps of the 47.05 ps allowed at SS (1.5: 27.2).
- The hold of `rst_n` in shift mode is guarded by the stage `5_5_reset`,
  which repairs it on the routed top where it misses: release 1.5's layout
  needed five buffers, release 1.6's none. A new placement can move it
  again, and only that stage and sign-off's shift mode see it.
- The scan output chains are held as routed by the routed change round
  and sized afterwards only where they miss 10 ps on the flow's
  extraction. In release 1.6's final layout none did, but a new placement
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
- After a power-up with `clk` held low through the reset, the `clk` domain
  has seen no reset and keeps its unknown power-up state, `ch_valid` and
  `ch_data` among it, until a reset that `clk` sees (datasheet section 2);
  the four-state check reports this (6,368 of 6,368 samples unknown) and
  does not check it. Making them known would change what a reset that only
  `fclk` sees does.
- Release 1.6's flat timing keeps 12.0 ps to the 595 ps insertion limit
  and 6.9 ps to the 100 ps skew limit: nearer their limits than release
  1.5's (17.8 and 24.8 ps).
- The crossing check models each crossing bit with a fixed delay of 30 to
  630 ps, a 10 ps window of random resolution and a 50 ps window for the
  reset synchronizers' release, around the FIFO alone (the parser is not
  in it). The crossings' bound is 941 ps; a review with its own models
  ran delays up to that bound on the first form of the repair and found
  only DR-33 (run record "Release 1.5", section 3). Metastability that
  lasts past one stage is not modelled.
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
  the routed top of release 1.6 has 8,086.2 um2 of cells against 8,260.5
  in release 1.0 and 7,946.2 in release 1.5. Small changes of the
  synthesized top move its placement, and the routed repairs' work moves
  with it by some 200 um2 either way (run records "Release 1.4", section
  8, "Release 1.5", section 8, and "Release 1.6", section 9).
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
changed four times since: at commit 2af7f12 (release 1.3), to carry the
rising-edge trigger rule that release 1.2 made as an ECO, the file byte for
byte the RTL that proved release 1.2's netlist; at commit 7b5c720 (release
1.4), to mend the command port after a reset of one domain alone, for the
two failing cases that the run record gives; and at commits 837073c to
4dd913b (release 1.5), to set the command FIFO's flush requests from the
reset, for the cases DR-30 and DR-33 of the plan review; and at commit
c0c83c2 (release 1.6), to clear the flush acknowledges from the reset and
hold the handshake's set and clear off while `scan_en` is high, for DR-34
and P-7. The die-area goal's figures from the floorplans: tile cell
area 1,839.0 um2 (each flop at its scan twin), top cell area 5,651.8 um2 of
its own at 13b8ea2 and 25,280.6 um2 of SRAMs. The tile is 3,425.1 um2
against at most 3,426; the top is 525.312 x 220.320 um (115,737 um2)
against at most 115,900 (run record "Closure on the frozen RTL", section
2). Later RTL changes need a reason from a report, a review, a failing test
or a release plan, and are listed here.

## 5. Where the figures come from

Figures above are from the runs named: the tile's layout of the flow at
commit d630d73, which make rebuilds to the same DEF byte for byte, judged by
`csu_tile_signoff_5`; the top's layout of release 1.6 at commit e3da490,
judged and recorded by `csu_top_signoff_29` in the clean rebuild below.
Flat timing ran on the parasitics of both sign-off runs (`make
flat-timing`, SS and FF). Power by class comes from
`scripts/power_classes.py` on sign-off's instance tables, cells by class
from `scripts/cell_classes.py` on the DEFs. Figures for the top rest on the
SRAMs' typical-only timing view (derated 10%), so they are estimates.
Release 1.5's figures beside them come from its clean rebuild
(`csu_top_signoff_28`, run record "Release 1.5"); older releases' figures
are in their release notes and run records. The two-lane design's runs (up
to `csu_top_signoff_16`) and the first three-lane layouts (up to
`csu_top_signoff_17`) stay in `runs/` as history.

`make -k signoff TOP_SIGNOFF_ARGS=--record` on a clean clone of commit
e3da490 (117 minutes) ran every step with none failing: SIGNOFF PASS for
`csu_tile` (28 checks, its record check finding 15 of 15 figures equal to
`csu_tile_signoff_5`'s) and for `csu_top` (29 checks, recorded as
`csu_top_signoff_29`), and every project check (scan flush, the four-state
reset on the RTL and both netlists in three power-ups, the 37 floorplan
and scan targets, the floorplan check after placement, pins, spares at
both levels, slices, SLVT, clock correlation on 96 nets at 0.00 ps, flat
timing at SS and FF, the command FIFO's crossing check). `make handoff` on the same clone,
brought to commit 718f2ad (records, documents and the cell class script
beyond e3da490), then handed release 1.6 off in 30 minutes: 12
standalone timing sessions agreeing with the final layouts within 0.01 ps,
the port clock change against release 1.5 and a manifest of 51 files.
The figures above are that rebuild's (run record "Release 1.6: the command
port's acknowledges and full scan", sections 7 to 10); later commits add
records, documents and the class of the scan multiplexers in
`scripts/cell_classes.py` only. CI (`.ci/run`, empty `HOME`) passed on a
clean clone of e1b1f58 in 14.8 minutes. Release 1.5's clean rebuild of
e87215f (99 minutes, no failing step) is in its run record, sections 6 to
9, and release 1.4's clean rebuild of e931374 (101 minutes) in its run
record, sections 5 to 7.
