Release 1.6: RTL mends in one new layout
========================================

``make signoff SIGNOFF_ONLY=--record`` ran twice in clean clones, each
time synthesis, the whole flow and the routed repair to the merged GDS, the
whole sign-off run in all four modes at the slow, typical and fast corners,
and the project's own checks on the final netlist and layout.

- At commit ``7e6a917`` the sign-off run ended ``SIGNOFF PASS
  dinslaken_svc: 29 passed`` (27.2 minutes on eight cores). The scan shift
  and the four-state testbench passed, and the netlist power simulation
  failed in its cases ``power`` and ``power_owed``: at each loss of
  power-good ``axi_arvalid`` and ``axi_rready`` read unknown, and the
  owed-beat count turned unknown. Its bench removed the trailer's supply at
  the instant power-good fell, while the specification has the chip keep
  ``VDD_TRL`` valid for two ``clk_core`` periods, and the AXI clamps now
  close at the next ``clk_fabric`` edge inside that time. The target was
  stopped there.
- At commit ``a6b9cae`` the bench keeps the supply for 12.5 ns after a loss
  (``power_owed`` passed on the first build beforehand). The sign-off run
  ended ``SIGNOFF PASS dinslaken_svc: 29 passed`` again in 25.2 minutes with
  figures equal to the first run's, and every own step passed but the
  netlist power simulation: its cases ``power_owed``, ``power_rate`` and
  ``axi`` passed, the bad copies failed as they must, and in ``power`` the
  power checks passed (no always-on flop or output unknown) while the
  testbench's AXI slave failed once, ``axi_arvalid high with 1 bursts owed
  from before a loss of power-good``, 4.5 ns after power-good fell. The
  slave applied that rule from the first ``clk_fabric`` edge that saw
  power-good low, the edge at which the AXI clamps capture the fall and
  just after which they close. Commit ``e865e81`` applies it from the next
  edge. On the same build, after ``e865e81``, the case ``power`` passed
  (``BENCH PASS``, ``POWER PASS``, 0 unknown samples, 1,543 s), and
  sign-off's lock, design, bench, gate-level simulation, coverage and
  mutant checks passed again with equal figures.


.. image:: 022-routed.png

What changed since run 021
--------------------------

The RTL changed for the first time since release 1.0, and the layout was
built again from synthesis with the flow's scripts of run 021 unchanged.
No ECO script or metal patch was needed; the layout is a new run of the
flow.

- Remapper: an overlay that starts in output rows 0 to 3 is prefetched
  before its output start of frame, from the oldest queued output set; the
  walker holds while the tile port is stopped, so its tile-row trackers no
  longer fall behind after a port flush; a row without a window beat still
  steps the reader's row accumulator; and each frame copies its output set
  at its start and reads only that copy (DR-25).
- Configuration: one output-set bus enters the trailer, showing the set the
  remapper starts with next. A due template swap waits until the search of
  an ended region is over (DR-27).
- Edge unit: odd-width regions in back-to-back rows are binned exactly,
  and every late stage uses its own pixel's settings.
- Power and port: ``power_lost`` is set at every loss, the trailer reset
  and ``pwr_trl_ack`` wait until no beat is owed, the AXI clamps close at a
  ``clk_fabric`` edge (``u_port_guard.lost_q``, pin path bounded to 2.4 ns),
  the core reset reaches the fabric side's enables only through a
  synchronizer, and the request FIFO's write pointer crosses in three stages
  (DR-26).
- TAP: a core reset no longer starts MBIST again from a request left high
  with ``tck`` stopped.
- Constraints and sign-off: the 9.4516 ns bound from ``pwr_trl_good`` to the
  AXI ports became the 2.4 ns bound to ``lost_q``, and the crossing entries
  name the new endpoints.

The first layout of the mended RTL overflowed global route by 451 tracks,
all in the always-on band at x 2,400 to 2,600 um, between the configuration
unit (median placement 3,240, 1,478 um) and the remapper (2,110, 998 um):
the remapper's first mend had sent the queued output set into the trailer as
a second 145-bit bus beside the active one. With one bus, copied by each
frame at its start, the same floorplan gave 1 track, and setup at global
route went from -0.494 to +0.045 ns (func, slow), because the 145-bit
multiplexer that chose between the two sets also left the walker's paths.

Results
-------

=====================================  ===================  ===================
Figure                                 Run 021              Run 022
=====================================  ===================  ===================
cells, synthesis                       105,039              106,383
flip-flops, synthesis                  23,159               23,389
global route overflow                  0                    1
the same with 5% less capacity         6                    20
router DRC violations                  0                    0
setup, worst over modes, slow          +0.078 ns            +0.160 ns
setup in shift mode, slow              +0.979 ns            +0.913 ns
hold, worst over modes and corners     +0.063 ns            +0.061 ns
port skew, worst (functional, 0.5)     0.341 ns             0.314 ns
clk_core skew (sign-off clocks)        0.626 ns             0.585 ns
clk_core mean arrival, slow            3.20 ns              3.26 ns
slew, load and fanout                  none over            none over
IR drop VDD_AON / VDD_TRL / VSS        0.65 / 1.33 / 1.04%  0.68 / 1.47 / 1.09%
power in the search window             251.4 mW             252.5 mW
cell area                              2.5118 mm2           2.5277 mm2
wire length                            8.51 m               8.72 m
line / branch coverage                 98.6 / 95.4%         98.7 / 96.2%
mutants caught, all / control          29 of 30, 19 of 20   29 of 30, 18 of 20
flow's setup / hold, func              +0.090 / +0.063 ns   +0.127 / +0.062 ns
=====================================  ===================  ===================

The worst setup check is now a recovery check, ``u_power.trl_rst_n_q`` to
``u_trl.u_remap.u_cache[4].u_bank.wen_q`` (+0.160 ns, func, slow); the worst
data path is ``axi_rdata[3]`` to the read FIFO (+0.246 ns). The worst hold
path is ``u_power.u_owed_sync.stage2_q`` to a scan input of
``u_input.beat_data_q[18]`` at the fast corner (+0.061 ns). The bound from
``pwr_trl_good`` to ``u_port_guard.lost_q`` is met by 0.913 ns in shift mode
at the slow corner. VDD_TRL's drop rose from 1.33 to 1.47% (limit 1.6%),
with the worst point at a clock buffer of the trailer's tree (129, 945 um).

Global-route overflow
---------------------

One Metal4 track is over on one gcell edge, at (497 to 504, 1,289 to
1,296 um), against the west face of the line-buffer pair at the mouth of the
row between them, where the edge unit's new registers (the half column of
odd-width regions and each pixel's own settings, 82 flip-flops) meet the line
buffers' nets. The margin route (every reserve raised by 5%) leaves 20
tracks over where run 021 left 6, the worst at the same mouth (3 tracks).
A strip of 21.6 um along the pair's west face, closed during global
placement like the cache column's east face, moved the track to the upper
line buffer (margin 21), so it is not in the release. The router ends with
0 violations. The item is listed in ``signoff/pending``.

Hand-off
--------

``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` in
the release clone after the target: 27 of 27 checks pass (26 of 27 on run
021's views). The models agree with the block's port report within 5.5 ps
(``out_tdata[23]`` setup, slow) and flat timing within 8.7 ps
(``axi_rdata[0]`` hold, slow); ``axi_rvalid``'s hold, 33 ps apart on run
021's views, now agrees. The broken copy is refused.

Review
------

A review of the mends found DR-28 (an early start is blocked when the
previous frame was blended with an overlay that reaches its frame's last
row; open, the specification states the restriction) and DR-29 (the single
capture stage of a power-good loss has little time to settle; open,
reasoned). A mutant of the remapper's ``walk_flush`` survived the draw; the
unit test ``test_remap_frame_end`` now catches it, which sign-off's count
leaves out.

What was not run
----------------

- ``make clock-report`` inside ``make signoff`` gave clk_core's mean arrival
  at the slow corner as 3.271 ns (always-on 3.080, trailer 3.327, SRAM
  clock pins 2.073 ns) and its skew as 0.582 ns.
- ``make signoff`` was not run a third time after ``e865e81``.
- The formal proofs of the template path (``open_store``, ``open_reset``)
  still end at the 60-minute time-out without a result.
- The RTL's timing of the early start was not studied beyond sign-off's
  slack.

Lines of the sign-off report at ``a6b9cae`` (``build/signoff/release``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  bench        17 of 17 items passed, 44 s
    PASS  placement    3 of 3 items passed, 62 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  antenna      1 of 1 items passed, 128 s
    PASS  grid         9 of 9 items passed, 167 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  equiv        6 of 6 items passed, 259 s
    PASS  crossings    29 of 29 items passed, 268 s
    PASS  parasitics   3 of 3 items passed, 497 s
    PASS  electrical   37 of 37 items passed, 498 s
    PASS  macros       11 of 11 items passed, 499 s
    PASS  slack        84 of 84 items passed, 598 s
    PASS  corners      18 of 18 items passed, 601 s
    PASS  gatesim      24 of 24 items passed, 628 s
    PASS  power        5 of 5 items passed, 850 s
    PASS  exceptions   3 of 3 items passed, 1035 s
    PASS  constrained  33 of 33 items passed, 1036 s
    PASS  clocks       44 of 44 items passed, 1036 s
    PASS  sdc          40 of 40 items passed, 1036 s
    PASS  routing      6 of 6 items passed, 1051 s
    PASS  ir           3 of 3 items passed, 1218 s
    PASS  lvs          11 of 11 items passed, 1240 s
    PASS  mutants      2 of 2 items passed, 1380 s
    PASS  drc          3 of 3 items passed, 1398 s
    PASS  rtl          7 of 7 items passed, 1498 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS dinslaken_svc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
