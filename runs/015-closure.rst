Closure: read transport, corner parasitics, ties and the cache column
=====================================================================

``make signoff SIGNOFF_ONLY=--record`` in a clean clone at commit
``89b9ad0``: synthesis, the whole flow and the routed repair to the merged
GDS (13 minutes on eight cores), the whole sign-off run in all four modes at
the slow, typical and fast corners, and the project's own checks on the
final netlist and layout. ``runs/signoff.csv`` holds the sign-off run's
figures.

.. image:: 015-routed.png

What run 013 left, and what was done
------------------------------------

- Setup, the delay line's read transport (-0.566 ns on 24 endpoints). The
  read word now crosses the north band in two register stages: a bank beat
  register beside each bank under its own copy of the select, then the read
  beat register, with one alignment stage fewer (DR-22). The write side was
  read at global route and had more than 10% of the period to spare, so it
  was left alone.
- Paths across the trailer. With the corrected wire values below, the read
  FIFO's pointer to the tile cache's enables and the tags (3.2 to 3.9 mm)
  was the worst group at global route (-0.85 ns). A fill stage with a skid
  register now carries each beat across (DR-23). The remapper's 32-way pixel
  multiplexer, which gathered all eight banks' 512 read bits at one place,
  now picks each pair's pixels first, so 256 bits meet there. The template
  broadcast to the 70 columns read +0.34 ns at global route and was not
  pipelined; it passes at sign-off.
- The flow's timing against sign-off's. The flow timed both corners with
  the platform's nominal wire values and 2 ohms a cut, where sign-off takes
  the LEF's 20 ohms and scales wire capacitance by 1.12 (slow) and 0.88
  (fast). Each corner now has its own values in every stage's estimates,
  and the routed repair extracts with two scaled copies of the rules, the
  slow one for setup and the fast one for hold.
- Slew at the SRAMs' tied inputs. Synthesis tied the SRAMs' constant pins to
  the net of the flops without reset, which the flow then built into an
  always-on reset tree across the die. The pins now leave that net before
  the trees are built, and after repair on the global routes each SRAM has
  one tie cell for every eight neighbouring tied pins, set beside them (242
  ties, where repair had made 1,810).
- Three nets over their load limit: none in this run.
- Port skew. The always-on scan chains' end registers are clocked with the
  stream port registers (+0.4 ns), and the fabric reset synchronizer, the
  one clk_fabric port register that came out 0.54 ns late, 0.4 ns earlier.
- The constant write-mask registers of the SRAMs that only write whole
  words are gone (704 flip-flops in the channels at the pins).
- The outline is held at the frozen 3,545.28 x 1,772.64 um, which the
  delay line's new registers had grown by 5 um.
- Shift recovery: ``pwr_trl_good`` reaches the reset pins through the
  bypassed synchronizers in shift, and is now bounded by the 40 ns shift
  period there, as the reset pins are.

Flow against sign-off
---------------------

The worst path of the layout of commit ``5be3492`` in the flow's routed
report and in that layout's sign-off run (``--only slack,electrical,clocks``),
``u_core_reset_sync.stage2_q`` to ``u_trl.u_edge.u_line1.bist_men_q``
(recovery, func, slow):

=====================================  =========  ========  ==========
Part                                   Flow       Sign-off  Difference
=====================================  =========  ========  ==========
launch clock latency                   4.160      4.114     -0.046
data path                              6.310      6.235     -0.075
capture clock latency                  4.260      4.302     +0.042
reconvergence pessimism                0.100      0.085     -0.015
recovery time                          0.220      0.215     -0.005
slack                                  -0.070     +0.073    +0.143
=====================================  =========  ========  ==========

Before the change the routed repair read 0.4 to 0.6 ns more slack than
sign-off (run 013). It now reads 0.14 ns less, so the repair errs on the
safe side, and most of the rest is wire delay on both clock and data paths,
where the repair's extractor and sign-off's differ. The aim of 50 ps is not
reached. The repair keeps its setup margin of 0.02 ns, since the residual
already covers more than any margin would; the release layout's flow
reading of +0.041 ns stands against sign-off's figure below.

Global-route overflow
---------------------

.. image:: 015-congestion-before.png

.. image:: 015-congestion-after.png

The first map is run 013's layout rebuilt at its commit, the second this
run. Each change was judged at global route:

======================================================  ========
Layout                                                  Overflow
======================================================  ========
run 013 (rebuilt at ``0ccdbb4``)                        6,636
read transport of the delay line                        2,355
each corner's wire values                               2,732
no mask registers, SRAM ties on the reset tree          5,152
SRAM ties off the reset tree                            4,366
cells moved from the cache column spread 3 times wider  5,095 (taken back)
pairs 24 rows apart instead of 18                       grid failed (not kept)
pixels chosen by cache pair                             3,419
fabric synchronizer clocked earlier (this run)          3,217
======================================================  ========

The hot spot of run 013 and of the interim layouts, the west mouth of the
middle cache pair row, held 1,670 cells of the remapper's pixel
multiplexer, 953 of them AND-OR gates, fed by all eight banks. With the
pixels chosen by pair it is gone. What is left sits at the mouths of the
other pair rows and along the column's east side, where the banks' write
data and addresses enter. The router still ends with no violation. Zero
overflow was not reached; taller pair rows need the grid's macro straps
moved with them.

Clock insertion delay
---------------------

clk_core at the slow corner, from ``make clock-report`` on the baseline
rebuilt at ``0ccdbb4`` and on the layout of ``bd3a2a8`` (ns):

======================  ==============  ==============
Group                   ``0ccdbb4``     ``bd3a2a8``
======================  ==============  ==============
always-on, mean         3.852           4.193
trailer, mean           4.562           4.283
all registers, skew     1.175           0.774
SRAM clock pins, mean   3.152           3.085
======================  ==============  ==============

The trailer's tree had hung 0.72 mm behind its clock gate, whose output
slew was 0.95 ns. The two domains now arrive within 0.1 ns of each other.
A designed trunk from the floorplan was not built: the insertion delay is
still about 4.3 ns at the slow corner.

Results
-------

=====================================  ===================  ===================
Figure                                 Run 013              Run 015
=====================================  ===================  ===================
cells, synthesis                       105,644              105,174
flip-flops                             23,605               23,158
die                                    3,545.28 x 1,772.64  same
starting utilization                   62.6%                62.1%
global route overflow                  6,636                3,217
router DRC violations                  0                    0
setup, worst over modes, slow          -0.566 ns (24)       +0.150 ns
hold, worst over modes and corners     +0.069 ns            +0.066 ns
port skew, worst                       0.634 ns             0.491 ns
slew, load and fanout                  29 pins over         none over
IR drop VDD_AON / VDD_TRL / VSS        0.86 / 1.27 / 0.94%  0.78 / 1.12 / 0.93%
power in the search window             259.1 mW             267.2 mW
cell area                              2,551,691 um2        2,536,840 um2
wire length                            10.20 m              10.03 m
=====================================  ===================  ===================

Lines of the sign-off report (``build/signoff/release``)::

    PASS  bench        17 of 17 items passed
    PASS  crossings    26 of 26 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        84 of 84 items passed
    PASS  power        5 of 5 items passed
    PASS  clocks       44 of 44 items passed
    PASS  ir           3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS dinslaken_svc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole run took 31 minutes on eight cores beside a CI run. Its notes
say what it did not check: the kit's extra DRC rules and density, the
SRAMs' insides, and 879 of 74,918 compare points of the rtl check rest on
20,000 random cycles rather than a proof. The flow's own reading of the
release layout was +0.041 ns setup and +0.064 ns hold, 0.11 ns below
sign-off's setup, as the table above leads one to expect.

Own checks of ``make signoff`` on the final netlist and layout:

==================  ======  ========  =================================================
Step                Result  Seconds   Note
==================  ======  ========  =================================================
scan shift          PASS    9         all 16 chains of the final netlist
four-state run      PASS    12        no output unknown after reset in any case
netlist power       OPEN    3,375     ``power_owed``, ``power_rate``, ``axi`` pass;
                                      ``power`` fails, listed; four bad copies fail
floorplan check     PASS    8
memory BIST         PASS    9         all 18 SRAMs; two corrupted copies fail
final equivalence   FAIL    2         the sub-make got an empty core list
clock report        PASS    21        utilization 41.2% of the core, 56.8% outside
                                      the SRAMs and halos
==================  ======  ========  =================================================

The equivalence step failed before it ran: reading its make include alone,
the sub-make had no core list. After the fix (``0ba7950``, and ``40b5cc5``
for the planted fault behind a hold delay) the same steps on the same
layout gave: planted fault found (exit 1 as required), RTL to synthesized
netlist EQUIVALENT, synthesized to final netlist EQUIVALENT. ``make signoff``
was not run again in full, so its own table still shows the failure.

The ``power`` case fails 247 cycles after a power-up inside the hitch
region, where the sticky ``polar_overflow`` status bit turns unknown with
the trailer on: the edge unit goes on with the region from line buffers not
written since power-up, although the specification has the trailer units
start at the next start of frame (DR-24). A fix that holds the edge unit's
beats back until the trailer has seen a start of frame (commit ``dd3af35``)
passed the bench, ``power_rate`` and the netlist case ``power`` on its own
layout, and that layout's memory BIST and equivalence passed too, but its
whole sign-off run failed slew at three tile cache data pins (1.29 ns
against 0.60 ns) and hold at the slow corner on three polar mask pins
(-0.04 ns). It was taken back, and the release keeps this run's layout.



What is left
------------

- Global-route overflow 3,217, listed in ``signoff/pending``. Taller pair
  rows need the SRAM grid's straps moved with the macros.
- The netlist power case ``power`` fails on the ``polar_overflow`` status
  bit after a power-up inside the hitch region, listed in
  ``signoff/pending``. The edge unit reads line-buffer words not written
  since power-up. The RTL was not changed for it in this run.
- Clock insertion delay is about 4.3 ns at the slow corner; no trunk was
  designed from the floorplan.
- The flow reads 0.11 to 0.14 ns less setup slack than sign-off, against an
  aim of 50 ps.
- Port skew is 0.491 ns against 0.5 ns, with little margin.
- The template broadcast and the cache-to-interpolator paths were judged at
  global route only (+0.34 ns there) and pass at sign-off without a
  pipeline stage.

