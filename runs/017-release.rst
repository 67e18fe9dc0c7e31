Release 1.1: staggered cache column
===================================

``make signoff SIGNOFF_ONLY=--record`` in a clean clone at commit
``d4b42a3``: synthesis, the whole flow and the routed repair to the merged
GDS (about 10 minutes on seven cores), the whole sign-off run in all four
modes at the slow, typical and fast corners, and the project's own checks on
the final netlist and layout. The sign-off run ended
``SIGNOFF PASS dinslaken_svc: 29 passed``, and ``runs/signoff.csv`` holds
its figures. The RTL is that of release 1.0; only the floorplan, the scan
stitching and the port buffers changed.

.. image:: 017-routed.png

What changed since run 016
--------------------------

- The tile cache column stands in the middle of the trailer's east zone,
  30 um above the trailer's middle, and each pair's upper SRAM stands
  100.8 um east of its lower one (see Global-route overflow below).
- Scan chains take all flops of a row between two stacked SRAMs in one run.
- The nets between the ports and their buffers are kept through every
  repair, and an input that the timing-driven placement had buffered but
  that still drove logic beside those buffers gets a buffer of its own in
  front of all its loads. Sign-off's port buffer check had failed on the
  trial layouts at ``fabric_rst_n`` and at ``axi_rdata[50]``.
- The netlist power simulation's time-out is 90 minutes. The case
  ``power`` on the 60,000-cycle stimulus (from commit ``032ee8f``) took
  1,495 s on two free cores on the layout of run 016 and passed.
- The hand-off port report and the read-back shell count each port budget
  from its reference register's own arrival, late for the maximum and
  early for the minimum, as OpenSTA reads ``-reference_pin``. The shell
  had used the mean arrival, measured with a driving cell on the clock
  pins, and the block's own timer reads an output's reference register as
  a capture clock. ``make handoff-check`` also times the flat netlist and
  SPEF in OpenSTA against the port report.

Results
-------

=====================================  ===================  ===================
Figure                                 Run 016              Run 017
=====================================  ===================  ===================
cells, synthesis                       105,039              105,039
global route overflow                  2,217                289
router DRC violations                  0                    0
setup, worst over modes, slow          +0.197 ns            +0.140 ns
hold, worst over modes and corners     +0.050 ns            +0.071 ns
port skew, worst (functional, 0.5)     0.449 ns             0.328 ns
slew, load and fanout                  none over            none over
IR drop VDD_AON / VDD_TRL / VSS        0.66 / 1.08 / 0.87%  0.63 / 1.04 / 0.87%
power in the search window             250.8 mW             249.4 mW
cell area                              2,518,000 um2        2,504,910 um2
wire length                            9.44 m               9.95 m
line / branch coverage                 98.6 / 95.4%         98.6 / 95.4%
mutants caught, all / control          29 of 30, 19 of 20   29 of 30, 19 of 20
clk_core mean arrival, slow, hand-off  4.960 ns             4.146 ns
=====================================  ===================  ===================

The worst setup path is ``u_delay.hold_bank_q[0]`` to
``u_delay.g_bank[0].u_bank.din_q[29]`` (func and trl_off, slow), and the
worst hold path is the TAP's ``u_snap_ack_sync`` synchronizer at the fast
corner (+0.071 ns). The worst functional port skew is clk_core's
``u_delay.in_run_q`` at 0.328 ns against 0.5 ns (shift mode: clk_fabric's
``u_fabric_reset_sync.stage2_q`` at 0.401 ns against 1.2 ns). The worst
slew margin is at ``u_trl.u_edge.u_line1.u_macro/A_ADDR[6]``, 0.347 ns
against 0.595 ns. The flow's own reading of the final layout was +0.066 ns
setup (func, slow) and +0.055 ns hold (func, fast), 0.074 ns below
sign-off's setup (0.17 ns in run 016) and 0.016 ns below its hold. The
cause of the setup residual was not looked at in this run.

Lines of the sign-off report (``build/signoff/release``)::

    PASS  bench        17 of 17 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  coverage     3 of 3 items passed, 341 s
    PASS  crossings    26 of 26 items passed, 421 s
    PASS  electrical   37 of 37 items passed, 639 s
    PASS  slack        84 of 84 items passed, 657 s
    PASS  power        5 of 5 items passed, 1020 s
    PASS  clocks       44 of 44 items passed, 1301 s
    PASS  routing      6 of 6 items passed, 1470 s
    PASS  ir           3 of 3 items passed, 1602 s
    PASS  gatesim      24 of 24 items passed, 1602 s
    PASS  lvs          11 of 11 items passed, 1715 s
    PASS  drc          3 of 3 items passed, 1777 s
    PASS  mutants      2 of 2 items passed, 1935 s
    PASS  rtl          7 of 7 items passed, 1983 s
    SIGNOFF PASS dinslaken_svc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole run took 33 minutes on seven cores.

Own checks
----------

Own checks of ``make signoff`` at ``d4b42a3`` on the final netlist and
layout (91.6 minutes for the whole target on seven cores):

==================  ======  ========  =================================================
Step                Result  Seconds   Note
==================  ======  ========  =================================================
layout to GDS       PASS    561       synthesis, flow, routed repair, merged GDS
sign-off run        PASS    2,008     ``SIGNOFF PASS dinslaken_svc: 29 passed``
scan shift          PASS    15        all 16 chains of the final netlist, 1,678 shifts
four-state run      PASS    16        all 12 cases
netlist power       PASS    2,789     ``power_owed``, ``power``, ``power_rate`` and
                                      ``axi`` pass on the 60,000-cycle stimulus; the
                                      four bad copies fail
floorplan check     PASS    12        utilization 64.7% at placement, 18 SRAMs
memory BIST         PASS    10        all 18 SRAMs; the corrupted copies
                                      (``u_delay.g_bank[1]``, ``u_cache[3]``) fail
final equivalence   PASS    51        planted fault found (exit 1); RTL to
                                      synthesized and synthesized to final netlist
                                      EQUIVALENT
clock report        PASS    16        utilization 40.7% of the core, 56.1% outside
                                      the SRAMs and halos
==================  ======  ========  =================================================

The clock report (``reports/clocks.txt``, extracted wires, slow corner)
gives clk_core a mean arrival of 4.24 ns at its 21,667 registers (5.07 ns
in run 016), 3.99 ns at the always-on registers and 4.31 ns at the
trailer's, 0.32 ns apart (0.79 ns in run 016), and 3.10 ns at the SRAM
clock pins. No change was made to the clock trees; the column's new place
shortened the trailer's tree.

Hand-off views
--------------

``make handoff`` built every view from this run's layout (a copy of the
clean clone's build folder), and ``make handoff-check`` read them back:
27 of 27 lines pass. The Liberty models agree with the block's port report
within 6.1 ps at the slow corner (5.0 ps typical, 2.8 ps fast), and flat
OpenSTA timing of the hand-off netlist and SPEF agrees with it within
7.2 ps, 10.8 ps and 3.9 ps. ``make handoff-check-bad`` refused its broken
copy. ::

    PASS shell_slow     worst shell/block ns: in setup 0.4541/0.4541, in hold 0.4640/0.4639,
                        out setup 0.9913/0.9969, out hold 0.9509/0.9549; largest gap 0.0061 ns
    PASS flat_slow      worst flat/block ns: in setup 0.4534/0.4541, in hold 0.4644/0.4639,
                        out setup 0.9977/0.9969, out hold 0.9544/0.9549; largest gap 0.0072 ns
    PASS readback       27 passed, 0 failed, 482 s

Global-route overflow
---------------------

.. image:: 016-congestion.png

.. image:: 017-congestion.png

The first map is run 016 (2,217), the second this run (289). In run 016
every pair row of the tile cache opened only to the west, since the column
stood against the trailer's east edge and the SRAMs block Metal1 to Metal4
above and below each row. About 700 to 800 nets leave each cache pair row:
the banks' 128 read register outputs, the fill data and addresses coming
in, the pair multiplexers' outputs and the repair buffers on those nets.
Scan nets were a small part (6 to 16 a row), although run 016 had guessed
more. The row's mouth, 68 um high, gives about 245 horizontal tracks on
Metal3 and Metal5, and the demand there was 30% over.

Three changes were kept, each judged at global route:

- Scan chains take all flops of a row between stacked SRAMs in one run, so
  a chain crosses a row's mouth once (1 to 3 scan-only nets a row).
- The column stands in the middle of the trailer's east zone, so that the
  rows open at both ends with the remapper's logic on both sides. The east
  keep-out of run 016 is not used.
- The pairs are staggered: each upper SRAM stands 100.8 um east of its
  lower one. A row then opens to the west above the lower SRAM's west end
  and to the east below the upper SRAM's east end, and its wires leave
  through a mouth as tall as the row and an SRAM together. The column
  stands 30 um above the trailer's middle, because the correlator's wires
  that pass below it crowded the gap at the south edge.

A fourth change came from sign-off's port buffer check on the trial
layouts: the nets between the ports and their buffers are kept through
every repair, and an input that the timing-driven placement had already
buffered, but that still drove logic beside the buffers (``axi_rdata[50]``),
gets a buffer of its own in front of all its loads.

The trials, one run each on the sources named, at global route (functional
setup at the slow corner and hold at the fast corner, after the repair at
global route):

==================================================  ========  ==========  =========
Trial                                               Overflow  Func setup  Func hold
==================================================  ========  ==========  =========
run 016 layout                                      2,217     +0.103      +0.072
scan rows in one run, east keep-out                 1,377     -0.039      -0.015
same, pair rows 24 rows and channels 8 rows (a)     1,552     -0.062      +0.054
column centred in the east zone, no keep-out (b)    502       -0.267      -0.097
(b) with pair rows 24 and channels 8 rows (a)       961       +0.117      +0.065
(b) and port nets kept                              578       not read    not read
(b) and port nets kept, pair rows 20                741       -0.154      +0.074
(b) and port nets kept, pair rows 16                1,711     +0.296      +0.040
(b) and port nets kept, staggered by 100.8 um       540       -0.111      +0.052
staggered, lower SRAMs where (b) stood (c)          406       -0.070      +0.047
(c) and the west stack staggered too                1,581     -2.077      -0.149
(c) and the line buffer pair staggered              399       -0.668      +0.026
(c) raised 30 um (d)                                406       +0.173      +0.069
(d) and every input port buffered (this run)        289       -0.062      +0.073
(d) and the line buffer pair staggered              612       +0.069      +0.056
(d), the column's cells to its nearer side          857       -0.005      +0.072
(d) staggered by 151.2 um                           507       +0.204      -0.153
this run with a line buffer row of 23 rows          249       +0.080      +0.003
==================================================  ========  ==========  =========

(a) Channels of 8 rows (30 um) are below the 40 um that the floorplan
rules ask for, and 24-row pair rows (91 um) above their 90 um; both were
tried only to see the trend. Taller pair rows drew more of the remapper's
cells into the rows and did not lower the overflow. Layout (b) was taken to
GDS: sign-off's slack, clocks and routing checks passed (setup +0.177 ns,
hold +0.058 ns), and its electrical check failed on the buffer of
``fabric_rst_n``, which setup repair at the clock tree stage had removed.
Layout (d) was taken to GDS as well, where the same check failed on
``axi_rdata[50]``; both led to the port buffer change.

What is left, 289 tracks, is spread thinly over the line buffer pair's
row in the west stack (about 90), the gap below the column (about 40), the
east end of the second cache pair row and the gap above the column, none
above 40 tracks in a 50 um square. A line buffer row of 23 rows, the last
trial, took it to 249 and was not taken further. The overflow
moves by one to two hundred tracks with small changes of the floorplan, so
a single further trial is not a reliable reading of a change below that.

Clock trunk trial
-----------------

A trunk for clk_core was designed from the floorplan and judged at global
route on the layout of run 016 (the change is kept as
``runs/017-clock-trunk.patch``, written by ``git format-patch``; it applies
to the sources before the staggered column). A spine of ``sg13g2_buf_16``
repeaters runs along the always-on band from the clock pin. The trailer's
root gate stands in the band above the trailer's sink centre, the always-on
gate at its domain's sink centre, and the correlator's and remapper's gates
at the centres of their registers, fed from a hub at the trailer's centre.
Below each gate, buffers split the registers into halves of equal count
down to 64 taps of 230 to 500 registers, each at the centre of its sinks,
on Metal4 and Metal5 at twice the spacing, and the tree builder makes only
the leaves. The SRAMs hang on taps near their domain's root in place of the
1.3 ns early clock.

=====================================  ======================  ====================
clk_core at the slow corner            Run 016, global route   Trunk, global route
=====================================  ======================  ====================
mean arrival, all registers            5.13 ns                 3.16 ns
always-on, mean and skew               4.49 / 0.51 ns          3.06 / 0.17 ns
trailer, mean and skew                 5.31 / 0.64 ns          3.19 / 1.24 ns
SRAM clock pins, mean                  3.93 ns                 2.10 ns
hold buffers after the tree            723                     1,518
functional setup / hold                +0.103 / +0.072 ns      +0.139 / +0.063 ns
overflow                               2,217                   4,054
=====================================  ======================  ====================

The trunk took two nanoseconds off the insertion delay, but the trailer's
skew rose to 1.24 ns, because taps whose registers lie on both sides of an
SRAM got leaf trees 0.8 to 1.0 ns deep against 0.4 to 0.5 ns for the rest.
Hold repair then doubled its buffers and the overflow nearly doubled, and
eight variants (tap sizes of 155 and 600 registers, SRAM branches from the
gates, balancing every tap) did not mend both at once. It is not in this
run. The next step is taps that do not straddle an SRAM, so that no leaf
tree runs more than about 0.1 ns off the median.

What is left
------------

- Global-route overflow 289 before detailed routing, listed in
  ``signoff/pending``; the router ends with no violation.
- Clock insertion delay: no trunk in the release (see Clock trunk trial).
- The flow reads setup 0.074 ns below sign-off, against an aim of 50 ps.
- The stricter reading of the output budgets, by a timer that takes an
  output's reference register as a capture clock, was measured on the
  layout of run 016 only.
