run,date,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2
001-grid-structure,2026-12-22,detailed placement (development top),not recorded,not recorded,-0.321,12,not run,530458
002-first-synthesis,2026-12-22,synthesis,-1.34 (estimate),not recorded,not timed,not run,not run,2131807
003-first-placement,2026-12-22,detailed placement,-12.421,-154802.481,-0.321,15,not run,2670385
005-column-count,2026-12-22,synthesis,not timed,not timed,not timed,not run,not run,1880427
006-scan-enable-tree,2026-12-22,detailed placement,-0.934 (functional),-39.333 (functional),-0.316,8578 (worst gcell 13),not run,2356334
007-tree-sizing,2026-12-22,detailed placement,-0.325 (functional),-4.838 (functional),-0.317,17381 (worst gcell 15),not run,2365519
