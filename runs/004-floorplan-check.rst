Floorplan check on a bad layout
===============================

``scripts/check_floorplan.py`` was run on ``tests/cases/floorplan_bad``, a
hand-written DEF with one SRAM at R90 (DEF ``E``), a trailer cell outside the
fence, an input pin on the south edge, an output pin on TopMetal2 and four
VDD_TRL taps. ``make check-floorplan-bad`` passes only when the check fails.
It failed on every planted fault, and also on the missing SRAMs and taps::

  FAIL trailer: 1 cells of u_trl placed outside the region, such as ['u_trl.u_corr.sum_q_0']
  FAIL pins: in_tdata[0] on the south edge, not the west
  FAIL layers: pin out_tvalid on TopMetal2
  FAIL macros: u_trl.u_remap.u_cache0.u_macro at E, only R0 and MX allowed
  FAIL taps: 4 on VDD_TRL at the south edge, 5 wanted
  check_floorplan: FAIL

On the placed design of run 003 the same check passes. During bring-up it
also caught the grid builder's own supply pins (run 001).

The check does not yet cover the scan chains, which are not stitched, nor
the utilization of each trailer zone.
