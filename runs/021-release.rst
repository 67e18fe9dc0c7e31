Release 1.5: no global-route overflow
=====================================

``make signoff SIGNOFF_ONLY=--record`` in a clean clone at commit
``01c913f``: synthesis, the whole flow and the routed repair to the merged
GDS, the whole sign-off run in all four modes at the slow, typical and fast
corners, and the project's own checks on the final netlist and layout. The
sign-off run ended ``SIGNOFF PASS dinslaken_svc: 29 passed`` and every own
step passed, in 75.8 minutes on eight cores; ``runs/signoff.csv`` holds the
sign-off figures. The RTL is that of release 1.0. Global-route overflow is
0 before detailed routing (3 in run 020), so the last item of
``signoff/pending`` is closed and the file is empty.

.. image:: 021-routed.png

What changed since run 020
--------------------------

- The always-on band has six more rows of logic: 184 um under the delay
  SRAMs instead of 161 um (``BAND_LOGIC`` 180 instead of 160 in
  ``flow/floorplan.py``). The rows come from the trailer, whose three zones
  now start at 52.1 to 52.2% utilization instead of 51.0 to 51.1%. The
  outline is unchanged.
- A strip of three gcells (21.6 um) along the cache column's east face is
  closed during global placement, as the column itself is.
- The routed repair also repairs setup and then hold under each other
  mode's constraints (shift, mbist, trl_off), not only under the
  functional ones (``flow/eco.tcl``).
- After a clean last global route the congestion report is emptied; it had
  kept the incremental route's edges.
- After the release build: the netlist power simulation runs on the
  calling target's cores, and CI runs three groups side by side after the
  GDS (see Own checks). These came after commit ``01c913f`` and change no
  layout.

Results
-------

=====================================  ===================  ===================
Figure                                 Run 020              Run 021
=====================================  ===================  ===================
cells, synthesis                       105,039              105,039
global route overflow                  3                    0
the same with 5% less capacity         5                    6
router DRC violations                  0                    0
setup, worst over modes, slow          +0.092 ns            +0.078 ns
setup in shift mode, slow              not recorded         +0.979 ns
hold, worst over modes and corners     +0.051 ns            +0.063 ns
port skew, worst (functional, 0.5)     0.376 ns             0.341 ns
clk_core skew (sign-off clocks)        0.601 ns             0.626 ns
clk_core mean arrival, slow            3.23 ns              3.20 ns
slew, load and fanout                  none over            none over
IR drop VDD_AON / VDD_TRL / VSS        0.76 / 1.26 / 1.13%  0.65 / 1.33 / 1.04%
power in the search window             248.7 mW             251.4 mW
cell area                              2.4900 mm2           2.5118 mm2
wire length                            8.64 m               8.51 m
line / branch coverage                 98.6 / 95.4%         98.6 / 95.4%
mutants caught, all / control          29 of 30, 19 of 20   29 of 30, 19 of 20
flow's setup / hold, func              +0.087 / +0.051 ns   +0.090 / +0.063 ns
=====================================  ===================  ===================

The worst setup path is now the delay line's write side in the band,
``u_delay.hold_bank_q[0]`` to ``u_delay.g_bank[0].u_bank.din_q[25]``
(+0.078 ns, func, slow). Its data crosses about 0.8 mm twice on cells of
the smallest sizes: ``fanout24947`` (``sg13g2_buf_1``) drives 167 fF and
``remap23572`` (``sg13g2_a22oi_1``) 158 fF at a slew of 2.08 ns, 1.99 and
1.67 ns of the path's 5.5 ns. The path meets its constraint, so the repair,
which aims 0.02 ns above it, left it; it was not mended further. The worst
hold path is still the TAP's start request at the fast corner
(+0.063 ns). The worst port skew is clk_core's
``u_output.out_tdata[30]``, 0.341 ns against 0.5 ns (clk_fabric 0.022 ns).
The worst slew margin is at
``u_trl.u_remap.u_cache[6].u_bank.u_macro/A_BIST_DIN[18]``, 0.324 ns
against 0.595 ns, and the worst load ``u_trl.u_tile_port.stage_q[1]``,
254 fF against 300 fF.

VDD_TRL's drop rose from 1.26 to 1.33% (limit 1.6%), with the trailer's
cells in 1.5% less area; the worst point is in the edge unit's first
CORDIC (112, 1,036 um). Cell area rose by 0.9% and power by 2.7 mW (1.1%);
neither was broken down between the denser trailer and the repair in the
other modes.

Lines of the sign-off report (``build/signoff/release``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  bench        17 of 17 items passed, 52 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  placement    3 of 3 items passed, 144 s
    PASS  antenna      1 of 1 items passed, 158 s
    PASS  grid         9 of 9 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 296 s
    PASS  coverage     3 of 3 items passed, 393 s
    PASS  crossings    26 of 26 items passed, 394 s
    PASS  parasitics   3 of 3 items passed, 551 s
    PASS  electrical   37 of 37 items passed, 552 s
    PASS  slack        84 of 84 items passed, 567 s
    PASS  corners      18 of 18 items passed, 569 s
    PASS  macros       11 of 11 items passed, 578 s
    PASS  power        5 of 5 items passed, 839 s
    PASS  exceptions   3 of 3 items passed, 1241 s
    PASS  constrained  33 of 33 items passed, 1242 s
    PASS  clocks       44 of 44 items passed, 1242 s
    PASS  sdc          40 of 40 items passed, 1243 s
    PASS  routing      6 of 6 items passed, 1250 s
    PASS  gatesim      24 of 24 items passed, 1262 s
    PASS  ir           3 of 3 items passed, 1344 s
    PASS  lvs          11 of 11 items passed, 1429 s
    PASS  drc          3 of 3 items passed, 1538 s
    PASS  mutants      2 of 2 items passed, 1588 s
    PASS  rtl          7 of 7 items passed, 1721 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS dinslaken_svc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Clock insertion delay
---------------------

``make clock-report`` on the final layout, mean arrival and skew in ns:

=========================  ==============  ==============  ==============  ==============
Clock and sinks            Slow, run 020   Slow, run 021   Fast, run 020   Fast, run 021
=========================  ==============  ==============  ==============  ==============
clk_core, all registers    3.229 / 0.597   3.202 / 0.625   1.412 / 0.239   1.400 / 0.264
clk_core, always-on        3.102 / 0.597   3.036 / 0.625   1.368 / 0.239   1.336 / 0.264
clk_core, trailer          3.267 / 0.275   3.252 / 0.278   1.425 / 0.169   1.419 / 0.165
clk_core, SRAM clock pins  2.027 / 0.286   2.016 / 0.305   0.908 / 0.168   0.906 / 0.162
clk_fabric                 1.185 / 0.430   1.424 / 0.423   0.509 / 0.191   0.614 / 0.218
tck                        1.806 / 0.059   1.357 / 0.017   0.784 / 0.014   0.626 / 0.011
=========================  ==============  ==============  ==============  ==============

The trees are built by the same scripts as in run 020; the figures moved
with the floorplan. clk_fabric's mean arrival rose by 0.24 ns at the slow
corner and tck's fell by 0.45 ns; neither was traced to its cause.

Global-route overflow
---------------------

Run 020 left 3 tracks over before detailed routing: 2 on vertical edges at
cache bank 4's corner on the column's east face (3,269, 619 to 633 um) and
1 on a horizontal edge in the always-on band (2,326, 1,620 um). The band
between x 1,400 and 2,600 um averaged about its horizontal capacity in
route guides, with about 3,000 nets crossing it, most of them local to the
band (run 020's record). The always-on strip holds no spare area, and the
trailer's zones started at 51% utilization against the band's full rows,
so the band was given six more rows from the trailer: more horizontal
tracks and more room for its cells, for 1.5% of the trailer's area. Every
trial was judged at global route after the repair there, with the route
with every layer's reserve raised by 5% (``make margin-route``) as the
measure of margin. Functional setup at the slow corner and hold at the fast
one, in ns:

=====================================================  ========  ==========  =========  ==========
Trial                                                  Overflow  Func setup  Func hold  5% less
=====================================================  ========  ==========  =========  ==========
run 020's layout, built again on this machine          3         -0.194      +0.058     5
band 184 um (six rows more)                            1         -0.116      +0.072     6
band 184 um, east face strip closed (this release)     0         +0.126      +0.061     6
band 191 um (eight rows more), east face strip closed  1         -0.203      +0.070     6
this release with the clock trunk rules (below)        2         +0.007      +0.051     7
=====================================================  ========  ==========  =========  ==========

Run 020's layout built again from the committed files on this machine gave
the same overflow (3 at the same three edges) and the same margin route
(5). With six more band rows, no edge of the band was over at the flow's
reserves and none in the margin route; the one track left was at the cache
column's east face (3,233, 382 um), and five of the margin route's six
lay on that face. Closing the strip along that face during global placement, which
run 020 had tried without the taller band (margin 3, but 2 tracks left in
the band and a shift-mode miss at sign-off), then left no overflow. The
margin route of this release leaves 6 tracks over on six separate edges:
two in the band at x 1,720 and 1,944 um, one at the cache column's east
face, two at the west stack and one at the west edge beside the input
pins; each is one track over.

.. image:: 020-margin-020.png

.. image:: 021-margin.png

The margin route of run 020's layout (5 tracks over) and of this release's
(6 tracks over, each one track on its own edge). The flow's own route of
this release has none, and its congestion report is empty. The release's
final DEF is the same file, byte for byte, as that of the trial with the
strip taken to GDS before the release.

Eight more rows (``BAND_LOGIC`` 190) did not help: 1 track at the flow's
reserves (its place was not kept), 6 in the margin route (at the west
stack, the west edge and one in the band) and 0.33 ns less setup at global
route. That trial is a single reading of a noisy figure, so the
six rows of this release are the fewest tried that reach zero, not a
measured optimum.

The east face strip with the repair in every mode
-------------------------------------------------

Run 020's trial with the strip failed sign-off's slack check in shift mode
by 0.047 ns, on ``pwr_trl_good`` through test_mode's reset multiplexer to
``u_trl.u_tile_port.clear_q``, a path that the functional constraints do
not time and that the flow therefore never repaired. The routed repair now
runs setup rounds and then hold rounds under the shift, mbist and trl_off
constraints after the functional ones, and a last functional setup round.
Case analysis outlives a new constraint file in the timer, so the values
each mode sets are taken off before the next mode's file is read. On this
layout no mode needed a repair: shift setup reads +0.979 ns in sign-off
(worst ``pwr_trl_good`` to ``u_port_guard.owed_q[6]``), and the mbist and
trl_off modes read the functional figures. The time the rounds add to the
repair stage was not measured on its own.

Clock trunk rules
-----------------

A clock trunk on Metal4 and Metal5 with wider spacing was tried once. The
trial gave every clock net above the leaves (1,748 nets, those that
reach no register or SRAM clock pin, 191 mm of pin span in all) the layers
Metal4 and Metal5, and the 360 of them whose pins spread over 150 um twice
the spacing there. At global route it left 2 tracks over (7 in the margin
route) and functional setup fell from +0.126 to +0.007 ns; clk_core's
skew report at that stage named a launch latency of 3.65 ns where the
release's names 3.21 ns. In the kit's
technology file Metal2 to Metal5 all have a sheet resistance of
0.103 ohm per square, so the upper two layers buy no delay and only take
tracks from the band and the cache column. It is not in the release; the
trunk keeps the default rules.

Flow against sign-off
---------------------

On sign-off's worst setup path the routed repair's timer reads +0.090 ns
(the slow corner's extracted wires, the repair stage's database) and
sign-off +0.078 ns, a residual of 12 ps against the aim of 50 ps (5 ps in
run 020, on another path). Hold reads +0.063 ns in both. The residual was
not broken down.

Own checks
----------

``make signoff SIGNOFF_ONLY=--record`` at ``01c913f`` passed every step in
75.8 minutes on eight cores:

==================  ======  ========  ==========================================
Step                Result  Seconds   Note
==================  ======  ========  ==========================================
layout to GDS       PASS    327       synthesis and every stage from scratch
picture             PASS    16        ``runs/021-routed.png``
sign-off run        PASS    1,738     ``SIGNOFF PASS dinslaken_svc: 29 passed``
scan shift          PASS    15        all 16 chains of the final netlist
four-state run      PASS    14        all cases
netlist power       PASS    2,363     all four cases pass; the bad copies fail
floorplan check     PASS    10        utilization 64.6% at placement
memory BIST         PASS    8         all 18 SRAMs; the corrupted copy fails
final equivalence   PASS    41        planted fault found; both steps proved
clock report        PASS    14        clocks.txt of the layout
==================  ======  ========  ==========================================

CI (``.ci/run``) in a clean clone at ``01c913f`` with an empty HOME exited 0
after 3,372 s (56 minutes) on 7 of the 15 cores beside the release. Its
netlist power simulation took 33 minutes of that: the simulation script
pinned every case to cores 0 to 6, whatever cores the calling target had,
so it ran on the release's cores. On two free cores the same case took
871 s with two threads and 813 s with four. Two changes followed: the
simulation now runs on the calling target's cores, and after the GDS three
groups run side by side (sign-off's routing and slack checks on the flow's
cores, the equivalence checks with the scan and MBIST simulations of the
final netlist on five cores, the power simulation on two), with the
synthesized netlist's equivalence check, which had held the flow's path for
about 9 minutes, moved into the second group. CI in a clean clone at
``35e9eb9`` with an empty HOME, alone on the 15 cores, then exited 0 after
1,300 s (21.7 minutes): the GDS at 8.5 minutes, the functional group done at
9.2, sign-off's checks at 18.4 and the power simulation, the last, at 21.7.
The specification's aim of 30 minutes is met on this machine when CI has it
to itself.

The hand-off views were built from this layout (``make margin-route``,
``make handoff`` and ``make handoff-check``, 6.6 minutes together, and ``make handoff-check-bad``,
2.0 minutes) and read back: 26 of 27 checks pass and one fails. The Liberty
models agree with the block's port report within 7.6 ps, and flat timing in
OpenSTA within 11.6 ps at the typical corner and 3.1 ps at the fast one.
At the slow corner flat timing reads ``axi_rvalid``'s hold at 0.872 ns and
the port report at 0.839 ns, 33 ps apart against the check's tolerance of
25 ps. Both time the path to
``u_trl.u_tile_port.u_fill_fifo.store_q[5][55]`` the same to 0.2 ps up to
``u_trl.u_tile_port.u_fill_fifo._4016_`` (``sg13g2_a22oi_1``), where
OpenSTA takes 0.098 ns and the place-and-route timer 0.065 ns. That cell
has state-dependent arcs (``when`` conditions) besides its default ones, and
the two timers choose among them differently for the shortest delay; the
next stage differs by 5 ps through the slew it is given. The port report,
from which the models are written, is the stricter for hold there. The miss
is listed in the README and in the integration notes; the check was not
changed, and the broken copy is refused.

What is left
------------

- The margin route leaves 6 tracks over on six edges, each one track:
  the flow's reading is at zero, but a change of the netlist or the
  floorplan can move it by a few tracks either way (run 020).
- The trunk keeps the default routing rules (see Clock trunk rules).
- The worst setup path runs on smallest-size cells over 0.8 mm; it meets
  timing by 0.078 ns.
- The 411 always-on nets that reach the trailer share their repair buffers
  between the domains (run 020); not measured again.
- The hand-off read-back's flat check at the slow corner (one port, 33 ps
  against 25 ps; see Own checks).
- CI meets the aim of 30 minutes only with the machine to itself.
