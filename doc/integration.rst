Dinslaken-SVC integration
=========================

Dinslaken-SVC goes into the chip as one hard block, 3,545.28 by 1,772.64 um,
with signal pins on Metal2 and Metal3 at three edges and its supply taps on
TopMetal1. ``make handoff`` writes its views from the final layout into
``handoff/`` of the build folder. These notes give what the chip needs and
cannot read from those views. Port directions and functions are in the
interface description, the function and the derived budgets in the
specification.

Every figure that depends on the layout was read from the layout of run 018
(commit ``4f4fac0``, release 1.2), built by ``make signoff`` in a clean
clone, unless another run is named. The static IR drop and the power are
that run's sign-off figures, and those marked "hand-off" were measured by
``make handoff`` on that layout. ``make handoff-check`` read every view back
with the open tools on that layout, and all 27 read-back checks passed (see
Timing at the top).

Release 1.3 (run 019, commit ``558feaf``) changed the placement. Its views
were built by ``make handoff`` on its layout and read back: all 27 checks
passed, the models agree with the block's port report within 10.5 ps and
flat timing within 7.2 ps, and ``make handoff-check-bad`` refused the
broken copy. Its sign-off drop is 0.77% on ``VDD_AON``, 1.32% on
``VDD_TRL`` and 1.19% on ``VSS`` at 243.9 mW. The other layout figures
below (clock arrivals, driving cells, reference registers) are run 018's
and were not measured again on run 019's layout.

Release 1.4 (run 020, commit ``867fa90``) builds ``clk_core``'s tree from
the floorplan, which moves its arrival at every register by about 1.5 ns at
the slow corner. Its views were built by ``make handoff`` on its layout and
read back: all 27 checks passed, the models agree with the block's port
report within 5.4 ps and flat timing within 8.4 ps, and
``make handoff-check-bad`` refused the broken copy. Its sign-off drop is
0.76% on ``VDD_AON``, 1.26% on ``VDD_TRL`` and 1.13% on ``VSS`` at
248.7 mW. The mean clock arrivals below are run 020's hand-off figures; the
driving-cell deltas, the clock-to-output example and the reference
registers' corner offsets remain run 018's and were not measured again.

Release 1.5 (run 021, commit ``01c913f``) gives the always-on band six more
rows, taken from the trailer; the outline and the edge of every pin are
unchanged. Its views were built by
``make handoff`` on its layout and read back: 26 of the 27 checks pass and
one fails. The models agree with the block's port report within 7.6 ps.
Flat timing agrees within 11.6 ps at the typical and 3.1 ps at the fast
corner, but at the slow corner ``axi_rvalid``'s hold reads 0.872 ns in
OpenSTA and 0.839 ns in the port report, 33 ps apart against the check's
tolerance of 25 ps. On that path the two timers take different arcs of the
Liberty's state-dependent timing of one ``sg13g2_a22oi_1``
(``u_trl.u_tile_port.u_fill_fifo._4016_``, 0.098 ns in OpenSTA and 0.065 ns
in the port report); the stages before it agree to 0.2 ps, and the one
after it differs by 5 ps through the slew it is given. The port report,
and so the model, is the stricter of the two for hold at that port. The miss
stays listed; the check was not changed. Its sign-off drop is 0.65% on
``VDD_AON``, 1.33% on ``VDD_TRL`` and 1.04% on ``VSS`` at 251.4 mW. The mean
clock arrivals below are run 021's hand-off figures; the driving-cell
deltas, the clock-to-output example and the reference registers' corner
offsets remain run 018's and were not measured again.

Release 1.6 (run 022, commit ``a6b9cae``) changes the RTL and is laid out
again with the same scripts; the ports, the outline and the edge of every
pin are unchanged. The chip sees three changes: ``pwr_trl_ack`` rises only
once no beat is owed, the AXI clamps close at the first ``clk_fabric`` edge
after ``pwr_trl_good`` falls (so ``clk_fabric`` must run while ``VDD_TRL``
is on), and an overlay may start in rows 0 to 3. Its sign-off drop is 0.68%
on ``VDD_AON``, 1.47% on ``VDD_TRL`` and 1.09% on ``VSS`` at 252.5 mW, and
its mean clk_core arrival at the slow corner is 3.26 ns. Its views were
built by ``make handoff`` and read back clean, 27 of 27: the models agree
with the block's port report within 5.5 ps and flat timing within 8.7 ps at
every corner, and ``axi_rvalid``'s hold, which failed on run 021's views,
now agrees.

Release 1.7 (run 023, commit ``da3904d``) changes the remapper and is laid
out again from synthesis with a floorplan that gives the trailer's east
zone more room; the ports, the outline and the edge of every pin are
unchanged. Its sign-off drop is 0.73% on ``VDD_AON``, 1.42% on
``VDD_TRL`` and 1.15% on ``VSS`` at 266.1 mW, and its mean clk_core arrival
at the slow corner is 3.17 ns (sign-off clocks). Its views were built by
``make handoff`` and read back clean, 27 of 27: the models agree with the
block's port report within 3.8 ps and flat timing within 8.4 ps at every
corner.

Release 1.8 (run 024, commit ``217ca01``) changes the remapper's tile tags
and early prefetch and the configuration unit's flags to the remapper, and
is laid out again from synthesis with a floorplan that gives the trailer's
west strip more room; the ports, the outline and the edge of every pin are
unchanged. The chip sees the overlay behaviour of the specification's
Remapper: an overlay that starts in rows 0 to 3 is sampled 1,000 cycles
after its start-of-frame beat is accepted (1,200 before), or when the
previous frame's start-of-frame beat reaches the remapper where that frame
has not yet started at the output, and is drawn with the set that its
output start of frame takes. Its sign-off drop is 0.84% on ``VDD_AON``, 1.42% on ``VDD_TRL`` and 1.36%
on ``VSS`` at 283.4 mW, and its mean clk_core arrival at the slow corner is
3.61 ns (sign-off clocks). The release is not signed off (run 024). Its
views were built by ``make handoff`` and read back, 26 of 27: the models
agree with the block's port report within 9.7 ps at every corner and flat
timing within 24.6 ps at the typical and fast corners, but flat timing of
``axi_rvalid``'s hold at the slow corner is 38.9 ps off, beyond the
read-back's 25 ps. 

Release 1.9 (run 026, commit ``9c9e1b9``) changes the remapper, its tile
tags and the configuration unit's output-set queue, adds one clamped
signal from the trailer to the configuration unit (``keep_active``, captured
in ``u_config.keep_q``, inside the block), and is laid out again from
synthesis with the same floorplan rules and two last stages: one takes
delay buffers out of the clock tree ahead of failing launches and buffers
weak drivers, the other widens the trailer's VDD_TRL straps on TopMetal1
from 16 to 20 um. The ports, the outline, the supply taps and the edge of
every pin are unchanged. Its sign-off drop is 0.65% on ``VDD_AON``, 1.53%
on ``VDD_TRL`` and 1.33% on ``VSS`` at 312.7 mW, and its mean clk_core
arrival at the slow corner is 3.55 ns (sign-off clocks, run 026). Views were
built by ``make handoff`` on the layout before the straps were widened and
on one with 28 um straps, not on the final one, and read back 26 of 27 in
both: flat timing agrees with the block within 8.7 ps at every corner, but
the slow Liberty shell's hold at ``axi_rdata[55]`` is 27.3 ps off the block,
beyond the read-back's 25 ps. The
chip sees two changes of behaviour. Every frame's output set is fixed at its
sampling moment, 600 cycles after its start-of-frame beat is accepted or
just after the previous frame's start-of-frame beat reaches the remapper,
whichever is later: with the queue empty then, the frame keeps the active
set, and a copy queued later applies from the next frame. Frames that
follow each other with less than about 1,450 cycles between starts can
therefore show one set later than under release 1.8. Overlays from rows 0
to 3 no longer underrun behind overlays to the last row of back-to-back
frames. Back-to-back frames of about 4 rows whose overlays cover rows 0 to 3
with wide windows on maps of their own need more tile bandwidth than the
slave's bound gives and underrun (DR-38), each pixel counted in
``underrun_count``.
The mean clock arrivals and port figures below are still run 021's or
older.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dinslaken_svc.gds``
     - the merged layout, a copy of ``final.gds``
   * - ``dinslaken_svc.lef``
     - abstract: signal pins, one pin per supply rail with its five taps,
       obstructions over the whole die on Metal1 to TopMetal1
   * - ``dinslaken_svc_{slow,typ,fast}.lib``
     - timing models of the functional mode, one a corner, each written in a
       session with only that corner's libraries loaded. The cells are timed
       with the platform's cell libraries, which sign-off reads, and the
       SRAMs with the kit's.
   * - ``dinslaken_svc_{slow,typ,fast}.spef``
     - parasitics of the routed block, capacitance scaled 1.12 (slow), 1 and
       0.88 (fast) in ``*C_UNIT``
   * - ``dinslaken_svc_{func,trl_off,shift,mbist}.sdc``
     - the resolved constraints of each mode, as read on the final layout at
       the typical corner
   * - ``dinslaken_svc.v``, ``dinslaken_svc_pg.v``
     - the final netlist without and with supply connections (fill cells left
       out)
   * - ``dinslaken_svc.upf``
     - power intent: the domains ``PD_AON`` and ``PD_TRL``, the supply states
       and the clamps
   * - ``reports/ports_{slow,typ,fast}.txt``
     - mean clock arrivals, each clock's reference register with its early
       and late arrival, worst slack of the functional mode and the slack at
       every port, from the session that wrote the corner's model

The corners are the kit's: slow 1.08 V 125 C, typical 1.20 V 25 C, fast
1.32 V -40 C (the SRAMs' fast view is at -55 C).

Pins
----

Signal pins lie on the die edge, 1.0 by 0.2 um on Metal3 at the west and
east edges and 0.2 by 1.0 um on Metal2 at the south edge. Positions are pin
centres in block coordinates with the origin at the south-west corner. Bit 0
of each bus is the first position, and the bits follow at the pitch given.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge, layer
     - First pin (um)
     - Last pin (um)
     - Pitch (um)
   * - ``in_tdata[0:31]``
     - west, Metal3
     - y 1,737.54
     - y 1,607.34
     - 4.20
   * - ``in_tlast``, ``in_tready``, ``in_tuser[0:1]``, ``in_tvalid``
     - west, Metal3
     - y 1,603.14
     - y 1,586.34
     - 4.20
   * - ``clk_core``, ``core_rst_n``, ``clk_fabric``, ``fabric_rst_n``
     - west, Metal3
     - y 1,565.34
     - y 1,540.14
     - 8.40
   * - ``axi_araddr[0:31]``, ``axi_arlen[0:7]``, ``axi_arready``,
       ``axi_arvalid``, ``axi_rdata[0:63]``, ``axi_rlast``, ``axi_rready``,
       ``axi_rresp[0:1]``, ``axi_rvalid``
     - west, Metal3
     - y 1,514.94
     - y 1,145.34
     - 3.36
   * - ``out_tdata[0:31]``
     - east, Metal3
     - y 1,737.54
     - y 1,607.34
     - 4.20
   * - ``out_tlast``, ``out_tuser``, ``out_tvalid``
     - east, Metal3
     - y 1,603.14
     - y 1,594.74
     - 4.20
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - south, Metal2
     - x 3,389.28
     - x 3,400.80
     - 2.88
   * - ``scan_en``, ``test_mode``, ``scan_in[0:15]``, ``scan_out[0:15]``
     - south, Metal2
     - x 3,408.00
     - x 3,503.04
     - 2.88
   * - ``pwr_trl_ack``, ``pwr_trl_good``, ``pwr_trl_req``
     - south, Metal2
     - x 3,509.76
     - x 3,515.52
     - 2.88

The west pins are at x 0.50, the east pins at x 3,544.78 and the south pins
at y 0.50. The order within each row is the order listed, and the
positions are those of the hand-off layout. North has no signal pins.

The block's Metal1 to Metal5 tracks start at its origin with a pitch of
0.48 um in x and 0.42 um in y, and every pin centre lies on them. The chip
should place the block's origin on multiples of 0.48 um in x and 0.42 um in y
of the same tracks, so that every pin lies on a track. The
abstract obstructs Metal1 to Metal5 over the whole die, so the chip's wires
end at the pins on the outline.

Supply taps
-----------

Each rail leaves the block as one pin with five taps on TopMetal1. A tap is
16 um wide and its pin shape reaches 10 um in from the die edge. The chip's
TopMetal2 lands on the taps through TopVia2. The abstract obstructs
TopMetal1 over the whole die and leaves TopMetal2 free, so the chip's
TopMetal2 may cross the block anywhere. The taps are where they were in
run 017.

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - Tap centres, x (um)
   * - ``VDD_AON``
     - north
     - 363.88, 1,044.28, 1,800.28, 2,480.68, 3,161.08
   * - ``VDD_TRL``
     - south
     - 363.88, 1,044.28, 1,724.68, 2,329.48, 3,009.88
   * - ``VSS``
     - south
     - 552.88, 1,762.48, 2,972.08
   * - ``VSS``
     - north
     - 855.28, 2,669.68

Inside the block every strap of a rail is fed from a TopMetal1 spine along
the edge of its taps, so the block expects current only at these taps. No
tap may be left open, since the static drop below was found with all five
taps of each rail fed. A macro grid of OpenROAD's grid builder with
``add_pdn_connect -layers {TopMetal2 TopMetal1}`` and TopMetal2 straps across
the tap rows landed one TopVia2 array on each of the 15 taps of run 013's
abstract. This was not repeated on a later layout.

The layout labels each tap with its own name (``VDD_AON_north_0`` and so
on). The hand-off GDS labels every tap with its rail, as the abstract, the
models, the netlist with supplies and the UPF name one pin per rail.

Static IR drop
~~~~~~~~~~~~~~

Run 018 signed off the static drop with the five taps of each rail as ideal
sources, at the typical corner. The workload is the peak of the
specification's IR limit: a hitch search with the stream at full rate, from
``search_start_ns`` to ``search_end_ns`` of the sustained bench run
(149,883 to 155,928 ns), at 244.2 mW.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop, run 018
   * - ``VDD_AON``
     - 0.99%
   * - ``VDD_TRL``
     - 1.16%
   * - ``VSS``
     - 1.13%

The specification allows 1.6% at this workload. The chip's own drop up to
the taps comes on top.

Power domains and the handshake
-------------------------------

``VDD_AON`` must be on whenever the block is used. ``VDD_TRL`` feeds
everything under ``u_trl`` and is switched by the chip. The block has no
power switch of its own, and every trailer output passes a clamp on
``VDD_AON``. While ``VDD_TRL`` is not valid, ``pwr_trl_good`` must be low,
from power-on as well.

The chip's power controller drives ``pwr_trl_req`` and ``pwr_trl_good`` and
reads ``pwr_trl_ack``. Both inputs enter two-flop synchronizers on
``clk_core``, so ``clk_core`` must run through every sequence, and
``pwr_trl_ack`` must be read through a synchronizer on the controller's
side.

Power up:

#. Switch ``VDD_TRL`` on, and raise ``pwr_trl_good`` once it is valid.
#. Raise ``pwr_trl_req``, before or after ``pwr_trl_good``. The sequence
   starts once both are seen high.
#. The block starts the trailer clock, holds the trailer reset for 20
   ``clk_core`` cycles, opens the clamps and raises ``pwr_trl_ack``. If
   beats are still owed on the AXI port from an earlier loss of power or
   core reset, the trailer reset, the clamps and ``pwr_trl_ack`` wait until
   they have drained.

Power down:

#. Lower ``pwr_trl_req`` and keep ``pwr_trl_good`` high.
#. The block stops issuing tile reads, waits until no beat is owed, closes
   the AXI clamps, then the other clamps, asserts the trailer reset, stops
   the trailer clock and lowers ``pwr_trl_ack`` (DR-21).
#. Once ``pwr_trl_ack`` is low, lower ``pwr_trl_good`` and switch
   ``VDD_TRL`` off.

From a synchronized request to ``pwr_trl_ack`` takes at most 30
``clk_core`` cycles, or 30 cycles after the last owed beat where beats are
owed, which depends on the AXI slave. A core reset also lowers
``pwr_trl_ack`` while ``pwr_trl_req`` is high. The supply must then stay on,
because the AXI side keeps draining owed beats through it. Only a fall of
``pwr_trl_ack`` after the controller lowered ``pwr_trl_req`` allows the
supply to go.

``pwr_trl_good`` also closes every clamp but the AXI clamps directly,
without a clock, and the block bounds that path to one ``clk_core`` period
(6.4516 ns). The AXI clamps close at the first ``clk_fabric`` edge that
captures the fall, through a path bounded to 2.4 ns, so that the block's
count of owed beats always agrees with the slave. ``VDD_TRL`` must stay
valid for at least two ``clk_core`` periods (12.9 ns) after ``pwr_trl_good``
falls, and ``clk_fabric`` must run while ``VDD_TRL`` is on unless
``fabric_rst_n`` is low. This holds for a planned power-down and for a
loss of supply alike. After such a loss the block sets the sticky
``power_lost`` bit, and an AXI address still waiting after the
``clk_fabric`` edge that captures the fall is withdrawn (``axi_arvalid``
falls without ``axi_arready``), which the interconnect must accept.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock, so its clock must run while the reset is
released.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Domain
   * - ``core_rst_n``
     - 16 ``clk_core`` cycles
     - all ``clk_core`` logic of both power domains
   * - ``fabric_rst_n``
     - 16 ``clk_fabric`` cycles
     - the AXI side of the tile port and the owed-beat count. The chip must
       reset the AXI slaves behind the port with the same signal.
   * - ``trst_n``
     - 2 ``tck`` cycles
     - the TAP. The TAP follows TMS from the third rising edge of ``tck``
       after the release, so TMS is held at 1 until then.

The trailer domain's own reset comes from the power sequencer. During scan
shift ``test_mode`` bypasses the reset synchronizers, and the tester holds
the three reset pins static.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Clocks
   * - ``clk_core``
     - 6.4516 ns (155 MHz), 40 ns in scan shift
     - the stream, both domains' processing, the power sequencer
   * - ``clk_fabric``
     - 6.6667 ns (150 MHz), 40 ns in scan shift
     - the AXI side of the tile port
   * - ``tck``
     - 50 ns (20 MHz)
     - the TAP

The three clocks are asynchronous to each other and need no phase relation.
Every crossing inside the block is synchronized. The block's own trees are
long, and the Liberty models carry them. The mean arrival of each clock at
the block's registers, counted from an ideal edge at its pin, is:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk_core``
     - 3.114
     - 1.996
     - 1.367
   * - ``clk_fabric``
     - 1.278
     - 0.819
     - 0.565
   * - ``tck``
     - 1.263
     - 0.834
     - 0.592

These are hand-off figures of run 021 (the port reports of ``make handoff``;
run 020's were 3.141, 2.014 and 1.378 ns for ``clk_core`` and run 018's
4.754, 3.061 and 2.096 ns). Behind an ``sg13g2_buf_2`` at the clock pin, as
the block's SDC drives every input, each clock arrives 0.09 to 0.17 ns
later at the slow corner (0.05 to 0.10 ns typical, 0.03 to 0.05 ns fast),
with ``tck`` the latest. These were measured in OpenSTA on the hand-off
netlist and SPEF, with and without the driving cells. The port
budgets below assume that the chip's registers at the other end of each
path are clocked with about the same latency. Where they are clocked
earlier, paths out of the block lose setup margin and paths into it lose
hold margin by the difference, and the reverse where they are clocked
later.

Port budgets and constraints at the top
---------------------------------------

The block was signed off against these external delays. Each counts from
the arrival of its clock at a block register near the mean above, the late
arrival for the maximum and the early one for the minimum, at inputs and
outputs alike. OpenSTA reads ``-reference_pin`` so, and the port reports
give these registers and their arrivals. Each input was driven by an
``sg13g2_buf_2`` and each output loaded with 20 fF.

A timer that takes an output's reference register as a capture clock
(early arrival for the maximum, late for the minimum, less the clock path
that both registers share) reads the outputs tighter. On the layout of
run 016 that was up to 0.48 ns at the slow corner, 0.32 ns typical and
0.07 ns fast, with the worst output setup slack at the slow corner at
0.10 ns instead of 0.58 ns and the worst output hold slack at 0.61 ns
instead of 1.09 ns. It was not measured on the layouts of runs 017 and
018.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min (ns)
     - Output max / min (ns)
   * - ``in_tdata``, ``in_tvalid``, ``in_tlast``, ``in_tuser``
     - ``clk_core``
     - 2.6 / 0.1
     -
   * - ``in_tready``
     - ``clk_core``
     -
     - 2.6 / 0.0
   * - ``out_tdata``, ``out_tvalid``, ``out_tlast``, ``out_tuser``
     - ``clk_core``
     -
     - 3.2 / 0.0
   * - ``axi_arready``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``,
       ``axi_rvalid``
     - ``clk_fabric``
     - 3.0 / 0.1
     -
   * - ``axi_araddr``, ``axi_arlen``, ``axi_arvalid``, ``axi_rready``
     - ``clk_fabric``
     -
     - 3.0 / 0.0
   * - ``tms``, ``tdi``
     - ``tck``
     - 15.0 / 0.1
     -
   * - ``tdo`` (changes on the falling edge)
     - ``tck``
     -
     - 15.0 / 0.0
   * - ``scan_in``, ``scan_out`` (chains 3 and 15 on ``clk_fabric``)
     - ``clk_core``
     - 2.0 / 0.1
     - 2.0 / 0.0
   * - ``scan_en``, ``test_mode``
     - both functional clocks
     - 2.0 / 0.1
     -

The resets and the power handshake have no budget. Inside the block
``core_rst_n`` and ``fabric_rst_n`` are bounded to 6.4516 ns from the pin
(40 ns in shift) and ``trst_n`` to 25 ns, ``pwr_trl_req`` and
``pwr_trl_good`` to 6.4516 ns into their synchronizers and through the
clamps on ``clk_core``, ``pwr_trl_good`` to the AXI clamps' capture register
to 2.4 ns, and ``pwr_trl_ack`` to
6.4516 ns from its register to the pin.

At the top the chip's own constraints time the block through its Liberty
models, which hold the functional mode (``scan_en`` and ``test_mode`` at 0).
Three points matter there:

- Clocks must be propagated. With an ideal clock, OpenSTA takes the block's
  tree out of its clock-to-output (0.97 ns instead of 4.18 ns for
  ``out_tdata[31]`` at the typical corner, in the read-back's shell top with
  the derates below).
- The block's 5% early and late cell derates must be applied to the block's
  cell as well. The models hold delays without derates and checks with them.
  With the derates, and each budget counted from the reference register's
  arrival in the port report, a shell top timed in OpenSTA agrees with the
  port report within 10.3 ps at every clocked port and corner, and flat
  timing of the netlist and SPEF agrees with it within 8.1 ps
  (``make handoff-check``, run 018; 5.4 and 8.4 ps on run 020's layout; on
  run 021's, 7.6 ps for the models, and flat timing within 11.6 ps but for
  the one slow-corner hold check above, 33 ps).
- The models leave out the block's exceptions that end on a port or pass a
  pin (``set_max_delay`` to ``pwr_trl_ack`` and through the clamps). The
  handshake pins are asynchronous at the top.

The resolved mode constraints (``dinslaken_svc_func.sdc`` and the others)
serve flat timing of the block's netlist with its SPEF, with
``dinslaken_svc`` as the current design. Their port budgets name block
registers as reference pins, chosen at the typical corner. The port report
of each corner names the register chosen at that corner. For ``clk_core``
the slow corner's register is clocked 58 to 64 ps earlier than the typical
corner's, and the fast corner's 37 to 41 ps later, each read at its own
corner. For ``clk_fabric`` and ``tck`` they differ by 2 ps or less. Flat
timing with these files therefore reads the other corners' ``clk_core``
budgets against a slightly different reference than the report does. Shift and
MBIST timing at the top need this flat timing, since the models hold no
test mode.

AXI read port
-------------

The port is an AXI4 read master on ``clk_fabric`` with 64-bit data and no
write channels. Of the address channel it has only ``axi_araddr``,
``axi_arlen``, ``axi_arvalid`` and ``axi_arready``, so the chip must give the
slave the rest: one ID, 8-byte beats (``ARSIZE`` 3), incrementing bursts,
normal access.

- Every request is one 64-byte tile, a burst of 8 beats (``axi_arlen`` 7),
  64-byte aligned. ``axi_araddr[5:0]`` and ``axi_arlen[7:3]`` are always 0.
- At most 8 bursts are outstanding, and responses must return in order.
- ``axi_arvalid`` is held until ``axi_arready``, except after a loss of
  ``pwr_trl_good`` (see the handshake above).
- ``axi_rready`` is high whenever the read FIFO has room for a whole burst.
- A response other than OKAY leaves that tile absent and sets
  ``axi_error``.
- No pixel underruns if the slave returns the first beat of a burst within
  64 ``clk_fabric`` cycles and then one beat a cycle, with the overlay
  window and hitch angle inside the limits of the specification's remapper
  section.
- ``fabric_rst_n`` must also reset the slave, and the trailer map in fabric
  memory may be rewritten between frames.

Scan
----

Sixteen chains, each in one power domain and one clock, shift at 25 MHz
(40 ns on both functional clocks) with ``scan_en`` and ``test_mode`` at 1.
``test_mode`` opens every clock gate and scan output clamp and bypasses the
reset synchronizers, so the tester drives the resets directly and holds them
static while the chains shift. The trailer chains need ``VDD_TRL`` on.
Lengths are those of the hand-off layout.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Clock
     - Flip-flops per chain
   * - 0, 1
     - ``VDD_AON``
     - ``clk_core``
     - 1,614 each
   * - 2
     - ``VDD_AON``
     - ``clk_core``
     - 1,613
   * - 3
     - ``VDD_AON``
     - ``clk_fabric``
     - 17
   * - 4 to 13
     - ``VDD_TRL``
     - ``clk_core``
     - 1,520 each
   * - 14
     - ``VDD_TRL``
     - ``clk_core``
     - 1,519
   * - 15
     - ``VDD_TRL``
     - ``clk_fabric``
     - 1,386

The chains hold 22,963 flip-flops, and a full load takes 1,614 shift
cycles. The TAP is not scanned.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and resets to
IDCODE.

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
     - 1 bit, Update-DR with 1 starts MBIST in both domains
   * - MBIST_RESULT
     - 0101
     - 37 bits, bit 0 snapshot ready, bits 36:1 two result bits per SRAM
   * - STATUS
     - 0110
     - 65 bits, bit 0 snapshot ready, bits 64:1 the status word
   * - BYPASS
     - 1111 and every other code
     - 1 bit

MBIST_RESULT and STATUS read a snapshot taken on ``clk_core`` when the
instruction is updated. Capture-DR must come at least 16 ``tck`` cycles
after Update-IR, and the ready bit must be 1 for the word to be valid.

Running MBIST
~~~~~~~~~~~~~

#. Stop the input stream. MBIST must run with the stream stopped for at
   least 2,056 ``clk_core`` cycles. Power up the trailer domain if its SRAMs
   are to be tested.
#. Load MBIST_START and shift a 1 through Update-DR.
#. March C- runs on all SRAMs of each domain in parallel, 2,560 ``clk_core``
   cycles (16.5 us at 155 MHz).
#. Load MBIST_RESULT, wait 16 ``tck`` cycles, and shift out the 37 bits.
   Each SRAM reads 01 when it passed, 10 when it failed and 00 while it has
   not run, is still running or is clamped. Selecting the instruction again
   takes a new snapshot.

Result bits 7:0 are the four delay-line banks, bits 35:8 the fourteen
trailer SRAMs (line buffers 0 and 1, polar banks 0 and 1, templates 0 and
1, cache banks 0 to 7). MBIST destroys the delay line and both templates
(``template_valid`` clears) and invalidates every tile tag, so a template
must be loaded again before the next search.
