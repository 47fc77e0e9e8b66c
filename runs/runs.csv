run,level,stage,WNS,TNS,hold,overflow,DRC,area
csu_top_trial_flat,sram trial,detailed route,,,,,831,
csu_top_trial_upright,sram trial,detailed route,,,,,0,
csu_top_place_1,csu_top,global placement,-740.0,-1221399.3,23.7,,,6274.3
csu_top_place_2,csu_top,global placement,-233.9,-10260.5,30.5,,,5701.7
csu_top_place_3,csu_top,global placement,-208.8,-9268.2,32.4,,,5458.8
csu_top_place_4,csu_top,global placement,-951.0,-1234502.8,26.2,,,4818.2
csu_top_place_5,csu_top,global placement,-431.7,-195892.3,29.5,,,5471.6
csu_top_place_6,csu_top,global placement,-163.6,-1694.8,29.2,0,,5175.0
csu_tile_synth_1,csu_tile,synthesis,2.0,,,,,1267.0
csu_tile_place_1,csu_tile,global placement,-53.1,-823.2,14.8,,,1411.6
csu_tile_place_2,csu_tile,global placement,-33.6,-435.1,18.9,,,1415.5
csu_tile_cts_1,csu_tile,clock tree,27.1,0.0,11.2,,,1421.3
csu_tile_place_3,csu_tile,global placement,-76.8,-2147.6,18.2,,,1402.2
csu_tile_synth_2,csu_tile,synthesis,2.0,,,,,1258.3
csu_tile_place_4,csu_tile,global placement,-25.6,-267.2,18.5,,,1402.6
csu_tile_cts_2,csu_tile,clock tree,26.7,0.0,12.2,,,1410.6
csu_top_place_7,csu_top,global placement,-137.8,-1402.7,27.0,0,,5188.1
csu_top_cts_1,csu_top,clock tree,-153.3,-2320.2,-250.1,,,6150.4
csu_top_place_8,csu_top,global placement,-133.7,-2740.7,25.2,,,5192.3
csu_top_cts_2,csu_top,clock tree,-142.7,-2517.3,-681.2,,,6138.4
csu_tile_place_5,csu_tile,global placement,19.2,0.0,20.2,,,1456.6
csu_top_place_9,csu_top,global placement,-133.3,-1482.9,31.0,0,,5173.2
csu_top_place_10,csu_top,global placement,-133.6,-1776.6,27.6,0,,5552.0
csu_top_groute_1,csu_top,global route,-133.9,-1781.1,26.7,0,,5552.0
csu_top_cts_3,csu_top,clock tree,-133.0,-3069.8,-418.1,,,6448.5
csu_top_place_11,csu_top,global placement,-145.8,-735.3,26.2,,,
csu_tile_cts_3,csu_tile,clock tree,30.1,0.0,6.3,,,1486.7
csu_tile_groute_1,csu_tile,global route,18.4,0.0,7.3,0,,1493.2
csu_tile_route_1,csu_tile,detailed route,32.7,0.0,3.2,0,2,1493.2
csu_tile_route_eco_1,csu_tile,routed change round,32.7,0.0,7.8,0,2,1504.2
csu_tile_signoff_1,csu_tile,sign-off,40.0,0.0,7.7,,2,1504.2
csu_top_place_12,csu_top,global placement,-138.0,-138.0,26.0,,,5629.3
csu_tile_signoff_2,csu_tile,sign-off,37.0,0.0,7.7,,0,1491.4
csu_top_place_13,csu_top,global placement,-134.0,-134.0,27.9,,,5658.3
csu_top_cts_4,csu_top,clock tree,-133.0,-133.0,7.0,,,6284.3
csu_top_cts_5,csu_top,clock tree,-133.2,-186.0,5.9,,,6148.4
csu_top_place_14,csu_top,global placement,-134.4,-134.8,28.4,,,5644.3
csu_top_cts_6,csu_top,clock tree,-134.2,-134.2,6.1,,,6152.0
csu_top_groute_1,csu_top,global route,-134.0,-134.0,10.2,0,,6335.2
csu_top_route_1,csu_top,detailed route,-133.3,-133.3,4.7,0,0,6335.2
csu_top_signoff_1,csu_top,sign-off,-133.2,-133.2,-327.7,,0,6335.3
csu_top_signoff_2,csu_top,sign-off,-133.2,-133.2,-311.6,,0,6361.4
csu_top_signoff_3,csu_top,sign-off (not kept),-133.0,-133.0,-314.5,,0,6400.7
csu_top_cts_7,csu_top,clock tree,-133.6,-540.9,5.3,,,6124.4
csu_top_groute_2,csu_top,global route,-133.7,-330.7,5.2,0,,6188.4
csu_top_route_2,csu_top,detailed route,-133.1,-136.6,-0.8,0,0,6188.4
csu_top_eco_1,csu_top,routed ECO,-133.1,-133.1,10.1,,0,6205.4
csu_top_signoff_4,csu_top,sign-off,-133.1,,-3.5,,0,6071.6
csu_top_signoff_5,csu_top,sign-off,-133.0,-133.0,-1.6,,0,6190.6
csu_top_signoff_6,csu_top,sign-off,-133.0,-133.0,4.5,,0,6205.5
csu_top_cts_8,csu_top,clock tree,-134.2,-363.3,5.3,,,6103.6
csu_top_groute_3,csu_top,global route,-134.4,-299.5,5.4,0,,6194.3
csu_top_route_3,csu_top,detailed route,-133.7,-138.2,-1.8,0,0,6194.3
csu_top_eco_2,csu_top,routed ECO,-133.7,-133.7,10.1,,0,6209.5
csu_top_signoff_7,csu_top,sign-off,-133.6,-133.6,4.0,,0,6209.6
csu_top_place_15,csu_top,global placement (M4/M5 wire trial; not kept),-134.7,-134.7,30.7,,,5599.0
csu_top_cts_9,csu_top,clock tree (M4/M5 wire trial; not kept),-133.9,-594.0,5.4,,,6150.2
csu_top_groute_4,csu_top,global route (M4/M5 wire trial; not kept),-133.8,-694.6,5.3,0,,6269.3
csu_top_route_4,csu_top,detailed route (M4/M5 wire trial; not kept),-133.2,-327.5,-4.1,0,0,6269.3
csu_top_eco_3,csu_top,routed ECO (M4/M5 wire trial; not kept),-133.2,-142.0,10.1,,0,6286.7
csu_top_signoff_8,csu_top,sign-off (stopped after timing) (M4/M5 wire trial; not kept),-133.0,,-10.0,,,
csu_top_signoff_9,csu_top,sign-off (M4/M5 wire trial; not kept),-133.0,-133.0,5.6,,0,6286.8
csu_top_signoff_10,csu_top,sign-off,-133.6,-133.6,4.0,,0,6209.5
csu_top_floorplan_3,csu_top,GDS (third floorplan; first pass; not kept),-132.7,-261.1,2.2,,0,6414.1
csu_top_floorplan_3_taps,csu_top,GDS (third floorplan; tap cap; not kept),-132.6,-167.8,10.1,,0,6429.3
csu_top_signoff_11,csu_top,sign-off timing only (third floorplan; not kept),-132.6,-132.6,1.0,,,
csu_top_signoff_12,csu_top,sign-off timing only (M4/M5 wire estimate with the tap cap; not kept),-133.0,-133.0,5.6,,0,6286.7
csu_top_signoff_13,csu_top,sign-off timing only (gates as ICGx2; not kept),-133.3,-133.3,5.6,,0,6156.9
csu_top_signoff_14,csu_top,sign-off timing only (M4/M5 wire estimate and gates as ICGx2; not kept),-133.3,-133.3,5.8,,0,6186.0
csu_top_eco_4,csu_top,routed ECO with the clock ECO,-133.7,-133.7,10.0,,0,6209.4
csu_top_signoff_15,csu_top,sign-off,-133.6,-133.6,3.9,,0,6209.5
csu_top_place_16,csu_top,global placement (wire estimate on M4 and M5),-134.7,-134.7,30.7,,,5599.0
csu_top_eco_5,csu_top,routed ECO with the clock ECO (wire estimate on M4 and M5),-133.2,-133.2,10.0,,0,6288.6
csu_top_signoff_16,csu_top,sign-off,-133.0,-133.0,6.2,,0,6288.7
csu_tile_synth_3,csu_tile,synthesis (three lanes),,,,,,1722.5
csu_tile_place_6,csu_tile,global placement (three lanes),18.8,0.0,19.5,,,1906.6
csu_tile_cts_4,csu_tile,clock tree (three lanes),27.6,0.0,6.1,,,1943.9
csu_tile_groute_2,csu_tile,global route (three lanes),26.0,0.0,7.4,0,,1958.5
csu_tile_route_2,csu_tile,detailed route (three lanes),32.6,0.0,7.4,0,0,1958.5
csu_tile_route_eco_2,csu_tile,routed change round (three lanes),32.6,0.0,7.4,0,0,1958.5
csu_tile_trial_29_sites,csu_tile,GDS (trunk trial; 29-site columns; not kept),27.7,0.0,6.4,,0,1959.6
csu_tile_trial_31_sites,csu_tile,GDS (trunk trial; 31-site columns; not kept),25.7,0.0,7.1,,0,1952.5
csu_tile_signoff_3,csu_tile,sign-off (three lanes),38.3,0.0,7.3,,0,1958.5
csu_top_synth_3,csu_top,synthesis (three lanes),,,,,,29660.3
csu_top_trunk_trial_1,csu_top,trunk trial on the floorplan (three outlines),,,,,,
csu_top_place_17,csu_top,global placement (three lanes),-3.2,-3.2,29.8,,,7356.5
csu_top_cts_10,csu_top,clock tree (three lanes),-116.9,-582.1,18.7,,,7822.2
csu_top_groute_5,csu_top,global route (three lanes),-62.1,-206.5,5.4,0,,7931.8
csu_top_route_5,csu_top,detailed route (three lanes),-16.1,-30.5,-1.5,0,0,7931.8
csu_top_eco_6,csu_top,routed ECO (three lanes; delay buffers only; flat SS 604.3 ps),0.5,0.0,10.3,,0,8001.6
csu_top_signoff_partial_1,csu_top,sign-off layout checks only (three lanes; first pass; slack failed on the old pending row),24.0,,6.8,,,8001.6
csu_top_eco_7,csu_top,routed ECO (three lanes; roots moved up; wide bound; not kept),3.6,0.0,10.0,,0,8050.7
csu_top_eco_8,csu_top,routed ECO (three lanes; roots moved up),2.8,0.0,10.2,,0,8014.2
csu_top_signoff_17,csu_top,sign-off (three lanes),23.6,0.0,6.2,,0,8014.2
csu_top_eco_9,csu_top,routed ECO (three lanes; a second round of delay buffers out after the moves; flat SS 597.6 ps; not kept),2.2,0.0,10.2,,0,8027.3
csu_tile_signoff_4,csu_tile,sign-off (three lanes; die-area goal; views on the flow's extraction as sign-off's),38.3,0.0,7.3,,0,1958.5
csu_top_closure_1,csu_top,final (outline 525.312 x 220.320; chains balanced; logic taps split; flat SS 577.1 ps; flow-only scan input bound -87.2 ps; output hold -14.2 ps on the estimate's pick; not kept),-87.2,-1277.2,-14.2,0,0,8192.4
csu_top_closure_2,csu_top,final (flow constraints as sign-off reads them; flat SS 567.4 ps; skew 68.0 ps),4.0,0.0,7.2,0,0,8139.6
csu_top_signoff_18,csu_top,sign-off of csu_top_closure_2 (FAIL: IR 3.32% below the centre SRAMs; stale pending row),20.8,0.0,7.2,,0,8139.6
csu_top_closure_3,csu_top,final (SRAM keep-out 2 um again; flat SS skew 123.7 ps; not kept),-31.8,-65.9,3.2,0,0,8169.8
csu_top_signoff_19,csu_top,sign-off of csu_top_closure_3 (stopped once IR read 1.52%; layout superseded by the skew fix),,,,,,8169.8
csu_top_closure_4,csu_top,final (sinks grouped by region; flat SS 598.7 ps on sign-off's parasitics; skew 98.2 ps; not kept),-9.8,-19.5,9.0,0,0,8266.5
csu_top_signoff_20,csu_top,sign-off of csu_top_closure_4 (PASS; flat SS 598.7 ps over its limit),14.1,0.0,9.0,,0,8266.5
csu_top_closure_5,csu_top,final (roots in the output strips stay on their sub-taps; flat SS 588.5 ps; skew 88.0 ps; flow-only scan_en bound -7.2 ps),-7.2,-14.9,6.8,0,0,8260.5
csu_top_signoff_21,csu_top,sign-off (three lanes; outline within the die-area goal; balanced chains; clock on sign-off's extraction),8.4,0.0,6.8,,0,8260.5
csu_tile_r11_0,csu_tile,final (release 1.1 flow with spares; window run 9.173 mW),34.7,0.0,6.1,,0,1978.1
csu_tile_r11_B,csu_tile,final (repairs price power with a vectorless power test; window run 8.936 mW; not kept),41.5,0.0,7.3,,0,1984.6
csu_tile_r11_D,csu_tile,final (B with scan flops bounded to x2 in R and L; window run 8.874 mW; not kept),29.2,0.0,10.0,,0,1990.9
csu_tile_r11_F,csu_tile,final (D with 1% of power worth 3% of area; window run 8.864 mW; kept),33.8,0.0,6.0,0,0,1970.6
csu_tile_signoff_5,csu_tile,sign-off (release 1.1: spares; power on the window run; flops bounded; repairs price power),34.5,0.0,6.6,,0,1971.4
csu_top_r11_place_27,csu_top,placement (spine buses on M6-M7 and sizing bound 1.3 with the final tile; 55.53%; not kept),49.0,0.0,,,,7661.2
csu_top_r11_place_49,csu_top,placement (release 1.1: reset synchronizer and write copies moved; sizing bound 1.2 without buffering; 53.79%; kept),1.6,0.0,30.7,,,6626.9
csu_top_r11_M6,csu_top,final (spine buses held to M6-M7; 41102 router markers in the repair round; not kept),-32.3,-52.0,-27.0,,41102,8129.4
csu_top_r11_K,csu_top,final (kept placement; SRAM delay buffers out; own cells 43.99 mW; flat SS 588.0 ps; not kept),14.6,0.0,7.7,0,0,8136.0
csu_top_r11_P,csu_top,final (K with flops bounded and repairs that price power from the tree on; own cells 42.79 mW; flat SS 577.6 ps; kept),31.6,0.0,7.7,0,0,8080.5
csu_top_r11_R,csu_top,final (P with the routed repair giving slack for area; not kept),-4.9,-5.9,5.9,0,0,7889.5
csu_top_signoff_22,csu_top,sign-off (release 1.1: spares; placed utilisation 53.79%; flat SS 577.6 ps; own cells 42.79 mW),32.0,0.0,7.7,,0,8084.0
csu_top_eco_trigger_edge_1,csu_top,ECO (release 1.2: trigger edge on release 1.1's final top; spare group 11; 7 nets routed again; 0 router markers),31.6,0.0,7.7,,0,8080.5
csu_top_trigger_edge_1,csu_top,sign-off (release 1.2: frozen base layers 0 changes; nets_rerouted 7; flat SS 577.6 ps),32.0,0.0,7.7,,0,8084.0
csu_top_r13_place_1,csu_top,placement (release 1.3: trigger rule in the RTL; the placement's repair closed two ends of -10.6 ps past reach for 1.6% of area; 54.11%; not kept),0.9,0.0,22.6,,,6817.1
csu_top_r13_place_2,csu_top,placement (release 1.3: no closing past reach at placement; 53.92%; pins placed by place_pins; not kept),0.9,0.0,31.0,,,6705.5
csu_top_r13_grt,csu_top,global route (release 1.3: pins placed by place_pins),11.4,0.0,5.2,0,,7979.2
csu_top_r13_eco,csu_top,routed change round (release 1.3: pins placed by place_pins; scan_out[15] held at -0.6 ps),-0.6,-0.6,8.4,,0,8000.4
csu_top_r13_final,csu_top,final (release 1.3: stage 5_4_scan sized scan_out[15]'s 10 buffers; -0.6 to +144.0 ps; 560 of 631 pins moved from release 1.1's places; not kept),12.7,0.0,8.4,,0,8002.0
csu_top_signoff_23,csu_top,sign-off (release 1.3's first layout: SIGNOFF PASS; placed utilisation 53.92%; flat SS 579.5 ps; own cells 43.32 mW; 560 pins moved from release 1.1's places; not kept),12.6,0.0,8.4,,0,8005.6
csu_top_r13_place_3,csu_top,placement (release 1.3: pins from the pin plan at release 1.1's places; 53.89%; kept),-8.2,-8.3,24.5,,,6686.4
csu_top_r13_grt_3,csu_top,global route (release 1.3: scan_out[15] -53.3 ps on estimates; 1244 buffers inserted),-53.3,-53.3,5.3,0,,8094.4
csu_top_r13_route_3,csu_top,detailed route (release 1.3),4.1,0.0,-7.2,,0,8094.4
csu_top_r13_eco_3,csu_top,routed change round (release 1.3),4.1,0.0,6.4,,0,8138.1
csu_top_r13_final_3,csu_top,final (release 1.3: stage 5_4_scan sized scan_out[7] and [15]'s 30 buffers; kept),23.7,0.0,6.4,,0,8142.2
csu_top_signoff_24,csu_top,sign-off (release 1.3: pins at release 1.1's places; placed utilisation 53.89%; kept),23.7,0.0,6.3,,0,8145.7
csu_top_r13_clock_1,csu_top,final (release 1.3: output-strip root given its own sub-tap after every clock step; flat SS on an extraction 612.2 ps FAIL; FF hold +3.6 ps; not kept),25.0,0.0,6.3,,0,8142.3
csu_top_r13_clock_2,csu_top,routed change round (release 1.3: the same step before the delay-buffer passes; no root qualified; stopped),,,,,,
csu_top_r13_clock_3,csu_top,final (release 1.3: the step last then two delay-buffer passes; flat SS on an extraction 599.9 ps FAIL; FF hold +6.3 ps; commit da9b566),25.5,0.0,6.3,,0,8160.4
csu_top_r13_clock_4,csu_top,final (release 1.3: as 3 with a third pass and a second round of moves up; flat SS on an extraction 599.6 ps FAIL; FF hold -1.5 ps FAIL; not kept),22.3,0.0,6.5,,0,8159.8
csu_top_signoff_25,csu_top,sign-off (release 1.3 at da9b566 on a clean clone: clock change version 3; flat SS insertion 599.9 ps FAIL; recorded),25.5,0.0,6.3,,0,8164.0
csu_top_r13_plan_1,csu_top,routed change round (release 1.3: a strip tap of its own for each output strip; tile clock pins 6.6 ps later at the clock stage; 608.9 ps before the round's first pass; stopped),,,,,,
csu_top_r13_plan_2,csu_top,final (release 1.3: whole delay buffers for every root; flat SS on an extraction 583.6 ps but skew 109.0 ps FAIL; FF PASS; not kept),6.3,0.0,6.5,,0,8040.7
csu_top_r13_plan_3,csu_top,final (release 1.3: as 2 with SRAMs nearest their aim; flat SS on an extraction 582.7 ps and skew 98.7 ps PASS; not kept),2.1,0.0,5.2,,0,8043.6
csu_top_r13_plan_4,csu_top,final (release 1.3: as 3 with SRAMs within 50 ps of the aim; flat SS on an extraction 581.9 ps and skew 82.5 ps PASS; FF PASS),14.7,0.0,1.4,,0,7969.5
csu_top_r13_plan_5,csu_top,final (release 1.3: as 4 with the SRAM trim rule; plan 4's cells and places; commit c5d86fd; kept),14.7,0.0,1.4,,0,7969.5
csu_top_signoff_26,csu_top,sign-off (release 1.3 at c5d86fd on a clean clone: delay buffers in whole steps; flat SS insertion 581.9 ps and skew 82.5 ps PASS; recorded),15.1,0.0,1.4,,0,7973.0
csu_top_r14_place,csu_top,placement (release 1.4 trial at 573da51: command port reset synchronizers cleared by the pin; 53.72% after placement; 37 of 37 targets),2.0,0.0,29.2,,,6587.8
csu_top_r14_clock,csu_top,clock tree (release 1.4 trial),7.8,0.0,5.5,,,8008.5
csu_top_r14_grt,csu_top,global route (release 1.4 trial),23.2,0.0,5.3,0,,8104.0
csu_top_r14_route,csu_top,detailed route (release 1.4 trial),28.0,0.0,-2.0,,0,8104.0
csu_top_r14_final,csu_top,final (release 1.4 trial: routed change round; flat SS 581.9 ps insertion and 78.3 ps skew PASS; FF hold +6.3 ps PASS),19.8,0.0,6.4,,0,8148.5
csu_top_r14_signoff,csu_top,sign-off (release 1.4 trial: 29 checks pass; record fails as the design changed (cell area 8152.1 against 7973; excepted endpoints 318 against 310); not recorded),19.7,0.0,4.6,,0,8152.1
csu_top_signoff_27,csu_top,sign-off (release 1.4 at e931374 on a clean clone: command port reset synchronizers cleared by the pin; flat SS insertion 581.9 ps and skew 78.3 ps PASS; final DEF equal to the trial's; recorded),19.7,0.0,4.6,,0,8152.1
csu_top_r15_pin_sets,csu_top,sign-off (release 1.5 first form at 9af9c3b on a clean clone: flush requests set by the rst_n pin; final setup +9.2 ps SS and hold +8.3 ps FF; crossings FAIL (the raw reset reaches the two request flops); stopped there; WNS and hold of the flow's final stage),9.2,0.0,8.3,,,
csu_top_r15_shift_hold,csu_top,sign-off (release 1.5 at 4dd913b on a clean clone: requests set by the synchronized resets; crossings and mutants PASS; slack FAIL in shift mode only (removal of rst_n at u_reset_async_cmd -40.6 ps FF; hold at u_reset_sync_clk -18.9 ps FF); stopped after the top's sign-off; WNS and hold of the flow's final stage),30.7,0.0,8.6,,0,7942.2
csu_top_signoff_28,csu_top,sign-off (release 1.5 at e87215f on a clean clone: flush requests set by the synchronized resets; stage 5_5_reset added five hold buffers for rst_n in shift mode; every project check passes; flat SS insertion 577.2 ps and skew 75.2 ps PASS; recorded),31.1,0.0,8.6,,0,7946.2
csu_top_r16_a,csu_top,flow to final (release 1.6 first layout at 244b305 in the working build: acknowledges cleared by the reset; eight flops behind scan multiplexers; gain_spine_data[22] to tile 8 -28.9 ps SS after the routed round; a sign-off run failed slack alone and was stopped; WNS and hold of the flow's final stage),-29.0,-49.7,6.7,,,7934.8
csu_top_r16_b,csu_top,sign-off (46d91f9 on a clean clone: gain registers moved to their loads' centre but pulled back by the incremental placement; tile PASS; every top check that finished passed (slack 48 of 48); stopped before drc and mutants since the step did not hold; WNS and hold of the flow's final stage),33.8,0.0,8.3,,,8054.7
csu_top_signoff_29,csu_top,sign-off (release 1.6 at e3da490 on a clean clone: acknowledges cleared by the reset; every flop on a chain with eight behind scan multiplexers; gain registers held at their loads' centre; every project check passes; flat SS insertion 583.0 ps and skew 93.1 ps PASS; recorded),17.5,0.0,8.1,,0,8086.2
