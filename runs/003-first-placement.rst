First placement at full size
============================

``make place`` from the netlist of run 002: floorplan, SRAMs, trailer fence,
pins, scan flop swap, both grids, global placement, repair and detailed
placement, with the reports and the floorplan check.

.. image:: 003-placed.png

Outline and check
-----------------

The outline came out at 3,656.64 by 1,828.32 um (6.69 mm2, aspect 2.000) for
a starting utilization of 0.624, counting 377,206 um2 of scan flops. After
repair the utilization is 0.648. ``scripts/check_floorplan.py`` passes on the
placed DEF (utilization, trailer region, pin sides, orientations, pin edges,
routing layers, 15 taps).

Timing
------

================================  ===========
Figure                            Value
================================  ===========
setup WNS, slow corner            -12.421 ns
setup TNS, both corners           -154,802 ns
hold WNS, fast corner, ideal      -0.321 ns
global route overflow             15
cells after repair                139,630
cell area                         2,670,385 um2
================================  ===========

Every worst path of clk_core and clk_fabric starts at ``scan_en``. The scan
swap wires all 25,794 scan enables to the port net, and repair turned it into
a chain of ``rebuffer`` cells with one long wire (13.2 ns on one
``sg13g2_buf_1``)::

  365    2.94    0.08    0.10    2.40 ^ rebuffer56244/Y (sg13g2_inv_16)
    1    0.01    0.52   13.20   15.60 ^ rebuffer53858/X (sg13g2_buf_1)
  ...
                                 -12.42   slack (VIOLATED)

The next change is a scan enable tree of its own for each domain, built after
the swap and before global placement, so that repair sees a net of fanout 8
at every level. The functional paths are hidden behind it, so the
functional WNS against the target of -0.32 ns is not known yet.

The worst SRAM read path (A_CLK through A_DOUT to its register) is
-2.859 ns at ``u_delay.g_bank[0]``; four delay banks and two cache banks miss.

Not run
-------

Clock tree, hold repair, routing and DRC are not part of this flow yet.
The trailer SRAMs' VDD pins are still open in the grid (run 001).
