Release 1.7: overlays in rows 0 to 3 in frames close together
=============================================================

``make signoff SIGNOFF_ONLY=--record`` ran in a clean clone at commit
``da3904d``: synthesis, the whole flow and the routed repair to the merged
GDS, the whole sign-off run in all four modes at the slow, typical and fast
corners, and the project's own checks on the final netlist and layout. The
first attempt ran beside CI and ran out of the machine's 47 GB of memory:
the kernel killed the sign-off command, a KLayout run under it and one
simulation of the netlist power check, so both steps failed without a
verdict. The target was then run again alone on the same build.

- The sign-off run ended ``SIGNOFF PASS dinslaken_svc: 29 passed`` (2,617 s
  on eight cores).
- Every own step passed: the scan shift through all 16 chains, the
  testbench in the four-state simulator, the netlist power simulation in
  its cases ``power``, ``power_owed``, ``power_rate`` and ``axi`` (the four
  bad copies fail as they must, 1,974 s), the floorplan check, MBIST on all
  18 SRAMs, the equivalence of the final netlist and the clock report. The
  second attempt took 78 minutes.
- ``make clock-report`` gave clk_core's mean arrival at the slow corner as
  3.183 ns (always-on 2.977, trailer 3.239, SRAM clock pins 1.990 ns) and
  its skew as 0.636 ns.
- CI in a clean clone at ``da3904d`` with an empty HOME, on 7 cores beside
  the first attempt: exit 0 in 2,272 s. Its layout was the release's
  (11 tracks, the same routed repair figures), and its sign-off routing and
  slack checks read the same +0.037 and +0.066 ns. Alone on the 15 cores in
  a clean clone at ``ea5f07a`` (this record's commit): exit 0 in 1,380 s.

.. image:: 023-routed.png

What changed since run 022
--------------------------

The RTL of the remapper changed, and the layout was built again from
synthesis. The floorplan script changed (below); the other flow scripts are
those of run 022. No ECO script or metal patch is involved.

- An overlay that starts in rows 0 to 3 is armed 1,200 cycles after its
  start-of-frame beat is accepted, or, when two output sets are queued at
  that moment, just after the previous frame's output start (the new
  ``next_pair`` flag of the configuration unit). Arming samples the angle,
  ``template_valid`` and ``hitch_valid``. The frame is launched once the
  walker has made the previous frame's tile requests, no longer once the
  previous frame's reader is done with the cache (DR-28).
- The two frames share the tile cache. Each slot keeps its frame's parity
  and the last overlay row whose walk needed the tile; the reader frees a
  slot five cycles after it steps past that row (the row after ``OR1``
  steps too), and 40 cycles after the early frame's start-of-frame beat
  every slot of the previous frame is free. A tile whose slot is still in
  use is fetched on a second walk of rows ``OR0`` to 3, which starts only
  while a whole walk still fits before the start of frame.
- Cosine, sine, map limits and the reader's row accumulators are kept per
  frame parity, and each frame's window is taken at its own start of frame,
  so an early frame is set up while the previous one is still read.
- A window beat of a drawn frame that passes the reader before its frame is
  set up leaves as the tractor map and counts both its pixels as underruns,
  where release 1.6 showed it uncounted.

Synthesis grew from 106,383 to 117,418 cells (23,389 to 24,692 flip-flops).
The tag store alone went from 5,601 to 13,724 cells, and the remapper's
logic with its scan cells from 0.538 to 0.711 mm2 in the floorplan's
account. The starting utilization of the fixed outline rose from 62.4 to
65.2%.

First layout and the floorplan
------------------------------

With the floorplan script of run 022, global route left 106 tracks over
(75 in the west zone's logic strip, on the correlator's nets and at the line
buffers' mouth, 31 in the east zone), functional setup was -0.073 ns at
global route and +0.074 ns after the routed repair, and the router ended
with 0 violations. A whole sign-off run on that layout passed every check but
the record check, as it must without ``--record`` (``build/signoff/r023``,
setup +0.104 ns, hold +0.072 ns, 263.8 mW). The floorplan had shared the
trailer's width in proportion to each zone's logic, so the larger remapper
took 24 um from the west zone, whose logic strip beside its SRAM column then
stood at the script's floor of 100 um.

The floorplan now keeps 110 um in that strip and counts the east zone's
logic 5% heavier. Trials at global route (7 or 8 threads, the same result
where both were run):

=================================  =========  ==================
West strip floor, east weight      Overflow   Func setup at groute
=================================  =========  ==================
100 um, 1.0 (run 022's script)     106        -0.073 ns
130 um, 1.0                        58         -0.349 ns
130 um, 1.2                        140        +0.185 ns
130 um, 1.1                        164        -0.153 ns
120 um, 1.05                       62         +0.150 ns
115 um, 1.05                       17         +0.041 ns
110 um, 1.05 (release)             11         +0.120 ns
105 um, 1.05                       135        +0.059 ns
=================================  =========  ==================

The overflow jumps by tens of tracks between neighbouring settings, so the
release setting is the best of eight on a noisy result, not the end of a
trend. At 115 um the routed repair stopped: two of its buffers on always-on
nets stood in the trailer, and the step that moves such cells out through
the fence left them in place, with two routing violations at the band's
lowest row (x 869 to 915 um). The same step moved two such buffers out in
the release layout.

Results
-------

=====================================  ===================  ===================
Figure                                 Run 022              Run 023
=====================================  ===================  ===================
cells, synthesis                       106,383              117,418
flip-flops, synthesis                  23,389               24,692
starting utilization                   62.4%                65.2%
global route overflow                  1                    11
router DRC violations                  0                    0
setup, worst over modes, slow          +0.160 ns            +0.037 ns
setup in shift mode, slow              +0.913 ns            +0.687 ns
hold, worst over modes and corners     +0.061 ns            +0.066 ns
port skew, functional (limit 0.5)      0.314 ns             0.318 ns
clk_core skew (sign-off clocks)        0.585 ns             0.638 ns
clk_core mean arrival, slow            3.26 ns              3.17 ns
slew, load and fanout                  none over            none over
IR drop VDD_AON / VDD_TRL / VSS        0.68 / 1.47 / 1.09%  0.73 / 1.42 / 1.15%
power in the search window             252.5 mW             266.1 mW
cell area                              2.5277 mm2           2.7300 mm2
wire length                            8.72 m               9.27 m
line / branch coverage                 98.7 / 96.2%         98.3 / 96.0%
the same by the design's own bench     98.0 / 95.0%         96.5 / 93.7%
mutants caught, all / control          29 of 30, 18 of 20   29 of 30, 15 of 20
flow's setup / hold, func              +0.127 / +0.062 ns   +0.064 / +0.066 ns
=====================================  ===================  ===================

The worst setup check is ``axi_rdata[36]`` to the read FIFO
(``u_trl.u_tile_port.u_fill_fifo.store_q[13][49]``, +0.037 ns, func, slow),
an input path with its port budget; the worst recovery check is the core
reset synchronizer to ``u_power.trl_rst_n_q`` (+0.290 ns). The worst hold
path is the TAP's snapshot reset synchronizer at the fast corner
(+0.066 ns). The bound from ``pwr_trl_good`` to ``u_port_guard.lost_q`` is
met by 0.687 ns in shift mode at the slow corner. The worst port skew of
any mode is 0.430 ns, clk_fabric in shift mode against its limit of 1.2 ns.
The flow reads +0.064 ns where sign-off reads +0.037 ns, a residual of
27 ps that was not broken down. The 14 mW rise of power follows the
1,300 flip-flops of the tag store and the per-parity registers.

Global-route overflow
---------------------

Eleven tracks are over on ten horizontal gcell edges, all in the east zone
on the remapper's nets at the cache column's west face, at the mouths of
its pair rows (x 2,736 to 3,046 um, y 230 to 245, 907 to 950 and 1,260 to
1,296 um). The router ends with 0 violations. The item stays in
``signoff/pending``.

Hand-off
--------

``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` in
the release clone after the target: 27 of 27 checks pass. The models agree
with the block's port report within 3.8 ps and flat timing within 8.4 ps
(``axi_rdata[23]`` hold, slow). The broken copy is refused.

Function
--------

- ``overlay_early_end`` (overlays from rows 1 to 3 after overlays that end
  above the last row, 4 to 40 cycles apart) failed on release 1.6 in 35
  beats (62 pixels) and passes.
- ``overlay_close_frames`` (six whole-frame overlays at -60 degrees) failed
  on release 1.6 in 3,607 beats, two of its frames uncounted; it still fails,
  in 236 beats of rows 0 to 3, each counted (``BENCH FAIL 237 checks
  failed``, the STATUS read among them). These pixels' tiles share a cache
  slot with the previous frame's last rows, which a direct-mapped cache of
  256 slots cannot hold together (DR-30,
  ``scripts/cache_slot_conflicts.py``: for 39 of 40 random pairs of 120-beat
  windows no offset of the slot map separates them). The case is listed in
  ``signoff/pending`` and stays out of sign-off's second bench.
- ``test_remap_close_frames``: frames 4 cycles apart, 14 rows of 200 beats.
  Whole-frame overlays at -60 degrees underrun in rows 0 to 3 only (96 to 345
  pixels a frame), overlays from rows 1 to 3 draw without underrun after
  overlays that end above their last four rows, and every pixel drawn is
  exact.
- ``tb_svc_tile_tags`` checks every tag's owner, stamp, kill and clear.

Mutants
-------

Sign-off's draw caught 27 of 30 and 14 of 20 by the design's own bench,
which binds (90.0% and 70.0%, the control limit exactly), and 29 and 15
with both benches. Its survivors are the BIST element mutant 2 and the
edge unit's lost-write compare (97) from earlier releases, and four in the
new remapper logic: the ``walk_flush`` term (100, which ``test_remap_frame_end``
fails on), a touch of one tag taken from its index alone (109) and a set of
one tag that writes no row stamp (110), which ``tb_svc_tile_tags`` fails on
when each is planted in a scratch copy, and the early frame's guard read
as 44 cycles instead of 40 (91), which no test tells apart; it only delays
the release of the previous frame's slots and the walk of row 4 by four
cycles. Sign-off's count leaves unit tests out.

What was not run
----------------

- The margin route (every reserve raised by 5%) was not run on this
  layout.
- The first layout's sign-off run (``build/signoff/r023``) ran at commit
  ``8816616``, before the early launch was limited to a frame at the output
  that may still read the cache (``0b12307``).
- The overlay sampling moment of the two-set case (37 cycles before the
  previous frame's start-of-frame beat leaves) was read from the RTL and not
  measured in a bench case.
- The formal proofs of the template path (``open_store``, ``open_reset``)
  were not run again.

Lines of the sign-off report at ``da3904d`` (``build/signoff/release``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  bench        17 of 17 items passed, 50 s
    PASS  placement    3 of 3 items passed, 54 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  antenna      1 of 1 items passed, 138 s
    PASS  grid         9 of 9 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 332 s
    PASS  crossings    29 of 29 items passed, 396 s
    PASS  macros       11 of 11 items passed, 403 s
    PASS  parasitics   3 of 3 items passed, 670 s
    PASS  electrical   37 of 37 items passed, 674 s
    PASS  gatesim      24 of 24 items passed, 720 s
    PASS  slack        84 of 84 items passed, 724 s
    PASS  corners      18 of 18 items passed, 726 s
    PASS  power        5 of 5 items passed, 798 s
    PASS  routing      6 of 6 items passed, 1174 s
    PASS  exceptions   3 of 3 items passed, 1216 s
    PASS  constrained  33 of 33 items passed, 1218 s
    PASS  clocks       44 of 44 items passed, 1218 s
    PASS  sdc          40 of 40 items passed, 1220 s
    PASS  ir           3 of 3 items passed, 1358 s
    PASS  drc          3 of 3 items passed, 1429 s
    PASS  mutants      2 of 2 items passed, 1622 s
    PASS  lvs          11 of 11 items passed, 1660 s
    PASS  rtl          7 of 7 items passed, 2593 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dinslaken_svc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

