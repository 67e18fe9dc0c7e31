First synthesis at full size
============================

``make synth`` on the full RTL (CORR_COLUMNS 96) with the flow constraints.

============================  =========  ==========
Group                         Count      Area um2
============================  =========  ==========
standard cells                118,540    2,131,807
without buffers               113,523    2,087,037
buffers                       5,017      44,770
flip-flops                    25,987     1,273,123
SRAM macros                   18         1,589,866
============================  =========  ==========

Synthesis estimates that clk_core is missed by 1.34 ns and clk_fabric by
0.88 ns; the latest path is in the remapper's rotation
(``u_trl.u_remap.u_rotate``).

Trailer fence
-------------

The first synthesis wrote the gates of every module without a path, and
only registers carried their RTL name. The fence script then found 21,468
cells under ``u_trl.*`` and left the trailer's logic outside the region.
Synthesis now groups every cell into its module after optimising across the
borders, and writes the flat netlist with paths. The fence then holds
104,931 cells.

Correlator trial
----------------

``make trial`` synthesizes ``svc_correlator`` alone (its two template
SRAMs included, not in the areas below).

=============  =======  ============  ==========  ===================
CORR_COLUMNS   Cells    Area um2      Flip-flops  Region at 62% mm2
=============  =======  ============  ==========  ===================
96             55,857   970,448       11,422      1.83
128            74,053   1,281,574     15,014      2.42
=============  =======  ============  ==========  ===================

The region figure adds the scan flop area (14.5 um2 a flop) and divides by
0.62. The middle zone of the first floorplan is 1.20 mm2, so at 96 columns the
correlator cannot be held in that zone at the starting utilization. It is
not fenced there, and the placer spreads it into the west and east zones.
