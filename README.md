# Dinslaken-SVC

Dinslaken-SVC is the surround-view compositor of an articulated truck. It takes
the tractor's stitched ground map as a 32-bit YUV 4:2:2 AXI4-Stream, finds the
trailer's hitch angle from the edges around the kingpin, rotates the trailer
camera's map (fetched in tiles over a 64-bit AXI4 read port) to that angle,
blends it in and streams the result out exactly 2,056 cycles after each beat
entered. It is one block in IHP SG13G2 at 155 MHz, about 100,000 cells and 18
SRAMs placed flat, with an always-on domain (`VDD_AON`) and a switchable
trailer domain (`VDD_TRL`).

![Routed layout, run 011](runs/011-routed.png)

The design is **not signed off**. The RTL is frozen (commit `8755c49`), and
the flow takes it at full size through placement, clock trees, global and
detailed routing to a merged GDS, which CI rebuilds on every landing. A whole
sign-off run in all four modes (func, trl_off, shift, mbist) at the slow,
typical and fast corners has been made on that layout (run 011): every miss it
found stands in `signoff/pending` with its figure. The design has one level:
it is placed and timed flat, and its flat timing is the sign-off run's own.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Latency, input beat to output beat | exactly 2,056 cycles | 2,056 for every beat (min 2,056, max 2,056) | testbench `workload`, sign-off bench check |
| Hitch search after the region's last beat | at most 1,500 cycles | 937 at 70 columns | testbench `workload` |
| Throughput | 1,000 pairs per 1,000 cycles | 1,000 | testbench `workload` |
| Underruns in the sustained workload | 0 | 0 | testbench `workload` |
| Cells | about 100,000 | 100,460 without buffers (105,716 with), 23,599 flip-flops | runs/011 |
| Outline | 2:1, under 7 mm2 | 3,545.28 x 1,772.64 um, 6.28 mm2, aspect 2.000 | runs/011 |
| Starting utilization | 62% | 62.6% | runs/011 |
| Setup, slow corner, clk_core 155 MHz | 0 | -0.831 ns (84 endpoints, TNS -15.24 ns) in func | runs/011, sign-off slack |
| Hold, every mode and corner | 0 | met | runs/011, sign-off slack |
| Global-route overflow | 0 before detailed routing | 1,727 | runs/011 |
| Router DRC and antenna violations | 0 | 0 and 0; sign-off routing and antenna checks pass | runs/011 |
| Static IR drop at the peak workload | 1.6% | VDD_AON 5.14%, VDD_TRL 4.23%, VSS 10.23% | runs/011, sign-off ir |
| Line and branch coverage | 90% | 98.6% of lines, 95.3% of branches | sign-off coverage |
| Equivalence of the final netlist with the RTL | proved | sign-off's check passes; the project's own checker gives no answer | runs/011 |
| Scan shift through all 16 chains, final netlist | every chain | 1,642 shifts, 0 mismatches | runs/011 |
| Mutants caught | 26 of 30, 14 of 20 in control | see runs/011 | sign-off mutant check |

## RTL freeze

The RTL is frozen at commit `8755c49`. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit, and CI measures
coverage on every landing. The outline and the starting utilization above
were fixed with the freeze.

## Building and testing

The test command is

    make ci

which runs the project's own checks on bad inputs, the reference model's
tests, the unit tests, sign-off's lock, design, bench, mutant and coverage
checks, the second bench's eight cases, the testbench in the four-state
simulator, the flow at full size through detailed routing and the GDS, the
early sign-off of the placed design, the floorplan check, the equivalence
checks, the scan shift simulation on the final netlist and sign-off's routing
and slack checks on the routed layout. An own check that fails passes only
while `signoff/pending` lists it (`scripts/open_item.sh`), and sign-off fails
on any miss that `signoff/pending` does not list. `.ci/run` installs what
these need and calls it. Other targets: `make synth`, `make floorplan`,
`make place`, `make cts`, `make groute`, `make route`, `make gds`,
`make final-picture`, `make early`, `make check-floorplan`,
`make equivalence`, `make scan-shift`, `tests/run_bench.sh` (testbench cases
in Verilator) and `tests/run_columns.sh` (the search at 40, 41 and 128
columns). A whole sign-off run is `signoff run signoff/dinslaken_svc.toml`
after `make gds`; it takes about 40 minutes on eight cores.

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
