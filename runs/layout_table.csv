run,netlist_cells,stage,setup_wns_ss_ps,setup_tns_ss_ps,hold_wns_ss_ps,hold_wns_ff_ps,overflow_tracks,drc,core_area_um2,cells,utilization_pct,record
layout_r1_first_tree,40723,place,+51.5,0,,,,,22261,45361,55.4,layout_r1_first_tree.rst
layout_r1_first_tree,40723,cts,+31.5,0,+26.9,+4.7,,,22261,53948,59.3,layout_r1_first_tree.rst
layout_r2_macro_clock,40723,cts,+37.4,0,+26.8,+3.6,,,22261,50537,57.8,layout_r2_macro_clock.rst
layout_r3_real_netlist,45110,place,+59.5,0,,,,,23357,50570,55.6,layout_r3_real_netlist.rst
layout_r3_real_netlist,45110,cts,+38.0,0,+21.5,+4.3,,,23357,56400,58.3,layout_r3_real_netlist.rst
layout_r3_real_netlist,45110,grt,+20.0,0,,,179,,23357,,,layout_r3_real_netlist.rst
layout_r4_grt_reserve,45110,grt,+17.3,0,+21.2,+4.9,62,,23357,57658,58.7,layout_r4_grt_reserve.rst
layout_r5_compare_band,45110,grt,,,,,597,,23357,,,layout_r5_compare_band.rst
layout_r6_placer_capacity,45110,grt,,,,,406,,23357,,,layout_r6_placer_capacity.rst
layout_r7_routability_090,45110,grt,+27.3,0,+22.1,+5.1,3,,23357,57423,58.8,layout_r7_routability.rst
layout_r7_routability_085,45110,grt,+26.4,0,+15.2,+5.1,1,,23357,57789,58.9,layout_r7_routability.rst
layout_r7_routability_080,45110,grt,+17.1,0,+23.0,+6.0,3,,23357,58267,58.9,layout_r7_routability.rst
layout_r8_first_route,45110,route,+26.4 (grt),0,+15.2 (grt),+5.1 (grt),1,2014,23357,57789,58.9,layout_r8_first_route.rst
layout_r9_pin_tracks,45110,route,+22.1,0,+12.8,-4.1 (TNS -54.8),14,60,23357,57610,58.7,layout_r9_pin_tracks.rst
layout_r10_hold_margin,45110,route (final report stopped),+40.1,0,+27.2,+8.4,1,20,23357,60689,60.4,layout_r10_hold_margin.rst
layout_r11_first_final,45110,final (GDS),+38.5,0,+28.6,+8.7,8,0,23357,61330,60.2,layout_r11_first_final.rst
layout_r12_sensor_straps,45110,route (final report stopped),,,,,1,3,23357,,,layout_r12_sensor_straps.rst
layout_r13_final,45110,final (GDS),+34.1,0,+26.8,+10.9,1,3,23357,60987,60.0,layout_r13_final.rst
layout_r14_scan_order,45110,final (GDS),+25.5,0,+27.3,+12.3,15,0,23357,53003,58,layout_r14_scan_order.rst
layout_r15_pin_access,45110,route (final report stopped),,,,,2,3,23370,,,layout_r15_pin_access.rst
layout_r16_reset_hold,45110,final (GDS),+53.3,0,+37.8,+13.2,5,0,23370,53551,58,layout_r16_reset_hold.rst
layout_r17_final,45110,final (GDS),+78.3,0,+29.1,+7.0,1,0,23370,53450,58,layout_r17_final.rst
layout_r18_final,45110,final (GDS),+82.1,0,+29.9,+11.1,2,0,23370,53400,58,layout_r18_final.rst
signoff_r1_first_whole,45092,sign-off (layout r13),+46.6,0,+27.6,-69.2 (shift),,4,23357,60987,60.4,signoff_r1_first_whole.rst
signoff_r2_second_whole,45092,sign-off (layout r18),+77.4,0,+28.0,+3.8 (shift),,0,23370,53400,57.9,signoff_r2_second_whole.rst
signoff_r3_clean_rebuild,45092,clean rebuild and sign-off,+77.4,0,+28.0,+3.8 (shift),,0,23370,53400,57.9,signoff_r3_clean_rebuild.rst
layout_r19_shift_hold,45092,final (GDS),+83.5,0,+30.2,+13.0,1,0,23370,53411,58,layout_r19_shift_hold.rst
layout_r20_flush_bypass,44686,final (GDS),+53.9 (stage),0,+36.7 (stage),,,0,23356,53216,,throughput_flush_bubble.rst
layout_r21_frozen_outline,44686,final (GDS),+10.9 (stage),0,+40.4 (stage),,2,0,23370,53467,53.96,throughput_flush_bubble.rst
signoff_r4_record,44686,sign-off (layout r21 rebuilt),+24.8,0,+39.7,+13.7,2,0,23370,53467,53.96,signoff_r4_record.rst
release_1_0,44686,clean rebuild and sign-off --release,+24.8,0,+39.7,+13.7,2,0,23370,53467,53.96,release_1_0.rst
eco_r1_barrier,44650,ECO on the release database (GDS),+23.2,0,+39.7,+13.7,,0,23370,53556,53.96,eco_r1_barrier.rst
release_1_1,44650,clean rebuild of 1.0 then the ECO and sign-off --release of both (dece0ea),+23.2,0,+39.7,+13.7,,0,23370,53556,53.96,release_1_1.rst
spares_base,44650,spare cells on the release 1.1 database (GDS),+23.2,0,+39.8,+13.7,,0,23370,54136,53.96,spares_base.rst
metal_eco,44773,metal ECO on the spares base (GDS),+39.7,0,+39.8,+13.7,,0,23370,54136,53.96,metal_eco.rst
release_1_2,44773,clean rebuild of 1.0 then 1.1 then the spares base and the metal ECO with sign-off --release of all four (8577442),+39.7,0,+39.8,+13.7,,0,23370,54136,53.96,release_1_2.rst
g950_r1_first_layout,45220,final (GDS) and partial sign-off,+28.8,0,+34.0,+10.0,,0,23370,54232,54.11,g950_r1_first_layout.rst
g950_r2_port_buffers,45220,sign-off --record,+43.6,0,+33.2,+11.9,12,0,23370,54260,54.11,g950_r2_port_buffers.rst
release_1_3,45220,clean rebuild of 1.0 then 1.1 then the spares base then the metal ECO then the 950 MHz grade with sign-off --release of all five (1796e46),+43.6,0,+33.2,+11.9,12,0,23370,54260,54.11,release_1_3.rst
low_power_r1,44747,sign-off --record,+86.6,0,+18.5,+9.3,21,0,23370,53775,53.98,low_power_r1.rst
release_1_4,44747,clean rebuild of 1.0 then 1.1 then the spares base then the metal ECO then the 950 MHz grade then the low-power grade with sign-off --release of all six (c966de0),+86.6,0,+18.5,+9.3,21,0,23370,53775,53.98,release_1_4.rst
release_1_5,44747,clean rebuild of 1.0 then 1.1 then the spares base then the metal ECO then the 950 MHz grade then the low-power grade then release 1.5 on the grade's database with sign-off --release of all seven (5215ef5),+86.6,0,+18.5,+9.3,21,0,23370,53775,53.98,release_1_5.rst
compact_r1,44747,sign-off (record missing),+54.6,0,+18.5,+11.0,95,0,19320,54539,65.30,compact_r1.rst
compact_r2,44747,sign-off (record missing),+44.2,0,+34.2,+10.5,86,0,19320,53684,65.30,compact_r2.rst
compact_r3,44747,sign-off --record,+71.0,0,+23.4,+6.9,145,0,19320,53691,65.30,compact_r3.rst
compact_r4,44747,sign-off --record,+27.1,0,+30.3,+14.4,62,0,19320,54037,65.30,compact_r4.rst
release_1_6,44747,clean rebuild of 1.0 then 1.1 then the spares base then the metal ECO then the 950 MHz grade then the low-power grade then release 1.5 then the compact grade with sign-off --release of all eight (3632af3),+27.1,0,+30.3,+14.4,62,0,19320,54037,65.30,release_1_6.rst
rf64_r1,44336,flow only (no sign-off),+91.2,0,+26.9,,33,0,18106,52996,64.89,rf64_r1.rst
rf64_r2,42090,flow only (no sign-off),+83.5,0,+32.9,,2,0,17831,49491,64.92,rf64_r2.rst
r161_r1,44888,sign-off --only slack on the routed block before the ECO,-3.6,-5.2,,+12.8,107,0,19320,55315,65.37,r161_r1.rst
r161_r1,44888,sign-off --record after the ECO of 17 threshold swaps (own clock check failed at 92.7 ps),+6.4,0,+34.2,+12.8,107,0,19320,55318,65.37,r161_r1.rst
r161_r1,44888,sign-off --record after the ECO with three SRAM pair buffers (Liberty alert bound failed at 178.1 ps),+13.1,0,+34.2,+12.8,107,0,19320,55318,65.37,r161_r1.rst
r161_r1,44888,sign-off --record after the ECO with the sensor clock moved and five hold buffers (release database),+11.5,0,+34.5,+12.8,107,0,19320,55323,65.37,r161_r1.rst
