# Dinslaken-SVC

Dinslaken-SVC is the surround-view compositor of an articulated truck. It takes
the tractor's stitched ground map as a 32-bit YUV 4:2:2 AXI4-Stream, finds the
trailer's hitch angle from the edges around the kingpin, rotates the trailer
camera's map (fetched in tiles over a 64-bit AXI4 read port) to that angle,
blends it in and streams the result out exactly 2,056 cycles after each beat
entered. It is one block in IHP SG13G2 at 155 MHz, about 100,000 cells and 18
SRAMs placed flat, with an always-on domain (`VDD_AON`) and a switchable
trailer domain (`VDD_TRL`).

![Routed layout, run 021](runs/021-routed.png)

Release 1.5 is commit `01c913f` (release 1.4 was `867fa90`, run 020). It
holds the RTL (`rtl/`), the testbench and its cases (`tb/`, `tests/`,
`model/`), the constraints of each mode and the UPF (`constraints/`), the
flow's scripts (`flow/`, `Makefile`), the sign-off configuration and open
items (`signoff/`), the documents (`doc/`), the run records (`runs/`), and
the targets that build the views: `make signoff` for the layout and its
checks, and `make handoff` for the hand-off views, read back by
`make handoff-check`. The RTL is that of release 1.0. Release 1.5 gives
the always-on band six more rows of logic, taken from the trailer, and
keeps the placer off a strip along the cache column's east face, which
took global-route overflow from 3 tracks to none; and the routed repair now
works under the constraints of every mode, not only the functional ones
(run 021). Release 1.4 had built `clk_core`'s tree from the floorplan,
which brought its mean arrival at the slow corner from 4.73 to 3.23 ns
(run 020).

The design is **signed off** by the sign-off command. `make signoff` in a
clean clone at commit `01c913f` (run 021) rebuilt synthesis, the flow and
the routed repair to the merged GDS, and the whole sign-off run in all four
modes (func, trl_off, shift, mbist) at the slow, typical and fast corners
ended `SIGNOFF PASS dinslaken_svc: 29 passed`, and every own check of the
target passed. `signoff/pending` is empty: global route ends with no
overflow before detailed routing. The hand-off read-back, which the target
does not run, fails one of its 27 checks by 8 ps (listed below). The
commits after `01c913f` change CI, the cores of the netlist power
simulation and the documents, and no layout. The
design has one level: it is placed and timed flat, and its flat timing is
the sign-off run's own.

## Targets and results

Figures are from run 021 (`make signoff` at `01c913f`) unless the row names
another run.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Latency, input beat to output beat | exactly 2,056 cycles | 2,056 for every beat (min 2,056, max 2,056) | run 021, sign-off bench |
| Hitch search after the region's last beat | at most 1,500 cycles | 937 at 70 columns | run 021, sign-off bench |
| Throughput | 1,000 pairs per 1,000 cycles | 1,000 | run 021, sign-off bench |
| Underruns in the sustained workload | 0 | 0 | run 021, sign-off bench |
| Cells | about 100,000 | 99,683 without buffers (105,039 with), 23,159 flip-flops | run 021, synthesis |
| Outline | 2:1, at most 6.29 mm2 (fixed at the RTL freeze) | 3,545.28 x 1,772.64 um, 6.28 mm2, aspect 2.000 | run 021 |
| Starting utilization | 62% | 62.0% | run 021, floorplan |
| Setup, every mode, slow corner, clk_core 155 MHz | 0 | +0.078 ns (shift mode +0.979 ns) | run 021, sign-off slack |
| Hold, every mode and corner | 0 | +0.063 ns | run 021, sign-off slack |
| Port registers near the mean clock arrival | 0.5 ns | 0.341 ns (clk_core; clk_fabric 0.022 ns) | run 021, sign-off clocks |
| Slew, load and fanout limits | none over | none over | run 021, sign-off electrical |
| Global-route overflow | 0 before detailed routing | 0 (3 in run 020); 6 with every layer's reserve raised by 5% (5 in run 020), one track on each of six edges; the router ends with 0 violations | run 021 |
| DRC, LVS, routing and antenna checks | clean | pass | run 021 |
| Static IR drop at the peak workload | 1.6% | VDD_AON 0.65%, VDD_TRL 1.33%, VSS 1.04% | run 021, sign-off ir |
| Power in the search window | none | 251.4 mW | run 021, sign-off power |
| Line and branch coverage | 90% | 98.6% of lines, 95.4% of branches | run 021, sign-off coverage |
| Mutants caught | 85% of all, 70% in control | 29 of 30, 19 of 20 | run 021, sign-off mutants |
| Equivalence of the final netlist with the RTL | proved | proved in two steps (RTL to synthesized, synthesized to final), and a planted fault is found | run 021, `make signoff` |
| Scan shift through all 16 chains, final netlist | every chain | pass | run 021, `make signoff` |
| Memory BIST through the TAP on all 18 SRAMs, final netlist | every SRAM | pass on all 18, and its copies with one SRAM's read data corrupted fail | run 021, `make signoff` |
| Power down and up on the final netlist, trailer outputs unknown while off | no always-on flop or output unknown | cases `power_owed`, `power`, `power_rate` and `axi` pass; the four bad copies fail as they must | run 021, `make signoff` |
| Hand-off views built and read back | every view | 26 of 27 read back clean: the Liberty models within 7.6 ps of the block's port report and flat timing within 11.6 ps of it, except `axi_rvalid`'s hold at the slow corner, 33 ps apart against a tolerance of 25 ps (listed below); the broken copy is refused | run 021, `make handoff`, `make handoff-check`, `make handoff-check-bad` |

Not done:

- clk_core's tree is built from the floorplan: its mean arrival at the
  slow corner is 3.20 ns (always-on 3.04, trailer 3.25, SRAM clock
  pins 2.02 ns; `make clock-report`, run 021; 4.73 ns with the tree
  builder in run 019). Its trunk keeps the default routing rules:
  a trial that held the clock nets above the leaves to Metal4 and Metal5,
  with twice the spacing on the long ones, left 2 tracks of overflow and
  lost 0.12 ns of setup at global route, and in the kit's technology file
  those layers have the same sheet resistance as Metal2 and Metal3 (run 021).
- The flow's routed repair reads +0.090 ns on sign-off's worst setup path,
  where sign-off reads +0.078 ns, a residual of 12 ps against the aim of
  50 ps (run 021); it was not broken down.
- Routed with every layer's reserve raised by 5%, the layout leaves one
  track over on each of six edges (run 021): the flow's overflow is zero,
  but with little to spare.
- The hand-off read-back fails one of its 27 checks on run 021's views:
  at the slow corner, flat timing in OpenSTA reads `axi_rvalid`'s hold
  33 ps above the block's port report (0.872 against 0.839 ns), against a
  tolerance of 25 ps. The two timers take different arcs of the Liberty's
  state-dependent timing of one `sg13g2_a22oi_1` on that path (0.098 and
  0.065 ns); the port report, from which the models are written, is the
  stricter. It is a listed miss; the check is unchanged.
- CI meets the specification's aim of 30 minutes only with the machine to
  itself (21.7 minutes alone, 56 beside a release run; see below).
- A probe draw of the mutants with another seed (`--seed 2`) caught 24 of
  30 and 13 of 20 at commit `ba03c68`. Bench cases added after release 1.0
  (from `032ee8f`) raise it to 29 of 30 and 15 of 20, both limits met; the
  verification document names the six survivors: two BIST fail flags that
  only the unit test with faulty SRAMs catches, one proved equivalent and
  three argued equivalent without a proof.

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

The outline and the starting utilization above were fixed with the freeze.

## Building and testing

The test command is

    make ci

which runs the project's own checks on bad inputs, the reference model's
tests, the unit tests, sign-off's lock, design, bench, mutant and coverage
checks, the second bench's eight cases, the testbench in the four-state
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
after `make gds`; it took 29 minutes on eight cores in run 021. `make ci` runs its functional checks beside the flow. After the GDS, three groups run side by side on cores of their own: sign-off's routing and slack checks, the equivalence checks with the scan and MBIST simulations of the final netlist, and the final netlist's power simulation, the longest. In a clean-clone run at `35e9eb9` with an empty HOME, alone on the 15 cores (run 021), it passed in 1,300 s (21.7 minutes), within the specification's aim of 30 minutes. At `01c913f`, beside a release run and on 7 of the cores, it had taken 56 minutes.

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
