# Dinslaken-SVC

Dinslaken-SVC is the surround-view compositor of an articulated truck. It takes
the tractor's stitched ground map as a 32-bit YUV 4:2:2 AXI4-Stream, finds the
trailer's hitch angle from the edges around the kingpin, rotates the trailer
camera's map (fetched in tiles over a 64-bit AXI4 read port) to that angle,
blends it in and streams the result out exactly 2,056 cycles after each beat
entered. It is one block in IHP SG13G2 at 155 MHz, about 100,000 cells and 18
SRAMs placed flat, with an always-on domain (`VDD_AON`) and a switchable
trailer domain (`VDD_TRL`).

![Placed layout, run 007](runs/007-placed.png)

The design is **not signed off**. The RTL, the testbench and the flow run to a
placed layout, which CI rebuilds at full size on every landing. Clock-tree
and global-route stages exist (`make cts`, `make groute`, runs 009 and 010),
but global routing still overflows (61,501 at run 009), so detailed routing,
GDS and a whole sign-off run are still to come. Every open item stands in
`signoff/pending` with its figure.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Latency, input beat to output beat | exactly 2,056 cycles | 2,056 for every beat (min 2,056, max 2,056) | testbench `workload`, sign-off bench check |
| Hitch search after the region's last beat | at most 1,500 cycles | 937 at 70 columns | testbench `workload` |
| Throughput | 1,000 pairs per 1,000 cycles | 1,000 | testbench `workload` |
| Underruns in the sustained workload | 0 | 0 | testbench `workload` |
| Cells | about 100,000 | 99,902 without buffers at `CORR_COLUMNS` = 70 | runs/005 |
| Outline | 2:1, under 7 mm2 | 3,523.2 x 1,761.6 um, 6.21 mm2, aspect 2.000 | runs/007 |
| Starting utilization | 62% | 62.4% (65.0% after placement and repair) | runs/007 |
| Setup at the slow corner, clk_core 155 MHz, functional mode | WNS at least -0.32 ns placed, 0 signed off | -0.112 ns placed, ideal clocks | runs/007 |
| SRAM read paths, A_CLK to the read register | met | +0.489 ns worst | runs/007 |
| Hold at the fast corner | 0 signed off | -0.314 ns placed, ideal clocks, before hold repair | runs/007 |
| Hold at the fast corner after the clock tree | 0 | -0.536 ns at global route | runs/009 |
| Global-route overflow | 0 | 61,501 | runs/009 |
| Static IR drop | 1.6% at the peak workload | not run | |
| Equivalence, synthesized netlist against RTL | proved | equivalent | `make equivalence` (tools/README.rst) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutant check |

## Building and testing

The test command is

    make ci

which runs the project's own checks on bad inputs, the reference model's
tests, the unit tests, sign-off's lock, design, bench and mutant checks, the
testbench in the four-state simulator, the flow at full size through
placement, the early sign-off of the placed design, the floorplan check, the
equivalence checks and the placed-slack check. An own check that fails passes
only while `signoff/pending` lists it (`scripts/open_item.sh`). It takes about
15 minutes on 15 cores. `.ci/run` installs what these need and calls
it. Other targets: `make synth`, `make floorplan`, `make place`, `make early`,
`make check-floorplan`, `make equivalence`, `tests/run_bench.sh` (all testbench
cases in Verilator) and `tests/run_columns.sh` (the search at 40, 41 and 128
columns).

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
| `flow/` | the flow's stages: floorplan, macros, pins, grids, scan, placement |
| `tools/` | the make include, synthesis script and notes for the tools |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, unit boundaries, verification, design review |
| `runs/` | the table of runs and a record of each run that decided something |
