Dinslaken-SVC specification
===========================

Dinslaken-SVC composes the surround view of an articulated truck. It takes
the tractor's stitched ground map as a 32-bit YUV 4:2:2 stream, finds the
trailer's hitch angle from the edges around the kingpin, rotates the trailer
camera's map to that angle, blends it into the tractor map and sends the
result out exactly 2,056 ``clk_core`` cycles after each beat entered. The
block is one level, placed flat, in IHP SG13G2 at 155 MHz.

Port and register tables are in the interface description. This document
gives the function exactly enough for the reference model
(``model/svc_model.py``) and the testbench to be written from it, and
derives the main sizes and margins.

Data flow
---------

.. code-block:: text

   in_* --> svc_input --+--> svc_delay (2,048 beats, run queue) --> svc_compositor --> svc_output --> out_*
                        |                                              ^
                        +--> svc_config (shadow registers)             |
                        |                                              |
   - - - - - - - - - - -|- - - - trailer domain (u_trl) - - - - - - - -|- - - - -
                        +--> svc_edge --> polar map --> svc_correlator --> svc_peak
                                                                |             |
                                         svc_tile_port <--> svc_remap <-------+
                                              |
                                            axi_*

Everything inside ``u_trl`` runs on ``VDD_TRL`` and can be switched off. Every
signal that leaves it passes a clamp in the always-on domain.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk_core``
     - 6.4516 ns (155 MHz), 40 ns in scan shift
     - every unit but the AXI side of the tile port and the TAP
   * - ``clk_fabric``
     - 6.6667 ns (150 MHz), 40 ns in scan shift
     - AXI side of the tile port
   * - ``tck``
     - 50 ns (20 MHz)
     - TAP

The three clocks are asynchronous to each other. Each reset is asserted
asynchronously and released through a two-stage synchronizer in its own
clock domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``core_rst_n``
     - 16 ``clk_core`` cycles
     - all ``clk_core`` logic of both domains: stream position, configuration
       (back to reset values), template flags, delay line and run queue,
       search, cache tags, status. ``in_tready`` is low from the first cycle
       of the reset until three cycles after its release. Beats in flight in
       the delay line are lost and ``out_tvalid`` stays low until beats
       accepted after the reset reach the output. The tile port's core side
       is flushed, while its fabric side and the AXI clamps keep working
       (see Tile port).
   * - ``fabric_rst_n``
     - 16 ``clk_fabric`` cycles
     - the AXI side of the tile port and its count of owed beats. The whole
       port is flushed. Tiles whose fetch was cut off stay absent. The
       integration must reset the fabric's slaves with the same signal.
   * - ``trst_n``
     - 2 ``tck`` cycles
     - the TAP (instruction becomes IDCODE, snapshot flags clear). The TAP
       follows TMS from the third rising edge of ``tck`` after the release,
       so TMS is held at 1 until then.

A reset of one clock domain alone does not disturb the other domains beyond
the tile port flush. The trailer domain has a fourth, internal reset from the
power sequencer (Power sequencing).

Clock structure
---------------

``clk_core`` enters on the west edge and feeds two root clock gates
(``svc_clock_gate``, the kit's ``sg13g2_slgcp_1``): ``u_cg_aon``, always
enabled, for the always-on units, and ``u_cg_trl``, enabled by the power
sequencer, for the trailer units. Each domain's clock tree is therefore built
from its own gate inside its own region. Inside the trailer the correlator
(``u_corr.u_cg``) and the remapper (``u_remap.u_cg``) have gates of their own
that open only while they work. ``clk_fabric`` clocks only the AXI side of the
tile port and ``tck`` only the TAP. Every gate's test enable is ``test_mode``,
and ``test_mode`` also takes every reset synchronizer's output straight from
its pin, so scan controls clocks and resets.

The layout builds ``clk_core``'s tree from the floorplan (run 020): a trunk
of strong buffers from the port along the always-on band to the two root
gates, a strong buffer beside each gate, root buffers at the centres of each
gate's sinks, and below them the sinks cut in halves of equal count down to
leaves of eight loads, the kit's fanout limit. The branches are balanced with
delay buffers on the global routes. The SRAMs are clocked 1.3 ns ahead of
their registers, the always-on registers 0.25 ns ahead of the trailer's and
the port registers 0.4 ns after the other always-on registers, as offsets
built into the tree. ``clk_fabric`` and ``tck`` are
built by the tree builder.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - ``pwr_trl_req``, ``pwr_trl_good`` into ``clk_core``
     - two-flop synchronizers in the power sequencer
   * - ``pwr_trl_good`` into the clamps
     - combinational, bounded by a maximum delay of one ``clk_core`` period
   * - tile requests and tile beats between ``clk_core`` and ``clk_fabric``
     - asynchronous FIFOs with Gray-coded pointers
   * - flush and idle handshakes of the tile port
     - two-flop synchronizers, level handshakes
   * - TAP snapshot request and acknowledge, MBIST start
     - toggle and level handshakes through two-flop synchronizers, the data
       held stable in registers while it is read
   * - resets
     - asserted asynchronously, released through two-flop synchronizers

Stream format
-------------

A beat carries a pixel pair: ``in_tdata[7:0]`` Y0, ``[15:8]`` U, ``[23:16]``
Y1, ``[31:24]`` V. Beat column ``c`` holds pixels ``x = 2c`` (Y0) and
``x = 2c + 1`` (Y1) of its row.

.. list-table::
   :header-rows: 1

   * - Beat kind
     - ``in_tuser[1]``
     - ``in_tuser[0]``
     - ``in_tlast``
   * - pixel
     - 0
     - start of frame (first beat of row 0)
     - last beat of a row
   * - configuration
     - 1
     - ignored
     - last beat of a configuration packet

Pixel position. The beat with start of frame is row 0, column 0. The column
counts pixel beats and returns to 0 after a beat with ``in_tlast``, and the
row then advances by one. Configuration beats never change the position.
A pixel beat at a column of ``FRAME_WIDTH`` or more sets the sticky error
``row_too_long`` and is otherwise handled normally. A row holds at most
1,024 beats.

Configuration beats are accepted in any cycle, also while the trailer domain
is off. A configuration beat is a register write: ``in_tdata[31:24]`` is the
register address and ``in_tdata[23:0]`` the value. Unknown addresses are
ignored. The registers are listed in the interface description.

Output. Each pixel beat accepted in cycle ``t`` leaves as an ``out_*`` beat in
cycle ``t + 2056`` (``L = 2056``) with the same start-of-frame
(``out_tuser``) and last (``out_tlast``) flags and the composited pixel pair
in the same layout as the input. Configuration beats do not appear at the
output. Between beats ``out_tdata``, ``out_tlast`` and ``out_tuser`` are 0.
The output has no TREADY: the sink must take every beat.

Configuration timing
--------------------

Registers are written into pending copies at once. The input set
(``FRAME_WIDTH``, ``HITCH_COLS``, ``HITCH_ROWS``, ``KINGPIN``, ``EDGE``,
``RADIUS``, ``CONTROL``) is copied to the active set when a start-of-frame
beat is accepted, and that beat already uses the new values. The output set
(``OVERLAY_ROWS``, ``OVERLAY_COLS``, ``ROT_CENTER``, ``MAP_ORIGIN``,
``BLEND``, ``TILE_BASE``, ``TILE_MAP``) passes through a queue of exactly two
copies:

* At each input start of frame that the delay line accepts into its run
  queue, the pending output set is copied into the queue. If both copies are
  taken, the newer one is overwritten.
* At each output start of frame the oldest copy becomes the active output set
  and leaves the queue. If the queue is empty, the active set stays.
* With the trailer on, every frame's output set is fixed at its sampling
  moment (see Early prefetch): the oldest copy queued then or, with the queue
  empty, the active set, which the frame then keeps at its output start of
  frame. A copy queued after the sampling moment stays in the queue for the
  next output start of frame.
* A start of frame that the run queue drops takes no copy, and a core reset
  empties the queue.

With frames starting at least ``L`` cycles apart, the input set and the
output set of a packet therefore first apply to the same frame, wherever the
packet falls in the frame before (DR-19). Frames may follow each other with
less than ``L`` cycles of blanking, so the two sets must be kept apart
(DR-10).

Edge unit
---------

The hitch region is the rectangle of beat columns ``HX0`` to ``HX1`` and rows
``HY0`` to ``HY1`` (inclusive) of each input frame. It is at most 512 beats
(1,024 pixels) wide and must be at least 2 beats wide and 3 rows high. Only
the luma ``L[y][x]`` of the region is used. At each pixel with
``2*HX0 + 1 <= x <= 2*HX1`` and ``HY0 + 1 <= y <= HY1 - 1``::

   gx = (L[y-1][x+1] + 2*L[y][x+1] + L[y+1][x+1]) - (L[y-1][x-1] + 2*L[y][x-1] + L[y+1][x-1])
   gy = (L[y+1][x-1] + 2*L[y+1][x] + L[y+1][x+1]) - (L[y-1][x-1] + 2*L[y-1][x] + L[y-1][x+1])

The pixel is an edge pixel when ``|gx| + |gy| > EDGE.threshold``.

Polar coordinates. For an edge pixel, ``X = ky - y`` and ``Y = x - kx``
(signed, 13 bits), where ``(kx, ky)`` is ``KINGPIN``. ``X`` points from the
kingpin towards the cab. The angle and radius come from a CORDIC in
vectoring mode, in integers, with ``>>`` an arithmetic shift (floor):

1. Fold: if ``X >= 0`` then ``(x, y, z) = (X, Y, 0)``; else if ``Y >= 0``
   then ``(x, y, z) = (Y, -X, 23040)``; else ``(x, y, z) = (-Y, X, -23040)``.
2. Scale: ``x = x << 2``, ``y = y << 2``.
3. For ``i = 0`` to ``11``: if ``y >= 0`` then ``(x, y, z) = (x + (y >> i),
   y - (x >> i), z + A[i])``, else ``(x, y, z) = (x - (y >> i), y + (x >> i),
   z - A[i])``.

``A = 11520, 6801, 3593, 1824, 916, 458, 229, 115, 57, 29, 14, 7, 4, 2``
(``atan(2^-i)`` in units of 1/256 degree, rounded). ``z`` is the angle in
1/256 degree. The radius is ``r = (x * 9949) >> 16`` pixels.

The angle bin is ``b = (z + 25600) >> 7`` (0.5 degree bins covering -100 to
+100 degrees) and is used when ``0 <= b <= 399``. The radius bit is
``rb = (r - RADIUS.floor) >> RADIUS.shift`` and is used when
``r >= RADIUS.floor`` and ``rb <= 63``. ``RADIUS.floor`` values below 128 are
taken as 128 (DR-9). Each used pixel sets bit ``rb`` of polar word ``P[b]``.
The polar map holds 400 words of 64 bits, even bins in polar bank 0 and odd
bins in bank 1 at address ``b >> 1``.

Both pixels of a beat are processed in the same cycle. Because the radius is
at least 128, their bins are mostly equal (one merged write) or adjacent (two
banks). The CORDIC's angle error reaches 0.36 degree, so about one horizontal
pair in 1,200 at radii of 128 to 255 lands two bins apart, in one bank. A
write that meets a busy bank waits one cycle in a holding register. A write
lost to a second conflict increments ``polar_overflow`` and is the only case
in which the polar map differs from the definition above.

The polar map is cleared (400 words of zeros, 200 cycles) after every hitch
region, whether or not it was searched, after the trailer reset is released
and after MBIST. The first row of a hitch
region must begin at least 256 cycles after each of these, or its early
edges can be lost.

A start of frame that finds edges in the map that no search or clear has
consumed, as when the source restarts inside a hitch region, clears the map
before the first edge of the new frame's region is binned (DR-20). That edge
is binned once row ``HY0 + 2`` arrives, so after such a start of frame row
``HY0 + 2`` must begin at least 256 cycles after the start-of-frame beat. A
start of frame that finds the map clean changes nothing.

Hitch search
------------

The template is 160 words ``T[0..159]`` of 64 radius bits, one for each
0.5 degree angle bin. The score of candidate ``k`` (``0 <= k <= 240``, hitch
offset ``(k - 120) / 2`` degrees) is::

   S[k] = sum over b = 0..159 of popcount(T[b] & P[b + k])

``T`` is the template that is active when the region's last beat is
accepted. A swap that falls due during the search waits for it (Template
flags).

The search starts when the last beat of the hitch region has been accepted
and the edge pipeline has drained, if ``CONTROL.search_enable`` is set, the
template is valid and the trailer domain is on. With ``C`` columns
(``CORR_COLUMNS``) it takes ``ceil(241 / C)`` passes. Each pass but the last
takes ``160 + C`` cycles, the last ``160 + r`` cycles for its ``r``
remaining candidates. Passes run from ``k = 240`` downwards, so the short pass
comes last, and the scores leave the columns on two chains (even and odd
columns), two a cycle, so that the last pass drains in ``r / 2`` cycles.

Peak. ``k*`` is the candidate with the largest score, the lowest ``k`` on a
tie, and ``s0 = S[k*]``. Refinement is skipped (``m = 0``) when ``k*`` is 0
or 240 or when ``d = 2*s0 - S[k*-1] - S[k*+1]`` is 0. Otherwise, with
``n = S[k*+1] - S[k*-1]``:

.. list-table::
   :header-rows: 1

   * - Condition
     - ``m``
   * - ``4n >= 3d``
     - +2
   * - ``d <= 4n < 3d``
     - +1
   * - ``-d < 4n < d``
     - 0
   * - ``-3d < 4n <= -d``
     - -1
   * - ``4n <= -3d``
     - -2

This is the parabola's vertex rounded to a quarter bin. The hitch angle is
``phi8 = 4 * (k* - 120) + m`` in units of 1/8 degree (-482 to +482 before
clamping, clamped to -480 to +480). The result (``phi8``, ``s0``) is held in
status with ``hitch_valid`` set. The hitch time is the number of cycles from
the cycle that accepted the region's last beat to the cycle in which the
result is valid. It is at most 1,500 cycles for every ``C`` from 40 to 128
(see Derived budgets).

Remapper
--------

The overlay covers output rows ``OR0`` to ``OR1`` and beat columns ``OC0`` to
``OC1`` (``OVERLAY_ROWS``, ``OVERLAY_COLS``), at most 120 beats (240 pixels)
wide, in rows of at least 200 beats. Within these bounds, with the hitch angle
within 60 degrees and an AXI slave that returns the first beat of a burst
within 64 ``clk_fabric`` cycles and one beat a cycle with 8 bursts
outstanding, no pixel underruns. Wider windows or shorter rows can
underrun.
It is drawn when ``BLEND.enable`` is set, the template is valid and a hitch
angle exists. The angle, ``template_valid`` and ``hitch_valid`` are sampled
once for each frame, when row ``OR0 - 4`` reaches the remapper, 38 cycles
before it leaves, and hold for the whole frame. The angle used in a frame is
the result of that frame's own search when ``OR0 >= HY1 + G`` (``G`` is
derived below) and the rows from ``OR0 - 4`` to ``HY1`` arrive back to back.
Otherwise the result that is latest at the sampling moment is used, which is
the frame's own if its search has ended by then. An overlay with ``OR0 < 4``
is prefetched before its output start of frame, from the output set that
its frame takes, and its frame is sampled at its sampling moment: 600 cycles
after its start-of-frame beat is accepted or in the cycle after the previous
frame's start-of-frame beat reaches the remapper (37 cycles before that beat
leaves), whichever is later. The previous frame takes its set first.

Early prefetch. Every start of frame that the delay line keeps is queued
with its cycle, up to 12 of them (rows of at least 200 beats never hold
more) and none after a trailer reset. The oldest queued start belongs to the
next frame at the output, so each frame is sampled at its own moment also
when frames start less than 600 cycles apart. The frame's set is the
oldest queued output set or, with the queue empty, the active one. Every
frame is sampled at that moment, early or not, and is drawn with the set
that it was sampled with (see Configuration timing). The prefetch of
rows ``OR0`` to 3 starts once the tile requests of the previous frame have
been made, and shares the tile cache with the previous frame. From a frame's
first overlay row on, the walker that requests the tiles may run up to 8 rows
ahead of the output (see Overlay gap), so the previous frame's last request
is made about 8 rows before its end.
The 256 cache entries form four groups of 64 by the parities of tile column
``tu`` and tile row ``tv``. A tile takes any free entry of its group and is
found there by its frame, ``tu mod 32`` and ``tv mod 16``. An entry of the
previous frame becomes free when that frame's output moves past the last
overlay row that needs the tile (the row after ``OR1`` counts), and every
such entry is free 40 cycles after the early frame's start-of-frame beat
reaches the remapper. Where the early frame has the previous frame's output
set and angle and ``OR1 < 8``, it also uses the previous frame's tiles that
were requested after its own start of frame, which are then kept for it.
For 20,000 random pairs of 120-beat windows within 60 degrees
(``scripts/cache_occupancy.py``, seed 2), no two tiles of 13 consecutive
rows of one window share a key, ten consecutive rows of one window take at
most 44 entries of a group, and the previous frame's last eight overlay rows
and the early frame's rows 0 to 3 take at most 67, more than 64 in 11 pairs
(DR-37). A tile of an early frame that finds its group full is fetched on a
later walk of rows ``OR0`` to 3, once the previous frame's output has freed
entries, while a whole walk still fits before the output start of frame.
After its output start of frame, a frame's walker waits for a free entry.

Cache banks. The cache's eight single-port banks each hold one half row of a
tile row class, and a read beat reads up to six of them. Every fill beat
enters its bank's holding register, which writes it in the next cycle that
the bank is not read, so a fill beat waits only where its bank is read while
the register is taken. A tile turns present once every word of its burst is
written, and its entry is not given to another tile meanwhile.

Rotation. ``cos`` and ``sin`` of ``phi8 / 8`` degrees come from a CORDIC in
rotation mode: ``(x, y, z) = (9949, 0, phi8 * 32)`` and, for ``i = 0`` to
``13``, if ``z >= 0`` then ``(x, y, z) = (x - (y >> i), y + (x >> i),
z - A[i])``, else ``(x, y, z) = (x + (y >> i), y - (x >> i), z + A[i])``. Then
``Cq = x`` and ``Sq = y`` (14 fraction bits).

Mapping. For output pixel ``(x, y)`` of the overlay, with ``dx = x - cx`` and
``dy = y - cy`` (``ROT_CENTER``) and ``(ox, oy)`` from ``MAP_ORIGIN``::

   U = (ox << 14) + Cq*dx + Sq*dy          u16 = U >> 10      ui = u16 >> 4   fu = u16 & 15
   V = (oy << 14) - Sq*dx + Cq*dy          v16 = V >> 10      vi = v16 >> 4   fv = v16 & 15

The pixel is drawn when ``0 <= ui``, ``ui + 1 < 8 * TILE_MAP.width``,
``0 <= vi`` and ``vi + 1 < 4 * TILE_MAP.height``. Otherwise it is transparent
and shows the tractor map.

Trailer map. The trailer map lies in fabric memory as tiles of 8 by 4 pixels,
64 bytes each, row by row: tile ``(tu, tv) = (u >> 3, v >> 2)`` starts at byte
``(TILE_BASE << 8) + 64 * (tv * TILE_MAP.width + tu)``. Within a tile, pixel
``(u & 7, v & 3)`` is 16 bits at byte offset ``2 * (8 * (v & 3) + (u & 7))``,
little-endian in the 64-bit AXI words: ``Y`` in bits 7:0, ``U4`` in 11:8 and
``V4`` in 15:12. A tile is one burst of 8 beats (``axi_arlen = 7``).

Interpolation. With ``a``, ``b``, ``c``, ``d`` the values of one channel at
``(ui, vi)``, ``(ui+1, vi)``, ``(ui, vi+1)``, ``(ui+1, vi+1)``::

   p = (a*(16-fu)*(16-fv) + b*fu*(16-fv) + c*(16-fu)*fv + d*fu*fv + 128) >> 8

for ``Y``, ``U4`` and ``V4`` alike. The trailer pair of a beat is ``Y0t`` and
``Y1t`` from its two pixels and ``Ut = 17 * U4``, ``Vt = 17 * V4`` from the
even pixel.

Tile cache. A frame reads only tiles that were requested after its own
start of frame: its own, and those of the previous frame that the early
prefetch shares. A frame that starts at its output start of frame
invalidates every tag before its first fetch, an early frame frees the
entries of its parity when it starts its prefetch, every tag is invalidated
after MBIST, and fills requested for a frame whose entries were freed are
discarded. Each frame thus shows the fabric memory as it reads after its
start of frame (DR-18), and the trailer map can be rewritten at the same
``TILE_BASE`` between frames.

Underrun. A drawn pixel whose four neighbours are not all in the tile cache
when it is needed is shown from the tractor map and counted in
``underrun_count``. A window beat of a drawn frame that reaches the remapper
before the frame's mapping is set up is shown from the tractor map and counts
both its pixels; within the bounds above this never happens. The output
timing never changes.

Compositor
----------

With ``alpha = BLEND.alpha``, each drawn luma sample is
``(alpha * Yt + (256 - alpha) * Ym + 128) >> 8``, where ``Ym`` is the tractor
sample. Chroma ``U`` and ``V`` are blended the same way when the even pixel of
the beat is drawn, and pass unchanged otherwise. Pixels that are not drawn,
and every pixel while the overlay is off, pass unchanged.

Delay line and run queue
------------------------

Pixel beats are stored two to a 64-bit word in four single-port banks of
256 words, word-interleaved. A run is a stretch of pixel beats in
consecutive cycles. A run also ends after a beat with ``in_tlast`` and before
a beat with start of frame. Beats are paired within a run only, and an odd
last beat is written alone with a bit mask. A queue of 32 runs (start cycle,
length and the flags) regenerates the output timing. A run takes an entry
when its first beat is accepted and frees it when its last beat leaves the
output.

Overflow. A run that finds the queue full is dropped together with every
later run until a run that begins with start of frame finds a free entry.
Dropped beats never appear at the output, and the sticky ``queue_overflow``
bit is set. Runs already in the queue leave normally.

Reads keep fixed cycles. A write that meets a read on its bank waits one
cycle in a holding register (DR-6).

Read transport. The four banks span the north band, about 3.3 mm, so the
read word crosses it in two register stages. Each bank has its own
registered copy of the bank select and half select, and puts the selected
half of its read word, or zero, into a register beside it. A single read
beat register then ORs the four. The alignment stages give up the cycle
that this adds, so every beat still leaves exactly 2,056 cycles after it
entered (DR-22).

* A word is written in the cycle after its first beat reaches the pairing
  register, whether it holds two beats or a lone one. A lone beat takes the
  lower half and the write mask leaves the upper half alone.
* A bank is read once for each word. The SRAM holds its read data until its
  next read, through writes, which enable no read, so both beats of a word
  are taken from the same read in consecutive cycles.
* The select copies load on the same edge as the bank's read data register,
  reset to no bank, and the bank beat registers load zero while their bank is
  not selected. The valid, start-of-frame and last flags keep their 31
  stages from the read request to the blend input; only the data path gives
  up an alignment stage.
* Memory BIST compares read data inside each SRAM wrapper and never uses the
  read transport.

Tile port
---------

``svc_tile_port`` carries tile requests from the remapper to the AXI read
port and the beats back, through two asynchronous FIFOs. It keeps at most 8
bursts outstanding, holds ``axi_arvalid`` until ``axi_arready``, and keeps
``axi_rready`` high whenever its read FIFO has room for a whole burst. A beat
with ``axi_rresp`` other than OKAY leaves its tile absent and sets the sticky
``axi_error`` bit.

Fill stage. The read FIFO stands beside the AXI pins and the tile cache at
the far side of the trailer, so each beat crosses to the remapper through a
register stage of its own. The FIFO is read only while the stage's skid
register is free, which keeps the remapper's ready off the FIFO pointers.
The stage holds at most two beats.

* The read FIFO is show-ahead: its head beat is valid in the cycle it is
  read.
* The stage reads the FIFO only while the port runs, and empties in the
  cycle the port stops, together with the FIFO clear.
* Beats in the stage count in the remapper's outstanding bursts, never in
  the always-on count of owed beats, which counts at the R handshake.
* When the port stops, the remapper abandons every pending fill and leaves
  its tile absent, beats dropped from the stage included.
* The block register is ordered by row class, and each cache pair holds one
  row class, so the pixel chosen within the pair is the one a choice among
  all eight banks would give.

Owed beats. The count of owed beats lives in the always-on domain on
``clk_fabric`` and counts at the clamped pins: 8 up for each address
handshake and 1 down for each R handshake. Only ``fabric_rst_n`` clears it.
The AXI clamps (``axi_arvalid`` reads 0 and ``axi_rready`` reads 1) have an
enable of their own on ``clk_fabric``. They close at the first ``clk_fabric``
edge after ``pwr_trl_good`` falls and when a power-down has drained, and after a trailer power-up they open only once the
count is zero. Beats owed from before a loss of power-good therefore drain at
the pins and never reach the trailer as data (DR-15).

Flush. A reset of either side flushes the port. The fabric side completes an
address handshake in flight, takes and discards every beat still owed, then
both FIFOs clear together, and neither side takes new work until both are
out of reset. While power is good, ``core_rst_n`` neither closes the AXI
clamps nor resets the fabric side, so an address handshake in flight
completes and the owed beats drain and are counted (DR-17). The fabric side
sees the core reset only as a level through a two-stage synchronizer, so a
request is taken from the request FIFO whole or not at all.

Power sequencing
----------------

The chip's power controller asks for the trailer domain with
``pwr_trl_req`` and reports its supply with ``pwr_trl_good``. The block
answers with ``pwr_trl_ack``. Both inputs are synchronized to ``clk_core``.

Power up, after ``pwr_trl_req`` and ``pwr_trl_good`` are both high: the
trailer clock starts, the trailer reset is held for 20 ``clk_core`` cycles
(at least 16 cycles of each clock), and longer while beats are owed or an
address waits for ``axi_arready``, and released. The clamps open and
``pwr_trl_ack`` rises. The trailer units start work at the next input start
of frame. A request that falls before ``pwr_trl_ack`` rises returns the
sequencer to off, and ``pwr_trl_ack`` stays low.

Power down, after ``pwr_trl_req`` falls: from that cycle no new tile read is
asked for, and up to four that the tile port already holds may still start
on AXI. The rest of the frame shows the tractor map. The
sequencer waits until no beat is owed on the AXI port and asks the
always-on AXI guard to close the AXI clamps, which it does on ``clk_fabric``.
Once it sees them closed, through a synchronizer and no sooner than 9 cycles
after asking, it closes the other clamps, asserts the trailer reset, stops
the trailer clock and lowers ``pwr_trl_ack`` (DR-21). The wait is bounded by
the AXI slave's latency.

Neither sequence waits for a frame, so both finish with the stream idle
(DR-3). From a synchronized request to ``pwr_trl_ack`` takes at most 30
cycles, or 30 cycles after the last owed beat where beats are owed.

Loss of power-good. The enable of the clamps on ``clk_core`` is the
sequencer's isolation register OR the inverse of ``pwr_trl_good`` straight
from the pin, so they close within gate delays when power-good falls, before
any always-on flop can capture an unknown value (DR-1). The AXI clamps close
at the first ``clk_fabric`` edge that captures the fall, in one flip-flop of
the always-on AXI guard, so ``axi_arvalid`` and ``axi_rready`` change only
just after a ``clk_fabric`` edge and the count of owed beats agrees with the
slave. The first path is bounded to one ``clk_core`` period, and the AXI
clamps close within one ``clk_fabric`` period and 2.4 ns, so the chip must
keep ``VDD_TRL`` valid for at least two ``clk_core`` periods after it lowers
``pwr_trl_good``, and ``clk_fabric`` must run while ``VDD_TRL`` is on unless
``fabric_rst_n`` is low. The sequencer then goes to off, and if
``pwr_trl_req`` was still high it sets the sticky ``power_lost`` bit, at every
such loss. While clamped, ``axi_arvalid`` reads 0 and ``axi_rready`` reads 1,
so beats still owed by the slave drain and are counted, also after power
returns. A handshake at that edge completes; an address still waiting after
it is withdrawn, which the integration must allow for. A later power-down
completes as usual.

Template flags. ``template_valid`` and ``staged_complete`` live in the
always-on domain. A template packet starts with ``TPL_START`` and counts only
if it ends (``in_tlast``) with exactly 160 words written and the trailer
domain was on and out of reset from its first beat to its last. Such a
packet sets ``staged_complete``, and ``TPL_START`` clears it. A start of
frame with ``CONTROL.swap`` set and ``staged_complete`` makes a swap due. It
is done one cycle later, or, while the search of a hitch region that has
ended still runs, once that search is over. The swap exchanges the active
and staged template memories, sets ``template_valid`` and clears
``staged_complete`` and ``CONTROL.swap``. While it waits, the active memory
and ``template_valid`` stay as they are, a template packet is written to the
staged memory, and its ``TPL_START`` cancels the swap. Both
flags clear on power down, on a loss of power-good, while the trailer reset
is asserted and when MBIST starts. Template words that arrive while the
trailer domain is off are dropped and set the sticky ``template_dropped``
bit (DR-4).

Test access
-----------

The TAP follows IEEE 1149.1 with a 4-bit instruction register.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, ``0x1D5C0001``
   * - MBIST_START
     - 0100
     - 1 bit. Update-DR with a 1 starts MBIST in both domains once. A core
       reset never starts it again, and a start during a core reset or
       within 3 ``clk_core`` and 2 ``tck`` cycles after it is ignored.
   * - MBIST_RESULT
     - 0101
     - 37 bits: bit 0 snapshot ready, bits 36:1 the result (2 bits per SRAM)
   * - STATUS
     - 0110
     - 65 bits: bit 0 snapshot ready, bits 64:1 the status word
   * - BYPASS
     - 1111 and every other code
     - 1 bit

MBIST_RESULT and STATUS read a snapshot taken in ``clk_core`` after the
instruction is updated. Capture-DR must come at least 16 ``tck`` cycles
after Update-IR, and the ready bit shows that the snapshot was taken.

Memory BIST runs March C- (10 operations on each of 256 addresses, 2,560
cycles) on all SRAMs of a domain in parallel through the macros' own BIST
ports. Each SRAM has two result bits: 00 not run (also while running and
while clamped), 01 passed, 10 failed. Bits 7:0 are the four delay-line
banks, bits 35:8 the fourteen trailer SRAMs (line buffers 0 and 1, polar
banks 0 and 1, templates 0 and 1, cache banks 0 to 7, in that order). MBIST
must run with the stream stopped for at least ``L`` cycles. It destroys the
delay line and templates, invalidates every tile tag, and the trailer engine
runs only while the trailer domain is on.

Scan. Sixteen chains (``scan_in[15:0]``, ``scan_out[15:0]``) are inserted
after synthesis, each within one power domain and one clock: chains 0 to 2
always-on on ``clk_core``, chain 3 always-on on ``clk_fabric``, chains 4 to
14 trailer on ``clk_core`` and chain 15 trailer on ``clk_fabric``. They are
stitched by location after global placement, and no chain ends on a
synchronizer's first stage. ``scan_en`` selects shift, ``test_mode`` bypasses
the reset synchronizers and clock gates. Every scan output passes a clamp
that holds it at 0 while ``test_mode`` is low, so the scan pins carry nothing
in functional operation. In the RTL the chain ends are tied low.

Floorplan
---------

The die is 2:1 west to east. Its size follows from the synthesized cell area
(1.88 mm2 at 70 correlator columns), the scan flops that replace the plain
ones (0.34 mm2 more) and the SRAMs (1.59 mm2) at a starting utilization of
62%: 3,545.28 by 1,772.64 um, 6.28 mm2, with a starting utilization of
62.6% (run 011, the RTL at its freeze).

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um)
     - Contents
   * - always-on band
     - full width, y 1,455 to 1,758: 80 rows, the SRAMs' 119 um above
       184 um of logic, six rows more than until run 021
     - the four delay-line SRAMs in one row at the north edge, pins facing
       south into the band's logic; input and configuration at the west end,
       compositor and output at the east end
   * - always-on strip
     - x 3,385 to 3,535, y 11 to 1,455
     - TAP, power sequencer, clamps of the scan and status outputs
   * - trailer west
     - x 10 to 958
     - line buffers, edge unit, polar map pair and template pair, tile port
       beside the AXI pins
   * - trailer middle
     - x 958 to 2,099
     - correlator columns and the peak unit
   * - trailer east
     - x 2,099 to 3,375
     - the tile cache as a column of four face-to-face pairs in the middle
       of the zone, remapper and interpolators beside it. Each pair holds
       one row class of the pixel block, so the remapper first picks each
       pair's four pixels and only those 256 bits meet at the block
       register

Every SRAM stands at R0 or MX, so its Metal4 supply pins run north and south
under the Metal5 stripes. Pairs stand face to face (R0 above MX) with the
logic row between them, where the read registers are held in front of the
pins. In the cache column the banks' write and control registers that drive
one pin alone stand in front of their pins as well, and each bank's
self-test compare logic stands in its pair row (run 019). The rows are 68 um
high in the cache column and 86.9 um in the west stack (run 018). Channels
between SRAMs are about 42 um and carry soft blockages, as does the gap below
the cache column. The line buffers' row is closed during global placement to
all but its read registers, so that the tile port beside it keeps its logic
outside. The cache column is closed the same way, so that the remapper's
logic is spread around it at the placer's density (run 019), and so is a
strip of three gcells (21.6 um) along its east face, where the upper SRAMs'
corners leave the fewest vertical tracks (run 021).
A pair row can be left only through its two ends, since the SRAMs block
Metal1 to Metal4 above and below it. In the cache column each pair's upper
SRAM stands 100.8 um east of its lower one, so the row opens to the west
above the lower SRAM's end and to the east below the upper SRAM's end, and
its wires leave through a mouth as tall as the row and an SRAM together.
The column stands one gcell (7.2 um) east of the middle of the east zone,
30 um above the trailer's middle, with logic on both sides (runs 017 and
019). The power sequencer's register that releases the trailer's reset
stands on the band's lowest row above the top of the trailer's reset tree
(run 020). The trailer region is fenced: every trailer cell, and every
buffer that repair adds to a trailer net, stays inside it, including the
buffers between a trailer register and the isolation clamp of an output
(run 020). Pins: input stream, AXI port, clocks
and resets on the west edge, output stream on the east edge, TAP, scan and
power handshake on the south edge.

Power grid. Each domain has its own grid over its own region: Metal1 rails,
Metal5 stripes across the SRAMs' Metal4 supply pins and TopMetal1 straps,
16 um wide (28 um in the always-on strip, 20 um for ``VDD_TRL`` in the
trailer, run 026). Each rail joins a strap through a
via stack of two cuts a layer, which leaves most of the Metal2 and Metal4
tracks under the strap to the signals (run 018). VSS is one grid, its straps
continuous across both domains. The chip lands on five TopMetal1 taps for
each rail: ``VDD_AON`` on the north edge, ``VDD_TRL`` on the south edge,
``VSS`` three on the south edge and two on the north edge. Each rail has a
TopMetal1 spine along the edge of its taps that feeds every strap of the
rail; on the south edge ``VDD_TRL`` runs outside and ``VSS`` inside, and the
``VDD_TRL`` straps pass under the ``VSS`` spine on Metal5 bridges. TopMetal2
is left to the chip.

Derived budgets
---------------

Latency. ``L = 2056``. Beats are paired within a run, and an odd run leaves
its last word half empty, so the words in flight can exceed 1,024. The worst
pattern that keeps the run queue from overflowing is back-to-back rows of 67
beats, where 31 of every 1,024 words hold a single beat. A word therefore
stays in its bank at most ``S = 2017`` cycles from the write edge to the read
edge, one cycle of write slip included, and the pipeline outside the SRAMs is
``P = L - S = 39`` cycles. The plan's residency of 2,046 cycles (DR-5) holds
only for even runs. At 2,018 the delay-line unit test overwrites a word
before it is read. In general, back-to-back rows of an odd ``n`` beats put
``(n + 1) / 2`` words in every ``n`` cycles, so the residency bound is
``2048 * n / (n + 1)``: 2,017 cycles at 67 beats and 2,027 at 101 (DR-16).
Back-to-back rows of 65 beats or fewer overflow the run queue instead,
because a run holds its entry for ``n + L`` cycles and 65-beat rows need 33
entries.

Hitch search. With ``C`` columns the search takes ``(p - 1) * (160 + C) + 160
+ r`` cycles, ``p = ceil(241 / C)`` and ``r = 241 - (p - 1) * C``. Edge drain,
pass restarts, the last scores' drain and the refinement take at most 100
cycles together.

.. list-table::
   :header-rows: 1

   * - ``C``
     - Passes
     - Pass cycles
     - Bound with 100 cycles of overhead
   * - 40
     - 7
     - 6 x 200 + 161 = 1,361
     - 1,461
   * - 41
     - 6
     - 5 x 201 + 196 = 1,201
     - 1,301
   * - 96
     - 3
     - 2 x 256 + 209 = 721
     - 821
   * - 128
     - 2
     - 288 + 273 = 561
     - 661

Overlay gap. The remapper starts to prefetch the tiles of a frame's first
overlay row ``OR0`` while row ``OR0 - D`` leaves, with ``D = 4`` rows of
lookahead, and then runs up to 8 rows ahead. It samples the angle of a
frame when row ``OR0 - D`` reaches it, 38 cycles before that row's first beat
leaves. With rows of ``W`` beats back to back, that is ``L - (D + 1) * W - 37``
cycles after input row ``OR0`` ends. The search result must exist by then, so
``(OR0 - HY1) * W + L - (D + 1) * W - 37 >= 1500``, that is
``(G - 5) * W >= 1500 - 2019``, and ``G`` is the smallest ``OR0 - HY1`` that
meets it. ``G = 3`` for rows of at most 259 beats, ``G = 4`` for rows of up
to 519 beats and ``G = 5`` for longer rows.

Throughput. One pixel pair a cycle at the input and the output, so 1,000
pairs per thousand cycles at full rate.

Static IR drop. The limit is 2% at 1.25 times the peak workload (a hitch
search with the stream at full rate). Static drop is linear in current, so
the limit is 1.6% at the peak workload, and sign-off's power window is the
search, from ``search_start_ns`` to ``search_end_ns`` of the sustained run.

RTL freeze
----------

The RTL is frozen at commit ``8755c49``, after the fixes that the second
review of the plan called for (DR-15 to DR-20), the two bench failures
``short_rows`` and ``snapshot_reset``, and the scan outputs' clamp. The outline
above is fixed with it. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit.
