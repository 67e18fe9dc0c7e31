Release 1.2: rail vias, west stack rows and the flow's cell libraries
====================================================================

``make signoff SIGNOFF_ONLY=--record`` in a clean clone at commit
``4f4fac0``: synthesis, the whole flow and the routed repair to the merged
GDS, the whole sign-off run in all four modes at the slow, typical and fast
corners, and the project's own checks on the final netlist and layout. The
sign-off run ended ````SIGNOFF PASS dinslaken_svc: 29 passed````, and ``runs/signoff.csv`` holds its figures.
The RTL is that of release 1.0. Global-route overflow fell from 289 to 20,
and the flow now reads setup 34 ps below sign-off on the same worst path,
against 74 ps in run 017.

.. image:: 018-routed.png

What changed since run 017
--------------------------

- Each Metal1 rail joins a TopMetal1 strap through two cuts on each via
  layer, where the via stacks were 3.28 um wide, as the grid builder draws
  the strap before it is widened on TopMetal1.
- The west stack's pair rows are 23 rows (86.9 um) high, up from 18.
- The gap between the cache column's lowest SRAM and the core's south edge
  carries a soft blockage, as the channels do.
- The row between the two line buffers is closed during global placement to
  all cells but the read registers already set at the SRAM pins.
- Cell swelling in the routability-driven global placement is capped at a
  density of 0.80.
- The layout stages and the hand-off views time the standard cells with the
  platform's Liberty files, which sign-off reads, in place of the kit's.
- CI runs sign-off's routing and slack checks beside the checks of the final
  netlist, on the functional group's cores.

Results
-------

=====================================  ===================  ===================
Figure                                 Run 017              Run 018
=====================================  ===================  ===================
cells, synthesis                       105,039              105,039
global route overflow                  289                  20
router DRC violations                  0                    0
setup, worst over modes, slow          +0.140 ns            +0.066 ns
hold, worst over modes and corners     +0.071 ns            +0.061 ns
port skew, worst (functional, 0.5)     0.328 ns             0.440 ns
slew, load and fanout                  none over            none over
IR drop VDD_AON / VDD_TRL / VSS        0.63 / 1.04 / 0.87%  0.99 / 1.16 / 1.13%
power in the search window             249.4 mW             244.2 mW
cell area                              2,504,910 um2        2,496,166 um2
wire length                            9.95 m               9.50 m
line / branch coverage                 98.6 / 95.4%         98.6 / 95.4%
mutants caught, all / control          29 of 30, 19 of 20   29 of 30, 19 of 20
clk_core mean arrival, slow            4.24 ns              4.85 ns
flow's setup / hold, func              +0.066 / +0.055 ns   +0.032 / +0.061 ns
=====================================  ===================  ===================

The worst setup path is now the remapper's pixel block,
``u_trl.u_remap.side_q[3][22]`` to ``u_trl.u_remap.block_q[0][1][15]``
(func, trl_off and mbist, slow), and the flow's routed stage reports the
same path as its worst, at +0.03 ns. The setup margin is smaller than in
run 017 because the repairs no longer work against the kit's capacitance
ranges, which had made them aim about 66 ps high. The worst hold path is the
TAP's reset synchronizer at the fast corner (+0.061 ns). The worst port skew
is clk_fabric's ``u_port_guard.owed_q[1]``, 0.440 ns against 0.5 ns
(clk_core 0.215 ns). The worst slew margin is at
``u_delay.g_bank[2].u_bank.u_macro/A_BM[36]``, 0.348 ns against 0.595 ns,
and the worst load is ``u_trl.u_remap.u_cache[3].u_bank.dout_q[26]``, 288 fF
against 300 fF. The IR drop rose with the narrower rail via stacks, and
stays under the 1.6% limit on every rail.

The clock report gives clk_core a mean arrival of 4.85 ns at its 21,667
registers (4.24 ns in run 017), 4.54 ns at the always-on registers, 4.94 ns
at the trailer's and 3.65 ns at the SRAM clock pins. Why the trailer's tree
grew by 0.6 ns was not looked at.

Lines of the sign-off report (``build/signoff/release``, the second run of
the target, see Own checks)::

    PASS  equiv        6 of 6 items passed, 302 s
    PASS  crossings    26 of 26 items passed, 442 s
    PASS  coverage     3 of 3 items passed, 453 s
    PASS  electrical   37 of 37 items passed, 654 s
    PASS  slack        84 of 84 items passed, 769 s
    PASS  power        5 of 5 items passed, 940 s
    PASS  clocks       44 of 44 items passed, 1321 s
    PASS  ir           3 of 3 items passed, 1384 s
    PASS  gatesim      24 of 24 items passed, 1616 s
    PASS  drc          3 of 3 items passed, 1650 s
    PASS  routing      6 of 6 items passed, 1684 s
    PASS  lvs          11 of 11 items passed, 1706 s
    PASS  mutants      2 of 2 items passed, 1780 s
    PASS  rtl          7 of 7 items passed, 1911 s
    SIGNOFF PASS dinslaken_svc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
----------

The first ``make signoff`` at ``4f4fac0`` passed every step but one: the
final equivalence step stopped at once with ``No space left on device``,
because old build folders had filled the disk. After they were removed,
``make signoff SIGNOFF_ONLY=--record`` ran again in the same clone. No layout
stage was redone (the stamps hash each stage's inputs), and every step
passed:

==================  ======  ========  ==========================================
Step                Result  Seconds   Note
==================  ======  ========  ==========================================
layout to GDS       PASS    398       first run; reused in the second
sign-off run        PASS    1,931     ``SIGNOFF PASS dinslaken_svc: 29 passed``
scan shift          PASS    15        all 16 chains of the final netlist
four-state run      PASS    16        all cases
netlist power       PASS    2,095     all cases pass; the bad copies fail
floorplan check     PASS    9         utilization 64.6% at placement
memory BIST         PASS    7         all 18 SRAMs; the corrupted copies fail
final equivalence   PASS    37        planted fault found; both steps proved
clock report        PASS    1         clocks.txt of the layout
==================  ======  ========  ==========================================

CI (``.ci/run``) in a clean clone at ``c6ebdab`` with an empty HOME exited 0
after 2,758 s (46 minutes), on 7 of the 15 cores (three for the functional
group, four for the flow) while the release held the rest. The aim of 30
minutes is not met. The final-netlist checks now run beside sign-off's
routing and slack checks.

The hand-off views were built from this layout and read back: 27 of 27
lines pass, the models within 10.3 ps of the block's port report and flat
timing within 8.1 ps, and ``make handoff-check-bad`` refuses its broken copy.

Global-route overflow
---------------------

.. image:: 017-congestion.png

.. image:: 018-congestion.png

The first map is run 017 (289), the second this run (20). Reading the
router's congestion report and the route guides through each hot spot gave
three causes.

- The line buffer row. About 100 of run 017's 289 tracks lay in this row,
  most at its west mouth. The guides through it were mostly the tile port's
  nets (108 of ``u_tile_port``, 97 of its fill FIFO and 148 nets of repair
  buffers), because the placer had put 380 of the tile port's cells into the
  row, which opens west onto the tile port beside the AXI pins. Closing the
  row alone moved the overflow to the polar pair's east mouth (775). With
  the taller west stack rows below, it left the line buffer row all but
  clean.
- The gap below the cache column. Of 428 nets through it, about 290 were the
  correlator's: the placer had put correlator cells in the 79 um strip
  below the column's lowest SRAM. A soft blockage keeps them west of it.
- The rail via stacks. The vertical overflow beside the cache column lay on
  gcell edges with half the usual capacity (8 to 10 tracks of 20), at the
  x of the TopMetal1 straps. Every rail crossing under a strap carried a
  via stack as wide as the strap, whose Metal2 and Metal4 pads took seven of
  the fifteen tracks of each layer in a 7.2 um gcell, the whole height of
  the die. Stacks of one cut took the overflow from 62 to 16, but the router
  then found 522 minimum-cut violations (``MINIMUMCUT 2 WIDTH 1.4``) where
  stacks meet the wide Metal5 at the spines. Two cuts pass that rule and
  gave 26 in the same trial, and 20 in this run.

The trials, one run each at global route (functional setup at the slow
corner and hold at the fast corner, after the repair at global route). Each
letter names the layout that later rows build on.

=====================================================  ========  ==========  =========
Trial                                                  Overflow  Func setup  Func hold
=====================================================  ========  ==========  =========
run 017 layout                                         289       -0.062      +0.073
line buffer row closed                                 775       +0.012      +0.072
all three west stack rows closed                       679       -0.866      -0.003
west stack pair rows of 23 rows (c)                    132       -0.096      +0.075
(c) and the gap below the column blocked (d)           125       +0.015      -0.066
(c) and the line buffer row closed                     273       -0.286      +0.071
(d), column not raised                                 222       +0.032      -0.027
(d), cache pair rows of 20 rows                        135       -0.324      +0.064
(d) and the line buffer row closed (f)                 66        +0.018      +0.073
(f), cache pair rows of 19 rows                        101       -0.070      +0.063
(f), the router's layer adjustments set for placement  43        -0.190      -0.116
(f), swelling capped at density 0.80 (g)               62        +0.081      +0.068
(f), cap 0.75                                          45        -0.215      +0.075
(g) and layer adjustments set for placement            81        -0.105      +0.070
(f), layer adjustments and cap 0.75                    79        +0.043      +0.064
(g), rail stacks of two cuts                           26        +0.019      +0.061
(g), rail stacks of one cut (h)                        16        +0.235      +0.011
(f), rail stacks of one cut                            40        -0.593      +0.072
(h) and the platform's cell libraries (i)              15        -0.051      +0.072
(i), cap 0.75                                          21        +0.523      -0.035
(i), layer adjustments set for placement               46        -0.115      -0.004
(i), cache pair rows of 19 rows                        66        -1.156      +0.059
(i), SRAM Metal5 stripes at a 25.2 um pitch            23        -0.017      +0.050
(i), cache channels of 12 rows                         69        +0.324      +0.072
(i), cache column 50 um further west                   136       -0.150      +0.073
(i) with rail stacks of two cuts (this run)            20        -0.110      +0.038
this run, pairs' read multiplexers kept in their rows  40        +0.278      +0.070
=====================================================  ========  ==========  =========

Layout (i) was taken to GDS, where the router's minimum-cut violations
appeared, so this run uses two cuts. The placer's own routing estimate
reads the top percent of gcells at about ten times its target in every
trial, since the gcells beside the SRAMs have almost no capacity. Its cell
swelling therefore has no aim, and it raised its target density to 0.95.
The cap keeps that at 0.80.

What is left, 20 tracks, lies at single gcell edges one or two tracks over
at the mouths of the cache pair rows and beside the column (5 in the worst
50 um square). Results at this level move by 10 to 40 tracks with small
changes of the floorplan, so none of the later trials is a reliable reading
of a change below that.

Flow against sign-off
---------------------

Run 017's layout read +0.066 ns of setup (func, slow) in the flow's final
report and +0.140 ns in sign-off. The worst path was the same in both
(``u_delay.hold_bank_q[0]`` to ``u_delay.g_bank[0].u_bank.din_q[29]``),
and was timed again with one input swapped at a time: the flow's timer with
sign-off's SPEF, each with the kit's and the platform's Liberty files, and
OpenSTA on the same inputs. Contributions to the 74 ps, in ps (negative:
the flow reads less slack):

=======================================  =========  ==========  =====  =====
Part                                     Libraries  Extraction  Timer  Total
=======================================  =========  ==========  =====  =====
shared clock path, after CRPR            +0.1       +0.1        +0.1   +0.3
launch clock after the shared point      -8.8       -5.1        -0.3   -14.2
capture clock after the shared point     -10.3      +5.9        +0.4   -4.0
data path, cell delays                   -45.5      -19.4       -0.8   -65.7
data path, wire delays                   -0.8       +9.7        +0.2   +9.1
setup time                               -0.9       +1.5        +0.2   +0.8
slack                                    -66.1      -7.4        -0.5   -74.0
=======================================  =========  ==========  =====  =====

The flow had read the kit's standard-cell Liberty files and sign-off reads
the platform's copies. The kit's give every input pin a capacitance range
(a median 9% above and below nominal), and both timers load late paths with
its top and early paths with its bottom. The platform's files hold the
nominal value. With the ranges removed the two sets time the worst paths
alike to 0.1 ps. The flow's extraction, with its rules scaled exactly as
sign-off scales them, reads 2.8% more total capacitance than sign-off's
extractor and costs 7.4 ps on this path (a mean of 40 ps over the 37
endpoints within 0.45 ns of failing). Derates, clock uncertainty and CRPR
are the same in both. At hold, the libraries cost 22 ps on the flow's worst
path (an SRAM BIST input).

Every layout stage and the hand-off views now read the platform's files.
On this run's layout the flow's routed stage reads +0.032 ns on the
worst setup path and sign-off +0.066 ns, a residual of 34 ps against the
aim of 50 ps. Run 017's analysis puts such a remainder down to the
extraction; it was not broken down again on this layout. Hold reads
+0.061 ns in both.

What is left
------------

- Global-route overflow 20 before detailed routing, listed in
  ``signoff/pending``. The router ends with no violation.
- Clock insertion delay: no trunk (see run 017).
- The extraction residual on near-critical endpoints (40 ps mean on run
  017) was not broken down net by net.
