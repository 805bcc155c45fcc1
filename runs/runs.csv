run,design,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
r01_lane_depths,pa_lane,synthesis,,,,,,1842.3,r01_lane_depths.rst
r02_lane_first_place,pa_lane,3_3_place,145.1,0.0,19.1,,,1644.0,r02_lane_first_place.rst
r03_lane_equivalence,pa_lane,3_2_scan,,,,,,,r03_lane_equivalence.rst
r04_top_grid,totana_pa,1_floorplan,,,,,,,r04_top_grid.rst
r05_top_scan_pins,totana_pa,3_3_place,-26.3,-26.3,15.4,,,4372.4,r05_top_scan_pins.rst
r06_flow_checks,pa_lane,3_2_scan,,,,,,,r06_flow_checks.rst
r07_both_levels,pa_lane,3_3_place,225.9,0.0,15.7,,,2135.4,r07_both_levels.rst
r07_both_levels,totana_pa,3_3_place,48.6,0.0,13.9,,,4400.3,r07_both_levels.rst
r08_integrated_rtl,pa_lane,3_3_place,221.8,0.0,15.9,,,2135.4,r08_integrated_rtl.rst
r08_integrated_rtl,totana_pa,3_3_place,47.0,0.0,15.3,,,4227.0,r08_integrated_rtl.rst
r09_lane_routed,pa_lane,gds,184.4,0.0,8.7,0,0,2161.5,r09_lane_routed.rst
r10_top_trunk,totana_pa,gds,34.1,0.0,7.0,2,0,4584.6,r10_top_trunk.rst
r11_macro_tracks,totana_pa,5_1_grt,,,,,,,r11_macro_tracks.rst
r12_lane_signoff,pa_lane,signoff,206.2,0.0,9.5,0,0,2145.8,r12_lane_signoff.rst
r13_top_signoff,totana_pa,signoff,16.2,0.0,7.3,2,0,4524.7,r13_top_signoff.rst
r14_gatesim_and_ci,totana_pa,gatesim,,,,,,,r14_gatesim_and_ci.rst
r15_lane_signoff_pass,pa_lane,signoff,206.2,0.0,9.5,0,0,2145.8,r15_lane_signoff_pass.rst
r16_measurements,totana_pa,measure,7.2,0.0,7.2,,,,r16_measurements.rst
r17_top_ir,totana_pa,signoff,29.8,0.0,4.9,,0,,r17_top_ir.rst
r18_mutants,totana_pa,rtl,,,,,,,r18_mutants.rst
r19_view_readback,totana_pa,handoff,,,,,,,r19_view_readback.rst
r20_release_run,totana_pa,signoff,29.7,0.0,6.9,,0,4509.2,r20_release_run.rst
r20_release_run,pa_lane,signoff,200.4,0.0,4.3,,0,2142.5,r20_release_run.rst
r21_flat_reference,totana_pa,measure,27.9,0.0,4.0,,,,r21_flat_reference.rst
r22_release_1_0,totana_pa,signoff,29.7,0.0,6.9,,0,4509.2,r22_release_1_0.rst
r22_release_1_0,pa_lane,signoff,200.4,0.0,4.3,,0,2142.5,r22_release_1_0.rst
r23_lane_order_eco,totana_pa_eco,gds,26.8,0.0,6.8,,0,,r23_lane_order_eco.rst
r24_release_1_1,pa_lane,signoff,200.4,0.0,4.3,,0,2142.5,r24_release_1_1.rst
r24_release_1_1,totana_pa,signoff,29.7,0.0,6.9,,0,4509.2,r24_release_1_1.rst
r24_release_1_1,totana_pa_eco,signoff,29.8,0.0,6.9,,0,4599.9,r24_release_1_1.rst
r25_release_1_1,pa_lane,signoff,200.4,0.0,4.3,,0,2142.5,r25_release_1_1.rst
r25_release_1_1,totana_pa,signoff,29.7,0.0,6.9,,0,4509.2,r25_release_1_1.rst
r25_release_1_1,totana_pa_eco,signoff,26.7,0.0,6.9,,0,4563.6,r25_release_1_1.rst
r26_burst_end_eco,totana_pa_1_2,signoff,25.5,0.0,6.9,,0,4618.0,r26_burst_end_eco.rst
r27_release_1_2,pa_lane,signoff,200.4,0.0,4.3,,0,2142.5,r27_release_1_2.rst
r27_release_1_2,totana_pa,signoff,29.7,0.0,6.9,,0,4509.2,r27_release_1_2.rst
r27_release_1_2,totana_pa_1_2,signoff,25.5,0.0,6.9,,0,4618.0,r27_release_1_2.rst
r28_release_1_2,pa_lane,signoff,200.4,0.0,4.3,,0,2142.5,r28_release_1_2.rst
r28_release_1_2,totana_pa,signoff,29.7,0.0,6.9,,0,4509.2,r28_release_1_2.rst
r28_release_1_2,totana_pa_1_2,signoff,25.5,0.0,6.9,,0,4618.0,r28_release_1_2.rst
r29_release_2_0,totana_pa_2_0,signoff,41.1,0.0,9.3,,0,4050.6,r29_release_2_0.rst
r30_release_2_0,pa_lane,signoff,200.4,0.0,4.3,,0,2142.5,r30_release_2_0.rst
r30_release_2_0,totana_pa_2_0,signoff,41.1,0.0,9.3,,0,4050.6,r30_release_2_0.rst
r30_release_2_0,totana_pa_1_2,signoff,25.5,0.0,6.9,,0,4618.0,r30_release_2_0.rst
r31_ci_order,totana_pa_1_2,ci,,,,,,,r31_ci_order.rst
r32_release_3_0_repairs,pa_lane_3_0,signoff,204.2,0.0,8.6,,0,2137.7,r32_release_3_0_repairs.rst
r32_release_3_0_repairs,totana_pa_3_0,signoff,15.2,0.0,7.9,,0,,r32_release_3_0_repairs.rst
r32_release_3_0_repairs,totana_pa_3_0,flat timing,49.2,0.0,-5.9,,,,r32_release_3_0_repairs.rst
r33_release_3_0,pa_lane_3_0,signoff,204.2,0.0,8.6,,0,2137.7,r33_release_3_0.rst
r33_release_3_0,totana_pa_3_0,signoff,53.9,0.0,5.9,,0,4745.2,r33_release_3_0.rst
r34_release_3_0,pa_lane_3_0,route,185.9,0.0,8.2,,0,2155.5,r34_release_3_0.rst
r34_release_3_0,totana_pa_3_0,flat timing,18.4,0.0,-3.1,,,,r34_release_3_0.rst
r34_release_3_0,totana_pa_3_0,flat timing,37.5,0.0,2.8,,,,r34_release_3_0.rst
r34_release_3_0,pa_lane_3_0,signoff,203.3,0.0,8.6,,0,2134.6,r34_release_3_0.rst
r34_release_3_0,totana_pa_3_0,signoff,21.1,0.0,8.8,,0,4751.9,r34_release_3_0.rst
r34_release_3_0,totana_pa_3_0,flat timing,19.6,0.0,8.4,,,,r34_release_3_0.rst
r35_release_3_1,pa_lane_3_1,route,181.4,0.0,8.1,,0,2167.4,r35_release_3_1.rst
r35_release_3_1,totana_pa_3_1,route,28.0,0.0,8.0,,0,5099.3,r35_release_3_1.rst
r35_release_3_1,pa_lane_3_1,rtl,,,,,,,r35_release_3_1.rst
r35_release_3_1,pa_lane_3_1,signoff,196.9,0.0,8.5,,0,2146.5,r35_release_3_1.rst
r35_release_3_1,totana_pa_3_1,signoff,34.7,0.0,9.3,,0,4860.3,r35_release_3_1.rst
r35_release_3_1,totana_pa_3_1,flat timing,27.0,0.0,8.7,,,,r35_release_3_1.rst
r36_release_3_2,pa_lane_3_2,signoff,196.9,0.0,8.5,,0,2146.5,r36_release_3_2.rst
r36_release_3_2,totana_pa_3_2,signoff,28.4,0.0,8.1,,0,4806.9,r36_release_3_2.rst
r36_release_3_2,totana_pa_3_2,flat timing,28.0,0.0,8.3,,,,r36_release_3_2.rst
r36_release_3_2,totana_pa_3_2,development slack,28.4,0.0,8.1,,,,r36_release_3_2.rst
r36_release_3_2,totana_pa_3_2,bench mutant 95 forced,,,,,,,r36_release_3_2.rst
r37_release_3_3,pa_lane_3_3,signoff,196.9,0.0,8.5,,0,2146.5,r37_release_3_3.rst
r37_release_3_3,totana_pa_3_3,signoff,20.6,0.0,9.7,,0,5083.5,r37_release_3_3.rst
r37_release_3_3,totana_pa_3_3,flat timing,19.5,0.0,6.7,,,,r37_release_3_3.rst
r37_release_3_3,totana_pa_3_3,development slack release 3.2 settings,1.0,0.0,8.7,,,,r37_release_3_3.rst
r37_release_3_3,totana_pa_3_3,development slack global-routing margin,6.5,0.0,2.3,,,,r37_release_3_3.rst
