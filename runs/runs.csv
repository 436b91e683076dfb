run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
synthesis depth 2 (trial),2026-12-22,,synthesis,,,,,,12229,63948,depth4_placement.rst
synthesis depth 4 (trial),2026-12-22,,synthesis,,,,,,13696,74488,depth4_placement.rst
placement depth 4,2026-12-22,de77532,placement,66.3,0,-16.4,,,13740,85933,depth4_placement.rst
global route probe depth 4,2026-12-22,de77532,global route,51.7,0,,17,,,85933,depth4_placement.rst
placement depth 2,2026-12-22,de77532 and uncommitted flow,placement,70.9,0,-16.5,,,10374,68122,clock_tree_hold.rst
clock tree depth 2 run 6,2026-12-22,de77532 and uncommitted flow,clock tree,75.3,0,5.0,,,,71329,clock_tree_hold.rst
first route depth 2,2026-12-22,de77532 and uncommitted flow,routed and filled,50.2,0,6.9,0,0,,72815,first_route.rst
route with wider M5 and M6 straps,2026-12-22,99660e4,signed off (run 2),46.3,0,6.7,0,0,10805,71788,signoff_2.rst
route with scan_out buffers,2026-12-22,f40d974,signed off (run 3),54.2,0,6.5,0,0,10887,72255,signoff_2.rst
route from a clean checkout,2026-12-22,77b9d12,signed off (run 4),54.2,0,6.5,0,0,10887,72255,signoff_3.rst
route from a clean checkout,2026-12-22,43b26fc,signed off (run 5),54.2,0,6.5,0,0,10887,72255,signoff_4.rst
"clock-gated RTL, route (trial)",2026-12-22,,route,57.6,0,6.0,,,,70587,scan_reorder_equivalence.rst
"scan reorder fix, route",2026-12-22,7349935,route,76.1,0,6.1,0,0,,70703,scan_reorder_equivalence.rst
"ECO first trial, global route",2026-12-22,,global route,-156.9,,,,,,,eco_layout.rst
"ECO with limited repair, route",2026-12-22,4fd221a,route,76.1,0,5.2,,0,,,eco_layout.rst
route from a clean checkout,2026-12-23,a17dc3a,signed off (run 6),61.1,0,7.4,0,0,10823,70659,signoff_6.rst
ECO on the run 6 base from a clean checkout,2026-12-23,2b42549,signed off (ECO run 1),60.5,0,7.6,0,0,,70806,eco_signoff_1.rst
release runs of both revisions,2026-12-23,c82a816,signed off (release),61.1,0,7.4,0,0,10823,70659,release_1.0.rst
"compact outline A (20,696 um2), route (trial)",2026-12-23,,route,51.1,,,29,904,,,compact_outline.rst
"compact outline B (20,568 um2), signed off",2026-12-23,367af42,signed off (compact run 1),60.8,0,8.7,0,0,10764,70046,compact_outline.rst
"compact ECO on outline B, signed off",2026-12-23,367af42,signed off (compact ECO run 1),59.7,0,8.7,0,0,10775,,compact_outline.rst
"counters region on outline B, placement (trial)",2026-12-23,,placement,49.6,,,,,,,compact_outline.rst
"compact outline C (19,838 um2), route (trial)",2026-12-23,,route,47.0,0,8.4,0,0,,70695,compact_outline.rst
"compact outline C, first whole run (electrical failed)",2026-12-23,cf4914f,sign-off failed,58.7,0,5.6,0,0,10815,70695,compact_signoff_1.rst
"compact outline C, signed off",2026-12-23,81408c4,signed off (compact run 2),72.5,0,9.8,0,0,10808,70654,compact_signoff_1.rst
"compact ECO on outline C, signed off",2026-12-23,e701c11,signed off (compact ECO run 2),72.5,0,9.8,0,0,10819,70788,compact_signoff_1.rst
release runs of all four configurations,2026-12-23,092e77d,signed off (release 1.1),72.5,0,9.8,0,0,10808,70654,release_1.1.rst
"compact base with spare cells, signed off",2026-12-23,bcaf76b,signed off (compact spares run 2),71.0,0,10.1,0,0,10913,71603,spare_cells.rst
"compact all-layer ECO on the spare-cell base, signed off",2026-12-23,c0438b4,signed off (compact ECO on spares),70.6,0,10.1,0,0,10925,71742,spare_cells.rst
"compact metal-only ECO on spare cells, signed off",2026-12-23,576f87f,signed off (metal-only ECO run 1),70.9,0,10.1,0,0,10913,71603,spare_cells.rst
release runs of all five configurations,2026-12-23,358bbfb,signed off (release 1.2),70.9,0,10.1,0,0,10913,71603,release_1.2.rst
"low-power base, first run (25 ps tree bound)",2026-12-23,c3c2589,sign-off passed; targets check failed (port skew 30.2 ps),27.4,0,6.7,0,0,,71765,lowpower.rst
"low-power base, 15 ps tree bound (trial)",2026-12-23,,routed (layout tool),53.1,0,9.9,0,,,,lowpower.rst
"low-power base, signed off",2026-12-23,86f2ab2,signed off (low-power base),57.0,0,7.7,0,0,11025,71765,lowpower.rst
"low-power all-layer ECO, signed off",2026-12-23,c72ca92,signed off (low-power ECO),57.0,0,7.9,0,0,,71948,lowpower.rst
"low-power metal-only ECO, signed off",2026-12-23,c72ca92,signed off (low-power metal-only ECO),57.0,0,7.8,0,0,11025,71765,lowpower.rst
release runs of the three low-power configurations,2026-12-23,df577f7,signed off (release 1.3),57.0,0,7.7,0,0,11025,71765,release_1.3.rst
"speed grade at 909 ps, run 1 (release 1.2 spare mix, trial)",2026-12-24,22f5347,routed (layout tool),26.7,0,10.3,0,0,,71669,fast.rst
"speed grade at 909 ps, run 2 (own spare mix)",2026-12-24,9337a2c,routed (layout tool),31.1,0,8.2,0,0,,71987,fast.rst
"speed grade base, signed off",2026-12-24,c7d92f3,signed off (speed grade base),23.0,0,7.6,0,0,11042,71987,fast.rst
"speed grade all-layer ECO, not signed off (locked bench test open)",2026-12-24,73f5b98,sign-off with open items (speed grade ECO),23.0,0,7.7,0,0,11057,72170,fast.rst
"speed grade metal-only ECO, not signed off (locked bench test open)",2026-12-24,bb61647,sign-off with open items (speed grade metal-only ECO),23.0,0,7.8,0,0,11042,71987,fast.rst
release runs of the three speed-grade configurations,2026-12-24,c49ffa6,base signed off (release 1.4); ECOs open,23.0,0,7.6,0,0,11042,71987,release_1.4.rst
"speed grade all-layer ECO, signed off (bench drained before the sweep)",2026-12-24,745f18d,signed off (speed grade ECO),23.0,0,7.7,0,0,11057,72170,fast_eco_signoff.rst
"speed grade metal-only ECO, signed off (bench drained before the sweep)",2026-12-24,745f18d,signed off (speed grade metal-only ECO),23.0,0,7.8,0,0,11042,71987,fast_eco_signoff.rst
release runs of the three speed-grade configurations,2026-12-24,626056c,all three signed off (release 1.4.1),23.0,0,7.6,0,0,11042,71987,release_1.4.1.rst
"deep-table floorplan attempt 1, pairs facing, no guide (trial)",2026-12-24,,placement (floorplan check failed),110.6,,,,,,,deep.rst
"deep-table floorplan attempt 2, region of the loop registers (trial)",2026-12-24,,placement,66.0,,,,,,,deep.rst
"deep-table floorplan attempt 3, region with the loop cone (trial)",2026-12-24,,global route,128.4,,,5027,1384,,,deep.rst
"deep-table floorplan attempt 4, region with the slot flags' cones (trial)",2026-12-24,,global route,106.4,,,142,642,,,deep.rst
"deep-table floorplan attempt 5, column phases (trial)",2026-12-24,,routed (layout tool),106.4,,,142,18,,,deep.rst
"deep-table floorplan attempt 6, back-to-back tables apart (candidate base 1)",2026-12-24,,routed (layout tool),49.7,0,9.9,0,0,,84288,deep.rst
"deep-table candidate base 2, own spare mix",2026-12-24,d9e356b,sign-off failed (electrical: slew 330 ps at the scan-out gates),54.9,0,6.7,0,0,,85618,deep.rst
"deep-table candidate base 5, BUFx6f scan enable port buffer (frozen)",2026-12-24,1459eae,routed (layout tool),22.65,0,9.08,0,0,,,deep.rst
"deep-table base, first record run (one mutant survived)",2026-12-24,03b1f60,signed off; survivor answered by a better test,25.6,0,9.0,0,0,13030,85458,deep.rst
"deep-table base, signed off",2026-12-24,56242e8,signed off (deep-table base),25.6,0,9.0,0,0,13030,85458,deep.rst
"deep-table all-layer ECO, signed off",2026-12-24,56242e8,signed off (deep-table ECO),25.6,0,9.0,0,0,13042,85600,deep.rst
"deep-table metal-only ECO, first record run",2026-12-24,56242e8,sign-off failed (electrical: slew 363 ps at two spare buffers),25.6,0,9.0,0,0,13030,85458,deep.rst
"base, release 1.6, signed off",2026-12-25,b8d5f5e,signed off (base),75.7,0,2.0,0,0,10840,70907,ring_reset_repair.rst
"ECO, release 1.6, signed off",2026-12-25,b8d5f5e,signed off (ECO),75.9,0,2.3,0,0,10854,71094,ring_reset_repair.rst
"compact base, release 1.6, signed off",2026-12-25,9577891,signed off (compact base),43.6,0,7.9,0,0,10971,71582,ring_reset_repair.rst
"compact all-layer ECO, release 1.6, signed off",2026-12-25,19478a7,signed off (compact all-layer ECO),43.5,0,7.8,0,0,10985,71761,ring_reset_repair.rst
"compact metal-only ECO, release 1.6, signed off",2026-12-25,c3a7cf6,signed off (compact metal-only ECO),43.5,0,7.6,0,0,10971,71582,ring_reset_repair.rst
"low-power base, release 1.6, signed off",2026-12-25,dca4e4d,signed off (low-power base),64.5,0,8.1,0,0,11113,72844,ring_reset_repair.rst
"low-power all-layer ECO, release 1.6, signed off",2026-12-25,100c401,signed off (low-power all-layer ECO),64.3,0,8.1,0,0,11125,73010,ring_reset_repair.rst
"low-power metal-only ECO, release 1.6, signed off",2026-12-25,3c13c48,signed off (low-power metal-only ECO),64.6,0,8.2,0,0,11113,72844,ring_reset_repair.rst
"1.1 GHz base, release 1.6, signed off",2026-12-25,f661962,signed off (1.1 GHz base),39.9,0,10.4,0,0,10926,71313,ring_reset_repair.rst
"deep-table base, release 1.6, signed off",2026-12-25,551c8f3,signed off (deep-table base),50.1,0,8.9,0,0,13027,84982,ring_reset_repair.rst
"deep-table all-layer ECO, release 1.6, signed off",2026-12-25,5119e3b,signed off (deep-table all-layer ECO),49.8,0,8.9,0,0,13041,85155,ring_reset_repair.rst
"deep-table metal-only ECO, release 1.6, record run",2026-12-25,7f67c03,sign-off stopped (out of memory),,,,,,,84982,ring_reset_repair.rst
"deep-table metal-only ECO, release 1.6, signed off",2026-12-25,744a8f9,signed off (deep-table metal-only ECO),50.1,0,9.1,0,0,13027,84982,ring_reset_repair.rst
"1.1 GHz all-layer ECO, release 1.6, record run",2026-12-25,744a8f9,SIGNOFF FAIL (bench run; coverage, mutants and gate-level runs with it),41.6,0,10.4,0,0,10937,71442,ring_reset_repair.rst
"1.1 GHz metal-only ECO, release 1.6, record run",2026-12-25,002fb34,SIGNOFF OPEN (bench run; coverage, mutants and gate-level runs with it),40.0,0,10.4,0,0,10926,71313,ring_reset_repair.rst
"release runs of release 1.6 from a fresh clone",2026-12-25,002fb34,"eight SIGNOFF PASS with --release (base, ECO, four derivative bases, compact and low-power all-layer ECOs)",,,,,,,,release_1.6.rst
"1.1 GHz all-layer ECO, release 1.6, on the mended bench, signed off",2026-12-25,2d83fde,signed off (1.1 GHz all-layer ECO),41.6,0,10.4,0,0,10937,71442,fast_eco_bench.rst
"1.1 GHz metal-only ECO, release 1.6, on the mended bench, signed off",2026-12-25,2d83fde,signed off (1.1 GHz metal-only ECO),40.0,0,10.4,0,0,10926,71313,fast_eco_bench.rst
