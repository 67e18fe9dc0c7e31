Clock trees and global route
============================

``make groute`` at the commit of this record, on run 007's placement (run
008 kept it). It runs the new stages ``10_cts`` and ``11_groute``.
Detailed routing was not started: the global route overflows by 61,501 and
hold misses by 0.54 ns.

.. image:: 009-global-route.png

The picture shows the global route's overflow (yellow one track, red eight
or more) over the SRAMs (green).

Stages
------

- ``10_cts`` builds the trees of clk_core, clk_fabric and tck from their
  ports, eight loads a net at most and 150 ps of skew at most, with no wider
  wires. clk_core's tree runs through the root gates u_cg_aon and u_cg_trl
  and the gates of the correlator and the remapper below u_cg_trl. Each
  added cell is then given its domain: one whose loads all lie in the trailer
  joins the trailer's group and is moved to the middle of its load pins if it
  stands outside the fence, one that drives an always-on load is moved out
  of the fence, and all are legalized. The constraints are read again with
  the tree built, so the port budgets count from the registers' mean
  arrival. Setup and hold are repaired under the functional constraints,
  hold with 0.03 ns margin and 0.1 ns more at every SRAM.
- ``11_groute`` routes on Metal2 to Metal5 with a reserve of 0.3 on the
  vertical layers and 0.2 on Metal3 and Metal5, repairs antennas with the
  kit's diode, and writes the guides for ``12_route``.

Trees
-----

===========  =====  ========  ==============================  ==============================  =========
Clock        Sinks  Buffers   Latency, slow, min to max       Latency, fast, min to max       Tree skew
===========  =====  ========  ==============================  ==============================  =========
clk_core     21649  3,537     2.782 to 3.116 ns (mean 2.967)  1.347 to 1.544 ns (mean 1.431)  83 ps
clk_fabric   1388   253       2.176 to 2.203 ns               1.041 to 1.172 ns               27 ps
tck          85     28        0.947 to 0.968 ns               0.472 to 0.479 ns               8 ps
===========  =====  ========  ==============================  ==============================  =========

Latency is taken at each register's clock pin midway between early and
late, as the constraints' budget procedure measures it; the tree skew is the
builder's own figure. The registers of clk_core spread over 0.33 ns at the
slow corner, more than the 150 ps bound, and one register's clock slew is
0.74 ns. The largest setup skew of clk_core, 2.82 ns, is the root gate
u_cg_trl against its enable register ``u_power.trl_clk_en_q``, which the
tree clocks 2.7 ns later.

Results
-------

=====================================  ==============  ==============  ==============
Figure                                 Placed (007)    After trees     Global route
=====================================  ==============  ==============  ==============
setup WNS, functional, slow            -0.112 ns       -0.326 ns       -0.390 ns
setup TNS, functional, slow            -0.27 ns        -32.4 ns        -43.4 ns
hold WNS, functional, fast             -0.314 (ideal)  -0.333 ns       -0.536 ns
worst hold at an SRAM input            -0.31 (ideal)   -0.333 ns       -0.536 ns
setup WNS, flow constraints, slow      -1.105 ns       -3.536 ns       -2.213 ns
global route overflow, total           14,007          not routed      61,501
cells                                  116,492         126,172         126,173
cell area                              2,368,492 um2   2,547,287 um2   2,547,292 um2
=====================================  ==============  ==============  ==============

Hold repair added 5,782 cells, 5,385 of them delay cells, most at the SRAM
inputs (2.2% of area); it could not reach its margin and left the worst at
``u_trl.u_corr.u_tpl0``'s inputs. Setup repair after the tree ended worse
than it began and took all its work back. The worst functional setup paths
after the tree:

==========  ===================================================================================
Slack ns    Start and end
==========  ===================================================================================
-0.326      ``u_trl.u_remap.u_even.fu_q[2]`` to ``u_trl.u_remap.u_even.top_q[2][11]``
-0.286      ``u_trl.u_tile_port.u_fill_fifo.rd_bin_q[3]`` to ``u_trl.u_remap.u_cache[6].u_bank.addr_q[3]``
-0.264      ``u_trl.u_tile_port.u_fill_fifo.rd_bin_q[3]`` to ``u_trl.u_remap.u_tags.state_q[1][1][1]``
-0.262      ``axi_rvalid`` to ``u_trl.u_tile_port.u_fill_fifo.store_q[2][75]``
-0.161      ``u_config.map_width[1]`` to ``u_trl.u_remap.acc_u_q[25]``
==========  ===================================================================================

Under the flow's constraints the worst paths are scan shift paths from
test_mode (-3.5 ns), whose input budget now counts from the registers' mean
arrival of about 3 ns.

Congestion at global route
--------------------------

The overflow is 13,067 on Metal2, 12,153 on Metal3, 18,789 on Metal4 and
17,492 on Metal5; 17.5% of the die is over what detailed routing can fill,
up to 417% at (259, 1037) um in the west stack. Every SRAM pair row now
overflows at both ends, and the vertical layers over the SRAMs as well. Of
the 5,782 hold cells, 2,245 stand along the trailer's north edge (y 1,250
to 1,500 um, below the delay SRAMs) and 1,287 along the east side of the
cache column (x from 3,250 um); which paths they serve was not sorted out.

What failed on the way
----------------------

- Trees built from the gates' outputs alone left the port's net to the
  gates without buffers and did not balance the gates' branches: clk_core's
  registers were clocked 6.8 to 10.0 ns late, functional setup -3.02 ns.
- Repair under the flow's constraints: hold repair went on to buffer the
  shift paths for setup (5,284 buffers), functional setup -1.72 ns.
- Repair places its new cells outside the trailer fence (5,234 of 5,464
  hold cells). Set on the fence's edge, they piled up there (1,530 hold
  cells in the last 30 um); set on their loads' origins, the SRAM hold cells
  went to the SRAMs' corners and the overflow reached 106,237. They are now
  set at their load pins.

Not run
-------

Detailed routing, timing on extracted wires, scan stitching and the early
sign-off of these stages. Two antenna violations are left after one diode
(``pwr_trl_req`` into ``u_power.u_req_sync``). Hold repair's cells need a
cheaper cure before the die can route; for the SRAM inputs, clocking the
SRAMs earlier than their registers would serve setup into the SRAMs' read
paths too.
