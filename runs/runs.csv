run,level,stage,rtl,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth-1,oau_slice,synthesis,e7f68ab,12536,6507,46.5,0,-20.6,,,synthesis.rst
synth-1,oau_intake,synthesis,e7f68ab,69495,11229,41.4,0,-20.6,,,synthesis.rst
synth-1,oau,synthesis,e7f68ab,22159,3149,71.2,0,-20.6,,,synthesis.rst
place-1,oau_slice,placement,e7f68ab,,7219,75.8,0,-5.1,0,,oau_slice_place.rst
place-1,oau_intake,placement,e7f68ab,,13205,50.8,0,-9.0,0,,oau_intake_place.rst
place-1,oau,placement,e7f68ab,,4946,-316.3,-15167,-5.3,18864,,oau_place.rst
place-1r,oau_slice,placement,85f6662,17813,7214,89.2,0,-4.8,0,,placement_levels.rst
place-1r,oau_intake,placement,85f6662,77420,13196,36.4,0,-7.5,0,,placement_levels.rst
place-1r,oau,placement,85f6662,43134,5229,-147.0,-11549.2,-5.2,23789,,oau_place_regions.rst
slice-62-east,oau_slice,placement,036fd2b,17772,7207,100.7,0,-5.4,0,,oau_slice_utilization.rst
slice-62-north,oau_slice,placement,036fd2b,17429,7188,59.3,0,-5.3,0,,oau_slice_utilization.rst
slice-62-split,oau_slice,placement,036fd2b,17721,7206,73.6,0,-5.3,0,,oau_slice_utilization.rst
place-2,oau_slice,placement,85f6662,17953,7219,-8.7,-8.7,-6.9,0,,oau_slice_utilization.rst
place-2,oau_intake,placement,85f6662,77432,13182,35.0,0,-7.0,0,,placement_levels.rst
place-2,oau,placement,85f6662,35876,4428,-4.5,-4.5,-4.7,0,,oau_place_regions.rst
route-1,oau_slice,route,b7aaf9e,22364,7606,23.7,0,7.2,0,0,partition_route.rst
route-1,oau_intake,route,b7aaf9e,86596,13954,0.3,0,11.4,0,0,partition_route.rst
place-3,oau,placement,b7aaf9e,34775,4387,-39.6,-43.2,-6.3,0,,top_cts.rst
cts-1,oau,clock tree,b7aaf9e,,,-671.5,,7.7,,,top_cts.rst
mutants-1,oau_slice,mutants,b61ba9d,,,,,,,,mutants.rst
mutants-1,oau_intake,mutants,b61ba9d,,,,,,,,mutants.rst
mutants-1,oau,mutants,b61ba9d,,,,,,,,mutants.rst
mutants-2,oau_slice,mutants,3ef809d,,,,,,,,mutants.rst
mutants-2,oau_intake,mutants,3ef809d,,,,,,,,mutants.rst
mutants-2,oau,mutants,3ef809d,,,,,,,,mutants.rst
route-2,oau_slice,route,1bdd6e3,,,2.4,0,6.3,0,0,top_trunk.rst
route-2,oau_intake,route,1bdd6e3,,,11.4,0,12.2,0,0,top_trunk.rst
cts-2,oau,clock tree,1bdd6e3,,,-74.2,-1379.9,7.0,,,top_trunk.rst
groute-1,oau,global route,1bdd6e3,,,-73.6,,-4.8,9776,,top_trunk.rst
route-3,oau_slice,route,dde92e1,,,3.5,0,10.2,0,0,top_trunk.rst
route-3,oau_intake,route,dde92e1,,,5.8,0,7.6,0,0,top_trunk.rst
cts-3,oau,clock tree,dde92e1,,,-438.1,-50102.2,8.0,,,top_trunk.rst
route-4,oau_slice,route,6a56a33,22563,3123.7,5.0,0,7.1,0,0,slice_bist.rst
route-5,oau_slice,route,c0e1ae7,21346,3031.3,7.5,0,7.1,0,0,slice_bist.rst
route-6,oau_slice,route,c0e1ae7,,,2.8,0,5.7,0,0,slice_bist.rst
route-7,oau_slice,route,c0e1ae7,21219,3022.4,5.5,0,7.8,0,0,slice_bist.rst
route-7,oau_intake,route,c0e1ae7,86425,13264.0,6.3,0,12.8,0,0,slice_bist.rst
cts-4,oau,clock tree,6a56a33,,,-612.2,-55632.1,6.6,,,top_route.rst
route-8,oau,route,7304c63,,,-90.4,-2276.8,11.2,0,0,top_route.rst
route-9,oau,route,fd0b413,,,-118.3,-3141.5,6.1,0,0,top_route.rst
route-10,oau,route,438c57f,,,-48.7,-302.4,10.6,0,0,top_route.rst
route-11,oau_slice,route,8b53040,,,10.6,0,7.9,0,0,top_route.rst
route-11,oau_intake,route,8b53040,,,11.2,0,12.6,0,0,top_route.rst
route-11,oau,route,8b53040,,,-89.2,-1506.4,9.1,0,0,top_route.rst
signoff-2,oau_slice,sign-off,8b53040,18280,2928.7,-8.0,-11.9,3.8,,0,top_route.rst
signoff-2,oau_intake,sign-off,8b53040,82476,13195.7,19.0,0,11.2,,0,top_route.rst
signoff-2,oau,sign-off,8b53040,35199,4752.3,-81.9,-1744.0,5.0,,0,top_route.rst
flat-1,oau,flat timing,8b53040,,,-88.2,-18111.0,5.4,,,top_route.rst
trunk-1,oau,route,87522d0,38686,4649.4,-35.6,-61.2,10.9,,0,top_clock_balance.rst
flat-2,oau,flat timing,87522d0,,,-49.0,-2456.1,5.4,,,top_clock_balance.rst
signoff-t1,oau,sign-off timing only,87522d0,,,-35.3,-71.3,11.1,,,top_clock_balance.rst
setup-1,oau,route,7933695,39412,4765.2,-12.0,-137.3,7.0,,0,top_setup.rst
setup-2,oau,route,50364df,40665,4871.0,5.4,0,10.0,,0,top_setup.rst
flat-3,oau,flat timing,50364df,,,-13.0,-358.0,5.3,,,top_setup.rst
setup-4,oau,route,1c41861,40442,4857.9,12.1,0,10.0,,0,top_setup.rst
flat-4,oau,flat timing,1c41861,,,-5.8,-29.6,5.3,,,top_setup.rst
setup-5,oau,route,c6f5c45,39691,4800.9,0.8,0,7.7,,0,top_setup.rst
flat-5,oau,flat timing,c6f5c45,,,0.3,0,4.3,,,top_setup.rst
route-12,oau_slice,route,e65fea8,21041,3009.2,6.2,0,10.5,0,0,route_12.rst
route-12,oau_intake,route,e65fea8,86103,13298.5,5.6,0,12.3,0,0,route_12.rst
route-12,oau,route,bf2a1da,,,-35.7,-957.8,7.2,0,0,route_12.rst
signoff-3,oau_slice,sign-off,e65fea8,18204,2926.5,12.2,0,4.1,,0,route_12.rst
signoff-3,oau_intake,sign-off,e65fea8,82722,13199.9,4.5,0,6.8,,0,route_12.rst
flat-6,oau,flat timing,c6f5c45,,,0.3,0,4.3,,,top_setup.rst
signoff-3,oau,sign-off,c6f5c45,33276,4613.9,-1.8,-1.8,1.5,,0,top_setup.rst
mesh-1,oau,sign-off,eefcd61,,4510.5,0.8,0,5.7,,0,top_mesh.rst
se-1,oau,global route,eefcd61,,,-82.4,-3070,,,,scan_enable_tree.rst
route-13,oau_slice,route,c9acdf0,21075,3019.2,15.2,0,10.8,0,0,route_13.rst
route-13,oau_intake,route,c9acdf0,85330,13240.6,5.1,0,5.8,0,0,route_13.rst
route-13,oau,route,c9acdf0,40097,4776.8,14.3,0,6.3,0,0,route_13.rst
signoff-5,oau_slice,sign-off,c9acdf0,,,15.3,0,5.5,,0,route_13.rst
signoff-5,oau_intake,sign-off,c9acdf0,,,5.9,0,6.4,,0,route_13.rst
flat-7,oau,flat timing,c9acdf0,,,15.5,0,5.5,,,route_13.rst
budgets-4,oau,route,f86cfe1,38915,4729.2,5.3,0,2.9,,0,doc/budgets.rst
budgets-5a,oau_intake,route,f86cfe1,86307,13314.1,-26.4,-649.1,4.5,,0,doc/budgets.rst
budgets-5a,oau,route,f86cfe1,39482,4793.5,1.0,0,7.6,,0,doc/budgets.rst
budgets-5b,oau_slice,route,e9e2639,21096,3024.1,5.2,0,10.2,,0,doc/budgets.rst
budgets-5b,oau_intake,route,e9e2639,85207,13231.9,7.6,0,6.5,,0,doc/budgets.rst
budgets-5b,oau,route,e9e2639,38852,4709.7,-4.2,-27.8,4.4,,0,doc/budgets.rst
budgets-5c,oau,route,557740a,38853,4707.1,5.0,0,5.8,,0,doc/budgets.rst
budgets-5d,oau,route,557740a,39682,4763.7,20.6,0,6.9,,0,doc/budgets.rst
bist-fault-1,oau,bench,1d764f2,,,,,,,,bist_fault.rst
se-2,oau,global route,1d764f2,,,5.1,0,9.1,4,,scan_enable_tree.rst
se-2,oau,route,1d764f2,41023,4823.0,8.5,0,8.8,,0,scan_enable_tree.rst
flat-8,oau,flat timing,e99dd38,,,-7.3,-15.6,5.5,,,scan_enable_tree.rst
ci-time-1,all,ci,97e6350,,,,,,,,ci_time.rst
signoff-6,oau_slice,sign-off,1d764f2,,2936.5,15.3,0,5.5,,0,release_1_0.rst
signoff-6,oau_intake,sign-off,1d764f2,,13142.0,5.9,0,6.4,,0,release_1_0.rst
signoff-6,oau,sign-off,1d764f2,,4589.8,15.5,0,6.3,,0,release_1_0.rst
signoff-8,oau_slice,sign-off release,2296093,,2936.5,15.3,0,5.5,,0,release_1_0.rst
signoff-8,oau_intake,sign-off release,2296093,,13142.0,5.9,0,6.4,,0,release_1_0.rst
signoff-9,oau_slice,sign-off release,a5b9b5b,,2936.5,15.3,0,5.5,,0,release_1_0.rst
signoff-10,oau_slice,sign-off release,41c0748,,2936.5,15.3,0,5.5,,0,release_1_0.rst
signoff-10,oau_intake,sign-off release,41c0748,,13142.0,5.9,0,6.4,,0,release_1_0.rst
signoff-10,oau,sign-off release,41c0748,,4589.8,15.5,0,6.3,,0,release_1_0.rst
ci-time-2,all,ci,f7b006f,,,,,,,,ci_time.rst
ci-time-3,oau,bench,2894921,,,,,,,,ci_time.rst
ci-time-3,oau_intake,bench,2894921,,,,,,,,ci_time.rst
se-3,oau,global route,28e103f,,,9.1,0,8.9,,,scan_enable_tree.rst
se-3,oau,route,28e103f,39913,4766.9,6.9,0,6.9,,0,scan_enable_tree.rst
se-3,oau,flat timing,28e103f,,,7.5,0,5.5,,,scan_enable_tree.rst
signoff-11,oau_slice,sign-off,e1d6eaf,,2936.5,15.3,0,5.5,,0,signoff_11.rst
signoff-11,oau_intake,sign-off,e1d6eaf,,13142.0,5.9,0,6.4,,0,signoff_11.rst
signoff-11,oau,sign-off,e1d6eaf,,4579.9,7.5,0,6.9,,0,signoff_11.rst
ci-time-4,all,ci,aeed96c,,,,,,,,ci_time.rst
release-2,oau_slice,sign-off release,e1d6eaf,,2936.5,15.3,0,5.5,,0,signoff_11.rst
release-2,oau_intake,sign-off release,e1d6eaf,,13142.0,5.9,0,6.4,,0,signoff_11.rst
release-2,oau,sign-off release,e1d6eaf,,4579.9,7.5,0,6.9,,0,signoff_11.rst
eco1-layout,oau,ECO 1 route and sign-off slack,7fc5b12,40230,4805.5,7.1,0,6.9,,0,eco_1.rst
eco1-signoff,oau_eco,sign-off (--record),473ca5e,40230,4618.5,7.1,0,6.9,,0,eco_1.rst
signoff-14,oau_slice,sign-off release,5a7f8f9,,2936.5,15.3,0,5.5,,0,release_1_1.rst
signoff-14,oau_intake,sign-off release,5a7f8f9,,13142.0,5.9,0,6.4,,0,release_1_1.rst
signoff-14,oau,sign-off release,5a7f8f9,,4579.9,7.5,0,6.9,,0,release_1_1.rst
signoff-14,oau_eco,sign-off release,5a7f8f9,,4618.5,7.1,0,6.9,,0,release_1_1.rst
ci-time-5,all,ci,6a39c1c,,,,,,,,ci_time.rst
ci-time-6,all,ci,d8cb0eb,,,,,,,,ci_time.rst
build-1,oau_slice,route,b711b01,19800,2923.8,6.4,0,10.7,0,0,signoff_15.rst
build-1,oau_intake,route,b711b01,85126,13241.3,0.8,0,5.6,0,0,signoff_15.rst
build-1,oau,route,b711b01,38980,4732.1,13.9,0,9.5,0,6,signoff_15.rst
budgets-6,all,port budgets,b711b01,,,,,,,,signoff_15.rst
signoff-15,oau_slice,sign-off,24a826e,,2841.0,7.5,0,7.5,,0,signoff_15.rst
signoff-15,oau_intake,sign-off,24a826e,,13142.9,2.5,0,5.8,,0,signoff_15.rst
signoff-15,oau,sign-off,24a826e,,4545.1,13.5,0,8.7,,0,signoff_15.rst
signoff-16,oau_slice,sign-off release,25248cd,,2841.0,7.5,0,7.5,,0,release_1_2.rst
signoff-16,oau_intake,sign-off release,25248cd,,13142.9,2.5,0,5.8,,0,release_1_2.rst
signoff-16,oau,sign-off release,25248cd,,4545.1,13.5,0,8.7,,0,release_1_2.rst
ci-time-7,all,ci,f9f98e1,,,,,,,,ci_time.rst
ci-time-8,all,ci,1ea1393,,,,,,,,ci_time.rst
