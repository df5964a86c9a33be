run,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,slvt_pct,record
tile_place_taps before,mxu_tile,placement check failed,,,,,,,53279 at synthesis,,tile_place_taps.rst
tile_place_taps after,mxu_tile,detailed placement,0.029,0.000,not run,not routed,not routed,12305,56739,7.1,tile_place_taps.rst
cluster_place_constraints before,mxu_cluster,timing check failed,-0.151,,,,,,,,cluster_place_constraints.rst
cluster_place_constraints after,mxu_cluster,detailed placement,0.043,0.000,not run,not routed,not routed,98148,23678,6.0,cluster_place_constraints.rst
clean_build,mxu_tile,detailed placement,0.025,0.000,not run,not routed,not routed,11051,47582,3.8,clean_build.rst
clean_build,mxu_cluster,detailed placement,0.077,0.000,not run,not routed,not routed,88932,23055,4.5,clean_build.rst
clean_build third early run,mxu_cluster,detailed placement,0.070,0.000,not run,not routed,not routed,,23268,,clean_build.rst
ci_run,both,early sign-off,,,,,,,,,ci_run.rst
cluster_floorplan_regions,mxu_cluster,detailed placement,0.027,0.000,not run,not routed,not routed,88929,23011,3.7,cluster_floorplan_regions.rst
ci_run second,both,early sign-off,0.025 and 0.027,0.000,not run,not routed,not routed,,,3.8 and 3.7,ci_run.rst
cluster_route_channel rows in channel,mxu_cluster,global route failed,0.027 at placement,0.000,,"1102 nets across 666 tracks",not routed,,,,cluster_route_channel.rst
cluster_route_channel no channel rows,mxu_cluster,global route overflow,-0.171 at placement and -0.025 at global route,-1.086 at placement,-0.005 at global route,22000 tracks,not routed,,,,cluster_route_channel.rst
cluster_route_channel south half,mxu_cluster,detailed placement,-0.121,-1.932,,not run,not routed,,,,cluster_route_channel.rst
cluster_route_channel south half and registered count,mxu_cluster,detailed placement,-0.084,-0.352,,not run,not routed,,,,cluster_route_channel.rst
tile_route first,mxu_tile,whole sign-off (electrical failed),0.064,0.000,0.006,none,0,11265,49620,4.4,tile_route.rst
tile_route ports buffered,mxu_tile,whole sign-off (unread input failed),0.051,0.000,0.011,none,0,11252,49616,4.4,tile_route.rst
tile_route buffers at pins,mxu_tile,whole sign-off passed,0.062,0.000,0.010,none,0,11254,49626,4.5,tile_route.rst
cluster_route_detail_trial,mxu_cluster,detailed route stopped at 259 violations,-0.023 at global route,-0.023,0.015 at global route,0.7% of die over 100%,259,,,,cluster_route_detail_trial.rst
cluster_route_links regions and long links,mxu_cluster,global route overflow,0.071 at placement and 0.089 after the tree,0.000,0.015 after the tree,23972 tracks,not routed,,,,cluster_route_links.rst
cluster_route_links SRAMs at the band ends,mxu_cluster,detailed route,0.109,0.000,0.012,5 tracks,16,,,,cluster_route_links.rst
cluster_route_links channel obstruction,mxu_cluster,detailed route,0.092,0.000,0.011,none,0,,,,cluster_route_links.rst
cluster_route_links ECO in rounds,mxu_cluster,ECO,0.066,0.000,0.019,28 tracks,0,89909,33378,3.5,cluster_route_links.rst
cluster_signoff whole run,mxu_cluster,whole sign-off (failed 8 checks),0.000 (latch borrows),0.000,-0.385 in shift,28 tracks,0,119860 die,33378,3.5,cluster_signoff.rst
cluster_signoff reruns,mxu_cluster,sign-off reruns with --only,0.000 (latch borrows),0.000,0.019,28 tracks,0,119860 die,33815,3.5,cluster_signoff.rst
tile signoff repeated,mxu_tile,whole sign-off passed,0.062,0.000,0.010,none,0,11254,49626,4.5,tile_route.rst
cluster_closure new grid and span model,mxu_cluster,ECO,0.000 (latch borrows),0.000,0.011,2 gcells,0,119860 die,32716,3.6,cluster_closure.rst
cluster_closure leaves of 20 registers,mxu_cluster,detailed route stopped at 4878 violations,0.060 at global route,0.000,0.015 at global route,86 before rerouting,4878,,,,cluster_closure.rst
cluster_closure SRAM clock pins on own leaf drivers,mxu_cluster,ECO,0.000 (latch borrows),0.000,0.011,2 gcells,0,119860 die,32720,3.6,cluster_closure.rst
make_signoff tile,mxu_tile,whole sign-off passed,0.062,0.000,0.010,none,0,20563 die,49626,4.5,make_signoff.rst
make_signoff cluster,mxu_cluster,whole sign-off (levels failed),0.000 (latch borrows),0.000,0.010,2 gcells,0,119860 die,32720,3.6,make_signoff.rst
make_signoff cluster after the tile,mxu_cluster,whole sign-off passed,0.000 (latch borrows),0.000,0.010,2 gcells,0,119860 die,32720,3.6,make_signoff.rst
release_1.0 tile,mxu_tile,release sign-off passed,0.062,0.000,0.010,none,0,20563 die,49626,4.5,release_1.0.rst
release_1.0 cluster,mxu_cluster,release sign-off passed,0.000 (latch borrows),0.000,0.010,2 gcells,0,119860 die,32720,3.6,release_1.0.rst
ci_run sixth,both,early sign-off,,,,,,,,,ci_run.rst
release_1.0 layout rebuilt for comparison,mxu_cluster,ECO and sign-off extraction,0.092 (true margin),0.000,0.010,2 gcells,0 (router),119860 die,32724 (cell classes),,cluster_area_recovery.rst
trial lead 30 (commit d49b99d),mxu_cluster,ECO,,,,1 gcell,0 (router),119860 die,26563 (cell classes),,cluster_area_recovery.rst
trial lead 35 with the search to the aim,mxu_cluster,sign-off timing checks passed,0.140,0.000,0.010,1 gcell,0 (router),119860 die,26031 (cell classes),,cluster_area_recovery.rst
make_signoff 1.1 tile,mxu_tile,whole sign-off passed,0.062,0.000,0.010,none,0,20563 die,49626,4.5,release_1.1.rst
make_signoff 1.1 cluster,mxu_cluster,whole sign-off passed,0.140,0.000,0.010,1 gcell,0,119860 die,26023,2.0,release_1.1.rst
release_1.1 tile,mxu_tile,release sign-off passed,0.062,0.000,0.010,none,0,20563 die,49626,4.5,release_1.1.rst
release_1.1 cluster,mxu_cluster,release sign-off passed,0.140,0.000,0.010,1 gcell,0,119860 die,26023,2.0,release_1.1.rst
make_signoff 1.2 pass 2 tile,mxu_tile,whole sign-off failed (clocks: clock-pin slew 67.9 ps at TT),0.059,0.000,0.012,none,0,20563 die,,,release_1.2.rst
release_1.2 tile,mxu_tile,release sign-off passed,0.059,0.000,0.009,none,0,20563 die,50282,4.2,release_1.2.rst
rehearsal_1.2 tile,mxu_tile,sign-off passed but function (not run),0.059,0.000,0.009,none,0,20563 die,50282,,eco_rehearsal.rst
make_signoff 1.2 pass 3 cluster,mxu_cluster,release sign-off failed (clocks: port skew 58.9 ps at SS),,,,2 gcells,0,119860 die,,,release_1.2.rst
release_1.2 cluster,mxu_cluster,release sign-off passed,0.105,0.000,0.008,1 gcell,0,119860 die,26179,1.9,release_1.2.rst
rtl_repair tile,mxu_tile,sign-off passed,0.059,0.000,0.009,none,0,20563 die,50282,4.2,rtl_repair.rst
rtl_repair cluster first run,mxu_cluster,sign-off failed (levels: the tile's run had not ended; record: figures moved),0.031,0.000,0.012,22 gcell edges,0,119860 die,30027,3.2,rtl_repair.rst
rtl_repair cluster,mxu_cluster,sign-off passed (record renewed),0.031,0.000,0.012,22 gcell edges,0,119860 die,30027,3.2,rtl_repair.rst
rtl_repair_2 tile,mxu_tile,sign-off passed in both make signoff runs (record renewed),0.059,0.000,0.009,none,0,20563 die,50282,4.2,rtl_repair_2.rst
rtl_repair_2 cluster first run,mxu_cluster,sign-off failed (slack: shift hold into the request synchronizer),0.044,0.000,-0.388,1 gcell edge,0,119860 die,28886,1.4,rtl_repair_2.rst
rtl_repair_2 cluster,mxu_cluster,sign-off passed (record renewed),0.044,0.000,0.011,1 gcell edge,0,119860 die,28886,1.4,rtl_repair_2.rst
scan_sync_chains tile,mxu_tile,sign-off passed in both make signoff runs (record renewed),0.059,0.000,0.009,none,0,20563 die,50282,4.2,scan_sync_chains.rst
scan_sync_chains cluster first run,mxu_cluster,sign-off failed (slack: shift hold into the bridge's command register),0.075,0.000,-0.342,2 gcell edges,0,119860 die,28620,1.8,scan_sync_chains.rst
scan_sync_chains cluster,mxu_cluster,sign-off passed (record renewed),0.075,0.000,0.011,2 gcell edges,0,119860 die,28620,1.8,scan_sync_chains.rst
