run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slice_stand_in_rows,detailed placement (failed),,,,,,
slice_stand_in_placed,global placement,-289.9,-4227.3,22.1,,,5424
slice_rtl_100x131,global placement,-78.0,-230.8,12.9,,,7097
slice_rtl_114x153,global placement,-95.7,-297.0,11.9,,,7302
slice_rtl_ties,global placement,1.2,0.0,12.2,,,7333
top_polygon_pins,pin placement (failed),,,,,,
top_first_place,global placement,-4477.3,-12910054.5,-4555.1,,,3163
top_place,global placement,113.4,0.0,12.5,,,3165
slice_rtl_final_repair,global placement,-0.9,-1.4,12.0,,,7355
top_place_csr16,global placement,176.8,0.0,10.2,,,3194
slice_cts_delay_cells,clock tree,-5.8,-320.5,3.4,,,7651
slice_cts_plain_hold,clock tree,-10.6,-20.6,4.3,,,7744
slice_cts_entry_first,clock tree,-46.6,-8805.9,3.7,,,7797
slice_cts,clock tree,-25.6,-574.2,4.5,,,7750
slice_route_ingress_congestion,global route (failed),,,,23139,,7750
slice_onehot_pins,global placement,5.8,0.0,12.7,,,6946
slice_onehot_pins,clock tree,-66.2,-28479.4,2.8,,,7287
slice_route_hold_cells (plain buffers),global route (failed),,,,1941,,7287
slice_route_hold_cells (delay cells),detailed route (failed),2.8,0.0,4.6,0,,7231
top_route_pin_access,pin access (failed),60.1,0.0,4.1,,,3364
top_place_on_track,global placement,123.2,0.0,12.0,,,3141
top_route_strip_congestion (0.25),global route (stopped),84.6,0.0,3.8,7267,,3285
top_cts,clock tree,88.9,0.0,4.1,,,3283
top_route_strip_congestion (0.1),global route (stopped),88.9,0.0,4.1,694,,3283
slice_route_rect_only,detailed route (stopped),5.4,0.0,2.8,0,82,7206
top_cts_final_slice_pins,clock tree,53.6,0.0,3.4,1197,,3282
slice_route_trunk_spacing,detailed route,10.2,0.0,0.3,0,0,7206
slice_signoff_first,sign-off (SIGNOFF FAIL),9.9,0.0,-45.7,0,0,7206
top_route_strap_shadows (tree),clock tree,8.7,0.0,3.9,,,3315
top_route_strap_shadows (5%),global route (stopped),,,,,,3315
top_route_strap_shadows (no derate),global route,27.7,0.0,4.8,0,,3374
slice_power_grid (full-height strap pairs),global route (failed),-62.9,-24057.5,3.3,87,,7236
slice_power_grid (pairs cut back),global route (failed),-62.9,-24057.5,3.3,11,,7236
slice_signoff_regrid,detailed route,5.0,0.0,1.3,0,0,7270
slice_signoff_regrid (ECO),detailed route (stopped),1.8,0.0,,,1890,
slice_signoff_regrid,sign-off (SIGNOFF OPEN),4.4,0.0,1.3,0,0,7270
top_route_first (table guides),detailed route (failed),27.5,0.0,4.7,0,,3371
top_route_first,detailed route (stopped),22.2,0.0,5.0,0,19,3459
top_route_strip15,detailed route,70.2,0.0,-10.0,0,0,3304
top_route_strip15 (ECO),detailed route,-0.9,-0.9,3.9,,0,3394
top_route_strip15,sign-off (SIGNOFF FAIL),-0.9,-0.9,4.2,0,,3394
slice_signoff_r3,global route,10.2,0.0,5.0,0,,7276
slice_signoff_r3,detailed route,8.1,0.0,2.6,0,0,7276
slice_signoff_r3,sign-off (SIGNOFF FAIL on stale pending rows),8.9,0.0,2.6,0,0,7276
slice_signoff_r3,sign-off (SIGNOFF OPEN),8.9,0.0,2.6,0,0,7276
top_signoff_grid,global route,44.8,0.0,5.0,0,,3315
top_signoff_grid,detailed route,65.4,0.0,-7.9,0,0,3315
top_signoff_grid (ECO),detailed route,18.9,0.0,5.0,,0,3379
slice_signoff_r4,clock tree,-63.2,-25099.1,3.6,,,7177
slice_signoff_r4,global route,5.3,0.0,5.0,0,,7199
slice_signoff_r4,detailed route,8.1,0.0,2.5,0,0,7199
slice_signoff_r4,sign-off (SIGNOFF FAIL),17.8,0.0,-0.9,0,0,7199
slice_signoff_r4 (scan hold margin 15),global route (failed),,,,,,
slice_signoff_r4 (tree margin 30),clock tree,-17.7,-2760.2,3.9,,,7180
slice_signoff_r4 (tree margin 30),global route (failed),,,,,,
top_trial_r4,global route,19.8,0.0,15.0,0,,3467
top_trial_r4,detailed route,24.5,0.0,7.9,0,0,3467
top_trial_r4 (ECO),detailed route,-10.2,-19.0,6.7,,0,3542
slice_signoff_r5,global route,5.3,0.0,5.0,0,,7199
slice_signoff_r5,detailed route,6.8,0.0,1.5,0,0,7200
slice_signoff_r5,sign-off (SIGNOFF FAIL on stale pending rows),16.3,0.0,0.1,0,0,7200
top_signoff_r5,clock tree,64.7,0.0,3.0,,,3348
top_signoff_r5,global route,19.8,0.0,4.8,0,,3399
top_signoff_r5,detailed route,22.0,0.0,-2.6,0,0,3399
top_signoff_r5 (ECO),detailed route (stalled),24.3,0.0,4.7,,161,3445
top_signoff_r5 (ECO reroute),detailed route,23.9,0.0,5.0,,0,3445
top_signoff_r5 (ECO hold cells),detailed route,23.9,0.0,4.1,,0,3445
top_signoff_r5,sign-off (SIGNOFF FAIL on the slice's stale run),23.9,0.0,3.6,0,0,3445
slice_signoff_r5,sign-off (SIGNOFF OPEN),16.3,0.0,0.1,0,0,7200
slice_signoff_r6 (ECO slew step),detailed route,14.0,0.0,1.4,,47,7200
slice_signoff_r6 (ECO reroute),detailed route,17.7,0.0,0.4,,0,7200
slice_signoff_r6,sign-off (SIGNOFF FAIL on stale pending rows),16.5,0.0,0.2,0,0,7200
slice_signoff_r6,sign-off (SIGNOFF PASS),16.5,0.0,0.2,0,0,7200
top_signoff_r6 (ECO slew step),detailed route,23.9,0.0,4.1,,0,3445
make_signoff_clean (top),sign-off (SIGNOFF FAIL: setup -17.5 ps at SS and 12 slew pins),-17.5,-41.5,4.3,0,0,3419
make_signoff_clean (slice),sign-off (SIGNOFF OPEN; figures as slice_signoff_r5),16.3,0.0,0.1,0,0,7200
top_signoff_r6,sign-off (SIGNOFF OPEN on the two tool rows),23.9,0.0,3.6,0,0,3445
top_table_south (table 2 um above the notch; old tree and route stage),detailed route,34.3,0.0,2.2,0,0,3319
top_table_south (tree and strip repair),detailed route,26.6,0.0,-2.9,0,0,3476
top_table_south (2 um; new grid; make at 8 threads),ECO (not signed off: a clock leaf at 115 ps),9.1,0.0,-2.1,0,0,3501
slice_signoff_r7,sign-off (SIGNOFF PASS; database as slice_signoff_r6),16.5,0.0,0.2,0,0,7200
top_signoff_r7,sign-off (SIGNOFF FAIL: electrical on two clock-tree pins; ir and drc open on tool rows),68.7,0.0,4.3,0,0,3475
top_signoff_r8,sign-off (FAIL only on two pending rows that nothing fails any more; ir and drc open on tool rows),80.4,0.0,5.1,0,0,3462
top_signoff_r8 trial (one level fewer),detailed route (not kept: trunk 95.3%),24.4,0.0,-0.2,0,0,3473
top_signoff_r8 trial (leaves parted at 45 um),detailed route (not kept: trunk 94.8%),19.1,0.0,0.8,0,0,3461
make_signoff_r8 (lxc_slice),sign-off (SIGNOFF PASS; database as slice_signoff_r7),16.5,0.0,0.2,0,0,7200
make_signoff_r8 (lxc),sign-off (database as top_signoff_r8),80.4,0.0,5.1,0,0,3462
slice_clusters_28,global route (stopped: congestion after the second setup repair; trunk not routed),0.3,0.0,,,,
slice_clusters_24,ECO slew step (trunk 95.1%; the reroute step stopped by hand),32.2,0.0,3.6,0,105,7208
top_clusters_28,ECO (trunk 95.8%; on the slice views of make_signoff_r8),94.8,0.0,3.7,0,0,3436
slice_clusters_26,global route (stopped: congestion in the incremental route after the second setup repair),1.7,0.0,,,,
make_signoff_r9 (lxc_slice),ECO reroute (stopped by hand: 180 router markers after two rounds; trunk 94.99% routed),32.1,0.0,3.6,0,180,7208
top_signoff_r9,sign-off (SIGNOFF OPEN: ir and drc open on tool rows; trunk 95.8%),94.8,0.0,3.7,0,0,3436
make_signoff_r10 (lxc_slice),sign-off (SIGNOFF PASS; databases as make_signoff_r8),16.5,0.0,0.2,0,0,7200
make_signoff_r10 (lxc),detailed route (stopped by hand before the ECO; routed DEF as top_signoff_r9),74.1,0.0,-0.1,0,0,3420
make_signoff_r11 (lxc_slice),sign-off (SIGNOFF PASS; databases as make_signoff_r8; trunk 94.1%),16.5,0.0,0.2,0,0,7200
make_signoff_r11 (lxc),sign-off (SIGNOFF OPEN: ir and drc open on tool rows; databases as top_signoff_r9),94.8,0.0,3.7,0,0,3436
slice_trunk_guides,detailed route (trunk guides cut at the pins; trunk 96.11%),,,,0,0,
slice_trunk_remove,detailed route (failed: DRT-0218),,,,,,
slice_trunk_ndr34,detailed route (stopped by hand),,,,,,
slice_trunk_on_tracks,detailed route (trunk loads on the tracks; trunk 94.50%; stopped after the route stage),8.8,0.0,3.1,0,0,7200
make_signoff_r12 (lxc_slice),sign-off (SIGNOFF FAIL: hold -0.54 ps at FF and one data slew at 67.6 ps; trunk 96.1%; clock slew 42.9 ps),15.5,0.0,-0.5,0,0,7200
make_signoff_r12 (lxc),ECO (stopped: eco_slew does not look up a slice pin in its slew report; routed WNS +0.15 ps at SS),0.1,0.0,3.1,0,0,3404
slice_hold_margin_8,sign-off (SIGNOFF FAIL: 13 data slew pins over at SS from channel input delay cells; hold +2.9 ps at FF; trunk 95.9%; clock slew 39.3 ps),15.9,0.0,2.9,0,0,7232
top_ir_retry,sign-off (--only ir on the databases of make_signoff_r11: drop 4.2526% VDD and 5.004% VSS; the tool rows' figures),,,,,,
slice_eco_hold,sign-off (SIGNOFF PASS; make_signoff_r12's routed slice with the hold step and a second slew step; not recorded),14.9,0.0,5.0,0,0,7204
make_signoff_r13 (lxc_slice),sign-off (SIGNOFF PASS; release bars pass; trunk 95.3%; clock slew 37.5 ps),15.0,0.0,3.7,0,0,7213
make_signoff_r13 (lxc),sign-off (SIGNOFF OPEN: ir and drc open on tool rows; flat timing fails at -23.2 ps on slice 3's reset),30.5,0.0,4.9,0,0,3477
top_derated_views (lxc),sign-off (top rebuilt on make_signoff_r13's slice with derated view check arcs; not a make result; SIGNOFF FAIL on record alone (cell area 2.6% over the recorded) with ir and drc open on tool rows; flat timing -1.8 ps at SS on ch3_wr_ready),30.5,0.0,4.9,0,0,3566
top_balance (lxc),final database (top rebuilt on make_signoff_r13's slice with the top's registers balanced to the middle of the slices' window; not a make signoff result; flat timing +3.1 ps at SS; channel registers -12.5 to +18.2 ps from the top's mean),13.4,0.0,5.0,0,0,3519
make_signoff_r14 (lxc_slice),sign-off (SIGNOFF PASS; release bars pass; database byte for byte that of make_signoff_r13),15.0,0.0,3.7,0,0,7213
make_signoff_r14 (lxc),sign-off (SIGNOFF OPEN: ir and drc open on tool rows with their stand-ins passing; every own script passes; flat timing +3.1 ps at SS),13.4,0.0,5.0,0,0,3519
make_signoff_r15 (lxc_slice),sign-off (SIGNOFF PASS; hand-off SDC written one mode a session and checked; figures those of make_signoff_r14),15.0,0.0,3.7,0,0,7213
make_signoff_r15 (lxc),sign-off (SIGNOFF OPEN: ir and drc open on tool rows; every own script passes; flat timing +3.1 ps at SS),13.4,0.0,5.0,0,0,3519
top_ir_cut_pins (lxc),sign-off ir only (make_signoff_r15's top read with the slice's supply pins in pieces; passed at 0.94/1.03% but with no slice power as the checkout held no slice report; not a valid figure),13.4,0.0,5.0,0,,3519
slice_macro_pins (lxc_slice),sign-off drc and lvs only (tile-buffer cells given the LEF's pins in the slice GDS: 64 M4.W.5 with every pin drawn or signal pins on the pin purpose; 2286 nets open with the supply stripes alone; taken out),15.0,0.0,3.7,0,64,7213
top_tool_rows_retry2 (lxc),sign-off ir and drc only (make_signoff_r15's databases; 4.253/5.0046% and 2976 M4.W.3 as before),13.4,0.0,5.0,0,2976,3519
release_1_2_slice (lxc_slice),sign-off --release on make_signoff_r15's slice (SIGNOFF PASS; 29 passed with lock),15.0,0.0,3.7,0,0,7213
make_signoff_r16 (lxc_slice),sign-off (SIGNOFF PASS; database of make_signoff_r15; abstract with the supply straps in pieces of 5.4 um),15.0,0.0,3.7,0,0,7213
make_signoff_r16 (lxc),sign-off (ir passes at 0.95/1.05% in the power and ir run after the slice's; drc open on its tool row; every own script passes; flat timing +3.1 ps at SS; final DEF that of make_signoff_r15),13.4,0.0,5.0,0,0,3519
