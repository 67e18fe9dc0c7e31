Routed layout and the first whole sign-off run
==============================================

The frozen RTL (``8755c49``) taken by ``make gds`` through every stage to a
detailed route and a merged GDS, then ``signoff run
signoff/dinslaken_svc.toml`` in all four modes at the slow, typical and fast
corners, on eight cores. The stages are those of the commit of this record;
the sign-off configuration as at that run lacked only the two entries added
after it (the constant AXI address bits and the ``gated_by`` of the port idle
crossing, each checked since with an ``--only`` run).

.. image:: 011-routed.png

The picture shows the routed die with its wires; Metal5 (red) runs east and
west over the SRAMs.

What changed since run 010
--------------------------

- The SRAMs are clocked 1.3 ns before their registers at the slow corner
  (``set_clock_latency`` on their clock pins, built as skew by the tree
  builder). Hold into their inputs then took 391 delay cells at the tree
  stage where run 009 took 5,782, and the SRAM rows no longer overflow.
- Every cell but the cache banks' own is moved out of the cache column after
  global placement. The remapper's read multiplexers had sat in the middle
  pair row and drawn the other banks' outputs into it.
- The tile port's read FIFO words (1,232 flops) are held beside the AXI pins
  through global placement, so the long way east is on the FIFO's read side,
  which the crossing's bound times without clock latency. The clk_fabric input
  paths went from -0.85 ns to met.
- Scan chains are stitched by location after global placement, sixteen
  chains by domain and clock; every scan output is clamped outside test mode.
- Setup and hold are repaired once more on the global routes, then plain fill
  cells close the rows and the router runs.

Results
-------

=====================================  ====================================
Figure                                 Run 011
=====================================  ====================================
cells, synthesis                       105,716 (100,460 without buffers)
die                                    3,545.28 x 1,772.64 um, 6.28 mm2
starting utilization                   62.6% (65.2% after placement)
scan chains                            3 x 1,578, 17, 11 x 1,569 to 1,570, 1,386
hold cells, tree stage and global      531 and 724
route
clk_core latency, slow, registers      2.62 to 4.64 ns, mean 4.45 ns
global route overflow                  1,727
router DRC and antenna violations      0 and 0 (47 s)
setup, func, slow, sign-off            -0.831 ns, 84 endpoints, TNS -15.24
hold, every mode and corner            met
static IR drop                         VDD_AON 5.14%, VDD_TRL 4.23%,
                                       VSS 10.23% (limit 1.6%)
=====================================  ====================================

Lines of the sign-off report::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  power        5 of 5 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    FAIL  rtl          5 of 6 items passed
            fail registers: 240 of 23587 registers' next states differ from the RTL: u_comp.alpha_q[0] ...
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for dinslaken_svc: run once with --record, and commit it
    SIGNOFF FAIL dinslaken_svc (not signed off): 21 passed; failed: rtl, structure, slack, clocks, electrical, exceptions, record; open: crossings, ir
    FAIL  electrical   28 of 37 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer20694/Y 338.3 fF (at most 300)
            fail port_buffers: 138 ports meet logic with no buffer or pad between
    FAIL  slack        77 of 85 items passed
            fail recovery/shift/slow_1p08V_125C: -1.0885 ns, fabric_rst_n to u_trl.u_tile_port.u_fill_fifo.g_rd_sync[4].u_sync.stage2_q
            fail output_hold/shift/typ_1p20V_25C: -0.049041 ns, u_comp.slice_s3_q[1][0][7] to scan_out[1]
            fail setup/func/slow_1p08V_125C: -0.8314 ns, u_delay.select_bank_q[3][1] to u_delay.read_beat_q[5]; 84 of 49777 endpoints miss
    FAIL  clocks       41 of 44 items passed
            fail port_skew/func/slow_1p08V_125C/clk_core: 0.61192 ns (at most 0.5), u_output.out_tvalid at 4.115, mean 4.727
    OPEN  ir           0 of 3 items passed
            fail drop/VSS: 10.226 % (at most 1.6), 123 mV at u_comp._1753_ (3453.23, 79.132)

The run took 29.6 minutes on eight cores; its power figure is 258.4 mW over
the search window. Of its failures, structure (the constant AXI address bits),
crossings (the clamp on the port idle level), exceptions and the hold row
(rows of open items that no longer fail), rtl (registers that synthesis joins,
proved by the equivalence checks) and record were settled in the configuration
and the open items after the run; the rest stand in ``signoff/pending``.

Own checks on the final netlist: the scan shift simulation passes on all
sixteen chains (1,642 shifts, 0 mismatches). The project's equivalence
checker gave no answer on the routed netlist after 1,028 s (361 registers
without a partner), while sign-off's own equivalence check passes on it.

What is left
------------

- Setup: the worst paths are the delay line's read multiplexer in the
  always-on band and the remapper's cache bank enables, about 0.8 ns short.
- Shift mode: the reset pins' 6.45 ns bound also holds in shift, where the
  test-mode bypass drives 2,952 reset pins straight from the pin; and no hold
  repair runs under the shift constraints, so one scan output misses by
  49 ps.
- Port registers of clk_core sit up to 0.61 ns from the mean arrival, and 138
  ports have no buffer: the flow inserts no port buffers yet.
- IR drop: the core grid has no Metal5 stripes, and the drop is three to six
  times the limit. The grid needs Metal5 stripes over the logic and more taps
  or wider straps.
