# Dinslaken-SVC

Dinslaken-SVC is the surround-view compositor of an articulated truck. It takes
the tractor's stitched ground map as a 32-bit YUV 4:2:2 AXI4-Stream, finds the
trailer's hitch angle from the edges around the kingpin, rotates the trailer
camera's map (fetched in tiles over a 64-bit AXI4 read port) to that angle,
blends it in and streams the result out exactly 2,056 cycles after each beat
entered. It is one block in IHP SG13G2 at 155 MHz, about 100,000 cells and 18
SRAMs placed flat, with an always-on domain (`VDD_AON`) and a switchable
trailer domain (`VDD_TRL`).

![Routed layout, run 024](runs/024-routed.png)

Release 1.8 is commit `217ca01` (release 1.7 was `da3904d`, run 023). It
holds the RTL (`rtl/`), the testbench and its cases (`tb/`, `tests/`,
`model/`), the constraints of each mode and the UPF (`constraints/`), the
flow's scripts (`flow/`, `Makefile`), the sign-off configuration and open
items (`signoff/`), the documents (`doc/`), the run records (`runs/`), and
the targets that build the views: `make signoff` for the layout and its
checks, and `make handoff` for the hand-off views, read back by
`make handoff-check`. Release 1.8 mends the remapper for overlays that
start in output rows 0 to 3: the tile tags are fully associative within
each of four parity groups, so the previous frame's last rows and the early
frame's first rows no longer contend for one slot (DR-30); every start of
frame is queued, so each frame is armed at its own moment, 1,000 cycles
after its start; and the early frame takes the set that its output start
of frame takes. One bandwidth case remains (DR-31, below). The block is
laid out again from synthesis (run 024); the floorplan gives the trailer's
west strip more room. No ECO script or metal patch is involved.

The design is **not signed off** at this release. `make signoff` in a
clean clone at commit `1440ab0`, whose tree is that of `217ca01` (run 024),
rebuilt synthesis, the flow and the routed repair to the merged GDS, and the
whole sign-off run in all four modes (func, trl_off, shift, mbist) at the
slow, typical and fast corners ended `SIGNOFF FAIL dinslaken_svc: 28
passed; failed: rtl`. Every other check passed, timing among them. The
failing item compares the final netlist's registers with the RTL's: the
sign-off command names the tag store's unpacked arrays differently from
synthesis, so those registers stay unpaired, as they did in run 023, and the
owner registers that do pair now depend on them and read as differing.
Sign-off proved all 80 outputs equal to the RTL, and the project's own
equivalence of the final netlist found no difference in its two steps (RTL
to synthesized by `make equivalence`, synthesized to final by `make
signoff`), which stands in for the item.
The item stands in `signoff/pending` as a 'tool:' row, added after the run.
`signoff/pending` also lists global route's 192 tracks over before detailed
routing and the bench case `overlay_wide_turn` (DR-31). The commits after
`217ca01` hold the records and the documents, and no layout. The design has one
level: it is placed and timed flat, and its flat timing is the sign-off
run's own.

## Targets and results

Figures are from run 024 (`make signoff` at `1440ab0`) unless the row names
another run.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Latency, input beat to output beat | exactly 2,056 cycles | 2,056 for every beat (min 2,056, max 2,056) | run 024, sign-off bench |
| Hitch search after the region's last beat | at most 1,500 cycles | 937 at 70 columns | run 024, sign-off bench |
| Throughput | 1,000 pairs per 1,000 cycles | 1,000 | run 024, sign-off bench |
| Underruns in the sustained workload | 0 | 0 | run 024, sign-off bench |
| Overlays from rows 0 to 3, within the Remapper's bounds | no underrun | none in 37 bench cases; **`overlay_wide_turn` underruns in rows 0 and 1** (DR-31), listed | run 024, CI's bench |
| Cells | about 100,000 | **126,217** without buffers (132,573 with), 26,600 flip-flops | run 024, synthesis |
| Outline | 2:1, at most 6.29 mm2 (fixed at the RTL freeze) | 3,545.28 x 1,772.64 um, 6.28 mm2, aspect 2.000 | run 024 |
| Starting utilization | 62% | **69.4%** (65.2% in run 023) | run 024, floorplan |
| Setup, every mode, slow corner, clk_core 155 MHz | 0 | +0.052 ns, the delay line's half select to a bank beat register (recovery +0.101 ns, shift mode +1.331 ns) | run 024, sign-off slack |
| Hold, every mode and corner | 0 | +0.067 ns | run 024, sign-off slack |
| Port registers near the mean clock arrival | 0.5 ns | 0.319 ns (clk_core; clk_fabric 0.417 ns) | run 024, sign-off clocks |
| Slew, load and fanout limits | none over | none over | run 024, sign-off electrical |
| Global-route overflow | 0 before detailed routing | **192 tracks** on 132 edges (1,025 with run 023's floorplan), listed in `signoff/pending`; the router ends with 0 violations | run 024 |
| DRC, LVS, routing and antenna checks | clean | pass | run 024 |
| Final netlist against the RTL (sign-off) | pass | **fail**: 597 of 23,378 registers read as differing, all in or behind the tag store's unpaired arrays; 80 of 80 outputs proved equal; listed as a 'tool:' row | run 024, sign-off rtl |
| Static IR drop at the peak workload | 1.6% | VDD_AON 0.84%, VDD_TRL 1.42%, VSS 1.36% | run 024, sign-off ir |
| Power in the search window | none | 283.4 mW | run 024, sign-off power |
| Line and branch coverage | 90% | 98.6% of lines, 96.3% of branches (96.0 and 93.0% by the design's own bench) | run 024, sign-off coverage |
| Mutants caught | 85% of all, 70% in control | 27 of 30, 16 of 20 with both benches; **86.7% and 60.0% by the design's own bench**, which binds at a release | run 024, sign-off mutants |
| Equivalence of the final netlist with the RTL (own) | proved | proved in two steps (RTL to synthesized, synthesized to final), and a planted fault is found | run 024, `make equivalence` and `make signoff` in the release clone |
| Scan shift through all 16 chains, final netlist | every chain | pass | run 024, `make signoff` |
| Memory BIST through the TAP on all 18 SRAMs, final netlist | every SRAM | pass on all 18, and its copies with one SRAM's read data corrupted fail | run 024, `make signoff` |
| Power down and up on the final netlist, trailer outputs unknown while off | no always-on flop or output unknown | cases `power_owed`, `power_rate`, `axi` and `power` pass; the four bad copies fail as they must | run 024, `make signoff` |
| Hand-off views built and read back | every view | **26 of 27**: the Liberty models within 9.7 ps of the block's port report; flat timing of `axi_rvalid`'s hold at the slow corner is 38.9 ps off, against a tolerance of 25 ps; the broken copy is refused | run 024, `make handoff`, `make handoff-check`, `make handoff-check-bad` in the release clone |

Not done:

- Overlays from rows 0 to 3 after overlays that reach the last row of
  back-to-back frames, with 120-beat windows at -45 degrees, underrun in
  rows 0 and 1 (DR-31): the early prefetch starts only once the previous
  frame's last row has been requested, and that frame's reads hold the
  cache banks that its fills need. The bench case `overlay_wide_turn` fails
  and stands in `signoff/pending` and out of sign-off's second bench. The
  remedy, a write buffer at each cache bank or a second walker context,
  changes the architecture.
- Tile sharing between an early frame and the frame before (same set and
  angle, `OR1 < 8`) is covered by the unit test `tb_svc_tile_tags` and the
  bench's trains, but no bench case rewrites the tile map between two such
  frames (DR-32), sends an equal set after a prefetch has started (DR-35) or
  fills a cache group (DR-37). The entry occupancy of DR-37 is sampled, not
  bounded.
- Global route leaves 192 tracks over on 132 gcell edges before detailed
  routing (run 024), 116 of them at the mouths of the cache column's pair
  rows on the remapper's nets. With the associative tag store the trailer
  region places at 92% of its free area (78% in run 023), and twelve
  floorplan and placement trials left 192 to 213,326 tracks. The margin
  route was not run. It stands in `signoff/pending`.
- The starting utilization of the fixed outline is 69.4% against the
  specification's 62%, and synthesis gives 126,217 cells without buffers
  (132,573 with) against about 100,000: the tag store alone is about 30,000
  cells with 3,844 flip-flops.
- Sign-off's mutant draw caught 86.7% of all and 60.0% of the control
  mutants by the design's own bench, which binds at a release (limit 70%),
  and 90% and 80% with both benches. Among the survivors, the hand-over of
  an entry's stamp (1) and the mark of tiles requested after the last start
  (106) fail the unit test `tb_svc_tile_tags`, which sign-off's count leaves
  out; the relaunch that waits for the dropped walk's fills (5) has no test
  that fails on it, because no case leaves that walk's fills in flight past
  the relaunch's setup.
- A probe of the remapper unit harness (frame A at -60 degrees with a
  110-beat window from a cold cache at slave latency 40, whose walker falls
  behind, then frame B started at its output start of frame) showed 15
  wrong pixels in B's row 1, the same on release 1.7's remapper. It was not
  analysed, and the probe is not in the tree.
- The hand-off views' flat timing of `axi_rvalid`'s hold at the slow corner
  is 38.9 ps off the block's port report, beyond the read-back's 25 ps
  (run 024, `make handoff-check`).
- The routed repair's step that moves a repair cell of an always-on net out
  of the trailer failed in one floorplan trial of run 023 (west strip floor
  115 um); the release layouts passed it.
- The single capture stage that closes the AXI clamps has little time to
  settle before the pins (DR-29, reasoned, open).
- clk_core's tree is built from the floorplan: its mean arrival at the
  slow corner is 3.61 ns and its skew 0.520 ns (run 024, sign-off clocks).
  A trunk on Metal4 and Metal5 with wider spacing lost 0.12 ns of setup at
  global route in run 021 and was left out.
- The formal proofs of the template path (`tests/formal/run.sh open_store`
  and `open_reset`) end at their 60-minute time-out without a result.
- CI and a release run side by side need more than the machine's 47 GB of
  memory with this netlist (run 023); run them one after the other. At
  release 1.8 only CI's functional group ran in a clean clone, beside the
  release run's own steps; CI's physical group did not run before landing.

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

The outline and the starting utilization above were fixed with the freeze.

## Building and testing

The test command is

    make ci

which runs the project's own checks on bad inputs, the reference model's
tests, the unit tests, sign-off's lock, design, bench, mutant and coverage
checks, the second bench's twenty-five cases and its listed miss, the structural check of the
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
after `make gds`; it took 44 minutes on eight cores in run 023 (27 in run 022). `make ci` runs its functional checks beside the flow. After the GDS, three groups run side by side on cores of their own: sign-off's routing and slack checks, the equivalence checks with the scan and MBIST simulations of the final netlist, and the final netlist's power simulation, the longest. In a clean clone at `ea5f07a` with an empty HOME, alone on the 15 cores (run 023), it passed in 1,380 s (23.0 minutes), within the specification's aim of 30 minutes. At `da3904d`, on 7 of the cores beside a release run, it passed in 2,272 s, and the release run beside it ran out of the machine's 47 GB of memory in its sign-off run and was run again alone.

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
