Release 1.9: remapper mends, cache holding registers and a set fixed at sampling
===============================================================================

``make signoff SIGNOFF_ONLY=--record`` ran in a clean clone at commit
``5549b8c`` on cores 0 to 7: synthesis, the whole flow and the routed repair
to the merged GDS (2,084 s) and its picture. Sign-off's slack check on that
layout (``--only slack,electrical``, run beside it) failed by 0.525 ns, so
its whole sign-off run was stopped. The flow then gained a last stage
(``14_drivers``, commit ``e3763dd``); in a clean clone at ``e3763dd`` whose
build folder held ``5549b8c``'s stages, ``make gds`` kept stages 1 to 13 by
their content stamps, ran the new stage and the GDS, and the sign-off
command ran on that layout.

- ``--only slack,electrical`` (``build/signoff/trial-timing``, 561 s): both
  passed, ``setup_slack_ns=0.07151 hold_slack_ns=0.034499``.
- The whole run (``--record``, seven cores): ``PASS`` lock, design, size,
  bench, placement, structure, antenna, grid, coverage and equiv; ``FAIL
  crossings 27 of 29 items passed``: ``unlisted/func: 683 crossings with no
  [[crossing]] entry: pwr_trl_good (asynchronous) to
  u_trl.u_remap.win_row1_q[9]`` (306 of ``u_config.copy_q``, 153 of
  ``u_config.active_output_q``, 145 of ``u_trl.u_remap.set_q`` and the
  remapper's window and early registers). After 27 minutes the machine's
  out-of-memory killer stopped it (10.8 GB of the sign-off command beside
  the netlist power simulation on the other cores), before rtl, power, ir,
  drc, lvs, routing, clocks, mutants and the rest. It was not run again:
  a whole run takes about 93 minutes.
- The crossing (DR-46) is mended in the RTL at ``2cef57e``, which no layout
  holds yet.
- Own steps on the layout of ``e3763dd`` (each run by hand with the release
  target's command): the scan shift through all 16 chains, the testbench in
  the four-state simulator (12 cases), the floorplan check, MBIST on all 18
  SRAMs with its corrupted copies failing, ``make equivalence`` and
  ``make equivalence-final`` (``No difference was found``, the planted fault
  found) and ``make clock-report`` (clk_core mean arrival 3.690 ns at the
  slow corner, skew 0.668 ns; clk_fabric 1.341 and 0.446 ns) passed.
  The netlist power simulation passed its cases ``power_owed`` (1,449 s),
  ``axi`` (1,665 s), ``power_rate`` (2,112 s) and ``power`` (3,681 s), and
  its bad copies failed as they must (3,702 s in all).

.. image:: 025-routed.png

What changed since run 024
--------------------------

The RTL of the remapper, its tag store and the configuration unit changed,
and the layout was built again from synthesis with run 024's flow scripts;
the routed repair moves a buffer chain out of the trailer in up to three
rounds. No metal patch is involved.

- Each cache bank writes its fills from a one-word holding register, in the
  first cycle that the bank is not read, so fills no longer wait behind the
  reader (DR-31). A tile turns present once every word of its burst has
  been written; the owed burst's entry is reserved meanwhile (DR-45).
- The walker may run 8 rows ahead of the output after a frame's first row
  (row stamps of 4 bits), and a frame past its start of frame waits for a
  free entry. The early frame is sampled and launched 600 cycles after its
  start of frame (was 1,000), once the start-of-frame guard has passed.
- Every frame's output set is fixed at its sampling moment: a frame sampled
  with the queue empty keeps the active set (``keep_active`` through the
  event clamp to the configuration unit), so a prefetch is never given up
  and its relaunch logic is gone.
- The borrowing frame's walker finds the entries lent to it, and its touch
  leaves the owner's row stamp.
- The remapper's clock runs at every start-of-frame beat and through both
  40-cycle guards, and a frame with ``BLEND`` off ends its walk at its start
  of frame.
- The tag entries' registers are declared inside their generate blocks, so
  that each keeps one name from the RTL to the netlist.

Function
--------

Five cases written from the specification by someone who did not write the
RTL, each failing on release 1.8 (commit ``217ca01``) and passing now:

=============================  ==========================================================
case                           release 1.8
=============================  ==========================================================
``overlay_wide_frames``        5,972 failed checks, from frame 3, row 0, column 138
``overlay_shared_tiles``       130 wrong beats, none counted, from frame 3, row 0
``overlay_dropped_prefetch``   53 failed checks in frame 2's row 3 from column 86
``overlay_late_set``           61 failed checks in frame 3's row 0
``overlay_undrawn_frame``      ``underrun_count`` 860 with every pixel right
=============================  ==========================================================

``overlay_wide_turn`` passes and is back in sign-off's second bench and CI's
list. With the mends on a trace, release 1.8's first frame of
``overlay_wide_turn`` had requested 90 tiles by its start of frame and the
later frames fell behind for good (walker at row 1 while the output was at
row 3, refetching some 16 tiles a row); with the walker's lead of 8 rows
the previous frame's walk ended at output row 6 to 8, and with the sampling
at 600 cycles every early frame reached its start of frame with rows 0 to 3
requested. With the holding registers no fill beat waited for a bank in
``overlay_set_replaced`` (it had waited in 135 of 540 cycles).

A first form of the holding registers read a held word from its register;
the bypass took the word three cycles before the bank's registered read
data arrived, and ``test_remap_frames`` drew one wrong pixel after an error
response. The presence wait replaced it.

``test_remap_behind`` recreates the unit-harness probe of release 1.8's
notes (a frame at -60 degrees with a 110-beat window from a cold cache
whose walker falls behind, then a frame started at its output start of
frame): no wrong pixel in 56 variants, on this RTL and on release 1.8's.

Random draws within the bounds (``scripts/overlay_draws.py`` at ``557d193``,
before the set fixed at sampling and the holding registers' final form):
30 of 30 trains of six 14-row frames (shape A) and 92 of 100 trains of six
4-row frames (shape B) passed; all 10 trains of six 4-row frames with
120-beat overlays over rows 0 to 3 at -60 degrees on maps of their own
failed. Rows 0 to 3 of such a window need 96 to 103 tiles and the slave's
bound gives at most 86 in a frame's 807 cycles (DR-38); the case
``overlay_full_train`` keeps one such train as a listed miss.

Layout trials
-------------

==================  =========  =================  ==========================================
commit              overflow   setup              outcome
==================  =========  =================  ==========================================
``f07a2a2``         131        -0.949 (groute)    routed repair stopped on a buffer chain
``a65aac0``         11,872     -0.786 (groute)    detailed route left 6,759 violations
``557d193``         429        +0.111 (groute)    stopped in the routed repair
``244fb3f``         949        -0.644 (sign-off)  tag key to bank slot, fill path via the
                                                  write-data multiplexer, recovery -0.185
``22ff7ea``         1,211      -0.282 (groute)    stopped in the routed repair
``5549b8c``         808        -0.525 (sign-off)  this run
==================  =========  =================  ==========================================

Overflow is global route's, in tracks; groute setup is the flow's functional
figure at global route. The bypass trial overflowed on the west strip's
mouth beside the line buffers (x 0 to 200 um, y 600 to 800 um), where most
of run 025's 808 tracks lie too. Writing every fill from the holding
register (``5549b8c``) cleared the fill path of ``244fb3f``; its tag path
met as well.

Timing
------

At sign-off on ``5549b8c``'s layout, 28 of 57,497 endpoints missed setup,
all behind the edge unit's state register ``u_trl.u_edge.state_q[1]`` (a
``sg13g2_sdfrbpq_1`` holding 178 fF at 1.1 ns of slew) and an ``o21ai_1``
before polar bank 1's mask registers (125 fF at 1.2 ns), in the west strip
where most of global route's overflow lies::

    fail setup/func/slow_1p08V_125C: -0.52463 ns (at least 0),
    u_trl.u_edge.state_q[1]$_DFFE_PP0P_/Q to u_trl.u_edge.bank[1].u_polar.bm_q[13]$_DFF_P_/D;
    28 of 57497 endpoints miss, by 4.721 ns in all

The routed repair had sized neither. ``flow/eco_drivers.tcl`` buffers every
driver of the smallest size whose net holds over 60 fF on a path within
0.05 ns of failing: round 1 found 4, round 2 found 1, round 3 none, and the
flow's slow-corner figure went from -0.579 to +0.061 ns with no DRC. On
``244fb3f``'s layout sign-off had failed on the remapper instead (tag key to
bank slot -0.644 ns, the tile port's stage to the cache's write data
through the new write-data multiplexer -0.632 ns, recovery -0.185 ns);
writing every fill from the holding register and the layout of
``5549b8c`` cleared those.

=====================================  ===================  ===================
figure                                 run 024              run 025
=====================================  ===================  ===================
cells with / without buffers           132,573 / 126,217    135,749 / 130,144
flip-flops                             26,600               27,462
starting utilization                   69.4%                70.7%
global-route overflow                  192 tracks           808 tracks
setup (sign-off, all modes)            +0.052 ns            +0.072 ns
hold (sign-off)                        +0.067 ns            +0.034 ns
clk_core mean arrival / skew (slow)    3.631 / 0.524 ns     3.690 / 0.668 ns
=====================================  ===================  ===================

Not checked
-----------

- Sign-off's rtl, power, ir, drc, lvs, routing, clocks, mutant, gatesim,
  corners, parasitics, sdc, constrained, exceptions, levels, goals, faults
  and record items did not run on the final layout; no layout holds
  ``2cef57e``'s crossing mend. Whether the tag registers now pair by name in
  the rtl item is not known.
- CI's functional group passed in a clean clone at ``d5874a7`` (the last
  RTL) with an empty HOME in 24 minutes on cores 8 to 14, and before that at
  ``2f4b84f`` with the same figures: own checks on bad inputs,
  the model's 87 tests, the unit tests, sign-off's lock, design, bench,
  mutant and coverage checks (98.4% of lines and 96.0% of branches, 96.1
  and 92.9% by the design's own bench; 29 of 30 mutants, 86.7% and 65.0%
  of the control draw by the design's own bench), the 31 second-bench cases,
  ``overlay_full_train`` reported OPEN, and the four-state simulator. Its
  first run, at ``244fb3f``, failed its unit step on ``test_search_swap``'s
  missing ``keep_active`` pin, mended in ``2f4b84f``. CI's physical group
  did not run.
- The hand-off views were not built.
- No test removes one mend at a time to show each is needed, beyond the
  planted faults named in the commits (the keep register held at 0 fails
  ``overlay_late_set``; the tag unit test fails without the borrower's
  lookup and with the borrower's stamp).
