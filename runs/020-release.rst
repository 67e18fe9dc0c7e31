Release 1.4: clk_core's tree from the floorplan
===============================================

``make signoff SIGNOFF_ONLY=--record`` in a clean clone at commit
``867fa90``: synthesis, the whole flow and the routed repair to the merged
GDS, the whole sign-off run in all four modes at the slow, typical and fast
corners, and the project's own checks on the final netlist and layout. The
sign-off run ended ``SIGNOFF PASS dinslaken_svc: 29 passed`` and every own
step passed, in 75.0 minutes on eight cores; ``runs/signoff.csv`` holds the
sign-off figures. The RTL is that of release 1.0. clk_core's mean arrival
at the slow corner fell from 4.73 to 3.23 ns. Global-route overflow is 3
tracks (1 in run 019), while routing with 5% less capacity left 5 tracks
over where run 019's layout left 39.

.. image:: 020-routed.png

What changed since run 019
--------------------------

- clk_core's tree is built from the floorplan (``flow/cts_floorplan.tcl``,
  now the default of ``CTS_SCRIPT``) instead of by the tree builder.
- The power sequencer's register that releases the trailer's reset,
  ``u_power.trl_rst_n_q``, is placed after global placement on the band's
  lowest row above the top buffer of the trailer's reset tree.
- The domain step gives every buffer, inverter or delay cell driven from
  the trailer to the trailer, also where it feeds an isolation clamp, and
  runs until nothing changes; the routed repair's hazard check allows
  trailer cells to feed clamp inputs.

Results
-------

=====================================  ===================  ===================
Figure                                 Run 019              Run 020
=====================================  ===================  ===================
cells, synthesis                       105,039              105,039
global route overflow                  1                    3
the same with 5% less capacity         39                   5
router DRC violations                  0                    0
setup, worst over modes, slow          +0.168 ns            +0.092 ns
hold, worst over modes and corners     +0.054 ns            +0.051 ns
port skew, worst (functional, 0.5)     0.412 ns             0.376 ns
clk_core skew (sign-off clocks)        0.787 ns             0.601 ns
clk_core mean arrival, slow            4.73 ns              3.23 ns
slew, load and fanout                  none over            none over
IR drop VDD_AON / VDD_TRL / VSS        0.77 / 1.32 / 1.19%  0.76 / 1.26 / 1.13%
power in the search window             243.9 mW             248.7 mW
cell area                              2.4893 mm2           2.4900 mm2
wire length                            8.70 m               8.64 m
line / branch coverage                 98.6 / 95.4%         98.6 / 95.4%
mutants caught, all / control          29 of 30, 19 of 20   29 of 30, 19 of 20
flow's setup / hold, func              +0.112 / +0.055 ns   +0.087 / +0.051 ns
=====================================  ===================  ===================

The worst setup path is the tile port's FIFO read side,
``u_trl.u_tile_port.u_fill_fifo.rd_bin_q[0]`` to
``u_trl.u_tile_port.stage_q[56]`` (+0.092 ns, func, slow). The worst hold
path is the TAP's start request at the fast corner (+0.051 ns). The worst
port skew is now clk_core's ``u_output.out_tdata[21]``, 0.376 ns against
0.5 ns (clk_fabric 0.039 ns, from 0.412 ns). The worst slew margin is at
``u_delay.g_bank[2].u_bank.u_macro/A_DIN[30]``, 0.343 ns against 0.595 ns,
and the worst load ``u_trl.u_tile_port.araddr_q[1]``, 249 fF against 300 fF.

Setup fell from +0.168 to +0.092 ns. On the worst path the capture clock
arrives 0.28 ns before the launch clock (3.11 and 3.39 ns in the flow's
report), a skew inside the trailer's tree. The shorter tree's effect on
setup was not measured path by path, so this run shows no setup gained
from it. Power rose by 4.8 mW (2%), which was not broken down.

Lines of the sign-off report (``build/signoff/release``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  bench        17 of 17 items passed, 54 s
    PASS  structure    7 of 7 items passed, 108 s
    PASS  placement    3 of 3 items passed, 114 s
    PASS  antenna      1 of 1 items passed, 187 s
    PASS  grid         9 of 9 items passed, 259 s
    PASS  equiv        6 of 6 items passed, 359 s
    PASS  coverage     3 of 3 items passed, 365 s
    PASS  crossings    26 of 26 items passed, 474 s
    PASS  macros       11 of 11 items passed, 645 s
    PASS  parasitics   3 of 3 items passed, 648 s
    PASS  electrical   37 of 37 items passed, 651 s
    PASS  corners      18 of 18 items passed, 666 s
    PASS  slack        84 of 84 items passed, 666 s
    PASS  power        5 of 5 items passed, 901 s
    PASS  gatesim      24 of 24 items passed, 1052 s
    PASS  exceptions   3 of 3 items passed, 1259 s
    PASS  constrained  33 of 33 items passed, 1260 s
    PASS  clocks       44 of 44 items passed, 1260 s
    PASS  sdc          40 of 40 items passed, 1261 s
    PASS  routing      6 of 6 items passed, 1338 s
    PASS  ir           3 of 3 items passed, 1386 s
    PASS  lvs          11 of 11 items passed, 1680 s
    PASS  drc          3 of 3 items passed, 1754 s
    PASS  mutants      2 of 2 items passed, 1756 s
    PASS  rtl          7 of 7 items passed, 1844 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS dinslaken_svc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Clock insertion delay
---------------------

``make clock-report`` on the final layout, before (run 019, the builder's
tree) and after (this run), mean arrival and skew in ns:

=========================  ==============  ==============  ==============  ==============
Clock and sinks            Slow, run 019   Slow, run 020   Fast, run 019   Fast, run 020
=========================  ==============  ==============  ==============  ==============
clk_core, all registers    4.728 / 0.727   3.229 / 0.597   2.031 / 0.299   1.412 / 0.239
clk_core, always-on        4.483 / 0.727   3.102 / 0.597   1.915 / 0.299   1.368 / 0.239
clk_core, trailer          4.801 / 0.191   3.267 / 0.275   2.065 / 0.169   1.425 / 0.169
clk_core, SRAM clock pins  3.514 / 0.851   2.027 / 0.286   1.498 / 0.323   0.908 / 0.168
clk_fabric                 1.128 / 0.790   1.185 / 0.430   0.491 / 0.329   0.509 / 0.191
tck                        1.848 / 0.103   1.806 / 0.059   0.797 / 0.038   0.784 / 0.014
=========================  ==============  ==============  ==============  ==============

clk_core's mean arrival fell by 1.5 ns at the slow corner and 0.6 ns at the
fast one. The trunk is built of strong buffers on the default routing
rules; it is not held to Metal4 and Metal5 or given wider spacing; that
was not tried. Before the tree could be used the trailer's
reset recovery had to be mended, and the trials that did so also found the
domain fault below.

Trailer reset recovery
----------------------

Run 019 had tried the floorplan-built tree of ``clk_core`` on its own
floorplan and found the trailer's reset recovery short by 0.99 ns at global
route. The path was timed on that layout at each stage (slow corner, wires
estimated from placement):

====================================  =============  ================  ==========
Stage, tree                           Before tree    Reset tree        Slack
====================================  =============  ================  ==========
clock tree stage, builder's tree      2.1 ns         2.1 ns            +1.27 ns
clock tree stage, floorplan tree      3.9 ns         2.0 ns            -0.60 ns
global route, floorplan tree          3.3 ns         3.5 ns            -1.34 ns
====================================  =============  ================  ==========

``u_power.trl_rst_n_q`` stood at the always-on band's west end
(216, 1,603 um), beside the rest of the power sequencer and its scan
neighbours, while the gates that combine it with the core reset and the top
buffer of the trailer's reset tree stood at (1,835, 1,032 um), in the middle
of the trailer's registers. Its wire crossed 1.6 mm of the band through 10
to 23 repair buffers, some of the smallest size: 2.1 ns after the
builder's tree and 3.9 ns after the floorplan tree, whose stage left a
chain of smaller repeaters on it. The floorplan tree clocks the register
and the trailer's registers within 0.05 ns of each other (3.33 and
3.28 ns), and the repair at global route then cut the reset tree's own
wires into chains of buffers, which made it worse.

The register is now placed after global placement on the band's lowest row
straight above the reset tree's top buffer, found by following its output
through the gates. The register that feeds it is one cycle away and has the
whole period for the move. On the same layout the path then had +2.1 ns at
global route, and the repair left the reset tree alone.

Domains of added cells
----------------------

With the reset path mended, the worst path at the clock tree
stage (-3.3 ns) of the trial that also closed a strip along the cache
column's east face (see Global-route overflow) ran from ``u_trl.u_corr.template_leaf_q[86]`` at
(1,420, 454 um) up to a chain of repair inverters on the band's lowest row
at y 1,481.8 um and back down to the correlator's columns at y 450 um. The
register is also the last of a trailer scan chain, so its net reaches the
isolation clamp of its scan output, ``u_clamp_scan.u_bit[6]``, in the
always-on strip at the die's south-east corner. Repair buffered the
columns and the clamp with shared cells. The domain step gave a cell to the
trailer only when all its loads were in the trailer, so every shared cell
was always-on, and the legalizer took them out of the fence to the nearest
always-on rows, the band's lowest.

At the input of the repair stage 144 trailer nets also reach always-on loads: the
clamps of the search result (37), the pixel block (36), the self-test
results (28), the scan outputs (12), the events, the idle flag and the AXI
address, and the placer's own buffers in front of them. A trailer signal
reaches the always-on domain only through these clamps, whose outputs hold
their value while the trailer is off, so a buffer driven from the trailer
may be powered by the trailer whatever it feeds. The domain step now gives
every buffer, inverter or delay cell driven from the trailer to the trailer,
runs its passes until nothing changes (it had a limit of eight), and the
routed repair's check that no trailer cell feeds an always-on load now
allows clamp inputs. The added cells on the band's lowest row at the clock
tree stage were 70 in run 019's layout and are 42 in this one, and those
left are always-on cells on always-on nets (of those that were read).

The 411 always-on nets that reach trailer loads (the configuration's
output set, the input stream, the delay line) still share their repair
buffers between the two domains, which are then always-on. Their drivers
stand in the band, so the detour is short; this was not measured.

Global-route overflow
---------------------

A single reading of the overflow moves by one to three tracks with any
change, and the same netlist and placement routed again in a fresh process
gave 1 where the flow's own route had given 3 (and 3 where it had given 2).
So each trial was also routed once more with every layer's reserve raised
by 5% (Metal2 and Metal4 35%, Metal3 and Metal5 25%), which counts the
edges that are within a few tracks of capacity; this second route measures
margin only and the flow does not use it. ``make margin-route`` runs it on
the global-route stage's database (``flow/margin_route.tcl``); on this
run's layout it gives 5. The trials' figures were taken with the same
commands before the target was written.

On run 019's layout that route left 39 tracks over: 6 at the top of the
cache column (3,100, 1,250 um), 11 at cache bank 4's corner on the column's
east face (3,200 to 3,250, 600 um) where run 019's last track lay, and the
rest mostly at the other corners of the east face, where every trial of
run 019 had left overflow.

.. image:: 020-margin-019.png

.. image:: 020-margin-020.png

The route with 5% less capacity on run 019's layout (39 tracks over) and on
this run's (5), and below the flow's own route of this run (3):

.. image:: 020-congestion.png

Trials at global route, after the repair there (functional setup at the
slow corner, hold at the fast one, in ns; the last column is the route
with 5% less capacity):

=========================================================  ========  ==========  =========  ==========
Trial                                                      Overflow  Func setup  Func hold  5% less
=========================================================  ========  ==========  =========  ==========
run 019's layout (release 1.3)                             1         +0.087      +0.058     39
floorplan-built tree of clk_core                           0         -0.967      +0.044     not run
the same, trailer reset register moved (a)                 1         -0.203      +0.071     17
(a) with the builder's tree                                1         +0.209      +0.071     21
(a), column 5.76 um west (SRAM faces on gcell edges)       2         -0.310      +0.004     38
(a), column 1.44 um east (SRAM faces on gcell edges)       1         -0.189      +0.047     19
(a), stagger 115.2 um (lower SRAMs 14.4 um further west)   3         -0.115      -0.013     20
(a), east face strip closed in global placement (b)        1         -1.479      +0.070     3
(a) and the domain step (this release)                     3         -0.194      +0.058     5
(b) and the domain step                                    2         -0.060      +0.041     3
=========================================================  ========  ==========  =========  ==========

The first rows are the clock tree and reset trials. Putting the
upper SRAMs' east faces on gcell boundaries (the column 5.76 um west or
1.44 um east) or a wider stagger did not help. Closing a strip of three
gcells along the east face during global placement took the margin route
from 17 to 3 tracks, but it first showed the domain fault above: its
layout crossed 1 mm to the band and back on the template bits (-1.48 ns at
global route). With both fixes it left 2 tracks at global route, both in
the band, and sign-off's slack check then failed shift mode by 0.047 ns on
``pwr_trl_good`` to ``u_trl.u_tile_port.clear_q``, a path through the test
mode's reset multiplexer that the flow's repair, which works under the
functional constraints, does not see. It is not in the release.

What is left lies in the always-on band between x 1,400 and 2,600 um,
under the second and third delay-line SRAMs. In the trial with the strip
and the domain step, its Metal3 and Metal5 route guides averaged 22 to 24
per gcell there against a capacity of about 23, and 150 to 260 gcells in
each 200 um of that stretch had 26 or more, against 10 or fewer east of
2,600 um. About 3,000 nets cross it
horizontally, 80% of them with all their pins in the band: the delay
line's bank registers at the SRAM pins, the configuration registers and
their copies, the always-on clock tree's leaves and the scan enable and
reset trees. The always-on strip, which the specification gives to the
TAP and the power sequencer, already holds 3,500 of the delay line's cells
and 1,900 of the compositor's, so there is no free always-on area to
spread the band into. This is a floorplan question (the band's height or
what stands in it) that was not taken further.

Flow against sign-off
---------------------

The routed repair's own report and sign-off name the same worst setup
path, ``u_trl.u_tile_port.u_fill_fifo.rd_bin_q[0]`` to
``u_trl.u_tile_port.stage_q[56]``: +0.087 ns in the flow and +0.092 ns in
sign-off, a residual of 5 ps against the aim of 50 ps. Hold reads
+0.051 ns in both. The residual was not broken down further.

Own checks
----------

``make signoff SIGNOFF_ONLY=--record`` at ``867fa90`` passed every step in
75.0 minutes on eight cores:

==================  ======  ========  ==========================================
Step                Result  Seconds   Note
==================  ======  ========  ==========================================
layout to GDS       PASS    519       synthesis and every stage from scratch
sign-off run        PASS    1,864     ``SIGNOFF PASS dinslaken_svc: 29 passed``
scan shift          PASS    13        all 16 chains of the final netlist
four-state run      PASS    16        all cases
netlist power       PASS    1,998     all cases pass; the bad copies fail
floorplan check     PASS    11        utilization 64.5% at placement
memory BIST         PASS    9         all 18 SRAMs; the corrupted copy fails
final equivalence   PASS    42        planted fault found; both steps proved
clock report        PASS    11        clocks.txt of the layout
==================  ======  ========  ==========================================

The final layout is the same, from its components on, as that of the last
trial at global route and beyond (the flow is deterministic).

CI (``.ci/run``) in a clean clone at ``867fa90`` with an empty HOME exited 0
after 2,762 s (46 minutes), on 7 of the 15 cores (three for the functional
group, four for the flow) while the release held the other eight. The aim
of 30 minutes is not met.

The hand-off views were built from this layout (``make handoff``,
``make handoff-check`` and ``make handoff-check-bad``, 6.0 minutes) and read
back: 27 of 27 checks pass, the models within 5.4 ps of the block's port
report and flat timing within 8.4 ps, and the broken copy is refused.

What is left
------------

- Global-route overflow 3 before detailed routing (2 tracks at cache bank
  4's corner on the column's east face, 1 in the always-on band), listed
  in ``signoff/pending``. The router ends with no violation.
- The always-on band between x 1,400 and 2,600 um is at its horizontal
  capacity on average (see Global-route overflow).
- The flow repairs under the functional constraints only. A path that
  only shift mode times (``pwr_trl_good`` through the test mode's reset
  multiplexer into the tile port) failed sign-off by 0.047 ns in one trial.
- The clock trunk keeps the default routing rules.
- The 411 always-on nets that reach the trailer share their repair buffers
  between the domains.
