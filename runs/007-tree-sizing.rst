Tree sizing and functional slack at placement
=============================================

``make place`` at commit ``fc8c88b``, on a clean checkout and in the work
tree, with the same summary from both. Synthesis gives 103,908 cells
(1,878,135 um2, 23,105 flops). The netlist differs from run 006's because
the constraints changed in between (the AXI clamp paths now have the
fabric's output budget on top of the one-period bound). A second
``make place`` redoes nothing.

.. image:: 007-placed.png

Outline
-------

=====================  ===============================================
Item                   Run 007
=====================  ===============================================
die                    3,523.20 x 1,761.60 um (6.21 mm2, aspect 2.000)
starting utilization   0.624
zones, planned         west 0.503, middle 0.533, east 0.536
zones, placed          west 0.528, middle 0.562, east 0.510
placed utilization     0.650
=====================  ===============================================

Cause
-----

On this netlist the flow of run 006 ended at a functional WNS of
-1.585 ns (TNS -299 ns). Repair had done nothing, because it took all its
work back::

  [INFO RSZ-9930] The repair is taken back (WNS -1.943, TNS -996.0, area -0.2%): timed in full, it ended worse than it began.
  [INFO LPN-0116] The worst path runs from test_mode to u_trl.u_remap.u_cache\[4\].u_bank.check_q\[2\]$_DFF_PP0_/RESET_B, with slack -2.005.

That path is a scan-shift path: test_mode (2.0 ns input delay) through the
reset multiplexers into the tree of ``u_trl._1662_``, whose 1,429 loads are
spread over the whole trailer. Its leaves were ``sg13g2_buf_4`` driving
0.28 pF and its second level ``sg13g2_buf_8`` driving 0.48 pF, about 1 ns
each, and repair may not touch the trees.

A second fault showed in the tree log. The placer had put two inverters on
the net from scan_en to the top of its tree, so the rebuild after global
placement found no tree below scan_en and left the tree grouped by name::

  trees: scan_en by location, 0 buffers removed, 0 made ()

Fix
---

- Each tree buffer is sized by the span of its loads: ``sg13g2_buf_4``
  under 150 um, ``sg13g2_buf_8`` under 400 um and ``sg13g2_buf_16`` above.
- The net into each tree's top buffer is kept from the placer too, and left
  to repair afterwards. The scan enable tree is then built again by place
  (3,279 buffers, five levels in each domain).

Results
-------

=====================================  ==============  ==============  ==============
Figure                                 Run 006         Before fix      Run 007
=====================================  ==============  ==============  ==============
setup WNS, functional, slow            -0.934 ns       -1.585 ns       -0.112 ns
setup TNS, functional, slow            -39.3 ns        -299.1 ns       -0.273 ns
setup WNS, flow constraints, slow      -3.316 ns       -3.351 ns       -1.105 ns
setup TNS, flow constraints, slow      -3,797 ns       -4,508 ns       -436 ns
hold WNS, fast, ideal clocks           -0.316 ns       -0.315 ns       -0.314 ns
worst SRAM read path (DR-11)           +0.491 ns       +0.493 ns       +0.489 ns
global route overflow, total           8,578           10,419          14,007
worst gcell overflow, x and y          13 and 11       14 and 11       14 and 10
cells after repair                     115,592         116,381         116,492
cell area                              2,356,334 um2   2,365,217 um2   2,368,492 um2
=====================================  ==============  ==============  ==============

Every SRAM's A_CLK to ``dout_q`` path meets, from +0.489 ns
(``u_delay.g_bank[3]``) to +0.522 ns (``u_trl.u_edge.u_line0``). The
functional target of -0.32 ns at placement is met.

Worst functional paths
----------------------

==========  ========================================================================================
Slack ns    Start and end
==========  ========================================================================================
-0.112      ``u_config.map_width[9]`` to ``u_trl.u_remap.beat_up_q[25]``
-0.086      ``u_config.map_width[9]`` to ``u_trl.u_remap.row_up_q[25]``
+0.015      ``u_trl.u_remap.u_rotate.y_q[1]`` to ``u_trl.u_remap.acc_u_beat_q[29]``
+0.030      ``u_trl.u_remap.u_rotate.x_q[1]`` to ``u_trl.u_remap.gen_v_q[29]``
+0.038      ``u_trl.u_remap.u_rotate.x_q[1]`` to ``u_trl.u_remap.acc_v_beat_q[29]``
+0.047      ``pwr_trl_good`` to ``u_tap.status_hold_q[4]``
+0.059      ``u_trl.u_remap.u_rotate.y_q[1]`` to ``u_trl.u_remap.gen_u_q[29]``
+0.077      ``u_trl.u_remap.acc_u_beat_q[1]`` to ``u_trl.u_remap.acc_u_beat_q[25]``
+0.091      ``u_trl.u_remap.u_rotate.y_q[1]`` to ``u_trl.u_remap.u_rotate.y_q[17]``
+0.092      ``u_trl.u_remap.u_rotate.y_q[1]`` to ``u_trl.u_remap.u_read_point.a_v1_q[29]``
==========  ========================================================================================

All but one are remapper arithmetic, which synthesis maps as ripple adders
(the address sum into ``w4_addr_q`` runs through about 30 ``a21o`` stages). They
are RTL paths and close with little margin. The sixth is the status
snapshot behind the clamp enable.

Paths of scan shift
-------------------

The flow's constraints leave scan_en and test_mode free. The worst paths
under them are shift paths and still lead repair:

=====================================================================  ==========
Path                                                                   Slack ns
=====================================================================  ==========
test_mode to ``u_trl.u_corr.u_tpl1.bist_wen_q/RESET_B``, recovery      -1.10
scan_en to ``u_trl.u_corr.template_root_q[19]/SCE``                    -0.16
=====================================================================  ==========

In the recovery path test_mode arrives at 2.0 ns, the reset multiplexer
``_1066_`` takes 1.60 ns with 0.44 ns of slew, and the tree of
``u_trl._1662_`` takes 2.3 ns over its four levels. The constraints stay as
they are.

Congestion
----------

The router's estimate overflows by 14,007 in total, nearly all along x on
Metal3 (4,923) and Metal5 (7,713). Most of it lies in the cache column and
along its west side (x 2,500 to 3,250 um, y 500 to 1,000 um), where the
pair rows meet the remapper. A trial with 75.6 um pair rows and SRAM
stripes at 25.2 um on run 006's netlist raised the total from 8,578 to
10,652, and it was dropped. Routing will show whether this holds.

Grid
----

The grid stage counts the Metal4 supply pins of the SRAMs that hold a via
of their own net, and fails if one is open::

  grid: 54 of 54 SRAM supply pins connected
  [INFO PSM-0040] All shapes on net VDD_AON are connected.
  [INFO PSM-0040] All shapes on net VDD_TRL are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

Without the second pass for the trailer SRAMs the count fails::

  grid: 12 of 54 SRAM supply pins connected
  Error: pgbad.tcl, 133 grid: 42 SRAM supply pins unconnected, such as u_trl.u_corr.u_tpl0.u_macro/VSS! ...

The 28 open pins named in run 001 were the first pass's own check, which
runs before the trailer SRAMs get their stripes. The core grid has no
Metal5. In the same grid as the rails the builder stops with PDN-0179 (also
with Metal1 and Metal5 joined to TopMetal1 separately, and with the stripes
over rails of their own net), and in a later pass the stripes come out in a
few short pieces (PDN-0213, none for VDD_AON).

Floorplan check
---------------

``scripts/check_floorplan.py`` now holds each trailer zone to 85% placed
utilization (its plan to 65% at the floorplan stage), and checks that the
strip in front of every SRAM's pin edge holds rows for at least half of it,
lies under no more than 10% of placement blockage, and belongs to the
SRAM's own domain. It passes on this layout. ``make check-floorplan-bad``
finds all eight faults planted in ``tests/cases/floorplan_bad``, among them
an over-full zone, an SRAM facing a blockage and a trailer SRAM facing the
always-on band.

Early sign-off
--------------

``make early`` on ``build/flow/9_placed.def``::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   placement    an early run judges only taps, and this kit needs none
  PASS  constrained  33 of 33 items passed, 72 s
  PASS  exceptions   3 of 3 items passed, 72 s
  PASS  sdc          40 of 40 items passed, 72 s
  SIGNOFF PARTIAL dinslaken_svc (not signed off): 4 passed; not applicable: placement; ...

Its notes name 22,912 scan data pins without a driver (chains are not
stitched yet), and ``axi_arlen[0]`` to ``axi_arlen[2]`` among the ports
timed by set_max_delay alone, with no port budget. Before this run the early
sign-off could not read the DEF (ODB-0167 on the via rule
``viaTop1Array``); placement now reads the platform's technology LEF.

Not run
-------

Clock tree, hold repair, scan stitching and routing are not part of the
flow yet. Hold at the fast corner misses by 0.31 ns at the SRAMs'
``A_BM`` inputs under ideal clocks. IR drop was not run.
