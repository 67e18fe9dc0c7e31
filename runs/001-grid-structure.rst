Power grid structure
====================

The grid stage was brought up on a development top with the real port list
and the 18 SRAMs before the RTL was complete. That top is not part of the
repository, so only the decisions are kept here.

Metal5 in the core grid
-----------------------

The first grid had Metal1 rails, Metal5 stripes at a 50.4 um pitch and
TopMetal1 straps in each domain. The grid builder stopped::

  [WARNING PDN-0178] Remaining channel (10.0800, 14.9000) - (3304.8000, 34.2400) on Metal1 for nets: VDD_AON, VSS
  [ERROR PDN-0179] Unable to repair all channels.

Rails and Metal5 stripes both run east and west, so no rail crosses a stripe
and every strip of rails between two stripes is taken as unconnected. The
rails now join the TopMetal1 straps directly, and Metal5 is used only over
the SRAMs, where it crosses their Metal4 supply pins.

Trailer SRAMs
-------------

A macro grid with ``-voltage_domains TRL`` gave no shapes for any of the 14
trailer SRAMs (PDN-0232), while the same grid in the always-on domain worked.
The trailer SRAMs now get their stripes in a second grid pass with VDD_TRL as
the only domain and the first pass kept as existing wires. Their VSS pins
connect; their ``VDD!`` and ``VDDARRAY!`` pins are still reported as
unconnected (PSM-0039, 28 pins), which is open.

Taps
----

The grid builder made its own supply pins on every strap end, which the
floorplan check counted as unplanned taps (111 in place of 15). It now runs
with ``-dont_add_pins``, and the flow adds exactly the planned TopMetal1 taps.

============================  ==========  =========
Item                          Before      After
============================  ==========  =========
grid stage                    PDN-0179    completes
supply pins on TopMetal1      111         15
trailer SRAM VSS pins         open        connected
trailer SRAM VDD pins         open        open
============================  ==========  =========
