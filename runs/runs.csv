run,date,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2
001-grid-structure,2026-12-22,detailed placement (development top),not recorded,not recorded,-0.321,12,not run,530458
002-first-synthesis,2026-12-22,synthesis,-1.34 (estimate),not recorded,not timed,not run,not run,2131807
003-first-placement,2026-12-22,detailed placement,-12.421,-154802.481,-0.321,15,not run,2670385
005-column-count,2026-12-22,synthesis,not timed,not timed,not timed,not run,not run,1880427
006-scan-enable-tree,2026-12-22,detailed placement,-0.934 (functional),-39.333 (functional),-0.316,8578 (worst gcell 13),not run,2356334
007-tree-sizing,2026-12-22,detailed placement,-0.112 (functional),-0.273 (functional),-0.314,14007 (worst gcell 14),not run,2368492
008-cache-pair-rows,2026-12-22,detailed placement (four trials; run 007 kept),-0.192 to -1.723 (functional),-1.377 to -157.529 (functional),-0.314 to -0.319,13600 to 21698 (run 007: 14007),not run,2360983 to 2384909
009-clock-trees,2026-12-22,global route,-0.390 (functional),-43.359 (functional),-0.536,61501 (worst gcell 20),not run,2547292
010-hold-cells,2026-12-22,global route (no hold repair),-0.449 (functional),-26.094 (functional),-0.669,6574 (worst gcell 12),not run,2456596
011-first-sign-off,2026-12-23,detailed route and GDS; whole sign-off run,-0.831 (functional; -1.151 in shift),-15.24 (functional),met,1727 at global route,0 (router and sign-off deck),2555900
013-sign-off,2026-12-23,routed repair and GDS; whole sign-off run,-0.566 (functional),-3.72 (functional),+0.069,6636 at global route,0 (router and sign-off deck),2551691
015-closure,2026-12-23,routed repair and GDS; make signoff (SIGNOFF PASS),+0.150 (all modes),0,+0.066,3217 at global route,0 (router and sign-off deck),2536840
016-release,2026-12-23,routed repair and GDS; make signoff (SIGNOFF PASS; every own check passes),+0.197 (all modes),0,+0.050,2217 at global route,0 (router and sign-off deck),2518006
017-release,2026-12-24,routed repair and GDS; make signoff (SIGNOFF PASS; every own check passes),+0.140 (all modes),0,+0.071,289 at global route,0 (router and sign-off deck),2504910
018-release,2026-12-24,routed repair and GDS; make signoff (SIGNOFF PASS; every own check passes),+0.066 (all modes),0,+0.061,20 at global route,0 (router and sign-off deck),2496166
019-release,2026-12-24,routed repair and GDS; make signoff (SIGNOFF PASS; every own check passes),+0.168 (all modes),0,+0.054,1 at global route,0 (router and sign-off deck),2489300
020-release,2026-12-25,routed repair and GDS; make signoff (SIGNOFF PASS; every own check passes),+0.092 (all modes),0,+0.051,3 at global route,0 (router and sign-off deck),2490030
021-release,2026-12-25,routed repair and GDS; make signoff (SIGNOFF PASS; every own check passes),+0.078 (all modes),0,+0.063,0 at global route,0 (router and sign-off deck),2511841
022-two-buses,2026-12-25,global route (mended RTL with a second output-set bus into the trailer),-0.494 (func; -4.739 all modes with test_mode free),-9.912 (func),+0.073,451 at global route,not run,not recorded
022-west-strip,2026-12-25,global route (trial: strip along the line-buffer pair's west face),+0.092 (func),0 (func),+0.068,1 at global route (21 with 5% less capacity),not run,not recorded
022-release,2026-12-25,routed repair and GDS; make signoff at 7e6a917 and a6b9cae (SIGNOFF PASS; netlist power simulation failed on its bench and was rerun after e865e81),+0.160 (all modes),0,+0.061,1 at global route,0 (router and sign-off deck),2527724
023-first,2026-12-25,routed repair and GDS; whole sign-off run without --record (29 passed; record failed as expected),+0.104 (all modes),0,+0.072,106 at global route,0 (router and sign-off deck),2722800
023-west130,2026-12-25,global route (trial: west strip floor 130 um),-0.349 (func),-4.221 (func),+0.059,58 at global route,not run,not recorded
023-west130-east12,2026-12-25,global route (trial: west strip floor 130 um and east weight 1.2),+0.185 (func),0 (func),+0.055,140 at global route,not run,not recorded
023-west130-east11,2026-12-25,global route (trial: west strip floor 130 um and east weight 1.1),-0.153 (func),not recorded,not recorded,164 at global route,not run,not recorded
023-west120-east105,2026-12-25,global route (trial: west strip floor 120 um and east weight 1.05),+0.150 (func),0 (func),not recorded,62 at global route,not run,not recorded
023-west115-east105,2026-12-25,routed repair (trial: west strip floor 115 um and east weight 1.05; the repair stopped on two buffers of always-on nets left in the trailer),+0.041 (func at global route),0 (func),+0.053,17 at global route,not run,not recorded
023-west105-east105,2026-12-25,global route (trial: west strip floor 105 um and east weight 1.05),+0.059 (func),0 (func),not recorded,135 at global route,not run,not recorded
023-release,2026-12-26,routed repair and GDS; make signoff at da3904d (SIGNOFF PASS; first attempt beside CI ran out of memory and was run again alone),+0.037 (all modes),0,+0.066,11 at global route,0 (router and sign-off deck),2729990
024-first-1.8,2026-12-26,global route (release 1.8's first netlist with tag sharing; run 023's floorplan: west strip floor 110 um and east weight 1.05),+0.111 (func),0 (func),+0.058,1025 at global route,not run,not recorded
024-east100,2026-12-26,global route (trial: east weight 1.0; same netlist),-0.181 (func),not recorded,+0.049,551 at global route,not run,not recorded
024-east092,2026-12-26,global route (trial: east weight 0.92; same netlist),+0.174 (func),not recorded,not recorded,459 at global route,not run,not recorded
024-mid110-east095,2026-12-26,global route (trial: middle weight 1.1 and east weight 0.95; same netlist),+0.155 (func),not recorded,not recorded,1450 at global route,not run,not recorded
024-east092-b,2026-12-26,global route (trial: east weight 0.92; netlist with fresh-tile marks and kept starts),+0.139 (func),0 (func),+0.023,973 at global route,not run,not recorded
024-east092-density074,2026-12-26,global route (trial: as 024-east092-b with placement density 0.74),-0.898 (func),-1.470 (func),+0.069,1341 at global route,not run,not recorded
024-west130-east092,2026-12-26,detailed route (trial: west strip floor 130 um and east weight 0.92; 9-bit tag keys; the routed repair was stopped unfinished),-0.196 (func at global route),-0.508 (func at global route),+0.001,289 at global route,0 (router),not recorded
024-west130-strip60,2026-12-26,global route (trial: as 024-west130-east092 with the west strip's placement density capped at 60%),-2.866 (func),-82.785 (func),+0.054,40410 at global route,not run,not recorded
024-band150-strip130,2026-12-26,global route (trial: as 024-west130-east092 with the always-on band's logic 150 um and east strip 130 um),not recorded,not recorded,not recorded,638 at global route,not run,not recorded
024-west130-east100,2026-12-26,global route (trial: west strip floor 130 um and east weight 1.0; 7-bit tag keys),+0.088 (func),0 (func),+0.059,318 at global route,not run,not recorded
024-west110-strip60,2026-12-26,global route (trial: run 023's floorplan with the west strip's placement density capped at 60%; 9-bit tag keys),-3.912 (func),-318.656 (func),+0.054,213326 at global route,not run,not recorded
024-release,2026-12-26,routed repair and GDS; make signoff at 1440ab0 (SIGNOFF FAIL: the final netlist against the RTL; every other check passed),+0.052 (all modes),0,+0.067,192 at global route,0 (router and sign-off deck),3020902
025-first-eco,2026-12-26,routed repair (trial at the first RTL of release 1.9; the repair stopped on a buffer chain whose last cell it had moved out of the trailer),-0.949 (func at global route),-47.374 (func at global route),+0.058,131 at global route,3 (routed repair's reroute),not recorded
025-bypass,2026-12-26,detailed route (trial with holding registers and a read bypass at a65aac0; stopped),-0.786 (func at global route),-2.306 (func at global route),+0.074,11872 at global route,6759 (router),not recorded
025-presence,2026-12-26,routed repair (trial at 557d193 with the presence wait; stopped in the repair),+0.111 (func at global route),0 (func at global route),+0.025,429 at global route,0 (router),not recorded
025-keep-all,2026-12-26,routed repair and GDS; make signoff at 244fb3f stopped in its sign-off run after sign-off's slack check alone,-0.644 (func; sign-off slack),not recorded,+0.058 (flow),949 at global route,0 (router and routed repair),not recorded
025-slot-retime,2026-12-26,routed repair (trial at 22ff7ea with the tag entry numbers registered; stopped in the repair),-0.282 (func at global route),not recorded,+0.018,1211 at global route,0 (router),not recorded
025-release,2026-12-26,routed repair and the new driver stage to the GDS at e3763dd; sign-off's slack and electrical checks passed; the whole sign-off run failed crossings and was stopped by the machine's memory before its rtl and layout checks,+0.072 (all modes),0,+0.034,808 at global route,0 (router and both repair stages),not recorded
026-ci-layout,2026-12-26,routed repair and the driver stage of e3763dd to the GDS at c54edc7 (CI's physical group in a clean clone; the layout of 2cef57e); sign-off's slack check failed,-0.229 (func; sign-off slack; 1 of 57499 endpoints),not recorded,+0.062 (flow),519 at global route,0 (router and both repair stages),not recorded
026-drivers-far,2026-12-26,driver stage trial on the routed repair of 026-ci-layout: every slow driver on a failing path buffered; the legalizer placed most new buffers 50 to 240 um away in the full trailer,-1.009 (func; flow),not recorded,not recorded,519 at global route,0 (driver stage),not recorded
026-drivers-guard,2026-12-26,driver stage trial: buffers placed over 20 um from their driver taken out again,-0.245 (func; sign-off slack; 7 endpoints),not recorded,+0.062 (flow),519 at global route,0 (driver stage),not recorded
026-drivers,2026-12-26,driver stage with four clock-tree delay buffers taken out ahead of failing launches (f94a9f7); the whole sign-off run passed every item but the static drop on VDD_TRL (1.62%),+0.014 (all modes),0,+0.062,519 at global route,0 (router and both repair stages),3175360
026-straps28,2026-12-27,VDD_TRL straps widened to 28 um on TopMetal1 (382d2cf); sign-off ir item alone 1.42%; the whole sign-off run failed its slack item and was stopped,-0.0066 (func; sign-off slack; 1 endpoint),not recorded,+0.062,519 at global route,0 (straps stage; sign-off drc item alone passed),3175360
026-straps18,2026-12-27,VDD_TRL straps widened to 18 um (trial; sign-off slack and ir items alone: 1.57%),+0.0101 (all modes),0,+0.062,519 at global route,0 (straps stage),3175360
026-release,2026-12-27,VDD_TRL straps widened to 20 um (9c9e1b9); whole sign-off run SIGNOFF PASS (29 passed),+0.0077 (all modes),0,+0.062,519 at global route,0 (router; both repair stages; straps stage),3175360
