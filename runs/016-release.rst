Release 1.0: trailer start of frame and SRAM pin repair
=======================================================

``make signoff SIGNOFF_ONLY=--record`` in a clean clone at commit
``7ef43b7``: synthesis, the whole flow and the routed repair to the merged
GDS (23 minutes on eight cores), the whole sign-off run in all four modes at
the slow, typical and fast corners, and the project's own checks on the
final netlist and layout. Every check passed, but the netlist power step
failed because ``signoff/pending`` still listed its case ``power``, which
now passes. After the open items were brought to the results,
``make signoff SIGNOFF_ONLY=--record`` ran again in the same clone at
commit ``76b13aa``, release 1.0. No layout stage was redone, since the
inputs of each were unchanged (the later commits touch the hand-off
scripts, the netlist power targets, documents and open items), and every
check ran again, each step passing. ``runs/signoff.csv`` holds the sign-off
figures of the second run, equal to the first's.

.. image:: 016-routed.png

What changed since run 015
--------------------------

- The trailer passes no beat to the edge unit until it has seen a start of
  frame after its reset (DR-24). After a power-up inside the hitch region
  the edge unit had gone on with the region from line buffers not written
  since power-up, and the netlist power case ``power`` failed on the
  sticky ``polar_overflow`` status bit.
- The first layout with that change (commit ``dd3af35``) failed sign-off at
  six SRAM pins. Three cache ``A_DIN`` pins saw 1.29 ns of slew against
  0.60 ns. Their nets are each shared by an SRAM data pin and the next scan
  flop's ``SCD``, and the hold repair after the clock tree put a delay cell
  at the driver, which the legalizer then placed in the first free row
  above the cache column, 190 um away. Three polar ``A_BM`` pins missed
  hold at the slow corner alone (-0.04 ns), where the macro's hold time is
  0.91 ns, while the routed repair read hold on the fast wires.
- The repair stage now looks at every SRAM input pin after its passes: slew
  on the slow wires, hold at each corner on that corner's wires with
  0.02 ns of margin. A pin that misses gets a buffer (slew) or a delay cell
  (hold) placed in the pair row in front of it, with every other cell
  locked, and its nets are routed again. In this run 23 pins were mended in
  one round (4 for slew, 19 for hold), and the second round found none.

Results
-------

=====================================  ===================  ===================
Figure                                 Run 015              Run 016
=====================================  ===================  ===================
cells, synthesis                       105,174              105,039
cells without buffers                  99,886               99,755
flip-flops                             23,158               23,159
die                                    3,545.28 x 1,772.64  same
global route overflow                  3,217                2,217
router DRC violations                  0                    0
setup, worst over modes, slow          +0.150 ns            +0.197 ns
hold, worst over modes and corners     +0.066 ns            +0.050 ns
port skew, worst                       0.491 ns             0.449 ns
slew, load and fanout                  none over            none over
IR drop VDD_AON / VDD_TRL / VSS        0.78 / 1.12 / 0.93%  0.66 / 1.08 / 0.87%
power in the search window             267.2 mW             250.8 mW
cell area                              2,536,840 um2        2,518,000 um2 (rounded)
wire length                            10.03 m              9.44 m
line / branch coverage                 98.6 / 95.4%         98.6 / 95.4%
mutants caught, all / control          29 of 30, 19 of 20   29 of 30, 19 of 20
=====================================  ===================  ===================

The worst setup path is ``u_delay.local_half_q[1]`` to
``u_delay.bank_beat_q[1][24]`` (func, slow), and the worst hold is
``u_trl.u_edge.bank[0].u_polar.bm_q[42]`` to the polar SRAM's ``A_BM[42]``
at the slow corner (+0.050 ns), one of the pins the new step mended. The
worst port skew is clk_fabric's ``u_port_guard.closed_q`` at 0.449 ns
against 0.5 ns.

Lines of the sign-off report (``build/signoff/release``)::

    PASS  bench        17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    26 of 26 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        84 of 84 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  clocks       44 of 44 items passed
    PASS  ir           3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS dinslaken_svc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole run took 32 minutes on eight cores. Its notes say what it did not
check: the kit's extra DRC rules and density, the SRAMs' insides, and 878
of 74,921 compare points of the rtl check rest on 20,000 random cycles
rather than a proof. The flow's own reading of the final layout was
+0.027 ns setup (func, slow) and +0.070 ns hold (func, fast), 0.17 ns below
sign-off's setup and equal to its fast-corner hold (+0.071 ns).

Own checks
----------

Own checks of ``make signoff`` at ``76b13aa`` on the final netlist and
layout:

==================  ======  ========  =================================================
Step                Result  Seconds   Note
==================  ======  ========  =================================================
sign-off run        PASS    1,814     ``SIGNOFF PASS dinslaken_svc: 29 passed``
scan shift          PASS    9         all 16 chains of the final netlist, 1,678 shifts
four-state run      PASS    11        all 12 cases, no output unknown after reset
netlist power       PASS    2,362     ``power_owed``, ``power``, ``power_rate`` and
                                      ``axi`` pass; the four bad copies fail
floorplan check     PASS    12        utilization 64.7% at placement, 18 SRAMs
memory BIST         PASS    8         all 18 SRAMs; the corrupted copies fail
final equivalence   PASS    42        planted fault found (exit 1); RTL to
                                      synthesized and synthesized to final netlist
                                      EQUIVALENT
clock report        PASS    0         kept from the first run; utilization 40.9% of
                                      the core, 56.4% outside the SRAMs and halos
==================  ======  ========  =================================================

The netlist power cases ran side by side (commit ``76b13aa``); in the first
run, one after another, they took 4,333 seconds. The case ``power``, which
failed in run 015 on the ``polar_overflow`` status bit after a power-up
inside the hitch region, passes (2,353 s). MBIST read back ``01`` (passed)
for each SRAM:

=====  ========================================  =========
SRAM   Instance                                  Domain
=====  ========================================  =========
0-3    ``u_delay.g_bank[0..3].u_bank.u_macro``   always-on
4-5    ``u_trl.u_edge.u_line0/1.u_macro``        trailer
6-7    ``u_trl.u_edge.bank[0..1].u_polar``       trailer
8-9    ``u_trl.u_corr.u_tpl0/1.u_macro``         trailer
10-17  ``u_trl.u_remap.u_cache[0..7].u_bank``    trailer
=====  ========================================  =========

Hand-off views
--------------

``make handoff`` built every view from this run's layout (slow, typical and
fast Liberty and SPEF, each corner in a session of its own, the abstract,
both netlists, the four SDCs, GDS and UPF), and ``make handoff-check`` read
them back with the open tools. The check is later than ``7ef43b7`` (commits
``e15d006`` and ``6d5c83b``, which also label each supply tap of the
hand-off GDS with its rail); it reads the views as built and rebuilds
nothing. The shell applies the SDC's 5% early and late derates to the
block's cell delays (commit ``306e22a``), as the models hold delays without
derates. Its report, 21 of 24 lines passing::

    PASS lef            MACRO dinslaken_svc SIZE 3545.28 BY 1772.64, 232 pins, 3 supplies
    PASS pins_slow      LEF 232 pins, Liberty 229 pins and 3 supply pins, 466 arc sets; 0 unmatched
    FAIL shell_slow     ... largest gap 0.5005 ns (out_tlast setup), tolerance 0.025 ns
    FAIL shell_typ      ... largest gap 0.3116 ns (out_tdata[6] setup), tolerance 0.025 ns
    FAIL shell_fast     ... largest gap 0.0923 ns (axi_araddr[31] setup), tolerance 0.025 ns
    PASS netlist_slow   dinslaken_svc.v linked to the kit's slow cells and SRAMs, 125051 instances, ...
    PASS spef_slow      126254 nets in the SPEF, 0 unmatched or other warnings, ...
    PASS sdc_func       dinslaken_svc_func.sdc read, 3 clocks, 0 warnings
    PASS netlist_pg     dinslaken_svc_pg.v linked in yosys against the kit's LEF masters with supply pins, ...
    PASS gds_outline    prBoundary 189/4 (0,0) 3545.28 x 1772.64 um, LEF SIZE 3545.28 BY 1772.64, ...
    PASS gds_tap_labels 15 of 15 supply pin shapes of the LEF carry their pin's label
    PASS gds_pin_labels 229 of 229 signal pin shapes of the LEF carry their pin's label
    PASS upf            text check (read_upf stops at supply ports): domains PD_AON on SS_AON ...
    FAIL readback       21 passed, 3 failed, 61 s

The three timing lines compare a shell top timed in OpenSTA with the
Liberty model against the block's own port report, which the place-and-route
tool wrote from the flat netlist and SPEF. The model reads the outputs with
more slack than the block's report, for setup and hold alike, by up to
0.50 ns at the slow corner (``out_tlast`` setup). Without the derates the
gap was 0.87 ns. Timing the flat netlist with its SPEF in OpenSTA matched
the block's report within 21 ps at the inputs but not at the outputs (23 to
286 ps apart, on the views of run 015's layout), so the disagreement lies
partly between the two timers and partly in the model. The cause was not
found. Until it is, the chip should time the block from its netlist and
SPEF. The check is listed in ``signoff/pending``. Its broken copy (one
output's arcs removed, one pin renamed in the LEF) is refused as it must
be (``make handoff-check-bad``).

Global-route overflow
---------------------

.. image:: 016-congestion.png

.. image:: 016-congestion-east-keepout.png

The first map is this run (2,217 after the reroute at global route). The
overflow sits at the west mouths of the cache pair rows, where each row
carries 300 to 370 nets against about 250 horizontal tracks, and along the
column's east side. About 130 to 150 of each row's nets are the banks' read
register outputs to the remapper's read multiplexers west of the column,
and 110 to 150 more join pins in other pair rows (a bank's read register
feeding another bank's scan input, for example), so they cross two mouths.

The trials were judged at global route on the sources of ``c163f71`` (the
same layout as this run up to global route), one run each:

=============================================  ========  ==========  =========
Trial                                          Overflow  Func setup  Func hold
=============================================  ========  ==========  =========
this layout                                    2,217     +0.103      +0.072
pair rows 24 rows, channels 8 rows             1,906     -0.071      -0.015
SRAM Metal5 strap pitch 12.6 to 25.2 um        1,729     -0.291      +0.048
both of the above                              2,207     +0.147      +0.068
strap pitch 25.2 um and east keep-out          1,431     -0.028      -0.022
east keep-out (second map)                     1,540     +0.102      +0.059
east keep-out and blockages above and below    1,516     +0.207      +0.010
east keep-out and strap pitch 18.9 um          1,484     +0.349      -0.068
=============================================  ========  ==========  =========

The east keep-out is a soft blockage over the 41.8 um strip between the
column and the trailer's east edge. The placer had filled it with the even
interpolator, whose wires ran north and south there and crossed the column.
Its layout was taken to GDS without the new SRAM pin step, and sign-off's
slack, electrical, clocks and routing checks passed on it (setup +0.174 ns,
hold +0.062 ns). It is not in this release, because the release's checks
had already started when it was ready. The change is kept as
``runs/016-east-keepout.patch``, written by ``git format-patch`` from the
trial's commit (``git apply``, then ``make groute``). Taller
pair rows did not fail on the grid, as run 015 said: the SRAM grid follows
each macro. Zero overflow needs fewer nets through each mouth, which no
keep-out gives; read multiplexers on both sides of the column or chains
kept inside one bank are the next candidates.

What is left
------------

- Global-route overflow 2,217 before detailed routing, listed in
  ``signoff/pending``; the router ends with no violation.
- The hand-off Liberty models disagree with the block's port report by up
  to 0.50 ns at the outputs, listed in ``signoff/pending``.
- Clock insertion delay: clk_core arrives 5.07 ns after the port on
  average at the slow corner (``make clock-report``: always-on registers
  4.46 ns, trailer registers 5.25 ns, SRAM clock pins 3.96 ns). The two
  domains, within 0.1 ns of each other in run 015, are 0.79 ns apart here;
  sign-off's port skew and slack pass, but no trunk was designed from the
  floorplan.
- The flow reads 0.17 ns less setup slack than sign-off, against an aim of
  50 ps.
- The mutant draw with another seed (``--seed 2``) still fails both limits
  on the bench at ``ba03c68``; see the verification document.
