run,stage,lanes,cells,cell_area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,record
synthesis_lanes2,synthesis,2,74604,11126.6,-16,,,,,synthesis_lanes.rst
synthesis_lanes1,synthesis,1,67023,10145.4,-14,,,,,synthesis_lanes.rst
place_01,placement,2,,13013,-63.3,-3478,,,,place_01_first.rst
place_01,global route,2,,13013,-35.6,-622,,0,,place_01_first.rst
place_02,placement,2,,12978,-52.8,-898,,,,place_02_bank_outputs.rst
place_02,global route,2,,12978,-33.1,-474,,0,,place_02_bank_outputs.rst
place_03,placement,2,,12978,-52.9,-894,,,,place_03_bump_grid.rst
place_03,global route,2,,12978,-34.4,-436,,0,,place_03_bump_grid.rst
place_04,placement,2,,12978,-51.4,-515,,,,place_04_bank_readers.rst
place_04,global route,2,,12978,-31.6,-309,,0,,place_04_bank_readers.rst
place_05,placement,1,67023,12018,-167.0,-49808,,,,place_05_one_lane.rst
place_05,global route,1,67023,12018,-140.9,-41332,,0,,place_05_one_lane.rst
place_06,placement,2,74604,12974,-67.7,-661,,,,place_06_resynthesis.rst
place_06,global route,2,74604,12974,-33.6,-569,,0,,place_06_resynthesis.rst
place_07_before,placement,2,74416,12986,-77.4,-979,,,,place_07_bank_ports.rst
place_07_before,global route,2,74416,12986,-22.3,-303,,0,,place_07_bank_ports.rst
place_07,placement,2,82600,14353,-23.7,-337,,,,place_07_bank_ports.rst
place_07,global route,2,82600,14353,-21.2,-687,,0,,place_07_bank_ports.rst
cts_01,clock tree,2,74416,15182.3,0.2,0,2.2,,,cts_01_first_tree.rst
route_01,global route,2,74416,15823.1,8.1,0,10.0,0,,route_01_first_route.rst
route_01,detailed route,2,74416,15823.1,18.7,0,4.9,,0,route_01_first_route.rst
route_01,sign-off,2,74416,15823.1,27.4,0,-2.2,,,route_01_first_route.rst
route_02,clock tree,2,82600,17029.6,0.4,0,-7.4,,,route_02_port_buffers.rst
route_02,global route,2,82600,18251.0,22.2,0,14.6,0,,route_02_port_buffers.rst
route_02,detailed route,2,82600,18251.0,11.2,0,7.3,,0,route_02_port_buffers.rst
route_02,sign-off,2,82600,18251.0,12.0,0,-12.4,,,route_02_port_buffers.rst
route_03,clock tree,2,82600,19628.3,10.3,0,29.2,,,route_03_hold_margin.rst
route_03,global route,2,82600,20025.6,22.7,0,26.8,0,,route_03_hold_margin.rst
route_03,detailed route,2,82600,20025.6,27.7,0,16.8,,0,route_03_hold_margin.rst
route_03,sign-off,2,82600,20025.6,22.5,0,15.2,,,route_03_hold_margin.rst
place_08,placement,2,82600,14557.4,-167.5,-855,,,,place_08_resized_outline.rst
place_08,global route,2,82600,14557.4,-64.6,-498,,0,,place_08_resized_outline.rst
place_08b,placement,2,82600,14810.3,-65.3,-123,,,,place_08_resized_outline.rst
place_08b,global route,2,82600,14810.3,7.5,0,,0,,place_08_resized_outline.rst
place_08c,placement,2,82600,14906.1,35.7,0,,,,place_08_resized_outline.rst
place_08c,global route,2,82600,14906.1,39.5,0,,0,,place_08_resized_outline.rst
place_08c,clock tree,2,82600,,-24.2,-552,-113.8,,,place_08_resized_outline.rst
signoff_01,sign-off,2,74416,,27.4,0,-2.2,,,signoff_01_first_whole.rst
signoff_02,sign-off,2,82600,20025.6,22.5,0,15.2,,0,signoff_02_whole.rst
place_09a,placement,2,82600,14947.1,35.6,0,,,,place_09_bus_outputs_and_hold.rst
place_09a,global route,2,82600,14947.1,40.1,0,,0,,place_09_bus_outputs_and_hold.rst
place_09a,clock tree,2,82600,,-15.9,-85,10.0,,,place_09_bus_outputs_and_hold.rst
place_09a,detailed route,2,82600,,-10.4,-12,-2.7,,0,place_09_bus_outputs_and_hold.rst
place_09b,placement,2,82600,15090.9,22.7,0,,,,place_09_bus_outputs_and_hold.rst
place_09b,global route,2,82600,15090.9,29.9,0,,0,,place_09_bus_outputs_and_hold.rst
place_09b,clock tree,2,82600,16708.8,9.6,0,9.9,,,place_09_bus_outputs_and_hold.rst
place_09b,detailed route,2,82600,17206.3,19.5,0,7.1,,0,place_09_bus_outputs_and_hold.rst
place_09b,sign-off,2,82600,17206.3,33.4,0,6.4,,,place_09_bus_outputs_and_hold.rst
place_09c,detailed route,2,82600,17278.3,10.9,0,5.0,,0,place_09_bus_outputs_and_hold.rst
signoff_03,placement,2,82600,15090.9,22.7,0,,,,signoff_03_whole.rst
signoff_03,global route,2,82600,17278.8,12.3,0,10.2,0,,signoff_03_whole.rst
signoff_03,detailed route,2,82600,17278.8,11.2,0,5.1,,0,signoff_03_whole.rst
signoff_03,sign-off,2,82600,17278.8,25.6,0,5.6,,0,signoff_03_whole.rst
eco_01,eco round,2,82600,,15.2,0,5.1,,0,eco_01_threshold_swaps.rst
eco_01,sign-off,2,82600,,13.9,0,5.6,,0,eco_01_threshold_swaps.rst
cts_03_c1,detailed route,2,82600,16554.6,33.5,0,-0.8,,0,cts_03_designed_tree.rst
cts_03_c2,placement,2,82600,15311.0,-210.8,-1049,,,,cts_03_designed_tree.rst
cts_03_c2,clock tree,2,82600,16721.1,11.6,0,10.1,,,cts_03_designed_tree.rst
cts_03_c2,global route,2,82600,16955.9,29.8,0,10.4,1,,cts_03_designed_tree.rst
cts_03_c2,detailed route,2,82600,16955.9,37.6,0,-3.2,,0,cts_03_designed_tree.rst
signoff_04,sign-off,2,82584,16955.9,46.7,0,8.1,,0,signoff_04_whole.rst
eco_02,eco round,2,82584,,15.1,0,1.7,,0,eco_02_new_base.rst
eco_02,sign-off,2,82584,,17.3,0,8.1,,,eco_02_new_base.rst
release_1_0_cse,release sign-off,2,82584,16955.9,46.7,0,8.1,,0,release_1_0.rst
release_1_0_cse_eco,release sign-off,2,82584,16956,17.3,0,8.1,,0,release_1_0.rst
place_10a,placement,2,82600,15311.0,-26.2,-214,,,,place_10_band_groups.rst
place_10a,clock tree,2,82600,16552.5,16.6,0,8.4,,,place_10_band_groups.rst
place_10a,global route,2,82600,16895.0,24.1,0,10.2,2,,place_10_band_groups.rst
place_10a,detailed route,2,82600,16895.0,29.3,0,-11.4,,0,place_10_band_groups.rst
place_10b,placement,2,82600,15311.0,-26.2,-214,,,,place_10_band_groups.rst
place_10b,clock tree,2,82600,16496.1,7.8,0,8.3,,,place_10_band_groups.rst
place_10b,global route,2,82600,16763.6,23.8,0,10.3,4,,place_10_band_groups.rst
place_10b,detailed route,2,82600,16763.6,26.9,0,-12.7,,0,place_10_band_groups.rst
route_04,placement,2,82445,15313.5,-10.2,-51,,,,route_04_room_rule_layout.rst
route_04,clock tree,2,82445,16425.2,5.4,0,10.0,,,route_04_room_rule_layout.rst
route_04,global route,2,82445,16558.9,24.1,0,10.3,3,,route_04_room_rule_layout.rst
route_04,detailed route,2,82445,16558.9,31.7,0,-8.2,,0,route_04_room_rule_layout.rst
route_04,eco round,2,82445,,15.3,0,2.4,,0,route_04_room_rule_layout.rst
signoff_05_cse,sign-off,2,82445,16559,37.2,0,3.4,,0,signoff_05_whole.rst
signoff_05_cse_eco,sign-off,2,82445,16559,13.8,0,9.5,,0,signoff_05_whole.rst
place_11,placement,2,82445,15312.1,-10.2,-51,,,,place_11_chain_heads.rst
place_11,clock tree,2,82445,16370.0,3.4,0,10.0,,,place_11_chain_heads.rst
place_11,global route,2,82445,16579.0,25.4,0,10.1,6,,place_11_chain_heads.rst
place_11,detailed route,2,82445,16579.0,25.2,0,-13.4,,0,place_11_chain_heads.rst
place_11,eco round,2,82445,,15.1,0,3.6,,0,signoff_06_whole.rst
signoff_06_cse,sign-off,2,82445,16579,33.5,0,8.6,,0,signoff_06_whole.rst
signoff_06_cse_eco,sign-off,2,82445,16579,10.7,0,8.6,,0,signoff_06_whole.rst
release_1_1_cse,release sign-off,2,82445,16579,33.5,0,8.6,,0,release_1_1.rst
release_1_1_cse_eco,release sign-off,2,82445,16579,10.7,0,8.6,,0,release_1_1.rst
measure_01,sign-off slack,2,82445,16579,33.5,0,8.6,,,measure_01_release_1_1.rst
hold_01,placement,2,82445,15313.1,-10.2,-51,,,,hold_01_bank_clocks.rst
hold_01,clock tree,2,82445,15754.5,29.8,0,,,,hold_01_bank_clocks.rst
hold_01,global route,2,82445,15805.4,25.6,0,,0,,hold_01_bank_clocks.rst
hold_01,hold repair,2,82445,16059.5,26.0,0,4.9,,0,hold_01_bank_clocks.rst
hold_01,eco round,2,82445,,15.2,0,4.9,,0,hold_01_bank_clocks.rst
signoff_07_cse,sign-off (FAIL: electrical),2,82445,16060,33.4,0,4.9,,0,signoff_07_base.rst
signoff_07_cse_eco,partial sign-off,2,82445,16060,18.0,0,4.9,,,signoff_07_base.rst
hold_02,hold repair,2,82445,16062.3,26.0,0,4.9,,0,signoff_07_base.rst
signoff_08_cse,sign-off,2,82445,16062,33.4,0,4.9,,0,signoff_08_base.rst
signoff_08_cse_eco,partial sign-off,2,82445,16062,18.1,0,4.9,,,signoff_08_base.rst
repair_01,synthesis,2,83511,,-415.9,,,,,signoff_09_repair.rst
repair_02,synthesis,2,82056,,-190.6,,,,,signoff_09_repair.rst
repair_02,placement,2,82056,15241.1,-22.4,-167,,,,signoff_09_repair.rst
repair_02,global route,2,82056,15753.5,23.9,0,,0,,signoff_09_repair.rst
repair_02,hold repair,2,82056,16057.7,25.2,0,8.6,,0,signoff_09_repair.rst
signoff_09_slack,partial sign-off (FAIL: shift hold),2,82056,16057.7,32.6,0,-44.2,,,signoff_09_repair.rst
repair_03,hold repair,2,82056,16058.9,25.2,0,8.6,,0,signoff_09_repair.rst
repair_03,eco round,2,82056,,15.2,0,8.6,,0,signoff_09_repair.rst
signoff_09_cse,sign-off,2,82040,16059,32.5,0,6.0,,0,signoff_09_repair.rst
signoff_09_cse_eco,sign-off,2,82040,16059,12.8,0,6.0,,0,signoff_09_repair.rst
