run,stage,std_cells,std_area_um2,core_um,core_mm2,utilization_pct,placement_overflow,wns_core_clk_ns,wns_all_ns,tns_all_ns,hold_fast_ns,drc_markers,record
synth_full_core,synthesis,110007,1423364,,,,,,,,,,synth_full_core.rst
lanes_3,synthesis,147311,,,,,,,,,,,lane_count.rst
place_first,global placement,66552,,2475.36 x 2079.00,5.146,54.2,0.10,-0.678,-16.960,-870.913,,not routed,floorplan_sizing.rst
place_sized,global placement,66713,1198421,2502.24 x 2101.68,5.259,53.05,0.10,-0.678,-16.842,-849.584,-0.24,not routed,placed_timing.rst
place_inputs_unloaded,global placement,66631,,2502.24 x 2101.68,5.259,53.0,0.10,-0.62,-4.294,-108.404,,not routed,placed_timing_closure.rst
place_lane_register,global placement,67039,,2506.08 x 2105.46,5.276,53.0,0.10,-0.37,-4.276,-97.390,,not routed,placed_timing_closure.rst
place_repaired,global placement,67103,,2506.08 x 2105.46,5.276,53.04,0.10,+0.02,-4.179,-87.243,-0.19,not routed,placed_timing_closure.rst
global_route_trial,global route,67103,,2506.08 x 2105.46,5.276,53.04,0 (route),,-4.202,,,not routed,global_route_trial.rst
place_head,global placement,66635,,2506.08 x 2105.46,5.277,53.0,0.10,-0.02,-4.143,-86.865,,not routed,placed_timing_closure.rst
stitch_first,scan stitching,66635,,2506.08 x 2105.46,5.277,53.04,,,-17.798,-355.093,,not routed,stitch_first.rst
cts_first,clock tree and hold repair,,,2506.56 x 2105.46,5.277,,,-0.125,-0.125,-0.244,+0.05 (func fresh read),not routed,clock_tree_first.rst
groute_metal5,global route,,,2506.56 x 2105.46,5.277,,0 (route),-2.80,-2.80,,,not routed,route_first.rst
route_first,detailed route and GDS,78599,1313123,2506.56 x 2105.46,5.277,56.35,0 (route),-5.897,-5.897,,-0.365,0 router markers; drc not ended,signoff_first.rst
route_second,detailed route,,,2508.48 x 2109.24,5.291,,0 (route),-4.015,-4.015,-78.856,-0.167,0 (kit main rules and density),eco_first.rst
eco_second,post-route ECO and GDS,79322,1321066,2508.48 x 2109.24,5.291,56.35,0 (route),-0.446,-0.446,-7.465,met,0 (kit main rules and density),signoff_second.rst
balance_third_b,global route,75165,1334348,2508.48 x 2109.24,5.291,53.4,0 (route),-3.005,-3.005,-488.014,-0.004 (shift; repair estimate),not routed,clock_tree_balance.rst
balance_third_c,global route,75923,1340696,2508.48 x 2109.24,5.291,53.5,0 (route),-1.928,-1.928,-355.680,+0.044 (func; repair estimate),not routed,clock_tree_balance.rst
r3_topmetal1,global route (trial),75923,,2508.48 x 2109.24,5.291,53.5,0 (route),-6.088,-6.088,-301.457,,not routed,clock_tree_balance.rst
groute_repair_d,global route with repair,80771,,2508.48 x 2109.24,5.291,,0 (route),-0.890,-0.890,-42.930,,not routed,global_route_repair.rst
groute_repair_e,global route with repair,80689,,2508.48 x 2109.24,5.291,,0 (route),-0.894,-0.894,-42.814,,not routed,global_route_repair.rst
groute_repair_f,global route with repair,80827,,2508.48 x 2109.24,5.291,,0 (route),-0.902,-0.902,-42.353,,not routed,global_route_repair.rst
loop_retime_cts,clock tree and hold repair (trial),,,2508.48 x 2109.24,5.291,,,+0.043,+0.043,0,,not routed,lane_loop_retiming.rst
loop_retime_groute,global route with repair (trial),,,2508.48 x 2109.24,5.291,,0 (route),-0.911,-0.911,-36.2,,not routed,lane_loop_retiming.rst
release_1_0,sign-off of the routed layout (func at slow),81630,1384148,2508.48 x 2109.24,5.291,57.54,,-0.020,-0.020,-0.031,+0.010,0,release_1_0.rst
touchup_trial,post-route touch-up after the ECO (trial),,,2508.48 x 2109.24,5.291,,,-0.591,-0.591,-8.594,+0.010,0,post_route_touchup.rst
touchup_3,post-route touch-up after the ECO (in the flow),81785,1386120,2508.48 x 2109.24,5.291,57.58,,-0.020,-0.020,-0.044,+0.024,0,post_route_touchup.rst
trim_1,post-route trim first pass (flow figures),,,2508.48 x 2109.24,5.291,,,-0.084,-0.084,-0.333,+0.006,0 (router),post_route_trim.rst
trim_2,post-route trim second pass (sign-off),81855,1387089,2508.48 x 2109.24,5.291,57.60,,-0.033,-0.033,-0.085,+0.019,0,post_route_trim.rst
trim_3,post-route trim with pin-wise reroutes (sign-off at c9ce70d),81836,1386965,2508.48 x 2109.24,5.291,57.60,,-0.014,-0.014,-0.014,+0.032,0,post_route_trim.rst
clock_swap_trial,routed clock balance by master swaps (trial on a0be792's layout),,,2508.48 x 2109.24,5.291,,,-0.033,-0.033,-0.092,-0.116,0 (router),routed_clock_balance.rst
skew_1,skew stage after the trim (sign-off at 1e22316),81836,1386929,2508.48 x 2109.24,5.291,57.60,,+0.013,+0.013,0.000,+0.032,0,post_route_trim.rst
clock_layers_trial,detailed route with clock nets on Metal4 and Metal5 (trial),,,2508.48 x 2109.24,5.291,,,,-0.429,-2.826,,0 (router),clock_route_layers.rst
clock_bound_trial,detailed route with a 250 um bound on the clock tree's net length (trial),,,2508.48 x 2109.24,5.291,,,-2.764,-2.764,-14.403,,0 (router),clock_net_bound.rst
clean_rebuild_2,make signoff from a clean checkout (de19322; SIGNOFF PASS),81836,1386929,2508.48 x 2109.24,5.291,57.60,,+0.013,+0.013,0.000,+0.032,0,clean_rebuild.rst
antenna_trial_4,antenna stage on the clean rebuild's skew-stage database (bf0b0db; sign-off layout and timing checks),82585,1392283,2508.48 x 2109.24,5.291,57.70,,+0.013,+0.013,0.000,+0.047,0 (router),antenna_stage.rst
release_1_1,make signoff from a clean checkout (f829a21 through the skew stage and 10f5770 from the antenna stage; release 1.1),82585,1392283,2508.48 x 2109.24,5.291,57.70,,+0.013,+0.013,0.000,+0.047,0,release_1_1.rst
repair_layout_route,detailed route of the repaired RTL (5b4ebd8; func at slow as the ECO first read it),81224,1375938,2508.48 x 2109.24,5.291,57.39,,-1.563,,,,0 (router),repair_layout.rst
repair_layout_eco,post-route ECO of the repaired RTL (5b4ebd8; func at slow and fast),,,2508.48 x 2109.24,5.291,,,-0.970,,,+0.036,0 (router),repair_layout.rst
repair_layout_touchup,post-route touch-up of the repaired RTL (1bf6fb2; func at slow and fast),,,2508.48 x 2109.24,5.291,,,-0.407,-0.407,-1.313,+0.037,0 (router),repair_layout.rst
repair_layout_skew,skew stage of the repaired RTL (1bf6fb2; func at slow and fast),,,2508.48 x 2109.24,5.291,,,+0.028,+0.028,0.000,-0.110,0 (router),repair_layout.rst
repair3_route,detailed route of the repaired RTL with the settings repair (1f1df97; global route without the router's pin access from 04a24a8; func at slow as the ECO first read it),,,2508.48 x 2109.24,5.291,,,-1.765,-1.765,-22.389,,0 (router),repair_layout.rst
repair3_eco,post-route ECO of the third repair run (func at slow and fast),,,2508.48 x 2109.24,5.291,,,-0.477,-0.477,-3.536,+0.031,0 (router),repair_layout.rst
repair3_touchup,post-route touch-up of the third repair run (func at slow and fast),,,2508.48 x 2109.24,5.291,,,-0.266,-0.266,-1.017,+0.032,0 (router),repair_layout.rst
repair3_skew,skew stage of the third repair run (a63fdd0; func at slow and fast),,,2508.48 x 2109.24,5.291,,,+0.035,+0.035,0.000,+0.006,0 (router),repair_layout.rst
repair3_trim,two trim passes of the third repair run (0562d33; func at slow and fast),,,2508.48 x 2109.24,5.291,,,+0.036,+0.036,0.000,+0.006,0 (router),repair_layout.rst
repair3_antenna,antenna stage of the third repair run (func at slow and fast),,,2508.48 x 2109.24,5.291,,,+0.034,+0.034,0.000,+0.037,0 (router),repair_layout.rst
release_1_2,sign-off of the third repair run after the capture trim pass and the refill (656957c; SIGNOFF PASS; release 1.2),83032,1401464,2508.48 x 2109.24,5.291,57.87,,+0.034,+0.034,0.000,+0.037,0,repair_layout.rst
release_1_3,sign-off of release 1.2 rebuilt with the TopMetal2 rings 5.0 um apart (8626b20; SIGNOFF PASS; 0 TM2.bR markers; release 1.3),83032,1401464,2508.48 x 2109.24,5.291,57.87,,+0.034,+0.034,0.000,+0.037,0,topmetal2_rings.rst
