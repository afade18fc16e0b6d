run,block,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,utilization_pct,slvt_pct,record
1,vd_tile,place,-31.0,-2793.2,3.4,0,,20116,2467.3,60.5,0.0,vd_tile_1_first_placement.rst
2,vd_tile,place,-23.5,-1358.8,14.6,0,,21530,2621.6,59.7,0.0,vd_tile_2_flop_polarity.rst
3,vd_tile,place,-30.6,-2316.3,1.2,0,,21770,2751.3,60.0,0.0,vd_tile_3_scan.rst
4,vd_tile,place,-3.8,-38.8,5.4,0,,21679,2747.8,59.9,0.0,vd_tile_4_scan_sizing.rst
5,vd_tile,cts,-17.3,-463.5,8.6,,,22484,2876.8,62.8,0.0,vd_tile_5_clock_tree.rst
6,vd_top,place,63.3,0.0,-143.6,0,,22182,3077.8,49.4,0.0,vd_top_1_floorplan.rst
7,vd_tile,cts,-1.4,-3.6,8.6,,,21952,2836.1,63.4,0.0,vd_tile_6_clock_gates.rst
8,vd_tile,cts,-9.6,-62.6,9.8,,,21462,2749.1,61.4,0.0,vd_tile_6_clock_gates.rst
9,vd_tile,route,-24.4,-266.6,15.0,0,6,,,,0.0,vd_tile_7_route.rst
10,vd_tile,final,-5.4,-5.4,8.3,0,0,22085,2801.1,63.1,2.1,vd_tile_7_route.rst
11,vd_top,place,90.7,0.0,,1694,,22421,3079.2,51.8,0.0,vd_top_2_outline.rst
12,vd_top,place,35.6,0.0,16.2,423,,22251,3067.8,52.8,0.0,vd_top_2_outline.rst
13,vd_top,cts,,,-152.0,,,,,,,vd_top_3_clock_tree.rst
14,vd_top,cts,39.1,,-152.5,,,,,,,vd_top_4_clock_taps.rst
15,vd_tile,final,4.4,0.0,10.4,0,0,23464,2970.1,63.9,1.0,vd_tile_8_rerun.rst
16,vd_tile,final,2.5,0.0,10.3,0,0,23453,2971.0,63.9,1.0,vd_tile_9_taps.rst
17,vd_top,place,24.4,0.0,,0,,,,52.0,0.0,vd_top_5_clock_trunk.rst
18,vd_top,cts,4.1,0.0,10.0,,,27665,3554.6,,0.0,vd_top_5_clock_trunk.rst
19,vd_top,route,-9.8,-9.8,-38.3,0,,,,,0.0,vd_top_5_clock_trunk.rst
20,vd_top,final,-18.2,-18.2,-7.1,0,18,,,,0.0,vd_top_5_clock_trunk.rst
21,vd_top,place,-1.5,-16.2,,,,22277,3096.1,52.0,0.0,vd_top_6_rebuild.rst
22,vd_top,cts,-1.5,-7.3,-19.6,,,27791,3611.6,,0.0,vd_top_6_rebuild.rst
23,vd_top,route,5.1,0.0,-8.2,0,0,28620,3700.4,,0.0,vd_top_6_rebuild.rst
24,vd_top,final,47.5,0.0,4.2,0,463,28679,3706.5,53.3,0.0,vd_top_6_rebuild.rst
25,vd_top,place,30.1,0.0,7.3,0,,22215,3089.3,52.0,0.0,vd_top_7_grid.rst
26,vd_top,cts,6.8,0.0,-9.6,,,27808,3607.3,,0.0,vd_top_7_grid.rst
27,vd_top,route,-82.1,-11411.6,-13.9,0,0,29182,3822.1,,0.0,vd_top_7_grid.rst
28,vd_top,final,-225.6,-746.5,2.4,0,65,29456,3849.2,53.5,0.0,vd_top_7_grid.rst
29,vd_top,final,58.9,0.0,0.5,0,0,28917,3781.9,53.4,0.0,vd_top_8_channel.rst
30,vd_top,final,56.7,0.0,-0.2,0,0,28943,3783.9,53.4,0.0,vd_top_8_channel.rst
31,vd_top,final,51.1,0.0,3.3,0,0,29235,3805.3,53.4,0.0,vd_top_9_closure.rst
32,vd_tile,final,-13.9,-85.6,7.3,0,,23504,2975.7,63.5,1.6,vd_top_10_clean_rebuild.rst
33,vd_tile,route,-59.1,-1346.6,11.8,0,,,,,,vd_top_10_clean_rebuild.rst
34,vd_tile,final,1.5,0.0,9.0,0,0,23353,2957.1,63.1,0.2,vd_top_10_clean_rebuild.rst
35,vd_top,final,45.2,0.0,7.8,0,0,29611,3824.9,53.5,0.0,vd_top_10_clean_rebuild.rst
36,vd_tile,final,1.5,0.0,9.0,0,0,23353,2957.1,63.1,0.2,vd_top_11_release_rebuild.rst
37,vd_top,final,13.7,0.0,7.9,0,0,29635,3827.2,53.3,0.0,vd_top_11_release_rebuild.rst
38,vd_top,final,13.7,0.0,7.9,0,0,29635,3827.2,53.3,0.0,vd_top_11_release_rebuild.rst
39,vd_top,final,8.8,0.0,8.0,0,0,29635,3827.2,53.3,0.0,vd_top_11_release_rebuild.rst
40,vd_top,cts,0.9,0.0,1.1,,,27938,3617.1,,0.0,vd_top_12_hold_recovery.rst
41,vd_top,cts,24.1,0.0,5.5,,,24013,3328.5,,0.0,vd_top_12_hold_recovery.rst
42,vd_top,route,-2.2,-8.5,-8.2,0,0,24623,3442.1,,0.0,vd_top_12_hold_recovery.rst
43,vd_tile,final,1.5,0.0,9.0,0,0,23353,2957.1,63.1,0.2,vd_top_13_release_build.rst
44,vd_top,final,79.3,0.0,4.6,0,0,24805,3461.5,52.7,0.0,vd_top_13_release_build.rst
45,vd_tile,final,1.5,0.0,9.0,0,0,23353,2957.1,63.1,0.2,vd_top_14_release_build.rst
46,vd_top,final,15.5,0.0,2.6,0,0,25177,3482.9,52.7,0.0,vd_top_14_release_build.rst
47,vd_tile,final,1.5,0.0,9.0,0,0,23353,2957.1,63.1,0.2,vd_top_15_release_build.rst
48,vd_top,final,15.3,0.0,9.1,0,0,25685,3520.5,52.8,0.0,vd_top_15_release_build.rst
50,vd_tile,final,1.5,0.0,9.0,0,0,23353,2957.1,63.1,0.2,vd_top_16_release_build.rst
51,vd_top,final,22.6,0.0,8.0,0,0,25565,3518.3,52.8,0.0,vd_top_16_release_build.rst
52,vd_tile,final,1.5,0.0,9.0,0,0,23353,2957.1,63.1,0.2,vd_top_17_release_build.rst
53,vd_top,final,84.1,0.0,9.2,0,0,25564,3526.4,52.8,0.1,vd_top_17_release_build.rst
54,vd_tile,final,1.5,0.0,9.0,0,0,23353,2957.1,63.1,0.2,vd_top_17_release_build.rst
