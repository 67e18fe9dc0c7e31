Release 1.3: the cache column closed during placement
=====================================================

``make signoff SIGNOFF_ONLY=--record`` in a clean clone at commit
``558feaf``: synthesis, the whole flow and the routed repair to the merged
GDS, the whole sign-off run in all four modes at the slow, typical and fast
corners, and the project's own checks on the final netlist and layout. The
sign-off run ended ``SIGNOFF PASS dinslaken_svc: 29 passed``, and ``runs/signoff.csv`` holds its
figures. The RTL is that of release 1.0. Global-route overflow fell from 20
to 1, and setup rose from +0.066 to +0.168 ns.

.. image:: 019-routed.png

What changed since run 018
--------------------------

- The cache column is closed during global placement, as the line buffer
  row was. The remapper's logic is spread around it at the placer's
  density, where the placer used to fill the pair rows and the column's
  mover then piled about 6,200 cells at its west side.
- The cache banks' write and control registers that drive one SRAM pin
  alone stand in front of that pin through global placement, in the three
  rows nearest the SRAM, beside the read registers.
- Each cache bank's self-test compare logic is placed in its pair row, at
  the mean place of the cells that drive it.
- The column stands one gcell (7.2 um) east of the middle of the east zone.
- After the repair at global route the whole design is routed again, and
  the congestion report comes from that route.
- The routed repair gives every driver of the smallest size whose net holds
  over 270 fF on the slow wires a strong buffer beside it.
- The clock tree scripts share their repair, and a tree of clk_core built
  from the floorplan stands in ``flow/cts_floorplan.tcl`` (``CTS_SCRIPT``),
  which is not used by default.
- The unit tests share their harnesses, with the same results.

Results
-------

=====================================  ===================  ===================
Figure                                 Run 018              Run 019
=====================================  ===================  ===================
cells, synthesis                       105,039              105,039
global route overflow                  20                   1
router DRC violations                  0                    0
setup, worst over modes, slow          +0.066 ns            +0.168 ns
hold, worst over modes and corners     +0.061 ns            +0.054 ns
port skew, worst (functional, 0.5)     0.440 ns             0.412 ns
slew, load and fanout                  none over            none over
IR drop VDD_AON / VDD_TRL / VSS        0.99 / 1.16 / 1.13%  0.77 / 1.32 / 1.19%
power in the search window             244.2 mW             243.9 mW
cell area                              2.4962 mm2           2.4893 mm2         
wire length                            9.50 m               8.70 m
line / branch coverage                 98.6 / 95.4%         98.6 / 95.4%
mutants caught, all / control          29 of 30, 19 of 20   29 of 30, 19 of 20
clk_core mean arrival, slow            4.85 ns              4.73 ns
flow's setup / hold, func              +0.032 / +0.061 ns   +0.112 / +0.055 ns
=====================================  ===================  ===================

The worst setup path is now the delay line's write side,
``u_input.edge_data[27]`` to ``u_delay.g_bank[0].u_bank.din_q[59]``
(+0.168 ns, func, slow), and the remapper's pixel block path of run 018 no
longer binds. The worst hold path is the TAP's start request synchronizer
at the fast corner (+0.054 ns). The worst port skew is clk_fabric's
``u_port_guard.owed_q[2]``, 0.412 ns against 0.5 ns (clk_core 0.285 ns).
The worst slew margin is at ``u_delay.g_bank[2].u_bank.u_macro/A_DIN[14]``,
0.342 ns against 0.595 ns. The trailer's drop rose to 1.32%, under the 1.6%
limit, at ``u_trl.u_edge.pixel[0]``'s CORDIC in the west stack.

Lines of the sign-off report (``build/signoff/release``)::

    PASS  coverage     3 of 3 items passed, 329 s
    PASS  equiv        6 of 6 items passed, 365 s
    PASS  crossings    26 of 26 items passed, 456 s
    PASS  electrical   37 of 37 items passed, 652 s
    PASS  slack        84 of 84 items passed, 669 s
    PASS  routing      6 of 6 items passed, 1118 s
    PASS  gatesim      24 of 24 items passed, 1122 s
    PASS  clocks       44 of 44 items passed, 1232 s
    PASS  power        5 of 5 items passed, 1245 s
    PASS  ir           3 of 3 items passed, 1509 s
    PASS  lvs          11 of 11 items passed, 1617 s
    PASS  mutants      2 of 2 items passed, 1724 s
    PASS  rtl          7 of 7 items passed, 1797 s
    PASS  drc          3 of 3 items passed, 1921 s
    SIGNOFF PASS dinslaken_svc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Global-route overflow
---------------------

.. image:: 018-congestion.png

.. image:: 019-congestion.png

The first map is run 018 (20), the second this run (1).

We read the guides through the hottest gcells of run 018 and counted the
nets by the cell that drives them. The cache pair rows were full along
their whole length, at 20 to 29 tracks against a capacity of 23 to 28 for
each gcell row, and not only at their mouths. Of about 235 nets that
crossed a pair row at any point, 64 to 105 were read bits of the banks and
about 80 were write data, the fill bus (``u_tile_port.stage_q``) into the
write registers and the registers' own wires to their pins. Three things
made these longer than they need be.

- Each read bit has two loads in the remapper's multiplexers and some in
  the bank's compare logic. 336 of the multiplexer loads stood west of the
  column and 556 east, so a bit with a load on each side ran the whole row.
  A third of the compare logic's loads stood east of the column.
- A quarter of the write registers stood up to a row's length from their
  pins.
- The placer filled the pair rows with the remapper's logic, and the mover
  that keeps the column for the banks' own cells put 6,415 of them into a
  strip at the column's west side, beside the west mouths.

Closing the column during global placement removed the pile: the mover
now moves about 300 cells. Registers at their pins and the compare logic
in the rows took the write wires and the compare loads out of the rows'
length. The multiplexers are left to the placer, which with the column
closed puts them by their loads, east of the column. Moving them ourselves
to either mouth or all east, or placing each pair's picker cone in its row,
made the rows or the east mouths overflow (trials below): the cone's own
wires span the row as the read bits did, since each output bit takes the
same bit of every pixel of the word.

The repair at global route changes about a thousand nets, and routing them
alone left 6 tracks over where the full route had 2. The whole design is
now routed again after repair, which gives 1. The single track left is a
horizontal gcell edge at (3,232.8, 626.4) um, 19 tracks on 18, where the
corner of cache bank 4's SRAM takes part of the gcell just east of the
column, and where the read bits of the lower pairs run north beside the
column to the pixel block register. With the column one gcell west or in
the middle, 5 and 3 tracks were left at the same place. Every trial below
left overflow there, from 1 to 6 tracks.

The trials, one run each at global route (functional setup at the slow
corner and hold at the fast corner, after the repair at global route).
A letter names the layout that later rows build on.

=====================================================================  ========  ==========  =========
Trial                                                                  Overflow  Func setup  Func hold
=====================================================================  ========  ==========  =========
run 018 layout                                                         20        -0.110      +0.038
(a) cache SRAMs' edges on gcell boundaries, column 6 um west           438       -0.141      +0.069
(b) cells in the column moved to the side of the cells they are wired  419       +0.075      +0.063
(c) SRAM Metal5 stripes at a 37.8 um pitch                             35        -0.563      -0.056
(d) each pair's picker cone placed in its pair row                     2,771     -1.653      -0.012
(d), each picker cell at the mean place of its drivers                 309       +0.062      +0.064
(e) compare cells in the rows, multiplexers at the nearer mouth        173       -0.029      +0.063
(e) with every first multiplexer cell east of the column (f)           193       +0.176      +0.024
(f) and the write and control registers at their pins (g)              186       -0.047      +0.062
(g) with pair rows of 21 rows                                          1,329     -0.221      +0.066
(g) with the column closed during global placement                     13        -0.246      +0.059
the same, multiplexer cells left to the placer (j)                     15        +0.349      +0.069
(j) with the column 20.6 um west                                       35        +0.112      +0.068
(j) and a full global route after repair (l)                           3         +0.216      +0.062
(l) with every SRAM's registers at its pins                            55        -0.340      -0.072
(l) with the column one gcell west                                     5         -0.273      +0.066
(l) with the column one gcell east (this run)                          1         +0.087      +0.058
this run, registers in the read registers' lanes                       31        +0.209      +0.064
the same, cache SRAM edges on gcell rows                               29        -0.212      +0.054
this run, cache SRAM edges on gcell rows                               3         -0.040      +0.069
this run, floorplan-built clk_core tree                                0         -0.967      +0.044
this run, slew and load repaired at global route                       1         -0.217      +0.005
=====================================================================  ========  ==========  =========

The floorplan-built tree of the second-last row is the subject of the next
section. The last row repaired slew and load at global route, which cost
0.3 ns of setup, so the load fix went into the routed repair instead (see
Own checks).

Clock insertion delay
---------------------

clk_core reaches its registers 4.73 ns after the port on average at the
slow corner in this layout (``make clock-report``: always-on 4.48 ns,
trailer 4.80 ns, SRAM clock pins 3.51 ns, skew 0.727 ns). We traced one sink of each kind on
run 018's layout at the slow corner:

==========================  =======  =====  ==========  ==========  ========
Sink                        Arrival  Cells  Cell delay  Wire delay  Distance
==========================  =======  =====  ==========  ==========  ========
trailer register            5.05 ns  25     4.33 ns     0.66 ns     9.7 mm
always-on register          4.58 ns  29     4.15 ns     0.37 ns     6.9 mm
template SRAM clock pin     3.69 ns  16     3.03 ns     0.61 ns     7.6 mm
==========================  =======  =====  ==========  ==========  ========

The builder had moved both root gates from the middle of the always-on
band to its east end, so the clock crossed the die from the port on the
west edge and came back. Buffers less than 60 um from their loads, which
only add delay, make 0.9 to 1.8 ns of each path. The SRAM pins' offset of
-1.3 ns costs the registers about 0.65 ns.

``flow/cts_floorplan.tcl`` builds clk_core's tree from the floorplan: a
trunk of strong buffers from the port along the always-on band to the root
gates, a strong buffer beside each gate, root buffers at the centres of
each gate's sinks, sinks split in halves of equal count down to leaves of
eight, vertical legs kept off the SRAMs, and the branches balanced with
delay cells on global routes. The SRAMs keep their 1.3 ns offset and the
port registers their 0.4 ns, built in as padding. On run 018's layout it
gave, against the builder's tree (slow corner, final layout):

======================================  ===================  ===================
Figure                                  Builder (run 018)    Floorplan tree
======================================  ===================  ===================
clk_core min / mean / max arrival       4.33 / 4.85 / 5.07   2.96 / 3.22 / 3.59
clk_core skew                           0.733 ns             0.628 ns
trailer mean / skew                     4.94 / 0.173 ns      3.25 / 0.267 ns
setup / hold, sign-off slack check      +0.066 / +0.061 ns   +0.104 / +0.073 ns
worst port skew (0.5 ns)                0.440 ns             0.367 ns
global-route overflow                   20                   29
======================================  ===================  ===================

On this run's floorplan the same tree routed clean at global route but
left functional setup at -0.97 ns there and -0.73 ns after the routed
repair. The worst path is the trailer's reset, from
``u_power.trl_rst_n_q`` at the always-on band's west end through 25
repair buffers to the trailer's reset tree, a recovery check with 7.4 ns
of data path at global route. The floorplan tree clocks that flop and the
trailer's registers within 0.05 ns of each other (3.33 and 3.28 ns), and
the builder's tree passes the check in this layout; how much of that is
skew between the two was not measured. The tree therefore stays out of the
release, and the builder's stays the default. Before the floorplan tree can be used, the
reset path needs a repair that is not a string of small buffers, or a
register stage at the fence, which is an RTL change.

Own checks
----------

``make signoff SIGNOFF_ONLY=--record`` at ``558feaf`` passed every step in
77.6 minutes on eight cores:

==================  ======  ========  ==========================================
Step                Result  Seconds   Note
==================  ======  ========  ==========================================
layout to GDS       PASS    619       synthesis and every stage from scratch
sign-off run        PASS    1,941     ``SIGNOFF PASS dinslaken_svc: 29 passed``
scan shift          PASS    13        all 16 chains of the final netlist
four-state run      PASS    16        all cases
netlist power       PASS    1,967     all cases pass; the bad copies fail
floorplan check     PASS    14        utilization 64.5% at placement
memory BIST         PASS    9         all 18 SRAMs; the corrupted copy fails
final equivalence   PASS    45        planted fault found; both steps proved
clock report        PASS    13        clocks.txt of the layout
==================  ======  ========  ==========================================

The routed repair's new step buffered two drivers: the correlator register
``u_trl.u_corr.column[58].u_column.score_q[7]`` and a hold cell. Before it,
on the same layout, sign-off's electrical check failed at that register,
309.2 fF against 300 fF in all four modes (``signoff run --only
electrical,slack``); a margin of 10% given to the routed repair's own
design repair left it at 309.2 fF. With the step the check passes.

CI (``.ci/run``) in a clean clone at ``558feaf`` with an empty HOME exited 0
after 3,031 s (51 minutes), on 7 of the 15 cores (three for the functional
group, four for the flow) while the release held the other eight. The aim
of 30 minutes is not met.

The hand-off views were built from this layout (``make handoff``,
5.9 minutes with the checks) and read back: 27 of 27 checks pass, the
models within 10.5 ps of the block's port report and flat timing within
7.2 ps, and ``make handoff-check-bad`` refuses its broken copy.

What is left
------------

- Global-route overflow 1 before detailed routing, listed in
  ``signoff/pending``. The router ends with no violation.
- Clock insertion delay: the builder's tree, 4.73 ns mean at the slow
  corner. The floorplan-built tree is in the repository but not in the
  release.
- The flow-to-sign-off residual was not measured again on this layout.
