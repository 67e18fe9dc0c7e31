Scan enable tree and placed functional timing
==============================================

``make place`` on the netlist at 70 correlator columns (104,119 cells,
1,880,531 um2 after synthesis, 23,105 flops). The stages are those of run
003 with the changes below.

.. image:: 006-placed.png

Outline
-------

The outline was derived again from the measured areas at 62%. The
correlator zone now takes its logic from the trial synthesis at 70 columns
(718,490 um2, 8,520 flops, 842,160 um2 with scan flops), and the trailer's
width is shared out so that every zone starts equally full.

=====================  ===========================  =========================
Item                   Run 003 (96 columns)         Run 006 (70 columns)
=====================  ===========================  =========================
die                    3,656.64 x 1,828.32 um       3,524.16 x 1,762.08 um
die area               6.69 mm2                     6.21 mm2
aspect                 2.000                        2.000
starting utilization   0.624                        0.625
west zone              x 10 to 1,254                x 10 to 936
middle zone            x 1,254 to 2,043 (1.20 mm2)  x 936 to 2,052 (1.63 mm2)
east zone              x 2,043 to 3,486             x 2,052 to 3,354
=====================  ===========================  =========================

The planned starting utilization of the zones is 0.50 (west), 0.53
(middle) and 0.54 (east). The west zone is held at its least width, the
SRAM stack and 100 um of logic.

Cause
-----

In run 003 every scan enable hung on the scan_en net, repair turned it into
a chain of ``rebuffer`` cells, and every worst path started at scan_en.
With the scan enable on a tree, the reset nets showed the same fault: the
timing-driven placer and then repair strung buffers between the levels of
the synthesized reset nets (up to 14 in a row on ``u_trl._1640_``).

Fix
---

- The scan swap builds a tree for scan_en in each domain, eight loads a
  net at most, grouped by name. Reset nets of 64 loads or more get the same
  treatment (``flow/fanout_trees.tcl``).
- The placer keeps these trees as they are (do-not-touch), and right after
  global placement every tree is built again by recursive halving of its
  loads' places, with ``sg13g2_buf_4`` at the leaves, ``sg13g2_buf_8`` one
  level up and ``sg13g2_buf_16`` above. The trees stay untouched through
  repair, which otherwise resized their buffers down and added repeaters
  that zigzag between the levels. Only the net from the driver to the top
  buffer is left to repair.
- Each wrapper's ``dout_q`` flops stand in front of their A_DOUT pins, in
  the logic row that the pin edge faces, through global placement, and are
  legalized with the rest. All 1,088 are placed this way.
- The report times the placed design again with the functional
  constraints, in which scan_en and test_mode are 0, and lists the worst
  distinct paths (``reports/paths_func.rpt``).

Results
-------

=====================================  ==============  ==============
Figure                                 Run 003         Run 006
=====================================  ==============  ==============
setup WNS, functional, slow            not known       -0.934 ns
setup TNS, functional, slow            not known       -39.3 ns
setup WNS, flow constraints, slow      -12.421 ns      -3.316 ns
setup TNS, flow constraints, slow      -154,802 ns     -3,797 ns
hold WNS, fast, ideal clocks           -0.321 ns       -0.316 ns
worst SRAM read path (DR-11)           -2.859 ns       +0.491 ns
worst gcell overflow, global route     15              13
cells after repair                     139,630         115,592
cell area                              2,670,385 um2   2,356,334 um2
=====================================  ==============  ==============

The overflow figure is the worst gcell along x, as the report read it then.
The router's total overflow of this placement is 8,578 (run 007).

Every SRAM's A_CLK to ``dout_q`` path meets at the slow corner, between
+0.491 ns (``u_trl.u_remap.u_cache[6]``) and +0.523 ns (line buffers).

Worst functional paths
----------------------

==========  =================================================================
Slack ns    Start and end
==========  =================================================================
-0.934      ``pwr_trl_good`` to ``axi_arlen[0]``
-0.924      ``pwr_trl_good`` to ``axi_araddr[24]``
-0.752      ``pwr_trl_good`` to ``axi_rready``
-0.686      ``pwr_trl_good`` to ``axi_arvalid``
-0.445      ``u_config.tile_base[2]`` to ``u_trl.u_remap.w4_addr_q[25]``
-0.434      ``u_trl.u_remap.u_rotate.y_q[0]`` to ``u_trl.u_remap.gen_v_q[29]``
-0.406      ``u_trl.u_remap.u_rotate.y_q[1]`` to ``u_trl.u_remap.acc_v_beat_q[29]``
-0.390      ``u_trl.u_remap.u_rotate.y_q[1]`` to ``u_trl.u_remap.gen_u_q[29]``
-0.344      ``u_trl.u_remap.u_rotate.y_q[1]`` to ``u_trl.u_remap.acc_u_beat_q[29]``
-0.336      ``u_trl.u_remap.side_q[3][21]`` to ``u_trl.u_remap.block_q[1][0][11]``
==========  =================================================================

The four worst are the clamp bound on pwr_trl_good. The pin sits on the
south edge under the always-on strip, and the AXI clamps are always-on
cells that cannot enter the trailer region, so the enable runs up the east
strip and along the north band, about 4.9 mm, through 33 repeaters::

     1    0.02    0.08    0.00    0.05 v pwr_trl_good (in)
     1    0.04    0.12    0.21    4.38 v u_clamp_axi_ar.u_bit[32].g_and.u_cell/X (sg13g2_and2_2)
                  0.12    0.01    4.39 v axi_arlen[0] (out)
                          6.45    6.45   max_delay
                         -3.00    3.45   output external delay
                                 -0.93   slack (VIOLATED)

The bound leaves 3.45 ns after the port's 3.0 ns budget, and the wire
alone takes about 4.3 ns. No placement of the clamps can close this while
the pin is in the south-east corner and the trailer region covers the west
edge below the band. It needs a decision on the pin place, an always-on
path along the west edge, or the bound itself.

The next six are remapper arithmetic (``u_trl.u_remap``), which synthesis
maps as ripple adders; they are RTL paths.

Paths of scan shift
-------------------

The flow's constraints leave scan_en and test_mode free, so repair also
sees paths that exist only in scan shift:

- test_mode to the trailer resets, recovery at ``u_trl.u_corr.u_tpl1.bist_men_q``,
  -3.32 ns. test_mode enters with 2.0 ns of input delay and 1.16 ns of
  slew on a 0.52 pF net, and the reset tree of ``u_trl._1640_`` (1,429
  loads spread over the whole trailer) takes 3.1 ns.
- scan_en to ``u_delay.beat_data_q[1]/SCE``, -0.92 ns, through the tree.
- test_mode to ``u_trl.u_tile_port.araddr_q[3]``, -0.44 ns.

These are reported, not repaired. The constraints stay as they are.

Not run
-------

Clock tree, hold repair and routing are not part of the flow yet. The grid
is unchanged from run 001, and the floorplan check does not yet cover zone
utilization.
