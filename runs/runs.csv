level,run,commit,stage,wns_core_ps,wns_fab_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
cqe,001-first-synthesis,972e53c,synthesis,,,,,,,12662,,runs/001-first-synthesis.rst
cqe,002-trial-placement,6db85c5,placement,-20.6,0,-39.9,,0 (104% worst cell),,,66.7,runs/002-trial-placement.rst
cqe,003-run1,bf96797,global route,20.1,138.9,0,10.3,0 (107% worst cell),,,68,runs/003-first-routing.rst
cqe,003-run2,bf96797,final,27.2,164.3,0,3.9,0,0,,,runs/003-first-routing.rst
cqe,003-run3ab,bf96797,detailed route (stopped),-989,-399,,,,,,,runs/003-first-routing.rst
cqe,003-run3c,bf96797,final,27.9,166,0,6.4,0,0,,,runs/003-first-routing.rst
cqe,003-run4,bf96797,final,27.1,162.2,0,9.1,0,0,,,runs/003-first-routing.rst
cqe,003-run6,bf96797,final,32.1,191.2,0,11.1,0,0,15294,68.2,runs/003-first-routing.rst
cqe,004-signoff1,bf96797,sign-off,43.2,,0,10.1,0,0,15294,68.2,runs/004-first-signoff.rst
cqe,005-lane-count,eb1efa8,placement,0,0,0,,,,,,runs/004-first-signoff.rst
cqe,004-signoff2,7344f2e,sign-off,44.3,,0,8.1,0,0,15296,68.2,runs/004-first-signoff.rst
cqe,005-rtl-freeze,eb1efa8,freeze,,,,,,,15296,68.2,runs/005-rtl-freeze.rst
cqe,007-scan-latch,5563eba,sign-off (timing only),40.2,,0,10.3,0,0,,,runs/007-scan-balance.rst
cqe,008-recorded,93ba18c,sign-off (whole),46.3,,0,9.8,0,0,15266,66.9,runs/008-closure-signoff.rst
cqe,009-release,a0ac153,sign-off (release),46.3,,0,9.8,0,0,15266,66.9,runs/009-release.rst
cqe_fast,010-fast-baseline,6b10d9e,sign-off (timing only),17.5,216.5,0,-7.8,0,0,,,runs/010-fast-baseline.rst
cqe_fast,011-clock-tree,a75ebe8,final (flow's report),16.2,170.9,0,3.7,0,0,,,runs/011-clock-tree.rst
cqe,011-clock-tree,a75ebe8,final (flow's report),35.3,217.7,0,9.9,0,0,,,runs/011-clock-tree.rst
cqe,012-recorded,4757a01,sign-off (whole),41.0,,0,9.2,0,0,15085,66.9,runs/012-recorded-signoff.rst
cqe_fast,012-recorded,4757a01,sign-off (whole),23.5,,0,6.5,0,0,15215,67.2,runs/012-recorded-signoff.rst
cqe,014-release,9a16f35,sign-off (release),41.0,,0,9.2,0,0,15085,66.9,runs/014-release-1.1.rst
cqe_fast,014-release,9a16f35,sign-off (release),23.5,,0,6.5,0,0,15215,67.2,runs/014-release-1.1.rst
cqe_eco1,015-eco1-stage,5417836,ECO stage (flow's extraction),24.3,,0,9.9,,0,,,runs/015-eco1-stage.rst
cqe_fast_eco1,015-eco1-stage,5417836,ECO stage (flow's extraction),16.2,,0,3.1,,0,,,runs/015-eco1-stage.rst
cqe,016-recorded,10f91a9,sign-off (whole; faults failed on a full disk),41.0,,0,9.2,0,0,15085,66.9,runs/016-recorded-signoff.rst
cqe_fast,016-recorded,10f91a9,sign-off (whole),23.5,,0,6.5,0,0,15215,67.2,runs/016-recorded-signoff.rst
cqe_eco1,016-recorded,682ff4d,sign-off (whole; faults failed),35.3,,0,9.2,0,0,15118,67.0,runs/016-recorded-signoff.rst
cqe_fast_eco1,016-recorded,682ff4d,sign-off (whole; faults failed),23.5,,0,6.7,0,0,15246,67.3,runs/016-recorded-signoff.rst
cqe,017-release-1.2,738bc14,sign-off (whole; recorded),41.0,,0,9.2,0,0,15085,66.9,runs/017-release-1.2.rst
cqe_fast,017-release-1.2,738bc14,sign-off (whole; recorded),23.5,,0,6.5,0,0,15215,67.2,runs/017-release-1.2.rst
cqe_eco1,017-release-1.2,738bc14,sign-off (whole; recorded),35.3,,0,9.2,0,0,15118,67.0,runs/017-release-1.2.rst
cqe_fast_eco1,017-release-1.2,738bc14,sign-off (whole; recorded),23.5,,0,6.7,0,0,15246,67.3,runs/017-release-1.2.rst
cqe_eco1,017-release-1.2,8e9b442,sign-off (release),35.3,,0,9.2,0,0,15118,67.0,runs/017-release-1.2.rst
cqe_fast_eco1,017-release-1.2,8e9b442,sign-off (release),23.5,,0,6.7,0,0,15246,67.3,runs/017-release-1.2.rst
cqe,017-release-1.2,8e9b442,sign-off (release),41.0,,0,9.2,0,0,15085,66.9,runs/017-release-1.2.rst
cqe_compact,018-trial,a1a4207,placement (trial with timing-driven global placement),0,0,0,,,,14745,70.6,runs/018-compact.rst
cqe_compact,018-trial,a1a4207,final (trial with timing-driven global placement),35.4,203.1,0,10.9,0,0,15103,,runs/018-compact.rst
cqe_compact,018-closed,73a6a16,placement,-428.3,0,-332879.4,,,,14524,70.0,runs/018-compact.rst
cqe_compact,018-closed,73a6a16,global route,,,,,0 (242 edges over adjusted capacity with free tracks),,,,runs/018-compact.rst
cqe_compact,018-closed,73a6a16,final,39.9,204.3,0,10.7,0,0,15149,,runs/018-compact.rst
cqe_compact,019-release-1.3,2942847,sign-off (recorded),58.7,,0,7.9,0,0,15075,70.0,runs/019-release-1.3.rst
cqe_compact,019-release-1.3,c9f44e4,sign-off (release),58.7,,0,7.9,0,0,15075,70.0,runs/019-release-1.3.rst
cqe_fast,019-release-1.3,c9f44e4,sign-off (release),23.5,,0,6.5,0,0,15215,67.2,runs/019-release-1.3.rst
cqe,019-release-1.3,c9f44e4,sign-off (release),41.0,,0,9.2,0,0,15085,66.9,runs/019-release-1.3.rst
cqe_eco1,019-release-1.3,c9f44e4,sign-off (release),35.3,,0,9.2,0,0,15118,67.0,runs/019-release-1.3.rst
cqe_fast_eco1,019-release-1.3,c9f44e4,sign-off (release),23.5,,0,6.7,0,0,15246,67.3,runs/019-release-1.3.rst
cqe,020-credit-and-banks,c3f714f,final (flow's report),37.2,150.8,0,11.0,0,0,,67.6,runs/020-credit-and-banks.rst
cqe_fast,020-credit-and-banks,9915410,final (flow's report),11.3,150.2,0,10.4,0,0,,67.5,runs/020-credit-and-banks.rst
cqe_compact,020-credit-and-banks,c3f714f,final (flow's report),59.1,172.0,0,11.2,0 (over capacity in one gcell each: M2 and M4 at mouth 6|7 and M4 at mouth 8|9; M6 in two gcells over bank 8),0,,70.9,runs/020-credit-and-banks.rst
cqe_eco1,020-credit-and-banks,c3f714f,final (ECO stage),36.9,150.8,0,11.0,,0,,,runs/020-credit-and-banks.rst
cqe_fast_eco1,020-credit-and-banks,9915410,final (ECO stage),9.8,150.2,0,10.3,,0,,,runs/020-credit-and-banks.rst
cqe,020-credit-and-banks,c3f714f,sign-off (recorded),49.2,,0,10.4,0,0,15423,67.6,runs/020-credit-and-banks.rst
cqe_fast,020-credit-and-banks,9915410,sign-off (slack and electrical only),22.6,,0,9.8,,,,67.5,runs/020-credit-and-banks.rst
cqe_compact,020-credit-and-banks,c3f714f,sign-off (recorded),70.1,,0,10.1,0,0,15453,70.9,runs/020-credit-and-banks.rst
cqe_fast,021-recorded-signoff,92a437c,sign-off (recorded),22.6,,0,9.8,0,0,15619,67.5,runs/021-recorded-signoff.rst
cqe_fast_eco1,021-recorded-signoff,92a437c,sign-off (recorded),21.4,,0,9.8,0,0,15652,,runs/021-recorded-signoff.rst
cqe_eco1,021-recorded-signoff,92a437c,sign-off (recorded),49.2,,0,10.4,0,0,15456,,runs/021-recorded-signoff.rst
cqe_compact,021-recorded-signoff,92a437c,sign-off (recorded),70.1,,0,10.1,0,0,15453,70.9,runs/021-recorded-signoff.rst
cqe,021-recorded-signoff,92a437c,sign-off (recorded),49.2,,0,10.4,0,0,15423,67.6,runs/021-recorded-signoff.rst
cqe,022-mixed-rows,d1e29b8,bench (workload on rows of mixed length),,,,,,,,,runs/022-mixed-rows.rst
