Closure on the routed layout and the second whole sign-off run
=============================================================

``make gds`` at the commit of this record, then ``signoff run
signoff/dinslaken_svc.toml --record`` in all four modes at the slow, typical
and fast corners (26.4 minutes on eight cores). The RTL is the frozen one
with the single later change DR-21. ``runs/signoff.csv`` holds the run's
figures.

.. image:: 013-routed.png

The first picture shows the routed die with its wires, the second the cells
and SRAMs alone.

.. image:: 013-routed-cells.png

What changed since run 011
--------------------------

- Power grid: each rail has a TopMetal1 spine along the edge of its five taps
  that feeds all of its straps, the straps are 16 um wide on TopMetal1 (28 um
  in the always-on strip), ``VDD_TRL`` passes under the ``VSS`` spine on
  Metal5 bridges, and the two domains' ``VSS`` straps are joined. Static drop
  fell from 5.14 / 4.23 / 10.23% to 0.86 / 1.27 / 0.94%.
- Every signal port has a buffer (``buffer_ports``), and the stream ports'
  registers are clocked 0.4 ns later.
- A stage ``13_eco`` repairs setup, hold and the cells' limits on the routed
  and extracted wires, each round routed and extracted again, once under the
  functional constraints and once under the shift constraints for hold.
- The reset pins are bounded to the 40 ns shift period in shift.
- DR-21: ``pwr_trl_ack`` falls only once the AXI clamps are seen closed.
  The netlist power simulation had failed on this (``power_owed``).

Results
-------

=====================================  ===================  ===================
Figure                                 Run 011              Run 013
=====================================  ===================  ===================
cells, synthesis                       105,716              105,644
die                                    3,545.28 x 1,772.64  same
global route overflow                  1,727                6,636
router DRC violations                  0                    0
setup, func, slow                      -0.831 ns (84)       -0.566 ns (24)
setup TNS, func, slow                  -15.24 ns            -3.72 ns
setup, shift, slow                     -1.151 ns            +0.265 ns
hold, worst over modes and corners     met                  +0.069 ns
recovery, shift                        -1.089 ns            met
port skew, clk_core                    0.612 ns (37 of 86)  0.634 ns (2 of 86)
IR drop VDD_AON / VDD_TRL / VSS        5.14 / 4.23 / 10.23% 0.86 / 1.27 / 0.94%
power in the search window             258.4 mW             259.1 mW
cell area                              2,555,900 um2        2,551,691 um2
wire length                            10.03 m              10.20 m
=====================================  ===================  ===================

Lines of the sign-off report::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    26 of 26 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        5 of 5 items passed
    FAIL  ir           3 of 4 items passed
            fail pending/*: nothing fails under the pending row dinslaken_svc:ir: remove the row
    FAIL  slack        81 of 86 items passed
            fail setup/func/slow_1p08V_125C: -0.56607 ns, u_delay.select_half_q[3] to u_delay.read_beat_q[25]; 24 of 49788 endpoints miss, by 3.715 ns in all
    FAIL  electrical   21 of 38 items passed
            fail slew/func/slow_1p08V_125C: 26 pins over; worst u_trl.u_corr.u_tpl0.u_macro/A_BIST_BM[37] 1.082 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer21427/Y 616.5 fF (at most 600)
    OPEN  clocks       41 of 44 items passed
            fail port_skew/func/slow_1p08V_125C/clk_core: 0.63394 ns (at most 0.5), u_config.pending_output_q[97] at 3.758, mean 4.392; 2 of 86
    SIGNOFF FAIL dinslaken_svc (not signed off): 25 passed; failed: ir, slack, electrical; open: clocks

The run's failures of ir and slack are rows of ``signoff/pending`` that no
longer fail (IR drop, shift recovery, shift hold, port buffers); those rows
are gone since. The slew misses at the template SRAM's tied BIST mask are new
in this run and were not listed during it; they are listed now.

Own checks on the final netlist: the scan shift simulation passes on all
sixteen chains (1,644 shifts) and fails on a chain broken on purpose. The
netlist power simulation fails on a copy with one clamp open, as it must;
its run of ``power_owed`` on the final netlist is recorded in the closing
lines of the README's table.

What is left
------------

- Setup: 24 endpoints of the delay line's read multiplexer miss by up to
  0.57 ns. The four delay SRAMs span the north band, 3.3 mm, and the read
  word crosses it in one cycle. The routed repair reads 0.4 to 0.6 ns more
  slack than sign-off, so its margin should grow, or the read needs another
  register stage, which is an RTL change.
- Global route overflow rose to 6,636. In a trial run on an interim grid the
  congestion sat in the cache column's top pair row, fed by the
  configuration's output-set copies that the placer puts in the east strip;
  moving those cells to the band made it worse (21,045) and was taken back.
  The router still ends clean.
- Slew at the template SRAM's BIST mask pins, whose tie cells stand far from
  the pins, and three nets over their load limit.
- Two of 86 port registers are 0.13 ns beyond the port-skew limit.

Check with the open items as committed
--------------------------------------

A third whole run (``signoff run signoff/dinslaken_svc.toml``, without
``--record``) on the same layout after the open items were brought up to
date::

    PASS  record       24 of 24 items passed
    SIGNOFF OPEN dinslaken_svc (not signed off): 27 passed; open: slack, clocks, electrical
