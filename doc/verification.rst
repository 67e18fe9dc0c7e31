Dinslaken-SVC verification
==========================

The reference model ``model/svc_model.py`` follows the specification bit for
bit at the ports. ``model/gen_cases.py`` writes each test case into
``tests/cases/NAME/``, and the self-checking testbench ``tb/svc_tb.sv``
drives the stimulus and compares the block's outputs with the expected
files. The model and the testbench are written from the specification alone.

Case files
----------

Every file is read with ``$readmemh``, one value a line, and ends with a
line of all ``f`` that marks its end.

.. list-table::
   :header-rows: 1

   * - File
     - Line format (hex)
     - Content
   * - ``stimulus.hex``
     - 64 bits: ``[63:48]`` gap, ``[47:40]`` kind, ``[39:36]`` flags,
       ``[31:0]`` data
     - one event a line. The testbench first waits ``gap`` cycles of
       ``clk_core`` after the previous event. Kind 0: a stream beat with
       ``flags[0]`` start of frame, ``flags[1]`` configuration,
       ``flags[2]`` last. Kind 1: set ``pwr_trl_req`` to ``data[0]``. Kind 2:
       set ``pwr_trl_good`` to ``data[0]``. Kind 3: wait until
       ``pwr_trl_ack`` equals ``data[0]`` (the gap counts from then). Kind 4:
       read STATUS through the TAP and compare with ``expect_status.hex``
       (next entry). Kind 5: run MBIST through the TAP and compare the
       result with ``expect_mbist.hex`` (next entry). Kind 6: end of
       stimulus, wait for the last output. Kind 7: hold ``core_rst_n`` low
       for ``data[15:0]`` cycles of ``clk_core``. Kind 8: hold
       ``fabric_rst_n`` low for ``data[15:0]`` cycles of ``clk_fabric``.
       With ``data[16]`` set it must begin while the slave owes a burst, with
       ``data[17]`` set while it owes none and no address waits.
       Kind 9: hold ``trst_n`` low for ``data[15:0]`` cycles of ``tck``.
       Kind 10: hold all three resets low together for ``data[15:0]``
       cycles of their own clocks. Kind 11: set the AXI slave's first-beat
       latency to ``data[7:0]`` cycles of ``clk_fabric`` and make beat
       ``data[11:8]`` of burst number ``data[31:16]`` (counted from this
       event, 0 for none) answer SLVERR. Kind 12: hold ``core_rst_n`` low
       for ``data[15:0]`` cycles while STATUS is read twice through the TAP;
       neither read may show its ready bit. Kind 13: hold the slave's
       ``axi_arready`` low for ``data[15:0]`` cycles of ``clk_fabric``. With
       ``data[16]`` set, the next kind-7 core reset must begin while
       ``axi_arvalid`` is 1 and ``axi_arready`` is 0. Kind 14: the slave
       serves ``tiles2.hex`` instead of ``tiles.hex`` when ``data[0]`` is 1.
       Kind 15: set the slave's first-beat latency to ``data[15:0]`` cycles
       of ``clk_fabric``. Kind 16: start MBIST through the TAP, take the TAP
       to Run-Test/Idle with one ``tck`` edge and stop ``tck`` at 0 until the
       next event that uses the TAP. Kind 17: read MBIST_RESULT once and
       compare it with ``expect_mbist.hex`` (next entry).
   * - ``expected.hex``
     - 40 bits: ``[35]`` and ``[34]`` the odd and the even pixel may leave as
       the input pixel and then count in ``underrun_count``, ``[33]`` start
       of frame, ``[32]`` last, ``[31:0]`` data
     - every output beat in order
   * - ``tiles.hex``
     - 64 bits
     - the trailer map from byte address ``TILE_BASE << 8`` upwards, one AXI
       word a line
   * - ``tiles2.hex``
     - 64 bits
     - a second trailer map at the same addresses, for kind 14 (optional)
   * - ``expect_status.hex``
     - 64 bits: the status word, and on the next line a 64-bit mask of the
       bits that are compared
     - one pair for each kind-4 event
   * - ``expect_mbist.hex``
     - 36 bits
     - one for each kind-5 and kind-17 event
   * - ``hitch.hex``
     - 32 bits: ``[24:14]`` ``phi8``, ``[13:0]`` peak score
     - every search result in order, for the record

Beats that a core reset cuts off (accepted before the reset and not yet
sent) are lost, and ``expected.hex`` leaves them out. The testbench drops its
own record of them too.

Cases
-----

Each case is one testbench run, selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``workload``
     - sustained full-rate stream with configuration packets between rows, a
       template load and swap, a hitch search and an overlay. Prints the
       figures ``latency_cycles``, ``hitch_cycles``, ``pairs_per_kcycle``,
       ``underrun_pixels``, ``search_start_ns`` and ``search_end_ns``.
   * - ``runs``
     - DR-6 to DR-8: configuration packets of 0 to 15 beats between
       back-to-back rows, back-to-back 511-beat rows, 1-beat and 3-beat rows,
       an odd row followed by a gap over 2,048 cycles, a missing TLAST before
       a 3,000-cycle blank, a 2,100-cycle gap inside a row, 200 one-beat rows
       (queue overflow) and an exact frame after them
   * - ``resets``
     - each reset alone in mid-traffic at its minimum length with an access
       in the first cycle after it ends, all resets together
   * - ``power``
     - DR-1 and DR-3: power down and up in mid-traffic and with the stream
       idle, an unexpected loss of power-good with tile bursts outstanding
   * - ``mbist``
     - MBIST through the TAP on all 18 SRAMs with the trailer on, and with
       it off (trailer results read not run)
   * - ``template``
     - DR-4: template sent while off, straddling power up, cleared by MBIST,
       then a complete load that turns the overlay on
   * - ``frames``
     - DR-10: blanking under 2,056 cycles, window, alpha and tile address
       changed every frame
   * - ``polar``
     - DR-9: edges near the radius floor at full rate, a floor written below
       128
   * - ``axi``
     - DR-2: error responses, ``core_rst_n`` and ``fabric_rst_n`` alone with
       bursts outstanding, a miss right after release
   * - ``tap``
     - IDCODE, BYPASS and STATUS
   * - ``search``
     - peaks of some 3,000 that drive every step of the refinement ladder, a
       search at threshold 0 on a flat background
   * - ``overlay``
     - an exact underrun count with a slave too slow for the overlay, a map of
       32 by 16 tiles, the first overlay after a power cycle, two tile bases
       in a row and rows that the prefetch takes back to back
   * - ``power_owed``
     - DR-15: power-good lost with 8 bursts owed at a first-beat latency of
       255 cycles and restored 8 cycles later, so beats are still owed after
       power-up. Then two overlay frames at alpha 96 that must be exact and a
       power-down that must end. The slave checks that ``axi_arvalid`` stays
       0 and ``axi_rready`` 1 until the old bursts have drained.
   * - ``odd_rows``
     - DR-16: back-to-back rows of 101, 67, 69, 99 and 255 beats at full
       rate, about 11,400 words, every beat at latency 2,056
   * - ``reset_handshake``
     - DR-17: ``core_rst_n`` while an address waits on a held
       ``axi_arready`` (kind 13), then two exact overlay frames
   * - ``tile_refresh``
     - DR-18: a 128 by 48 pixel overlay at 0 degrees in two frames with the
       same ``TILE_BASE`` and the slave's image switched between them
       (kind 14), then MBIST, a new search and the picture again
   * - ``config_timing``
     - DR-19: a packet 580 cycles after a start of frame changes the
       kingpin, the hitch region, ``ROT_CENTER`` and the overlay window, and
       both sets first apply to the next frame
   * - ``polar_restart``
     - DR-20: hitch region rows 200 to 260, the source restarts at row 230
       with a new start of frame, and the next frame's search (trailer drawn
       at another angle) and status word must match the model

``short_rows`` (an overlay that begins 64 cycles after its start of frame
must count every drawn pixel as an underrun) and ``snapshot_reset`` (STATUS
read while the core is in reset) failed on earlier RTL and were listed as
open items until the remapper and the TAP were mended. They are in the
sign-off list now, with the six cases of DR-15 to DR-20 and the
twenty-three cases below, each of which failed on the RTL before its mend.
The case folder's notes give each one's failure. In every overlay case each
window pixel must be drawn and ``underrun_count`` must stay 0.
``overlay_full_train``, six back-to-back 4-row frames with 120-beat overlays
over rows 0 to 3 on maps of their own at -60 degrees and a slave latency of
64, needs more tiles a frame than the slave's bound delivers and fails
(DR-38). It is listed in ``signoff/pending``, runs in CI through
``scripts/open_item.sh``, and is not in sign-off's list.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``power_lost``
     - three losses of power-good with the request high, each of which must
       set ``power_lost`` again after ``STATUS_CLEAR``
   * - ``ack_owed``
     - ``pwr_trl_ack`` held low until the last owed beat, after a loss of
       power-good and after a core reset with the request high
   * - ``template_swap``
     - a swap taken 0 to 1,000 cycles after a hitch region's end, while its
       search may run: the result is that of the template active when the
       region ended
   * - ``mbist_tck``
     - a core reset after MBIST with ``tck`` stopped in Run-Test/Idle starts
       no second BIST, and the next frame leaves unchanged
   * - ``odd_region``
     - hitch regions 31 and 81 beats wide that fill back-to-back rows
   * - ``region_end``
     - the next frame's input set written during a region that ends at its
       frame's last beat
   * - ``overlay_top_rows``
     - overlays from output rows 0, 1 and 2, drawn in full without underrun
   * - ``overlay_fabric_reset``
     - ``fabric_rst_n`` in mid-overlay with and without bursts outstanding:
       every pixel is drawn from its own tiles or shown from the tractor map
       and counted
   * - ``overlay_next_set``
     - the next frame's output set written just after an overlay that ends
       at its frame's last beats
   * - ``overlay_short_row``
     - a row inside the overlay rows that ends before ``OC0``
   * - ``overlay_early_end``
     - overlays from rows 1 to 3 in frames 4 to 40 cycles apart, each after
       an overlay that ends above the last row of its frame
   * - ``overlay_close_frames``
     - whole-frame overlays at -60 degrees in frames 4 to 40 cycles apart
   * - ``overlay_same_row``
     - overlays in row 3 alone, repeated in the next frame right after its
       output-set writes and again after 450 to 900 idle cycles
   * - ``overlay_full_frames``
     - whole-frame overlays at -60 degrees on maps of up to 78 by 130 tiles,
       10 to 40 idle cycles apart
   * - ``overlay_early_pair``
     - an overlay from row 1 eight idle cycles after one that ends in row 12
   * - ``overlay_frame_train``
     - trains of six frames of 4 rows whose starts of frame lie 807 cycles
       apart, with overlays from rows 0 to 3 on maps of their own
   * - ``overlay_set_replaced``
     - a frame sampled with the active set that keeps it while the next
       frame's set is queued before its output start of frame, and one whose
       next set is queued before its sampling
   * - ``overlay_wide_turn``
     - whole-frame overlays 120 beats wide at -45 degrees, 4 idle cycles
       apart, at a slave latency of 64 (DR-31)
   * - ``overlay_wide_frames``
     - four trains of six such frames on maps of their own
   * - ``overlay_shared_tiles``
     - frames that share the previous frame's tiles while the next frame's
       equal set but for alpha is queued
   * - ``overlay_dropped_prefetch``
     - a sharing frame sampled with the active set while a different set is
       queued before its output start of frame
   * - ``overlay_late_set``
     - the next frame's set queued some 500 cycles before the output start
       of a frame sampled with the active set
   * - ``overlay_undrawn_frame``
     - a frame with ``BLEND`` off followed at once by an early frame, and
       one followed by a frame drawn from row 0 once it has left

The power events let a case switch the trailer domain. The model is told the
same events, assumes the AXI slave returns every tile before it is needed,
and so expects no underrun. It reads
the tiles at output time, so it refuses a case that switches the slave's image less than ``L`` cycles before an
overlay frame's output start of frame. A case whose ``expected.hex`` depends on the
slave's timing is not written.

Mutant survivors
----------------

We ran sign-off's mutant check alone (``signoff run
signoff/dinslaken_svc.toml --only mutants -j 3``) in the mutant run of
2026-12-23, commit ba03c68, which holds the delay line with the bank beat
registers. A second run from an empty folder on the same sources drew the
same mutants with the same verdicts.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Limit
   * - all modules
     - 29 of 30 (96.7%)
     - 85%
   * - control logic
     - 19 of 20 (95.0%)
     - 70%

Sign-off set mutants 23 and 25 aside by its rule and proved mutant 26
equivalent itself. Both survivors are equivalent at the ports of
``dinslaken_svc``, so no bench case can catch them, and we added no test.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Verdict
   * - 1 (all)
     - ``svc_mbist`` line 64 (``u_mbist``, delay line MBIST):
       ``element_q[1]`` inverted on the hold input of the drain branch
     - equivalent, proved
   * - 95 (control)
     - ``svc_edge`` line 546: ``pixel_addr[0] != pixel_addr[1]`` stuck at 0
       in ``lost``
     - equivalent at the chip's ports, caught by the unit test
       ``test_search_edge``

Mutant 1 flips ``element_q[1]`` in every drain cycle, so a run leaves
``element_q`` at 4 instead of 6 until the next start loads 0. Outside a run
``element_q`` reaches only the BIST port registers, and of those only
``bist_addr`` and ``bist_expect`` change, because element 4 counts down and
expects ones. ``bist_req`` and ``bist_check`` are 0 in those cycles. The
wrapper registers the address beside the request and the macro uses it only
with ``A_BIST_MEN`` high, and the expected value travels beside the check
through equal three-stage pipes, so no compare sees it. We proved this with
a PDR engine (sby, 81 s) on a copy of ``svc_mbist`` with the mutation. The
harness compares both copies' outputs from reset with ``start`` and
``fail`` free, the address only under a request and the expected value only
under a check. Without those two conditions the proof fails at step 2,564,
in the drain after a whole March. Sign-off's rule for idle RAM pins does not
cover this mutant because ``bist_expect`` goes into the wrapper's compare.

Mutant 95 holds ``lost`` at 0. A lost write needs a held write in one polar
bank and both pixels of the next cycle in that bank at two other words, so
three words of one bank among four neighbouring pixels of one row. The two
pixels of a cycle are neighbours (region pixels ``4a-1`` and ``4a``, or
``4a+1`` and ``4a+2``), and a held write lasts one cycle. The first cycle of
each row's first block carries no pixel, so a held write never meets
another row. The configuration raises the radius floor to 128 (the
specification, section Edge unit). We computed the bin of every position
with ``X`` and ``Y`` from -4,095 to 4,095 by the specification's integer
CORDIC, to which ``test_search_cordic`` holds the RTL. Then we applied the
RTL's merge and hold rules to every four neighbouring pixels, with the held
word taken from either pixel of the first cycle and each pixel of the second
cycle present or not. None of the 291,731,332 cases loses a write. The same
program finds 23,044 when the pixels are taken three apart. So
``polar_overflow`` (STATUS bit 47) is always 0 in the chip, and the
specification's lost write cannot occur there. At the edge unit's own ports
the radius floor is free. Frame 6 of ``test_search_edge`` (floor 16) must
hold and lose writes, and on a copy of ``svc_edge`` with the mutation it
stops with ``P[221] = 0000108008823040, expected 0000108008821040``. It
passes on the RTL and runs under ``make ci-unit``, which sign-off's count
leaves out.

The mutant run of 2026-12-23 with ``--seed 2``, commit ba03c68, draws other
mutants. It caught 24 of 30 and 13 of 20 and failed both limits. We answered
its survivors with two testbench checks and four extended cases, and applied
each mutation by hand to a copy of the RTL outside the repository. Every new
check passes on the RTL and fails on its copy, with the first failure below.
The numbers are those of the ba03c68 run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Verdict
     - First failure on the copy
   * - 0 (all)
     - ``svc_tap`` line 155: ``snap_request_q`` held at 0 outside Update-IR,
       so the request falls back one ``tck`` cycle after each toggle
     - caught by the testbench's TAP checks at the start of every case,
       which capture STATUS two ``tck`` cycles after Update-IR (seen on the
       copy in ``tap``, ``snapshot_reset`` and ``workload``)
     - ``snapshot of instruction 0110 ready two tck cycles after Update-IR``
   * - 2 (all)
     - ``svc_cordic_vector`` line 73: ``in_x[6]`` stuck at 1 in the negation
       of the fold, ``pixel[1]`` only
     - caught by ``search``, third search (edges 68 to 72 rows below the
       kingpin at 98 to 100 degrees)
     - ``STATUS read 2 is 75280600000199e0, expected 000806000000c1e0 under
       mask 001fffffffffffff``
   * - 3 (all)
     - ``svc_config`` line 494: ``underrun_sum[10]`` stuck at 0
     - caught by ``overlay``, last frame (1,428 underruns while
       ``axi_arready`` is held low)
     - ``STATUS read 5 is 7528060340039800, expected 0008060b40039800 under
       mask 001fffffffffffff``
   * - 12 (all)
     - ``svc_reset_sync`` line 12: ``u_tap.u_tap_reset_sync.stage2_q`` never
       reset
     - caught by ``tap``, whose first event is a ``trst_n`` while ``tdo`` is
       high
     - ``tdo 1 while trst_n is low``
   * - 13 (all)
     - ``svc_sram_256x32`` line 129: ``fail_q`` inverted on its hold path in
       ``u_trl.u_edge.u_line0``
     - caught by the unit test ``tb_svc_mbist`` only
     - ``ERROR 256x32 address 200 bit 30 stuck at 0: result 0101, wanted
       1001``
   * - 14 (all), 108 (control)
     - ``svc_tile_tags`` line 39: ``walk_index[g] == e`` inverted for entry 60
       of group 2 and for entry 63 of group 1
     - caught by ``overlay`` (map rows 24 to 31, tiles (24, 7) and (31, 6))
     - ``output beat 25602 is 0c9574157, expected 0cb7c4b5f`` and ``output
       beat 25150 is 0fc5afc5a, expected 0ba7a875d``
   * - 90 (control)
     - ``svc_remap`` line 504: ``frame_q == F_SETUP`` stuck at 1 in the
       step-31 branch of ``row_dn_q``
     - equivalent, proved
     - none, all 20 cases pass on the copy
   * - 92, 93 (control)
     - ``svc_config`` lines 381 and 375: ``tpl_open_q`` never reset, and
       stuck at 1 in ``tpl_store``
     - equivalent, unproved
     - none
   * - 96 (control)
     - ``dinslaken_svc`` line 102: ``pwr_trl_good`` stuck at 1 in the
       fabric reset
     - caught by ``power``, last part (power-good lost one cycle before a
       core reset)
     - ``output beat 30613 is 0634d974d, expected 085879864``
   * - 100 (control)
     - ``svc_sram_256x64`` line 123: ``fail_q`` of
       ``u_trl.u_remap.u_cache[7].u_bank`` stuck at 0
     - caught by the unit test ``tb_svc_mbist`` only
     - ``ERROR 256x64 address 17 bit 5 stuck at 1: result 0101, wanted
       0110``
   * - 107 (control)
     - ``svc_remap`` line 858: ``~sof_beat`` stuck at 1 in ``clear_frame``
     - equivalent, unproved
     - none, all 20 cases pass on the copy

The two checks of mutants 0 and 12 go beyond the specification, which
requires Capture-DR at least 16 ``tck`` cycles after Update-IR and says
nothing of ``tdo`` in a TAP reset. Mutant 0 takes the snapshot twice, one
``tck`` cycle apart, and its ready bit rises as soon as the request falls
back. A capture through Update-IR, Select-DR-Scan and Capture-DR comes two
``tck`` cycles after the toggle, while the acknowledge still has both
stages of its synchronizer ahead of it, so the RTL reads 0 there in any phase
of the two clocks and the copy reads 1. Mutant 12 resets the TAP at the
first ``tck`` edge after ``trst_n`` falls instead of at once, and ``tdo``
then keeps its value until that edge.

Mutant 2 moves only edges whose ``X`` is negative with bit 6 at 0 and whose
angle lies above 90 degrees, so the bins it changes are read only by
candidates near the last. The new search's line has its edges between 98 and
100 degrees, and its template, which the generator takes from the map's last
160 bins, also sets every radius bit of bins 380 to 382. The moved edges of
``pixel[1]`` land there, so the mutant raises the peak score from 24 to some
50. Mutant 96 leaves the fabric side of the tile port running while
power-good is low. When ``core_rst_n`` follows the loss before the sequencer
has seen it, ``axi_down`` stays low, so only the pin term of the clamp
enable keeps the AXI pins closed and nothing resets the port's fabric side.
The port counts its waiting address as accepted when the slave's held
``axi_arready`` rises behind the closed clamp, waits for beats that never
come and never restarts, and the next overlay frames lose every tile.

The BIST fail flags of mutants 13 and 100 change a result only when an SRAM
is faulty. The sign-off bench cannot inject a fault, because it uses the
kit's SRAM models and may not reach inside the design, so these two stay
survivors there. ``tb_svc_mbist`` injects stuck bits into its own wrappers
and catches both copies, and it runs under ``make ci-unit``, which
sign-off's count leaves out.

Mutant 90 takes the branch of step 31 whenever ``step_q`` is 31. Outside
``F_SETUP`` this happens only after a start of frame cuts a setup at step 31,
which sets ``frame_q`` to ``F_WAIT`` and leaves ``step_q`` at 31 until
``F_WAIT`` ends and clears it. The same start of frame clears ``gen_on_q``
and flushes the three valid stages of the walker's point pipeline, and a new
walker row starts only in ``F_WALK``, so ``track`` is 0 in that time and
``row_dn_q`` holds in the RTL as in the mutant. Mutant 107 also clears the
tags when a start of frame meets the last guard cycle of the previous one,
40 cycles after its start. The RTL skips that clear and clears 40 cycles
later, at the new frame's own guard. In between the new frame's walker has
not started (a row starts only once ``sof_guard_q`` is 0), and the previous
frame's beats find no tile in either design because their parity is not the
cleared one. The extra clear drops fills that arrive in those 40 cycles,
which the RTL accepts and then clears. We have not proved mutant 107
equivalent.

For mutant 90 we proved with a PDR engine (sby, 50 s) that the RTL never
has ``step_q`` at 31 outside ``F_SETUP`` in a cycle where ``track`` and
``walk_first`` are both 1, which is the only case in which the mutant's
``row_dn_q`` can differ. The proof runs on ``svc_remap`` with its clock
gate always open, which only removes stutter steps, and with the cache
banks' read data free, from all registers at 0 and a reset in the first
cycle. The same harness with the stronger claim that ``step_q`` is never 31
outside ``F_SETUP`` fails, so that state is reachable and the proof does not
hold vacuously. ``tests/formal/run.sh row_tracker`` repeats it.

Mutants 92 and 93 let the template path store words outside a packet that
``TPL_START`` opened (93 always, 92 after a core reset that cut a packet).
Such a store goes into the staged bank at ``tpl_count_q``, which only
``TPL_START`` and reset clear, and moves the count on. ``packet_done`` still
needs ``tpl_open_q`` and ``tpl_ready_q``, and ``tpl_ready_q`` is set only by
``TPL_START``, so a swap still needs a counted packet, which rewrites words 0
to 159 of the staged bank after its ``TPL_START``. A store between a counted
packet and its swap finds the count at 160 or more, and words 160 to 255 are
never searched. So the search sees the same template words as in the RTL.
``tests/formal/run.sh open_store`` and ``open_reset`` state this as a proof
over both copies of ``svc_config`` with one freely chosen word of each
template bank, compared while ``template_valid`` is set, after checking that
``tpl_open_q`` reaches no other output. The same harness fails within a
minute on a copy that writes each word at the next address, but neither
proof finished within the script's time-out of 60 minutes (PDR engine, run of
2026-12-23), so both mutants stay unproved.

The seed-2 mutant check on commit 9d6f399 (``signoff run
signoff/dinslaken_svc.toml --only mutants --seed 2 -j 3``, 827 s) caught 29
of 30 (96.7%) and 15 of 20 (75.0%) and passed both limits, by the design's
own bench for both draws. Its survivors are the two BIST fail flags (14 and
100 at this commit) and mutants 90, 92, 93 and 107. The bench and coverage
checks on the same sources (``--only bench,coverage``) pass, with the twelve
runs taking 9.8 s together and 98.6% of lines and 95.4% of branches
covered.

With the RTL of release 1.6 (commit ``a6b9cae``), sign-off's default draw
(``signoff run signoff/dinslaken_svc.toml --only lock,design,bench,mutants,coverage``,
run 022) caught 29 of 30 (96.7%) and 18 of 20 (90.0%), with 98.7% of lines
and 96.2% of branches covered by both benches. Its survivors are mutant 1
above, mutant 96 (the ``lost`` compare of the table above, now at line 582)
and mutant 92, which holds ``early_q`` at 1 in the ``~early_q`` term of the
remapper's ``walk_flush``, so a frame that starts normally does not flush
the walker at its output start of frame. The unit test
``test_remap_frame_end`` was added for it. Its frame ends while the walker is
still in an overlay row that runs past the frame, and the next frame, with
an overlay from row 4, then underruns 123 to 201 pixels with the mutation and
none without it. Sign-off's count leaves unit tests out, so the mutant still
survives there.

With the RTL of release 1.7, sign-off's draw in the whole sign-off run on
the first layout of run 023 (``build/signoff/r023``, commit ``8816616``)
passed both limits, by the design's own bench at 90.0% of all and 70.0% of
control mutants. Its survivors in the new remapper logic:

- 100, the same ``walk_flush`` mutant as 92 above, at its new line; the
  unit test ``test_remap_frame_end`` fails on it.
- 109, a touch of group 1's entry 20 taken from the index alone, and 110, a
  set of group 1's entry 62 that writes no row stamp. They change only when
  one slot is freed for an early frame. The unit test ``tb_svc_tile_tags``
  fails on both (planted in a scratch copy of ``svc_tile_tags.sv``).
- 91, ``SOF_GUARD`` read as 44 instead of 40 in the early frame's guard,
  which frees the previous frame's slots and starts the walk of row 4 four
  cycles later. No test tells it apart, and we found no case within the
  specification's bounds where those four cycles change an output.

With the RTL of release 1.8, sign-off's draw in the whole sign-off run of
run 024 (``build/signoff/release`` in the release clone, commit ``1440ab0``)
caught 27 of 30 and 16 of 20 with both benches, and 26 of 30 (86.7%) and 12
of 20 (60.0%) by the design's own bench, below the control limit of 70%
that binds at a release. Its survivors in the new remapper logic:

- 1, the row stamp's write enable of one tag entry with its set term
  inverted, and 106, the mark of tiles requested after the last start held
  at 0. ``tb_svc_tile_tags`` fails on both (planted for every entry in a
  scratch copy of ``svc_tile_tags.sv``).
- 5, the relaunch of a dropped early frame no longer waiting for its first
  walk's fills. No test fails on it: in ``overlay_set_replaced`` those fills
  arrive before the relaunch's setup ends.

With the RTL of release 1.9, CI's functional group at ``d5874a7`` (sign-off's
default draw with both benches) caught 29 of 30 and 15 of 20, and 26 of 30
(86.7%) and 13 of 20 (65.0%) by the design's own bench. Its survivors:

- 1, the drain flip of ``element_q[1]`` in ``svc_mbist``, equivalent as
  proved above.
- 91, ``SOF_GUARD`` read with bit 2 inverted in the early frame's guard, as
  in release 1.7. No test tells it apart.
- 97, the compare of the two pixels' words in ``lost`` stuck at 0, so that
  no write is ever counted as lost. As for mutant 95 above, it is
  equivalent at the chip's ports, where the radius floor is at least 128,
  and frame 6 of ``test_search_edge`` fails on it. The new
  ``test_search_edge_held`` drives two rows of edges near the kingpin with
  the floor at 0, so that the held write moves both pixels of a cycle. It
  requires exact maps with no ``polar_overflow`` where both move to one
  word, and one ``polar_overflow`` for each cycle where they move to two
  words. On scratch copies of ``svc_edge`` it fails with the compare held at
  0 (8 errors) and also held at 1 (14 errors), which every other search
  test passes, and it passes on the RTL.
- 100, the ``walk_flush`` mutant of release 1.7, caught by
  ``test_remap_frame_end``.
- 106 and 110, the touch term of one tag entry's kill held so that the
  entry is never freed by a kill (group 1 entry 3, group 2 entry 12).
  ``tb_svc_tile_tags`` kills every entry and fails on a scratch copy with
  group 1's entry 3 so changed ("after a kill of its row: read hit is 1").

Unit tests
----------

Each family of unit tests shares its harness through an include file in
``tests/unit`` (``aon_delay_harness.svh``, ``aon_config_harness.svh``,
``search_harness.svh``, ``search_edge_harness.svh``, ``search_model.svh``,
``remap_harness.svh``, ``remap_port_harness.svh`` and
``port_harness.svh``), and each test keeps its own stimulus and checks.
``test_remap_close_frames`` drives the remapper with a queue of output sets
as the configuration unit keeps it, in frames 4 cycles apart, and allows no
underrun. ``test_remap_behind`` draws a frame at -60 degrees with a 110-beat
window from a cold cache whose walker falls behind, then a frame started at
its own output start of frame on the same tiles, and allows no wrong pixel
(underruns are counted apart). ``tb_svc_tile_tags`` drives the tag store
alone: allocation order, back-to-back allocation, full groups, an entry
reserved for an owed fill, kills, loans to the other frame and the
borrower's lookup of them, the owner's row stamp kept through a loan, their
hand-over, the mark of tiles requested after the last start of frame, and
the clears. It failed on each of ten faults planted by hand
in a scratch copy of ``svc_tile_tags.sv`` on 2026-12-26 (owner ignored in the
reader's match, loans ignored in it, a lowest-free search that takes two
entries, a block search that is not cumulative, a kill that compares two
stamp bits, a kill that frees lent entries, a hand-over to the wrong owner,
a hand-over of unlent entries, a withdrawal that is ignored, and a loan of
a tile requested before the last start), and with release 1.9 on the
borrower's stamp written over the owner's and on a borrower's walk that does
not find the lent entry (the withdrawal is gone). All
six run scripts gave the same results line for line before and after the
harnesses were shared (runs of 2026-12-24), and each family failed on a
planted fault in a scratch copy of the RTL it tests.

Weaknesses seen in those runs, not mended:

- ``test_remap_invalidate`` fails in the four-state simulator (5,029 errors,
  underruns from frame 2 on), at the commit before the harnesses were shared
  as well. It prints FAIL without raising an error, so that simulator's exit
  code is 0. CI runs the unit tests in Verilator, where the test passes.
- The top-level port tests are weak. Without the tile port's start gate on
  ``owed_q`` both pass, and only ``test_remap_port`` catches it. A port guard
  whose clamp opens while beats are owed fails ``test_port_power`` only
  through the RTL's own assertion, and ``test_port_reset`` passes. Each of the
  two planted port faults passes the other port test.
- ``test_port_run.sh`` pins itself to cores 0 to 6, over ``CI_CPUS``.
- ``test_aon_run.sh`` and ``test_search_run.sh`` keep their build folders,
  so a rerun relies on Verilator's own check of what is up to date.
- ``test_search_edge`` at 128 columns has little margin: a hitch time of 658
  cycles against its bound of 661.
