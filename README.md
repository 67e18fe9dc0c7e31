# Dinslaken-SVC

Dinslaken-SVC is the surround-view compositor of an articulated truck. It takes
the tractor's stitched ground map as a 32-bit YUV 4:2:2 AXI4-Stream, finds the
trailer's hitch angle from the edges around the kingpin, rotates the trailer
camera's map (fetched in tiles over a 64-bit AXI4 read port) to that angle,
blends it in and streams the result out exactly 2,056 cycles after each beat
entered. It is one block in IHP SG13G2 at 155 MHz, about 100,000 cells and 18
SRAMs placed flat, with an always-on domain (`VDD_AON`) and a switchable
trailer domain (`VDD_TRL`).

![Routed layout, run 026](runs/026-routed.png)

Release 1.9 is the layout of commit `9c9e1b9` (run 026; release 1.8 was
`217ca01`, run 024). It holds the RTL (`rtl/`), the testbench and its cases
(`tb/`, `tests/`, `model/`), the constraints of each mode and the UPF
(`constraints/`), the flow's scripts (`flow/`, `Makefile`), the sign-off
configuration and open items (`signoff/`), the documents (`doc/`), the run
records (`runs/`), and the targets that build the views: `make signoff` for
the layout and its checks, and `make handoff` for the hand-off views, read
back by `make handoff-check`. Release 1.9 mends the remapper within the
specification's bounds: each cache bank writes its fills from a holding
register, so fills no longer wait behind the reader; the walker may run 8
rows ahead of the output, and the early frame is sampled 600 cycles after
its start of frame, so back-to-back whole-frame overlays no longer underrun
(DR-31); every frame keeps the output set that it was sampled with, so a
prefetch is never given up; tiles shared between frames are held once and
keep their owner's row stamp; and a frame with `BLEND` off counts no
underrun. One bandwidth case remains (DR-38, below). The block is laid out
again from synthesis. Two last flow stages close it: `14_drivers` takes
delay buffers of the clock tree out ahead of failing launches where hold
allows and buffers weak drivers on failing paths, and `15_straps` widens
the trailer's supply straps on TopMetal1. No metal patch is involved.

The design is **signed off** at this release: the sign-off command's whole
run on the layout of `9c9e1b9` (run 026, in a clean clone holding the
release clone's stages, on all 15 cores, 39 minutes) ended `SIGNOFF PASS
dinslaken_svc: 29 passed`. The project's own steps passed on the layout
before `15_straps`, which has the same netlist file (`make signoff` at
`f94a9f7`, below). Setup closes with +0.008 ns and the static drop on
VDD_TRL is 1.53%, both close to their limits. The design has one level: it
is placed and timed flat.

## Targets and results

Figures are from run 026 (the layout of `9c9e1b9` and the sign-off
command's items named) unless the row names another run.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Latency, input beat to output beat | exactly 2,056 cycles | 2,056 for every beat | run 026, sign-off bench |
| Hitch search after the region's last beat | at most 1,500 cycles | 937 at 70 columns | as above |
| Throughput | 1,000 pairs per 1,000 cycles | 1,000 | as above |
| Underruns in the sustained workload | 0 | 0 | as above |
| Overlays from rows 0 to 3, within the Remapper's bounds | no underrun | none in 43 bench cases; **`overlay_full_train` underruns** (DR-38, beyond the slave's bandwidth), listed | bench at `2cef57e`; bench item passed in run 026 |
| Cells | about 100,000 | **129,982** without buffers (135,392 with), 27,463 flip-flops | run 026, synthesis |
| Outline | 2:1, at most 6.29 mm2 (fixed at the RTL freeze) | 3,545.28 x 1,772.64 um, 6.28 mm2, aspect 2.000 | run 026 |
| Starting utilization | 62% | **70.6%** (69.4% in run 024) | run 026, floorplan |
| Setup, every mode, slow corner, clk_core 155 MHz | 0 | +0.008 ns (+0.014 ns before `15_straps`, -0.229 ns on CI's first layout of this RTL) | run 026, sign-off slack |
| Hold, every mode and corner | 0 | +0.062 ns | run 026, sign-off slack |
| Slew, load and fanout limits | none over | none over | run 026, sign-off, electrical |
| Clock crossings | every one listed with a scheme | every one listed (0 unlisted in every mode) | run 026, sign-off, crossings |
| Global-route overflow | 0 before detailed routing | **519 tracks**, listed in `signoff/pending`; the router and both routed repair stages end with 0 violations | run 026 |
| Antenna, placement, grid, structure, equivalence to the synthesized netlist | pass | pass | run 026, sign-off |
| DRC, LVS, routing, IR drop, power, clocks, final netlist against the RTL | pass, 1.6%, none | pass; drop 0.65% on VDD_AON, **1.53%** on VDD_TRL (1.62% before `15_straps`), 1.33% on VSS at 312.7 mW; clk_core port skew 0.300 ns | run 026, sign-off |
| Line and branch coverage | 90% | 98.4% of lines, 96.0% of branches (96.1 and 92.9% by the design's own bench) | run 026, sign-off; own-bench figures from CI at `d5874a7` |
| Mutants caught | 85% of all, 70% in control | 29 of 30 and 15 of 20 with both benches; **86.7% of all and 65.0% of control by the design's own bench** | run 026, sign-off |
| Equivalence of the final netlist with the RTL (own) | proved | proved in two steps (RTL to synthesized, synthesized to final), and a planted fault is found; sign-off's rtl item passed as well | run 026 (`make signoff` at `f94a9f7`, same netlist) |
| Scan shift through all 16 chains, final netlist | every chain | pass | run 026 (`make signoff` at `f94a9f7`, same netlist) |
| Memory BIST through the TAP on all 18 SRAMs, final netlist | every SRAM | pass, and the corrupted copies fail | run 026 (`make signoff` at `f94a9f7`, same netlist) |
| Power down and up on the final netlist | no always-on flop or output unknown | cases `power`, `power_owed`, `power_rate` and `axi` pass; the bad copies fail as they must | run 026 (`make signoff` at `f94a9f7`, same netlist) |
| clk_core at the slow corner | | mean arrival 3.566 ns, skew 0.599 ns | run 026 (`make signoff` at `f94a9f7`, same netlist), `make clock-report` |
| Hand-off views built and read back | every view | **26 of 27** on the layout before `15_straps` and on a trial with 28 um straps: the slow Liberty shell's hold at `axi_rdata[55]` is 27.3 ps off the block (tolerance 25 ps); not built on the final layout | run 026, `make handoff-check` |

Not done:

- Back-to-back frames of about 4 rows whose overlays cover rows 0 to 3 with
  wide windows on maps of their own need more tiles than the slave's bound
  delivers (DR-38): rows 0 to 3 of a 120-beat window at 30 to 60 degrees
  take 85 to 110 tiles, and 8 bursts outstanding at 64 cycles of latency
  give at most 86 in a frame's 807 cycles. No design that fetches each
  frame's tiles once meets the specification's promise there, so its bound
  needs a decision. The bench case `overlay_full_train` fails and stands in
  `signoff/pending` and out of sign-off's second bench. In random draws
  (`scripts/overlay_draws.py`, run 025's record) 8 of 100 trains of 4-row
  frames failed, each with two or more wide overlays from row 0 or 1 in a
  row.
- A trailer reset while a frame started before it is still in the delay
  line can sample the next frame with the older frame's copy (DR-42,
  reasoned, open); the model refuses such inputs.
- No bench case rewrites the tile map between two frames that share tiles
  (DR-32), fills a cache group (DR-37) or has an undrawn frame between two
  drawn ones at a slave latency of 4 (DR-39). The entry occupancy of DR-37
  is sampled, not bounded.
- Global route leaves 519 tracks over before detailed routing (run 026),
  330 of them at the west strip's mouth beside the line buffers (x 0 to
  200 um, y 600 to 1,000 um); the router and both routed repair stages end
  with 0 violations. It stands in `signoff/pending`.
- The starting utilization of the fixed outline is above the
  specification's 62%, and synthesis gives 129,982 cells without buffers
  (135,392 with) against about 100,000 (run 026).
- Setup closes at sign-off with +0.014 ns (run 026). The trailer is full
  around the correlator's first column (85 to 100% of each 50 um tile holds
  cells), so the driver stage could keep only 13 of its 24 buffers there,
  and the rest of the margin comes from four delay buffers taken out of the
  clock tree. The flow's own timing reads -0.097 ns on the same layout, so a
  small change upstream can need another pass.
- TopMetal1 covers about 48% of the trailer with the widened straps. The
  sign-off command's drc item does not check density, and no density deck
  was run.
- Sign-off's mutant draw in run 026 caught 86.7% of all and 65.0% of the
  control mutants by the design's own bench, which binds at a release
  (limit 70%). Every survivor but 91 has a test that fails on it or a
  proof, outside that count: 1 (proved equivalent), 91 (the early frame's guard
  constant, no test tells it apart), 97 (`test_search_edge` and the new
  `test_search_edge_held`), 100 (`test_remap_frame_end`), 106 and 110
  (`tb_svc_tile_tags`). Sign-off's count leaves unit tests out.
- The hand-off views were built on run 026's layout before `15_straps` and
  on a trial with 28 um straps, not on the final layout. Both read back 26
  of 27: the slow Liberty shell's hold at `axi_rdata[55]` is 27.3 ps off the
  block, against a tolerance of 25 ps, as `axi_rvalid` was at release 1.8.
- The single capture stage that closes the AXI clamps has little time to
  settle before the pins (DR-29, reasoned, open).
- clk_core's tree is built from the floorplan: its mean arrival at the
  slow corner and its skew are in the targets table.
  A trunk on Metal4 and Metal5 with wider spacing lost 0.12 ns of setup at
  global route in run 021 and was left out.
- The formal proofs of the template path (`tests/formal/run.sh open_store`
  and `open_reset`) end at their 60-minute time-out without a result.
- CI and a release run side by side need more than the machine's 47 GB of
  memory with this netlist (run 023); run them one after the other. CI's
  physical group at `c54edc7` failed sign-off's slack check on the first
  layout of `2cef57e` (-0.229 ns, mended in run 026), and its layout checks
  had laid the block out again under that check, because they were given
  other `FLOW_CPUS` and `FLOW_THREADS` (mended with `CHECK_CPUS`). CI did not
  run again on the final commit before landing; its changed functional parts
  (the search unit tests and the four-state simulation) passed.

## RTL freeze

The RTL was frozen at commit `8755c49`. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit, and CI measures
coverage on every landing. The changes made since, each reviewed as the
table in `doc/design_review.rst` records where the architecture changed:

- The power sequencer lowers `pwr_trl_ack` only once the AXI clamps are
  closed (DR-21), because the netlist power simulation failed without it.
- The delay line carries its read word across the north band in two
  register stages (DR-22), because sign-off failed setup by 0.57 ns there.
- The tile port carries fill beats to the remapper through a register stage
  (DR-23), and the remapper picks each cache pair's pixels before the pixel
  block register, because of the global-route timing and congestion reports.
- SRAMs that write whole words have their mask pins tied, not registered,
  because of the congestion report.
- The trailer passes no beat to the edge unit until it has seen a start of
  frame after its reset (DR-24), because the netlist power simulation's
  case `power` failed without it.
- Release 1.6 (DR-25 to DR-27), each change because a bench case, a unit
  test or the structural check of the clk_fabric inputs failed without it:
  the remapper starts an overlay in rows 0 to 3 before its output start of
  frame, copies its frame's output set from one bus at the frame's start,
  holds the walker while the tile port is stopped and steps rows without a
  window beat; the edge unit bins odd-width back-to-back regions exactly and
  carries each pixel's own settings; a due template swap waits for the
  search of an ended region; the power sequencer sets `power_lost` at every
  loss and holds the trailer reset while beats are owed; the TAP ignores a
  start request left high across a core reset; and the AXI clamps close on
  `clk_fabric` while the core reset reaches the fabric side through a
  synchronizer. The global-route congestion report of run 022 gave the
  one-bus form.
- Release 1.7 (DR-28), because the bench cases `overlay_early_end` and
  `overlay_close_frames` failed without it: the remapper arms an early
  frame also with two output sets queued, launches it once the walker has
  finished the previous frame, shares the tile cache with that frame by
  owner and row stamp, keeps each frame's mapping parameters per parity,
  and counts window beats that pass before their frame is set up. The
  configuration unit gives the remapper the `next_pair` flag.
- Release 1.8 (DR-30 to DR-36), because the bench cases
  `overlay_close_frames`, `overlay_frame_train`, `overlay_same_row`,
  `overlay_full_frames`, `overlay_early_pair` and `overlay_set_replaced`
  failed without it: the tile tags form four fully associative groups of 64
  entries, every start of frame that the delay line keeps is queued so that
  each frame is armed at its own moment (1,000 cycles after its start), the
  early frame takes the set that its output start of frame takes and is
  armed again when that set is replaced, and an early frame with the
  previous frame's set and angle uses its tiles requested after its own
  start. The configuration unit gives the remapper `next_active` and
  `start_kept` in place of `next_pair`.
- Release 1.9 (DR-31, DR-38 to DR-45), because the bench cases
  `overlay_wide_turn`, `overlay_wide_frames`, `overlay_shared_tiles`,
  `overlay_dropped_prefetch`, `overlay_late_set`, `overlay_undrawn_frame`
  and `overlay_set_replaced` and the unit test `test_remap_frames` failed
  without it: each cache bank writes its fills from a holding register, so
  fills no longer wait behind the reader, and a tile turns present once its
  last word is written; the walker may run 8 rows ahead of the output after
  a frame's first row (4-bit row stamps) and waits for a free entry after
  its start of frame; every frame is sampled 600 cycles after its start of
  frame and keeps the set it was sampled with (`keep_active` to the
  configuration unit), so a prefetch is never given up; the borrowing
  frame's walker finds the entries lent to it and leaves the owner's row
  stamp; an early launch waits for the start-of-frame guard; and the
  remapper's clock runs at every start of frame and through both guards.
  The configuration unit captures the keep flag in one register (DR-46),
  because sign-off's crossing check failed without it.

The outline and the starting utilization above were fixed with the freeze.

## Building and testing

The test command is

    make ci

which runs the project's own checks on bad inputs, the reference model's
tests, the unit tests, sign-off's lock, design, bench, mutant and coverage
checks, the second bench's thirty-one cases and its listed miss, the structural check of the
clk_fabric inputs, the testbench in the four-state
simulator, the flow at full size through detailed routing and the GDS, the
early sign-off of the placed design, the floorplan check, the equivalence
checks, the scan shift and power-down simulations on the final netlist and
sign-off's routing and slack checks on the routed layout. An own check that fails passes only
while `signoff/pending` lists it (`scripts/open_item.sh`), and sign-off fails
on any miss that `signoff/pending` does not list. `.ci/run` installs what
these need and calls it. Other targets: `make synth`, `make floorplan`,
`make place`, `make cts`, `make groute`, `make route`, `make gds`,
`make final-picture`, `make margin-route`, `make early`, `make check-floorplan`,
`make equivalence`, `make scan-shift`, `tests/run_bench.sh` (testbench cases
in Verilator) and `tests/run_columns.sh` (the search at 40, 41 and 128
columns). A whole sign-off run is `signoff run signoff/dinslaken_svc.toml`
after `make gds`; it took 53 minutes on eight cores in run 026 (44 in run 023). `make ci` runs its functional checks beside the flow. After the GDS, three groups run side by side on cores of their own, given by `CHECK_CPUS` so that the flow's stamps stay valid: sign-off's routing and slack checks, the equivalence checks with the scan and MBIST simulations of the final netlist, and the final netlist's power simulation, the longest. In a clean clone at `ea5f07a` with an empty HOME, alone on the 15 cores (run 023), it passed in 1,380 s (23.0 minutes), within the specification's aim of 30 minutes. At `da3904d`, on 7 of the cores beside a release run, it passed in 2,272 s, and the release run beside it ran out of the machine's 47 GB of memory in its sign-off run and was run again alone.

A release is checked with

    make signoff

which rebuilds synthesis, the flow and the routed repair to the merged GDS
and its picture, runs the whole sign-off run into `build/signoff/release` and
then the project's own checks on the final netlist and layout: the scan shift
through every chain, the testbench in the four-state simulator, the netlist
power simulation in all its cases, the floorplan check, MBIST on all 18 SRAMs,
the equivalence check of the final netlist and `make clock-report`. The last
measures the utilization of the core and the skew and insertion delay of each
clock in each domain and at the SRAMs, at the slow and fast corners on
extracted wires, into `reports/clocks.txt` of the flow's build folder. Every
check runs even when one before it has failed, and only a failed build of the
layout stops them. A table of the results closes the run, with each step's log
in `build/release/`. The target fails on any failed step that
`signoff/pending` does not list.

The hand-off views are built from the final layout by `make handoff` into
`build/flow/handoff/` (GDS, abstract LEF, Liberty and SPEF at the slow,
typical and fast corners, the netlists with and without supplies, the SDC of
each mode and the UPF), and `make handoff-check` reads each of them back with
the open tools (OpenSTA, Yosys and KLayout) and fails on any disagreement;
`make handoff-check-bad` shows it refusing a broken copy. Neither target
starts a layout stage. `doc/integration.rst` holds what the chip needs
beyond the views.

Tools the project needs, besides the open tools named in `tools/README.rst`:

- `signoff`, the sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools listed with
  their versions in `tools/README.rst`. Everything that names them lives in
  `tools/`.
- The IHP SG13G2 kit under `$PDK_ROOT`.

`build/` holds every generated file and is not committed.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `dinslaken_svc` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the generator of the test cases |
| `tests/` | generated test cases, unit tests, runners |
| `constraints/` | SDC for each mode (func, trl_off, shift, mbist) and the UPF |
| `flow/` | the flow's stages: floorplan, macros, pins, grids, scan, placement, clock trees, routing, GDS |
| `tools/` | the make include, synthesis script and notes for the tools |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, unit boundaries, verification, design review |
| `runs/` | the table of runs and a record of each run that decided something |
