Design review
=============

The plan was reviewed once, before design work, against the requirements
alone, and a second reading of it found DR-15 to DR-20. DR-25 to DR-27 were
found at the block's ports after release 1.5, and a review of their mends
found DR-28 and DR-29. The mend of DR-28 led to DR-30. The plan of DR-30's
mend (the early prefetch and the associative tile cache of release 1.8) was
reviewed against the requirements and the plan alone, which found DR-31 to
DR-37, and the plan of release 1.9 (the walker's lead of 8 rows, the cache
banks' holding registers, the sampling 600 cycles after the start of frame
and the set fixed at it) in the same way, which found DR-38 to DR-44. A unit
test of that mend found DR-45, and sign-off's crossing check of its layout
DR-46. The
review of DR-28 also
found that the RTL takes an output
set from the queue when the start-of-frame beat reaches the remapper, tens of
cycles before the output start of frame; the interface allows either order
within 64 cycles, so it needs no change. Each finding below
was shown with a failing case. The table keeps the
case, its severity, the fix now in the specification, and the test or run
that covers it. Cases and runs name the testbench case (``+test=NAME``), a
unit test under ``tests/unit/`` or a flow run under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``pwr_trl_good`` falls with 8 bursts outstanding while
       ``pwr_trl_req`` stays high. The clamps stay open for the 3 cycles of a
       synchronized reaction and unknown values reach the compositor, the
       TAP status and ``axi_arvalid``. Clamping ``axi_rready`` to 0 hangs the
       slave with 64 owed beats.
     - high
     - Clamp enable is the isolation register OR the inverse of the raw
       pin, bounded by a maximum delay. ``axi_rready`` clamps to 1,
       ``axi_arvalid`` to 0. Sticky ``power_lost``.
     - ``power`` case. Power-down simulation on the final netlist with the
       trailer outputs forced unknown (not run yet).
   * - DR-2
     - ``core_rst_n`` alone clears the core-side FIFO pointers while the
       fabric side keeps its own. ``fabric_rst_n`` alone forgets 8 bursts.
       SLVERR on beat 5 marks a tile present with bad data.
     - high
     - A reset of either side flushes the whole port. The AXI side is reset
       only by ``fabric_rst_n`` and the trailer supply. An error response
       leaves the tile absent and sets ``axi_error``.
     - ``axi`` case, tile-port unit test with each reset at several beat
       positions
   * - DR-3
     - Power-up with the stream idle waits for a start of frame that never
       comes, so ``pwr_trl_ack`` stays low. Power-down between rows never
       reaches a frame boundary.
     - high
     - Neither sequence waits for a frame. Power-down stops new reads and
       waits only for owed beats. Results read "not run" while clamped.
     - ``power`` and ``mbist`` cases, power-sequencer unit test
   * - DR-4
     - A template sent while the trailer is off, a packet straddling
       power-up, and BIST leaving the template memories zero while the flag
       stays set all give a wrong overlay.
     - medium
     - Template flags in the always-on domain. A packet counts only if
       complete with the domain on throughout. Flags clear on power-down,
       power-good loss, trailer reset and MBIST. Polar map cleared before
       use. Refinement skipped at range ends and on a flat peak.
     - ``template`` case
   * - DR-5
     - At full rate with ``P = 8`` a word is written on the edge where it
       must be read.
     - high
     - A word stays in its bank at most 2,017 cycles, so ``P = 39``. The
       plan's 2,046 cycles failed on back-to-back 67-beat rows, whose
       half-empty last words push the words in flight past 1,024.
     - delay-line assertions, ``workload`` latency figure,
       ``test_aon_delay`` unit test
   * - DR-6
     - A 7-beat configuration packet between back-to-back rows moves writes
       onto read cycles of the same bank.
     - high
     - Reads keep their cycles. A write that meets a read on its bank waits
       one cycle in a holding register.
     - ``runs`` case, delay-line assertions
   * - DR-7
     - Back-to-back rows of 511 beats need 1,025.5 words in flight.
     - medium
     - Beats paired within a run only, odd last beat written alone with the
       bit mask. The residency bound of DR-5 covers the half-empty words.
     - ``runs`` case
   * - DR-8
     - A row without TLAST before 3,000 cycles of blanking misplaces later
       frames. One-beat rows overflow a row queue.
     - medium
     - Output timing rebuilt per run in a 32-entry queue. Overflow blanks
       the output to the next start of frame with a sticky bit.
     - ``runs`` case
   * - DR-9
     - Pixels (0, 50) and (1, 50) from the kingpin fall in bins 200 and 202,
       both in polar bank 0.
     - medium
     - Radius floor of 128 pixels (smaller values clamped). A second write
       to a busy bank waits one cycle, an overflow is counted. The floor
       alone does not separate the pixels: the CORDIC's 0.36 degree error
       puts about one pair in 1,200 two bins apart in one bank, so the
       holding register carries those.
     - ``polar`` case, wrapper assertion
   * - DR-10
     - With 200 cycles of blanking, a new overlay window applied at the input
       start of frame changes the end of the previous output frame.
     - medium
     - Separate input and output register sets.
     - ``frames`` case
   * - DR-11
     - Two 784 um banks side by side do not fit the cache zone. Stacked
       banks leave output registers 400 to 900 um from the macros. R90 polar
       macros turn their Metal4 supply stripes parallel to Metal5.
     - high
     - Every SRAM at R0 or MX in face-to-face pairs sharing a logic row. The
       cache as a column of four pairs.
     - floorplan check, early sign-off, A_CLK to output-register paths in
       the placement run record
   * - DR-12
     - 96 columns need about 1.1 mm2 of cells in a region of 1.35 mm2.
     - high
     - Region sized from a trial synthesis of the correlator. Outline
       recomputed from measured areas.
     - correlator trial synthesis at 96 and 128 columns (run record),
       per-region utilization in the floorplan check
   * - DR-13
     - At 40 columns the search takes 1,540 cycles.
     - medium
     - The last pass runs over its remaining candidates only. Worst case
       1,361 cycles plus 100.
     - ``tests/run_columns.sh`` at 40, 41 and 128 columns, correlator unit
       test
   * - DR-14
     - Power averaged over the whole run understates the search by 15 to
       20%.
     - medium
     - The testbench prints ``search_start_ns`` and ``search_end_ns``, and
       sign-off's power window is set to them.
     - power and IR sign-off with and without the window (not run yet)
   * - DR-15
     - Power-good falls with bursts owed and returns before the slave has
       answered. The owed count was lost with the trailer, so the port either
       waits for beats nobody owes or takes the old beats as new tiles.
     - high
     - Owed count in the always-on domain on ``clk_fabric``, counted at the
       clamped pins and cleared only by ``fabric_rst_n``. After a power-up
       the AXI clamps and ``pwr_trl_ack`` wait for a count of zero.
     - ``power_owed`` case
   * - DR-16
     - Back-to-back odd rows fill words faster than even ones and could
       overwrite the delay line before it is read.
     - medium
     - Residency bound ``2048 * n / (n + 1)``, lowest at 67 beats (2,017
       cycles), which the design already meets. Shorter rows overflow the
       run queue instead.
     - ``odd_rows`` case
   * - DR-17
     - ``core_rst_n`` alone closes the AXI clamps and withdraws
       ``axi_arvalid`` before ``axi_arready``.
     - high
     - While power is good a core reset closes no AXI clamp and leaves the
       fabric side running. The handshake completes and owed beats drain.
     - ``reset_handshake`` case
   * - DR-18
     - Tile tags are never invalidated, so a new camera picture at the same
       ``TILE_BASE``, or the cache after MBIST, shows old tiles.
     - medium
     - Every tag invalidated before each frame's first fetch and after
       MBIST. Fills requested for an earlier frame are discarded.
     - ``tile_refresh`` case, ``test_remap_invalidate`` unit test
   * - DR-19
     - A packet early in a frame reaches the output set at that frame's own
       output start of frame, one frame before its input set.
     - medium
     - Output set copied at the accepted input start of frame into a queue
       of two copies and taken at the output start of frame.
     - ``config_timing`` case
   * - DR-20
     - A hitch region cut off by a new start of frame leaves its edges in the
       polar map, where the next search counts them.
     - medium
     - A start of frame that finds unconsumed edges clears the map. Row
       ``HY0 + 2`` then begins at least 256 cycles after the start of frame.
     - ``polar_restart`` case
   * - DR-21
     - After a requested power-down ``pwr_trl_ack`` fell on the same edge
       that asked for the AXI clamps, which close three ``clk_fabric``
       cycles later, so the chip could remove ``VDD_TRL`` while the AXI
       outputs and the always-on owed-beat count still saw the trailer.
       Found by the netlist power simulation.
     - high
     - The sequencer lowers ``pwr_trl_ack`` only once it sees the AXI
       clamps closed, at least 8 cycles after asking.
     - netlist power simulation (``power_owed``), ``tb_svc_power`` unit test
   * - DR-22
     - Sign-off on the routed layout failed setup by 0.57 ns on the delay
       line's read multiplexer, which carried the bank select and the read
       word across the four banks' 3.3 mm in one cycle. A review of the
       changed section worked one beat through the new stage (pair written
       at 2, read at 2,019, bank beat register 2,020, read beat register
       2,021, output at 2,056) and found two readings the text allowed that
       would fail: a lone beat written a cycle earlier than a pair's first
       beat overwrites word ``j`` one cycle before its read (32 rows of 63
       beats and one of 65 after an idle queue), and a second read for the
       second beat of a word meets a held write twice.
     - high
     - A bank beat register beside each bank under its own select copy,
       then one read beat register, with one data alignment stage fewer.
       The specification now states that every word is written at the same
       offset from its first beat, that a bank is read once for each word
       and holds its read data through writes, how the select copies load
       and reset, and that BIST does not use the transport. The RTL already
       built both readings the safe way.
     - ``test_aon_delay`` and ``test_aon_delay_odd_rows`` unit tests, sign-off bench and slack
   * - DR-23
     - The tile port's fill stage (added for the 3.9 mm path from the read
       FIFO to the tile cache) as first written let a reading in which the
       stage reads the FIFO while the port is stopped, after a core reset
       with beats still unread, and hands a stale beat to a remapper with no
       fill pending. The text also left open whether stage beats count as
       owed at the pins, what a fabric-only reset does to them, and whether
       the FIFO is show-ahead.
     - high
     - The stage reads only while the port runs and empties with the FIFO
       clear; the specification now says so, and states the show-ahead
       FIFO, the counting and the abandoned fills. The RTL already built it
       this way. Whether MBIST may start with fills in flight, which the
       FIFO allowed before the stage as well, is not settled.
     - ``test_port_reset`` and ``test_port_power`` unit tests, bench cases ``axi``, ``resets`` and ``tile_refresh``
   * - DR-24
     - After a power-up inside the hitch region the edge unit went on with
       the rest of the region from line buffers not written since power-up,
       so the sticky ``polar_overflow`` status bit could be set by garbage,
       although the trailer units are to start at the next input start of
       frame. Found by the netlist power simulation (case ``power``), where
       the bit turned unknown.
     - medium
     - Closed. The trailer passes no beat to the edge unit until it has
       seen a start of frame after its reset. Its first layout missed slew
       and slow-corner hold at six SRAM pins, which the repair stage now
       mends with a cell of its own in front of each such pin.
     - netlist power simulation (``power``) on the final netlist
   * - DR-25
     - An overlay that starts in output rows 0 to 3 was never prefetched,
       because the remapper started each frame at its output start of frame
       seen 32 cycles before the blend. With ``OR0`` 0 the frame was not
       drawn at all, with ``OR0`` 1 it underran. The first mend sent the
       queued output set to the trailer as a second 145-bit bus beside the
       active one, and global route then overflowed by 451 tracks in the
       always-on band (run 022).
     - high
     - The remapper starts such a frame early, from the oldest queued set,
       1,200 cycles after its start-of-frame beat. One output-set bus
       enters the trailer, showing the set the remapper will start with
       next, and the remapper copies it at each frame's start and reads only
       its copy, which also keeps every set value with its own frame. The
       specification states the sampling moment and the frame spacing the
       early start needs.
     - ``overlay_top_rows``, ``overlay_next_set``, ``test_remap_top_rows``,
       ``test_aon_config_queue``, run 022
   * - DR-26
     - The AXI clamp enable took ``pwr_trl_good`` straight from the pin
       while the always-on count of owed beats counted at the clamped pins
       on ``clk_fabric``, so a loss near a clock edge could leave the count
       and the slave disagreeing, and the AXI clamps closed for good. The
       core reset entered the fabric side's load enables as an asynchronous
       level, so ``axi_arvalid`` could show an address mixed from two
       requests.
     - high
     - The AXI clamps close at the first ``clk_fabric`` edge that captures
       the fall (``u_port_guard.lost_q``, pin path bounded to 2.4 ns), and
       the core reset reaches the fabric side only through a two-flop
       synchronizer, with the request FIFO's write pointer in three stages.
       ``clk_fabric`` must run while ``VDD_TRL`` is on.
     - ``scripts/check_fabric_crossings.py`` (``make check-fabric-crossings``),
       sign-off's crossings check, ``test_port_reset``
   * - DR-27
     - A template swap at a start of frame that came while the previous
       frame's search still ran switched the active template under it, so
       one result mixed two templates, and a load after the swap wrote the
       memory being searched.
     - high
     - A due swap waits until the search of an ended region is over
       (``template_busy``), and ``TPL_START`` cancels it.
     - ``template_swap``, ``test_search_swap``, ``test_aon_config``
   * - DR-28
     - Frames of 14 rows of 200 beats, 4,300 cycles apart, each blended with
       an overlay of rows 0 to 13: the first is drawn, and in every later
       frame rows 0 to 3 show the tractor map (1,400 failed beats). The
       early start waited until the previous frame's row ``OR1 + 1`` had
       left, which never comes when that overlay reaches its frame's last
       row. Frames a few cycles apart then fell back to a start at the
       output start of frame, where a window in the first columns of row 0
       was neither drawn nor counted, and frames shorter than about 860
       cycles never started early, because two sets were queued when the
       early start fell due.
     - high
     - Each input start of frame is queued, and the frame at the head is
       armed 1,000 cycles after it, or just after the previous frame's
       output start, with the set its frame will take. It is launched once
       the walker has made the previous frame's requests. Both frames share
       the tile cache: each entry keeps its frame's parity and the last row
       whose walk needed it, and is freed when the reader passes that row.
       Each parity has its own mapping parameters. A window beat that
       passes before its frame is set up counts as an underrun. The cache
       itself is DR-30.
     - ``test_remap_close_frames``, ``overlay_early_end``,
       ``overlay_frame_train``, ``overlay_set_replaced``
   * - DR-29
     - Reasoned, not simulated: ``u_port_guard.lost_q`` is one capture
       stage, and its output drives ``axi_arvalid`` and ``axi_rready``
       within the 3.67 ns between the ``clk_fabric`` edge and the ports'
       budget, so a metastable capture can still settle late enough for the
       slave and the owed-beat count to read a handshake differently. The
       path from the pin, one ``clk_fabric`` period and that budget fill
       the 12.9 ns for which ``VDD_TRL`` stays valid to within 0.1 ns.
     - medium
     - Open. Two capture stages need ``VDD_TRL`` valid for about four
       ``clk_core`` periods after ``pwr_trl_good`` falls, which changes the
       chip's power sequence.
     - sign-off slack on ``pwr_trl_good`` to ``lost_q`` only
   * - DR-30
     - A direct-mapped cache slot held tile ``(tu mod 32, tv mod 8)``,
       which holds the five rows that one frame needs at 60 degrees without
       a conflict, but not these together with the last row of the frame
       before. For 39 of 40 random pairs of 120-beat windows within 60
       degrees (``scripts/cache_slot_conflicts.py`` at commit ``da3904d``,
       seed 2) no offset of the slot map kept rows 0 to 3 of the second
       frame clear of the last row of the first. Overlays in rows 0 to 3 that
       followed an overlay reaching the last rows of its frame underran where
       their tiles shared a slot with it (96 to 345 pixels a frame in
       ``test_remap_close_frames`` at 60 degrees).
     - high
     - Mended in release 1.8 within the architecture's eight 256x64 banks:
       the 256 tags form four fully associative groups of 64 by the tile's
       parities, so a tile takes any free entry of its group. The previous
       frame's last five overlay rows and the early frame's rows 0 to 3 take
       at most 61 of a group's 64 entries for 20,000 random pairs of
       120-beat windows (``scripts/cache_occupancy.py``, seed 2). An early
       frame with the previous frame's set and angle and ``OR1 < 8`` uses
       that frame's tiles.
     - ``tb_svc_tile_tags``, ``test_remap_close_frames``,
       ``overlay_close_frames``, ``overlay_full_frames``,
       ``overlay_early_pair``, ``overlay_same_row``
   * - DR-31
     - Frames of 14 back-to-back rows with overlays to the last row, windows
       of 120 beats at 45 degrees. The early frame's prefetch starts only
       once the previous frame's last row has been requested, about 1,000
       cycles before the early frame's row 0 is read, and it needs some 109
       tiles. The reads of the previous frame's last five rows keep about 3.6
       of the 8 cache banks busy in each window cycle, so the fills fall to
       some 17 tiles a row of 200 beats and rows 0 and 1 underrun.
     - high
     - Mended in release 1.9. Each cache bank writes its fills from a
       holding register in a cycle without a read, so fills no longer wait
       for the reader. The walker may run 8 rows ahead of the output after a
       frame's first row, so the previous frame's last request comes about
       8 rows before its end, and the early frame is sampled and launched
       600 cycles after its start of frame, which leaves it some 1,456
       cycles where the worst rows 0 to 3 need about 1,023.
     - ``overlay_wide_turn``, ``overlay_wide_frames``
   * - DR-32
     - Tile sharing kept the previous frame's row-7 tiles, fetched before
       the early frame's start of frame, for the early frame, although the
       trailer map may be rewritten at the same ``TILE_BASE`` at that start
       (frames of 8 rows 2,900 cycles apart, map rewritten at cycle 2,880):
       the early frame would show the old map in rows 3 to 7.
     - high
     - Each entry marks whether it was requested after the last kept start
       of frame, and only such entries are shared.
     - ``tb_svc_tile_tags`` (an entry requested before a start is not
       lent); no bench case rewrites the map between such frames
   * - DR-33
     - The Tile cache paragraph said that every tag is invalidated before a
       frame's first fetch, which the early prefetch contradicts while the
       previous frame's last rows are read.
     - medium
     - The paragraph now states which frame invalidates or frees which
       entries and that a frame reads only tiles requested after its own
       start of frame.
     - document
   * - DR-34
     - "37 cycles before that frame's start-of-frame beat leaves" could name
       the early frame or the previous one. With starts at 0, 900 and 1,800
       the queue holds the first and third sets at cycle 2,019.
     - medium
     - The text names the previous frame's beat. The early frame is armed
       only once it is the oldest frame not yet at the output, after the
       previous frame's set has been taken, so it takes the set that its
       output start of frame takes (the third set in the example).
     - ``overlay_frame_train``, ``overlay_set_replaced``
   * - DR-35
     - A copy is queued at every start of frame, changed or not. With starts
       at 0, 800, 1,600 and 3,000, the third frame's prefetch, started with
       the active set, would be given up for an equal copy and rows 0 to 3
       would underrun.
     - medium
     - Since release 1.9 a prefetch is never given up: every frame's set is
       fixed at its sampling moment, and a copy queued later waits for the
       next frame.
     - ``overlay_set_replaced``, ``overlay_shared_tiles``,
       ``overlay_late_set``
   * - DR-36
     - Starts that the delay line refuses were queued too, after which every
       frame was armed 1,000 cycles after its predecessor's start, before its
       own set was queued. The queue's depth and reset were not stated.
     - medium
     - Only starts that the delay line keeps are queued (``start_kept`` of
       the configuration unit), 12 at most, and the queue empties with the
       trailer's reset; a start too old for an output start leaves it.
     - reasoned; no case overflows the delay line during an early frame
   * - DR-37
     - "At most 61 entries of a group" is a sample: a chosen pair of windows
       (120 beats at -56.5 and -45 degrees) takes 67 of a group's 64
       entries.
     - medium
     - The specification states the figures. With release 1.9's sampling
       and lead, the previous frame's last eight rows and the early frame's
       rows 0 to 3 take at most 67 entries of a group (more than 64 in 11 of
       20,000 pairs), and ten rows of one window at most 44. An early frame's
       tiles that find the group full are fetched on a later walk once the
       previous frame's output has freed entries, and a frame past its start
       of frame waits for a free entry. No bound is derived.
     - ``tb_svc_tile_tags`` (full group); no bench case fills a group
   * - DR-38
     - Back-to-back frames of 4 rows, each with an overlay over rows 0 to 3
       that is 120 beats wide on a map of its own, at 30 to 60 degrees and a
       slave latency of 64. Rows 0 to 3 of such a window need 85 to 110
       tiles. With 8 bursts outstanding and the first beat after 64
       ``clk_fabric`` cycles the slave delivers at most 8 tiles in 73 of its
       cycles, 86 tiles in the 807 ``clk_core`` cycles of a frame. A frame
       reads only tiles requested after its own start of frame, so nothing
       carries over, and the lag grows from frame to frame.
     - high
     - Open. No design that fetches each frame's tiles once meets it within
       the slave's bound, so the specification's bound needs a decision (for
       example a least period for frames whose overlay starts in rows 0 to
       3). Sharing tiles by map rather than by equal set and angle would
       cut the demand of slowly turning trailers.
     - ``overlay_full_train`` (listed miss); the random draws of
       ``scripts/overlay_draws.py`` (8 of 100 4-row trains fail, all with
       two or more wide overlays from row 0 or 1 in a row)
   * - DR-39
     - Frames of 4 rows back to back: the first drawn to column 199 of row
       3, the second with ``BLEND`` off, the third drawn from row 0 at a
       slave latency of 4. The undrawn frame ends its walk at its start of
       frame, so the third is launched two cycles later and its launch
       clears the tags while the first frame's last beats are still read.
     - high
     - The launch waits for the 40-cycle guard after the previous start of
       frame, as the normal start's clear does.
     - reasoned; no bench case has this order
   * - DR-40
     - Frames 600 cycles apart. At the third frame's sampling moment the
       active set has ``OR0 = 5``, so it is not early and kept no set under
       the plan; a copy with ``OR0 = 0`` queued later became its set at its
       output start of frame, and its rows 0 to 3 were never prefetched (720
       pixels).
     - high
     - Every frame's set is fixed at its sampling moment, early or not.
     - model test ``test_keeping_the_sampled_set_needs_the_trailer_not_an_early_overlay``
   * - DR-41
     - "Where the previous frame has not started at the output by then,
       when its start-of-frame beat reaches the remapper" leaves no moment
       for a start 1,419 to 1,456 cycles after the previous one, and the
       order of the previous frame's take and the sampling in one cycle was
       not stated.
     - medium
     - The specification samples at the later of the two moments and states
       that the previous frame takes its set first, as the RTL does.
     - document; ``overlay_frame_train``
   * - DR-42
     - A trailer reset while a frame started before it is in the delay line.
       The start queue holds only the next frame, which is sampled with the
       older frame's queued copy and then drawn with its own.
     - medium
     - Open. The model refuses such inputs. A mend would sample no frame
       while the configuration unit holds more copies than the remapper
       holds starts.
     - reasoned
   * - DR-43
     - An early frame that borrows the previous frame's tiles, followed by a
       frame launched as it starts: the launch's clear would free the lent
       entries before they pass to the borrower.
     - high
     - None needed. A launch waits for the 40-cycle guard after the early
       frame's start of frame, at whose end the lent entries pass to it.
     - reasoned (RTL); ``overlay_shared_tiles``
   * - DR-44
     - An undrawn frame stops the remapper's clock, so a gated counter would
       miss the next frame's sampling moment.
     - high
     - None needed. The start queue, its cycle count and the sampling run on
       the free clock, and the clock runs from the sampling of an early
       frame to the end of its walk.
     - ``overlay_undrawn_frame``
   * - DR-45
     - A holding register could delay a tile's last word past the moment its
       tag turns present.
     - high
     - A tile turns present only once every word of its burst has left the
       holding registers, and its entry is not taken meanwhile.
     - ``test_remap_frames`` (error responses), ``tb_svc_tile_tags``
   * - DR-46
     - The remapper's keep flag reaches the configuration unit through the
       event clamp, which a loss of power-good closes without a clock, and
       fed the output-set queue's take and its bus directly: a loss in the
       cycle of a take could leave part of the queue's registers updated
       (683 endpoints in sign-off's crossing check of run 025).
     - medium
     - The flag is captured in one register (``u_config.keep_q``), listed
       with the clamp enable's other endpoints.
     - ``overlay_late_set`` (fails with the register held at 0); the
       crossing check was not run again