run,stage,outline_um,cells,utilization_pct,wns_ns,tns_ns,bank_to_tap_wns_ns,hold_wns_ns,overflow,drc,cell_area_mm2,record
01,place,2680,62172,52.04,-0.320,-0.320,5.258,-0.097,2,not routed,1.102,01_first_cut_outline.rst
02,place,2840,62057,46.21,1.173,0.000,5.478,-0.005,0,not routed,1.102,02_outline_2840.rst
03,place,2840,61670,46.15,1.014,0.000,5.430,0.017,0,not routed,1.099,03_sram_view.rst
04,place,2840,61686,46.15,0.994,0.000,5.429,0.031,0,not routed,1.099,03_sram_view.rst
05,cts,2840,63801,47.46,1.433,0.000,5.293,0.100,-,not routed,1.175,05_back_end.rst
06,route,2840,65015,47.70,1.352,0.000,5.451,0.061,0,0,1.189,05_back_end.rst
07,final,2840,65015,47.70,1.352,0.000,5.451,0.061,0,0 router; deck partial,1.189,05_back_end.rst
08,route,2840,64503,47.51,1.026,0.000,5.548,0.096,0,0,1.178,08_corner_keepout.rst
09,signoff,2840,64503,47.51,1.009,0.000,5.548,0.092,0,0 router; 0 drc; lvs clean,1.178,09_signoff.rst
11a,global route,2840,-,-,1.191,0.000,-,-,3,not routed,-,11_closure.rst
11b,global route,2840,-,-,1.198,0.000,-,-,0,not routed,-,11_closure.rst
11c,global route,2840,-,-,1.208,0.000,-,0.100,0,not routed,-,11_closure.rst
11d,route,2840,-,-,1.155,0.000,5.792,0.051,0,0,-,11_closure.rst
11e,own checks (skew 0.341 over 0.30),2840,-,46.22,-,-,-,-,0,-,-,11_closure.rst
11f,signoff FAIL (placement electrical),2840,-,-,0.714,0.000,-,0.100,0,0 drc; lvs clean,1.195,11_closure.rst
11g,signoff,2840,64186,46.18,1.190,0.000,5.752,0.072,0,0 router; 0 drc; lvs clean,1.180,11_closure.rst
12,release signoff,2840,64186,46.18,1.190,0.000,5.752,0.072,0,0 router; 0 drc; lvs clean,1.180,12_release.rst
16,signoff (make signoff --record, empty build),2840,61431,45.72,1.096,0.000,5.733,0.096,0,0 router; 0 drc; lvs clean,1.074,17_release_1_1.rst
17,release signoff,2840,61431,45.72,1.096,0.000,5.733,0.096,0,0 router; 0 drc; lvs clean,1.074,17_release_1_1.rst
18,drc with the extra rules (release 1.1 build),2840,61431,45.72,,,,,,0 drc (862 rules),1.074,17_release_1_1.rst
19,"trial, capture constraints on the 1.1 layout (timing checks only)",2840,61431,45.72,1.096,0.000,,0.018,,,1.074,21_release_1_2.rst
20,"timing checks, scan-enable tree and capture repair (7d98d36)",2840,,,1.100,0.000,,0.091,0,,,21_release_1_2.rst
21,"timing checks, scan-enable tree held (b4f2d3a)",2840,61691,45.77,0.981,0.000,,0.070,0,,1.077,21_release_1_2.rst
22,"signoff (make signoff --record, empty build)",2840,61691,45.77,0.981,0.000,5.432,0.070,0,0 router; 0 drc; lvs clean,1.077,21_release_1_2.rst
23,release signoff,2840,61691,45.77,0.981,0.000,5.432,0.070,0,0 router; 0 drc; lvs clean,1.077,21_release_1_2.rst
24,"flow trial, capture-mode setup repair before the scan-enable tree (dropped)",2840,,,,,,,,,,21_release_1_2.rst
25,"place, collar strips at the SRAM halo",2840,,,0.679,0.000,5.321,-0.652,1,not routed,,22_release_1_3.rst
26,"place, collar strips set back 30 um",2840,,46.11,0.654,0.000,5.407,-0.576,1,not routed,,22_release_1_3.rst
27,"global route, stopped at one track of overflow at the notch corner",2840,,,0.913,0.000,,0.100,1,not routed,,22_release_1_3.rst
28,"route, cell keep-out at the notch corner (timing, power and gate checks)",2840,61351,46.16,1.102,0.000,5.554,0.103,0,0 router; 0 drc; lvs clean,1.204,22_release_1_3.rst
29,"signoff (make signoff --record, empty build)",2840,61351,46.16,1.102,0.000,5.554,0.103,0,0 router; 0 drc; lvs clean,1.204,22_release_1_3.rst
30,release signoff,2840,61351,46.16,1.102,0.000,5.554,0.103,0,0 router; 0 drc; lvs clean,1.204,22_release_1_3.rst
31,"route, spare groups kept out of the port strips, 120 um search (cells up to 269 um from a spare)",2840,,46.80,0.798,0.000,,0.094,,,,23_release_1_4.rst
32,"route, groups in the port strips, channel mouths kept free, 170 um search, two flops a group (48.87 mW)",2840,,46.87,0.738,0.000,,0.088,0,,,23_release_1_4.rst
33,"route, one flop a grid group in a checkerboard (working build, sign-off but for rebuilt and record)",2840,64790,46.63,1.188,0.000,5.173,0.090,0,0 router; 0 drc; lvs clean,1.238,23_release_1_4.rst
34,"signoff (make signoff --record, empty build)",2840,64790,46.63,1.188,0.000,5.173,0.090,0,0 router; 0 drc; lvs clean,1.238,23_release_1_4.rst
35,release signoff,2840,64790,46.63,1.188,0.000,5.173,0.090,0,0 router; 0 drc; lvs clean,1.238,23_release_1_4.rst
36,"extra DRC rules on the release GDS (signoff_full_drc, -j 4, 5 h 36 min)",2840,64790,46.63,,,,,,0 drc (862 rules),,23_release_1_4.rst
37,"ECO of revision 0x02, first mapping: a gate output named after the net of hold_address[7] (working build)",2840,64790,46.63,-1.363,-13.734,,0.090,0,,1.238,24_release_1_4_1.rst
38,"ECO, write data taken at the south edge: hold_wdata[1] 0.31 pF over its 0.30 pF limit (working build)",2840,64790,46.63,1.187,0.000,,0.090,0,,1.238,24_release_1_4_1.rst
39,"ECO, nearest copy of the write data, held wiring without the router's patches: 2 shorts, 5 spacing (working build, sign-off routing)",2840,64790,46.63,1.188,0.000,,0.090,0,2 shorts; 5 spacing,1.238,24_release_1_4_1.rst
40,"ECO with the patches held: scratch route without marker (working build, sign-off but for record)",2840,64790,46.63,1.188,0.000,5.163,0.090,0,0 router; 0 drc; lvs clean,1.238,24_release_1_4_1.rst
41,"signoff 1.4.1 (make signoff --record, empty build): base PASS, ECO failed rebuilt (views of an earlier ECO layout)",2840,64790,46.63,1.188,0.000,5.163,0.090,0,0 router; 0 drc; lvs clean,1.238,24_release_1_4_1.rst
42,"release signoff 1.4.1: base 31 passed, ECO 32 passed (checkout 4448cdb on the clean build)",2840,64790,46.63,1.188,0.000,5.163,0.090,0,0 router; 0 drc; lvs clean,1.238,24_release_1_4_1.rst
43,"extra DRC rules on the revision 0x02 GDS (eco_full_drc, 5 h 8 min)",2840,64790,46.63,,,,,,0 drc (862 rules),,24_release_1_4_1.rst
44,"bank_to_tap check under the old group on the 1.4 layout (working build): both window legs 0 of 256 endpoints in the group, check failed as expected; passed with the new group",2840,64790,46.63,1.188,0.000,5.173,0.090,0,0 router; 0 drc; lvs clean,1.238,25_bank_to_tap_group.rst
45,"signoff after the group change (make signoff --record, empty build of 1006403): base PASS 30, ECO PASS 31, GDS checksums unchanged",2840,64790,46.63,1.188,0.000,5.163,0.090,0,0 router; 0 drc; lvs clean,1.238,25_bank_to_tap_group.rst
46,"release signoff after the group change: base 31 passed, ECO 32 passed (checkout cbf8ba1 on the clean build of 1006403)",2840,64790,46.63,1.188,0.000,5.163,0.090,0,0 router; 0 drc; lvs clean,1.238,25_bank_to_tap_group.rst
