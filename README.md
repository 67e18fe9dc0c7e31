# Dinslaken-SVC

Dinslaken-SVC is the surround-view compositor of an articulated truck. It takes
the tractor's stitched ground map as a 32-bit YUV 4:2:2 AXI4-Stream, finds the
trailer's hitch angle from the edges around the kingpin, rotates the trailer
camera's map (fetched in tiles over a 64-bit AXI4 read port) to that angle,
blends it in and streams the result out exactly 2,056 cycles after each beat
entered. It is one block in IHP SG13G2 at 155 MHz, about 100,000 cells and 18
SRAMs placed flat, with an always-on domain (`VDD_AON`) and a switchable
trailer domain (`VDD_TRL`).

![Routed layout, run 023](runs/023-routed.png)

Release 1.7 is commit `da3904d` (release 1.6 was `a6b9cae`, run 022). It
holds the RTL (`rtl/`), the testbench and its cases (`tb/`, `tests/`,
`model/`), the constraints of each mode and the UPF (`constraints/`), the
flow's scripts (`flow/`, `Makefile`), the sign-off configuration and open
items (`signoff/`), the documents (`doc/`), the run records (`runs/`), and
the targets that build the views: `make signoff` for the layout and its
checks, and `make handoff` for the hand-off views, read back by
`make handoff-check`. Release 1.7 mends the remapper for overlays that
start in output rows 0 to 3 in frames that follow each other within a few
cycles: such a frame is armed 1,200 cycles after its start of frame, also
with two output sets queued, shares the tile cache with the previous frame
slot by slot, and never leaves a window uncounted (DR-28). One case remains
(DR-30, below). The block is laid out again from synthesis (run 023); the
floorplan gives the trailer's east zone, where the remapper's larger tag
store stands, more room. No ECO script or metal patch is involved.

The design is **signed off** by the sign-off command. `make signoff` in a
clean clone at commit `da3904d` (run 023) rebuilt synthesis, the flow and
the routed repair to the merged GDS, and the whole sign-off run in all four
modes (func, trl_off, shift, mbist) at the slow, typical and fast corners
ended `SIGNOFF PASS dinslaken_svc: 29 passed`; every own check of the target
passed (78 minutes on eight cores). Its first attempt, beside CI, ran out of
memory and was run again alone on the same build. `signoff/pending` lists
two items: global route leaves 11 tracks over before detailed routing, where
the rule is none, and the bench case `overlay_close_frames` fails in rows 0
to 3 (DR-30, below). The commits after `da3904d` hold the records and the
documents, and no layout. The design has one level: it is placed and timed
flat, and its flat timing is the sign-off run's own.

## Targets and results

Figures are from run 023 (`make signoff` at `da3904d`) unless the row names
another run.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Latency, input beat to output beat | exactly 2,056 cycles | 2,056 for every beat (min 2,056, max 2,056) | run 023, sign-off bench |
| Hitch search after the region's last beat | at most 1,500 cycles | 937 at 70 columns | run 023, sign-off bench |
| Throughput | 1,000 pairs per 1,000 cycles | 1,000 | run 023, sign-off bench |
| Underruns in the sustained workload | 0 | 0 | run 023, sign-off bench |
| Cells | about 100,000 | 111,569 without buffers (117,418 with), 24,692 flip-flops | run 023, synthesis |
| Outline | 2:1, at most 6.29 mm2 (fixed at the RTL freeze) | 3,545.28 x 1,772.64 um, 6.28 mm2, aspect 2.000 | run 023 |
| Starting utilization | 62% | **65.2%** (62.4% in run 022) | run 023, floorplan |
| Setup, every mode, slow corner, clk_core 155 MHz | 0 | +0.037 ns, `axi_rdata[36]` to the read FIFO (recovery +0.290 ns, shift mode +0.687 ns) | run 023, sign-off slack |
| Hold, every mode and corner | 0 | +0.066 ns | run 023, sign-off slack |
| Port registers near the mean clock arrival | 0.5 ns | 0.318 ns (clk_core; clk_fabric 0.056 ns) | run 023, sign-off clocks |
| Slew, load and fanout limits | none over | none over | run 023, sign-off electrical |
| Global-route overflow | 0 before detailed routing | **11 tracks** on ten edges (106 with run 022's floorplan), listed in `signoff/pending`; the router ends with 0 violations | run 023 |
| DRC, LVS, routing and antenna checks | clean | pass | run 023 |
| Static IR drop at the peak workload | 1.6% | VDD_AON 0.73%, VDD_TRL 1.42%, VSS 1.15% | run 023, sign-off ir |
| Power in the search window | none | 266.1 mW | run 023, sign-off power |
| Line and branch coverage | 90% | 98.3% of lines, 96.0% of branches (96.5 and 93.7% by the design's own bench) | run 023, sign-off coverage |
| Mutants caught | 85% of all, 70% in control | 29 of 30, 15 of 20 (90.0% and 70.0% by the design's own bench, which binds) | run 023, sign-off mutants |
| Equivalence of the final netlist with the RTL | proved | proved in two steps (RTL to synthesized, synthesized to final), and a planted fault is found | run 023, `make signoff` |
| Scan shift through all 16 chains, final netlist | every chain | pass | run 023, `make signoff` |
| Memory BIST through the TAP on all 18 SRAMs, final netlist | every SRAM | pass on all 18, and its copies with one SRAM's read data corrupted fail | run 023, `make signoff` |
| Power down and up on the final netlist, trailer outputs unknown while off | no always-on flop or output unknown | cases `power_owed`, `power_rate`, `axi` and `power` pass; the four bad copies fail as they must | run 023, `make signoff` |
| Hand-off views built and read back | every view | 27 of 27 read back clean: the Liberty models within 3.8 ps of the block's port report and flat timing within 8.4 ps of it; the broken copy is refused | run 023, `make handoff`, `make handoff-check`, `make handoff-check-bad` in the release clone |

Not done:

- An overlay that starts in rows 0 to 3 right after a frame whose overlay
  reaches the last four rows of its frame can underrun in rows 0 to 3, where
  its tiles share a cache slot with the last rows of the previous overlay
  (DR-30). The direct-mapped tile cache of 256 slots cannot hold both
  frames' rows; holding them needs eight ways over 32 sets or twice the
  cache. The specification states the exception, every such pixel is
  counted, and the bench case `overlay_close_frames` (236 failing beats of
  rows 0 to 3) stands in `signoff/pending` and out of sign-off's second
  bench.
- Global route leaves 11 tracks over on ten gcell edges before detailed
  routing (run 023), at the mouths of the cache column's pair rows on the
  remapper's nets. Across eight floorplan settings the overflow jumped
  between 11 and 164 tracks without a trend. The margin route (every
  reserve raised by 5%) was not run on this layout. It stands in
  `signoff/pending`.
- The starting utilization of the fixed outline is 65.2% against the
  specification's 62%, and synthesis gives 111,569 cells without buffers
  (117,418 with) against about 100,000: release 1.7 added 11,000 cells,
  8,100 of them in the tile tags, and 1,300 flip-flops.
- The routed repair's step that moves a repair cell of an always-on net out
  of the trailer failed in one floorplan trial (west strip floor 115 um),
  leaving two such buffers and two routing violations at the band's lowest
  row; the release layout passed it.
- The single capture stage that closes the AXI clamps has little time to
  settle before the pins (DR-29, reasoned, open).
- clk_core's tree is built from the floorplan: its mean arrival at the
  slow corner is 3.17 ns and its skew 0.638 ns (run 023, sign-off clocks).
  A trunk on Metal4 and Metal5 with wider spacing lost 0.12 ns of setup at
  global route in run 021 and was left out.
- Sign-off's mutant draw at this release leaves survivors in control logic
  that its count cannot see caught: the remapper's `walk_flush` term (unit
  test `test_remap_frame_end` fails on it), two tag-store mutants (unit test
  `tb_svc_tile_tags` fails on both), the polar map's lost-write compare
  (`test_search_edge`), and the early frame's guard read as 44 cycles
  instead of 40, which no test tells apart (`doc/verification.rst`).
- The formal proofs of the template path (`tests/formal/run.sh open_store`
  and `open_reset`) end at their 60-minute time-out without a result.
- CI and a release run side by side need more than the machine's 47 GB of
  memory with this netlist (run 023); run them one after the other.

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
