Release 1.8: associative tile tags and a queue of starts for the early prefetch
===============================================================================

``make signoff SIGNOFF_ONLY=--record`` ran in a clean clone at commit
``1440ab0``, whose tree (``a913ca3``) is that of ``217ca01`` on main (the
messages of the commits before it were reworded afterwards): synthesis, the
whole flow and the routed repair to the merged GDS, the whole sign-off run
in all four modes at the slow, typical and fast corners, and the project's
own checks on the final netlist and layout, alone on eight cores.

- The sign-off run ended ``SIGNOFF FAIL dinslaken_svc (not signed off): 28
  passed; failed: rtl`` (5,554 s on eight cores; its comparison of the final
  netlist with the RTL took 5,525 s of that). Every timing, electrical,
  layout, power, IR, coverage and mutant check passed.
- The failing item: ``fail registers: 597 of 23378 registers' next states
  differ from the RTL: u_trl.u_remap.u_tags.owner_q[0][0], ...``, with
  ``3598 registers of the RTL have no partner: u_trl.u_remap.u_tags.state_q[141],
  u_trl.u_remap.u_tags.lend_q[81], ...`` and ``3584 registers of the final
  netlist have no partner: u_trl.u_remap.u_tags.key_q[0][0][0], ...``. The
  command names the tag store's unpacked arrays by one flattened index, and
  synthesis by both, so every key, state, stamp, loan and mark register of
  the tag store stays unpaired; run 023's tag arrays were unpaired the same
  way (``only in the final netlist: u_trl.u_remap.u_tags.row_q[0][0][0]``)
  and passed, because no paired register depended on them. The 256 owner
  registers pair, and their next states now depend on the loan and state
  registers; 341 registers behind the tags read as differing with them. The
  same item proved 80 of 80 outputs, and every register's clock and reset,
  equal to the RTL. A 'tool:' row was added to ``signoff/pending`` after the
  run; naming the tag registers inside their generate blocks, so that both
  sides name them alike, was not tried.
- Every own step passed: the scan shift through all 16 chains, the
  testbench in the four-state simulator, the netlist power simulation in
  its cases ``power``, ``power_owed``, ``power_rate`` and ``axi`` (the four
  bad copies fail as they must, 2,284 s), the floorplan check, MBIST on all
  18 SRAMs (its two corrupted copies fail), the equivalence of the final
  netlist with the synthesized one (no difference, and a planted fault is
  found) and the clock report. The target ended ``signoff: FAIL`` on the
  sign-off run alone, after 2 hours 20 minutes.
- ``make clock-report`` gave clk_core's mean arrival at the slow corner as
  3.631 ns (always-on 3.509, trailer 3.661 ns) and its skew as 0.524 ns.
- ``make equivalence`` (RTL to synthesized) in the release clone after the
  target: ``No difference was found``, exit 0.
- Hand-off in the release clone after the target: ``make handoff``,
  ``make handoff-check`` and ``make handoff-check-bad``. 26 of 27 checks
  pass: the models agree with the block's port report within 9.7 ps
  (``axi_rresp[1]`` setup) at every corner, and flat timing within 24.6 ps
  at the typical and fast corners, but ``flat_slow`` fails: ``largest gap
  0.0389 ns (axi_rvalid hold), tolerance 0.025 ns``. The broken copy is
  refused.
- CI in a clean clone at ``17f05a9`` with an empty HOME: its functional group
  (own checks on bad inputs, the model's tests, the unit tests, sign-off's
  lock, design, bench, mutant and coverage checks, the second bench's 25
  cases, the listed miss ``overlay_wide_turn`` reported OPEN, and the
  four-state simulator) passed in 20 minutes on cores 8 to 14. Its physical
  group was started beside the release's netlist power simulations and
  stopped after 15 minutes, when free memory fell to 1 GB; it did not
  finish.

.. image:: 024-routed.png

What changed since run 023
--------------------------

The RTL of the remapper, its tag store and the configuration unit's flags
to it changed, and the layout was built again from synthesis. The floorplan
script changed (below); the other flow scripts are those of run 023. No ECO
script or metal patch is involved.

- The 256 tile tags form four fully associative groups of 64 entries by the
  tile's parities, found by frame, tile column mod 32 and tile row mod 16.
  The entry for the next new tile is chosen a cycle ahead. Entries keep
  their frame's parity and last row stamp as before.
- Every start of frame that the delay line keeps (the configuration unit's
  new ``start_kept``) is queued with its cycle. The oldest belongs to the
  next output frame, which is armed 1,000 cycles after its start (1,196
  before, counted from the trailer's own start), or just after the previous
  output start. A single count reloaded by every start had armed only the
  last frame of a train.
- The early frame takes the set that its output start of frame takes: the
  oldest queued copy or, with the queue empty, the active set (the flag
  ``next_active`` replaces ``next_pair``). A copy queued into the empty
  queue before the output start arms the frame again, and a launched
  prefetch with a different set is dropped, its loans and unsent requests
  withdrawn, and launched again once its fills have arrived.
- An early frame with the previous frame's output set and angle and
  ``OR1 < 8`` uses that frame's entries requested after the last kept start
  of frame; such an entry is lent, outlives its owner's kills and passes to
  the early frame at the owner's clear.

Synthesis grew from 117,418 to 132,573 cells (126,217 without buffers) and
from 24,692 to 26,600 flip-flops, and the cells' area to 2.298 mm2; the
starting utilization of the fixed outline rose from 65.2 to 69.4%. The tag
store alone is about 30,000 cells. With the nine-bit tag keys of the first
netlist it was 2.346 mm2; the seven-bit keys took 512 flip-flops away.

First layouts and the floorplan
-------------------------------

With run 023's floorplan script the trailer region placed at 91 to 93% of
its free area (78% in run 023), and global route left 1,025 tracks over,
670 of them in the west strip between the core's edge and the west SRAM
column, where the correlator's and edge unit's logic leave through the
mouths of the column's pair rows. Trials at global route (4 or 8 threads,
the same result where both were run):

=============================================  =========  ====================
Floorplan or placement setting                 Overflow   Func setup at groute
=============================================  =========  ====================
west strip 110 um, east weight 1.05 (run 023)  1,025      +0.111 ns
110 um, east 1.0                               551        -0.181 ns
110 um, east 0.92                              459        +0.174 ns
110 um, middle 1.1, east 0.95                  1,450      +0.155 ns
110 um, east 0.92 (final RTL, nine-bit keys)   973        +0.139 ns
the same, placement density 0.74               1,341      -0.898 ns
130 um, east 0.92 (nine-bit keys)              289        -0.196 ns
the same, west strip density capped at 60%     40,410     -2.866 ns
110 um, 1.05, west strip capped at 60%         213,326    -3.912 ns
130 um, 0.92, band 150 um, east strip 130 um   638        not recorded
130 um, east 1.0 (seven-bit keys)              318        +0.088 ns
130 um, east 0.92 (seven-bit keys, release)    192        +0.030 ns
=============================================  =========  ====================

A partial placement blockage over the west strip drove the cells into
the rest of the trailer, which is nearly full, and the overflow exploded.
The release setting's detailed route ends with 0 violations and the routed
repair at +0.028 ns setup and +0.067 ns hold, and a sign-off timing run on
that layout before the release read +0.052 ns and +0.067 ns. The overflow
jumps by hundreds of tracks between neighbouring settings, so the release
setting is the best of the trials, not the end of a trend.

Results
-------

=====================================  ===================  ===================
Figure                                 Run 023              Run 024
=====================================  ===================  ===================
cells, synthesis                       117,418              132,573
cells without buffers                  111,569              126,217
flip-flops, synthesis                  24,692               26,600
starting utilization                   65.2%                69.4%
global route overflow                  11                   192
router DRC violations                  0                    0
setup, worst over modes, slow          +0.037 ns            +0.052 ns
setup in shift mode, slow              +0.687 ns            +1.331 ns
recovery, slow                         +0.290 ns            +0.101 ns
hold, worst over modes and corners     +0.066 ns            +0.067 ns
port skew, clk_core / clk_fabric       0.318 / 0.056 ns     0.319 / 0.417 ns
clk_core skew (sign-off clocks)        0.638 ns             0.520 ns
clk_core mean arrival, slow            3.17 ns              3.61 ns
slew, load and fanout                  none over            none over
IR drop VDD_AON / VDD_TRL / VSS        0.73 / 1.42 / 1.15%  0.84 / 1.42 / 1.36%
power in the search window             266.1 mW             283.4 mW
cell area                              2.7300 mm2           3.0209 mm2
wire length                            9.27 m               10.46 m
line / branch coverage                 98.3 / 96.0%         98.6 / 96.3%
the same by the design's own bench     96.5 / 93.7%         96.0 / 93.0%
mutants caught, all / control          29 of 30, 15 of 20   27 of 30, 16 of 20
the same by the design's own bench     27 of 30, 14 of 20   26 of 30, 12 of 20
final netlist against the RTL          pass                 fail (597 registers)
flow's setup / hold, func              +0.064 / +0.066 ns   +0.028 / +0.067 ns
=====================================  ===================  ===================

The worst setup check is the delay line's half select to a bank beat
register (``u_delay.local_half_q[1]`` to ``u_delay.bank_beat_q[1][12]``,
+0.052 ns, func, slow); the worst recovery check is the trailer reset to
the rotator (``u_power.trl_rst_n_q`` to ``u_trl.u_remap.u_rotate.x_q[10]``,
+0.101 ns); the worst hold path is the TAP's snapshot request synchronizer
at the fast corner (+0.067 ns). The bound from ``pwr_trl_good`` to
``u_port_guard.lost_q`` is met by 1.331 ns in shift mode. clk_fabric's port
registers now spread 0.417 ns about their mean arrival (limit 0.5 ns),
where run 023 read 0.056 ns; the worst is ``u_fabric_reset_sync.stage1_q``.
The flow reads +0.028 ns where sign-off reads +0.052 ns. The 17 mW rise of
power follows the tag store's 1,900 flip-flops and its comparators.

Global-route overflow
---------------------

192 tracks are over on 132 gcell edges (124 horizontal), 116 of them in the
east zone on the remapper's nets at the mouths of the cache column's pair
rows (x 2,225 to 3,161 um, most at y 400 to 600 and 1,200 to 1,400 um) and
16 in the west strip. The router ends with 0 violations and sign-off's
decks with none. The item stays in ``signoff/pending``.

Function
--------

- The cases written from the specification for this release failed on
  release 1.7 and pass: ``overlay_frame_train`` (2,119 beats,
  ``underrun_count`` 4,141), ``overlay_same_row`` (247 beats),
  ``overlay_full_frames`` (296 beats), ``overlay_early_pair`` (14 beats) and
  ``overlay_set_replaced``; ``overlay_close_frames`` (236 beats on release
  1.7) passes and is back in sign-off's second bench. A first mend that
  armed every frame but kept each frame's tiles apart still failed
  ``overlay_frame_train`` in 8 beats of the last frame's row 0
  (``output beat 11697 (row 0, column 97)``): that frame fetched again the
  84 tiles of the frame before, which has the same set, while the previous
  frame's reads held the banks (148 of 925 cycles of fills stalled).
- ``overlay_wide_turn`` (DR-31), found by the review of the plan, fails in
  rows 0 and 1 (``output beat 5701 (row 0, column 101) is 0a33f81ba,
  expected 0a3a781ba``), also at slave latencies of 40 and 20: the early
  frame's 109 tiles cannot pass the previous frame's reads in the lead
  left. It is listed in ``signoff/pending``.
- ``test_remap_close_frames`` now allows no underrun and passes. With the
  arming delay of 1,196 cycles its frame after an overlay at +60 degrees
  missed one pixel at the end of row 0; 1,000 cycles give the cold
  prefetch room.
- ``tb_svc_tile_tags`` failed on each of ten faults planted by hand.

Mutants
-------

Sign-off's draw caught 27 of 30 and 16 of 20 with both benches (90% and
80%), and 26 of 30 and 12 of 20 by the design's own bench (86.7% and
60.0%), which binds at a release, below the control limit of 70%. The
survivors named by the run:

- 1, the row stamp's write enable of group 3's entry 37 with its set term
  inverted; 106, the mark of tiles requested after the last start held at
  0. ``tb_svc_tile_tags`` failed on each when planted for every entry in a
  scratch copy of ``svc_tile_tags.sv``. Sign-off's count leaves unit tests
  out. With 106 no tile is shared, and ``overlay_frame_train`` still passed
  in sign-off's draw.
- 5, ``dropped_q`` held at 0, so a dropped early frame is launched again
  without waiting for its first walk's fills. No test fails on it: in
  ``overlay_set_replaced`` the dropped walk's fills arrive before the
  relaunch's setup ends, and seven variants of its drop timing at slave
  latency 40 passed with the mutation; at latency 64 the train underruns
  for bandwidth with and without it. A unit test that drops a walk with
  fills in flight was written but its frame was never launched in the
  harness, and it is not in the tree.
- 92, ``SOF_GUARD`` read as 44 in the early frame's guard, as in run 023;
  99, the edge unit's lost-write compare; 103, the ``walk_flush`` term,
  which ``test_remap_frame_end`` fails on; and 2, the BIST element, as
  before.

What was not run
----------------

- CI's physical group (the flow and sign-off's layout checks in a clean
  clone) did not run before landing; CI's functional group ran in a clean
  clone with an empty HOME beside the release run's own steps (below).
- The margin route was not run.
- No bench case rewrites the tile map between two frames that share tiles
  (DR-32), sends an equal set after a prefetch has started (DR-35),
  overflows the delay line during an early frame (DR-36) or fills a cache
  group (DR-37).
- The formal proofs of the template path were not run.
