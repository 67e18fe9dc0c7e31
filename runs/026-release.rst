Release 1.9, run 026: setup closed in the routed layout, wider trailer straps
=============================================================================

Run 025 ended with the crossing of DR-46 mended in the RTL at ``2cef57e``
but not laid out. CI's physical group on the landing (``c54edc7``) laid that
RTL out and failed: sign-off's slack check missed setup by 0.229 ns. We
reproduced it in a clean clone (``ci14``, same command and cores), mended the
timing in the driver stage, and built the release in a second clean clone:
``make build/flow/13_eco.stamp`` at ``0f43f26``, then ``make signoff
SIGNOFF_ONLY=--record`` at ``f94a9f7`` (cores 7 to 14, eight threads), which
kept stages 1 to 13 by their content stamps. Its whole sign-off run failed
only the static drop on VDD_TRL. A new last stage widens the trailer's
straps on TopMetal1 (``382d2cf`` at 28 um, ``9c9e1b9`` at 20 um); in clean
clones holding the release clone's stages, ``make gds`` ran that stage and
the GDS, and the sign-off command ran again on the result.

The whole sign-off run on the final layout (``9c9e1b9``, clean clone, cores
0 to 14, 2,362 s) passed::

    PASS  slack        84 of 84 items passed, 1267 s
    PASS  ir           3 of 3 items passed, 1596 s
    PASS  rtl          7 of 7 items passed, 2268 s
    PASS  drc          3 of 3 items passed, 2336 s
    SIGNOFF PASS dinslaken_svc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.007668 hold_slack_ns=0.061999 ir_drop_pct=1.529 power_mw=312.69

``runs/signoff.csv`` holds the figures that run recorded.

.. image:: 026-routed.png

What changed since run 025
--------------------------

- The RTL is that of ``2cef57e`` (the keep flag captured in
  ``u_config.keep_q``), the first layout of it. No other RTL change.
- Stage ``14_drivers`` takes delay buffers of the clock tree out ahead of
  registers that start failing paths, and buffers more kinds of weak driver
  (below).
- Stage ``15_straps`` (new, ``flow/straps.tcl``) widens the 44 VDD_TRL straps
  of the trailer on TopMetal1 from 16 to 20 um.
- CI's layout checks take their cores from ``CHECK_CPUS``. With
  ``FLOW_CPUS=2-6 FLOW_THREADS=5`` on their make calls, as before, the stage
  stamps (which hold the command) no longer matched, and the checks
  synthesized the block and laid it out again on their cores while
  sign-off's slack check read the layout. That is why CI's physical group
  took 82 minutes.
- ``test_search_edge_held`` (unit test for mutant 97) and the verification
  notes on the survivors of release 1.9's mutant draw.

Setup in the correlator's first column
--------------------------------------

Synthesis gave 135,392 cells (129,982 without buffers) and 27,463 flops,
and global route 519 tracks over. After the routed repair the flow's own
timing read -0.359 ns, and sign-off's slack check on the layout with the
old driver stage read::

    fail setup/func/slow_1p08V_125C: -0.22861 ns (at least 0),
      u_trl.u_corr.template_leaf_q[37]$_DFF_P_/Q to
      u_trl.u_corr.column[0].u_column.half_q[9]$_DFF_P_/D;
      1 of 57499 endpoints miss

The worst paths all run from the correlator's template leaf registers into
column 0 (and one from the edge unit's state register into the
configuration unit). Two causes add up:

- The launch leaf is clocked at 3.83 ns and column 0's registers at 3.38 ns
  at the slow corner. The tree's balance put three delay buffers
  (``clk_core_delay756`` to ``758``) ahead of the 61 template leaf registers
  at global route, and after routing that branch ended 0.45 ns later than
  the column.
- The trailer is full there: 85 to 100% of each 50 um tile holds cells, and
  within 20 um of the worst drivers no row has a gap of 2.88 um. A
  ``sg13g2_buf_2`` of the template tree drove 369 fF at 1.16 ns of slew,
  and ``a22oi_1``, ``o21ai_1`` and ``buf_2`` drivers held 40 to 120 fF.

Every slow driver on a failing path buffered (first trial) made it worse:
the legalizer placed most new buffers 50 to 240 um from their driver, and
one driver was buffered again in each round, so that the flow read -1.009
ns. Taking out the buffers placed over 20 um away (second trial) left
sign-off at -0.245 ns with 7 endpoints. The stage now first takes delay
buffers out of the tree ahead of the start registers of failing paths, one
at a time, while every register below keeps 0.03 ns of hold at the fast
corner and 0.2 ns of setup into it:

=====================================  ===========  ==================================
start register                         flow setup   delay buffers taken out
=====================================  ===========  ==================================
``u_trl.u_corr.template_leaf_q[29]``   -0.359 ns    1 of 1 (0.142 ns earlier at slow)
``u_trl.u_corr.template_leaf_q[37]``   -0.301 ns    1 of 3 (0.147 ns), hold limits
``u_trl.u_edge.state_q[0]``            -0.271 ns    0 of 2, setup into the leaf limits
``u_config.keep_q``                    -0.094 ns    1 of 1 (0.151 ns)
``u_trl.u_remap.col_span_q[4]``        -0.021 ns    1 of 1 (0.161 ns)
=====================================  ===========  ==================================

Then 24 drivers got a strong buffer, of which 11 were taken out again as
placed too far. The flow read -0.097 ns setup and +0.062 ns hold, and
sign-off's slack check passed.

=====================  ==========================  =============================
layout                 sign-off setup (all modes)  sign-off hold
=====================  ==========================  =============================
old driver stage       -0.229 ns, 1 endpoint       not reported
far buffers removed    -0.245 ns, 7 endpoints      +0.062 ns
release (``f94a9f7``)  +0.014 ns                   +0.062 ns
=====================  ==========================  =============================

The margin is small. The flow's timing of this layout reads 0.08 to 0.36
ns worse than sign-off's on these paths, so the stage acts on a
pessimistic view.

Static drop on VDD_TRL
----------------------

The whole sign-off run on ``f94a9f7``'s layout read::

    FAIL  ir           2 of 3 items passed, 2646 s
          fail drop/VDD_TRL: 1.6209 % (at most 1.6), 19.5 mV at u_trl.u_edge._3619_ (933.49, 1368.69)

The trailer is fed from the south edge only, and the worst cell sits near
the region's north end. Total power rose to 312.7 mW (283.4 mW in run 024)
with release 1.9's cache holding registers and tag store. TopMetal1 holds
nothing but supply wires, so ``15_straps`` widens each VDD_TRL strap there
(16 um before), at least 8 um from other nets' shapes. The DEF differs only
in TopMetal1 lines, and the netlist is the same file. The wider metal adds
capacitance to the Metal5 wires under it, which cost setup:

==========  =====================  =====================================  ==========================
strap       drop on VDD_TRL        setup at sign-off (all modes)          runs
==========  =====================  =====================================  ==========================
16 um       1.6209% (fail)         +0.01442 ns                            whole run on ``f94a9f7``
28 um       1.4217%                -0.006642 ns (fail, 1 endpoint)        ir and drc items alone;
                                                                          whole run at ``ec3fdf4``,
                                                                          stopped after its slack
                                                                          item
18 um       1.5701%                +0.010148 ns                           slack and ir items alone
20 um       1.529%                 +0.007668 ns                           slack and ir items alone;
                                                                          whole run at ``9c9e1b9``
==========  =====================  =====================================  ==========================

The release takes 20 um. The worst cell of the drop stays in the edge unit
at (946.6, 1367.9); VSS reads 1.33% and VDD_AON 0.65% in every case. The
drc item alone on the 28 um layout (1,631 s) passed its three items; it
notes that density was not checked, and no density deck was run.

Sign-off, whole run on ``f94a9f7``'s layout
-------------------------------------------

``SIGNOFF FAIL dinslaken_svc (not signed off): 28 passed; failed: ir``
(3,179 s). Every other item passed, among them rtl for the first time since
the tag store was split into groups::

    rtl registers pass 26658 of 27569 registers' next states proved equal to the RTL
    rtl outputs pass 80 of 80 outputs proved equal to the RTL
    crossings unlisted/func pass 0 crossings with no [[crossing]] entry
    mutants all pass 96.667 % (at least 85), 29 of 30 caught
    mutants control pass 75 % (at least 70), 15 of 20 caught
    power total pass 312.7 mW on the run test=workload, mode func, corner typ_1p20V_25C
    clocks port_skew/func/slow_1p08V_125C/clk_core pass 0.30197 ns (at most 0.5)

Figures: setup +0.01442 ns, hold +0.061999 ns, coverage 98.42% of lines and
96.03% of branches, utilization 77.4% of the core, clk_core latency 3.550
ns and skew 0.596 ns at the slow corner, 11.11 m of wire, 0 router
violations. By the design's own bench the draw caught 26 of 30 (86.7%) and
13 of 20 control mutants (65.0%, below the 70% that binds at a release).

Own steps
---------

``make signoff`` at ``f94a9f7`` ran the project's own checks after its
sign-off run, on cores 7 to 14. The netlist of the final layout is the same
file (``15_straps.v`` equals ``14_drivers.v``), and its DEF differs only in
TopMetal1 supply shapes, so these results stand for the final layout:

======================  ======  =======  ==============================================
step                    result  seconds  note
======================  ======  =======  ==============================================
scan_shift              PASS    19       ``SCAN PASS 1975 shifts``, 16 chains
four_state              PASS    22       12 cases in the four-state simulator
power_netlist           PASS    3,484    power_owed 1,313 s, axi 1,415 s, power_rate
                                         1,879 s, power 3,465 s; the four bad copies
                                         failed as they must
floorplan               PASS    20
mbist_netlist           PASS    14       18 SRAMs, the corrupted copies fail
equivalence_final       PASS    70       ``No difference was found``, planted fault found
clocks                  PASS    23       clk_core mean 3.566 ns, skew 0.599 ns (slow)
======================  ======  =======  ==============================================

Hand-off views
--------------

``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` ran
on ``f94a9f7``'s layout (cores 0 to 6) and again on the 28 um layout of
``382d2cf``. Both read back 26 of 27: flat timing matches the block's within
8.7 ps at every corner, and the slow Liberty shell misses as in run 024::

    FAIL shell_slow ... largest gap 0.0273 ns (axi_rdata[55] hold), tolerance 0.025 ns

The check refused the bad copy of the views on all three planted faults in
both. The views of the final (20 um) layout were not built.

Not checked
-----------

- CI's physical group did not run on the final commit before landing; the
  changed parts of the functional group (the search unit tests with the new
  one, and the four-state simulation through ``CHECK_CPUS``) passed in the
  working clone, the rest was not run again. ``make equivalence`` (RTL to
  the synthesized netlist) last passed in the CI reproduction at
  ``c54edc7``, whose synthesis is the release's.
- The margin route was not run, and no density deck was run on TopMetal1.
- The own steps ran on the layout before ``15_straps`` (same netlist).
