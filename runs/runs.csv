run,level,stage,constraints,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells
first_synthesis,pf_channel,synth,func,,,,,,16088,,112777
first_synthesis,menkalinan_pf,synth,scratch,,,,,,1711,,12210
top_mirrored_pins,menkalinan_pf,floorplan,scratch,,,,,,,,
channel_place,pf_channel,place,func,-0.5,-0.6,26.6,,,19699,62.7,135153
channel_place_taps,pf_channel,place,func,-8.7,-31.6,26.9,,,19576,62.4,133904
sram_pins_on_track,pf_channel,place,func,13.3,0.0,25.2,,,19621,62.5,133752
top_place,menkalinan_pf,place,scratch,66.0,0.0,31.3,,,3061,84.3,23530
clock_stage,pf_channel,clock,func,-248.4,-78320.3,3.5,,,20729,65.4,145748
clock_stage,pf_channel,eco,func,-230.1,-49084.5,7.7,,,20747,65.4,145837
clock_stage,menkalinan_pf,clock,scratch,-1066.1,-2090204.3,-844.6,,,3655,84.6,29686
clock_stage,menkalinan_pf,eco,scratch,-1063.9,-2089106.0,-845.1,,,4332,85.0,36810
scan_chain_ends,pf_channel,place,func,39.7,0.0,-9.1,,,14634,62.2,94405
scan_chain_ends,pf_channel,clock,func,11.3,0.0,10.1,,,14926,63.1,97013
scan_chain_ends,menkalinan_pf,place,func,-81.5,-695.8,60.4,,,3314,83.4,24193
scan_chain_ends_global_route,menkalinan_pf,place,func,27.0,0.0,,,,3314,83.4,24193
ci_clean_clone,pf_channel,place,func,57.1,0.0,5.8,,,,,
partition_route,pf_channel,final,func,16.2,0.0,9.9,600,0,,63.5,97634
top_final,menkalinan_pf,final,func,5.2,0.0,7.2,0,0,,,36801
partition_final_corners,pf_channel,final,func,5.9,0.0,6.3,110,0,,,105394
first_full_pass,pf_channel,final,func,5.9,0.0,6.3,110,0,,65.4,105394
partition_closure,pf_channel,final,func,9.0,0.0,7.2,19,0,16261,63.6,111689
top_closure,menkalinan_pf,final,func,5.3,0.0,10.0,0,0,4233,84.2,36332
partition_routing_run3,pf_channel,final,func,6.7,0.0,8.1,6,0,,63.2,
partition_routing_run4,pf_channel,final,func,7.1,0.0,7.3,0,0,,64.2,
clock_shift_run_a,pf_channel,final,func,6.1,0.0,6.2,15,0,15400,60.9,101285
clock_shift_run_a,menkalinan_pf,final,func,7.0,0.0,7.8,0,0,3876,84.0,30541
clock_shift_run_b,pf_channel,final,func,14.9,0.0,6.7,53,0,15267,60.5,100216
clock_shift_run_b,menkalinan_pf,final,func,21.5,0.0,9.9,0,0,3777,83.9,29323
release_1_0,pf_channel,final,func,14.9,0.0,6.7,53,0,15267,60.5,100216
release_1_0,menkalinan_pf,final,func,21.5,0.0,9.9,0,0,3777,83.9,29323
release_1_1,pf_channel,final,func,14.9,0.0,6.7,53,0,15267,60.5,100216
release_1_1,menkalinan_pf,final,func,21.5,0.0,9.9,0,0,3777,83.9,29323
clock_gating,pf_channel,synth,func,,,,,,10435,,61216
release_1_2,pf_channel,final,func,18.0,0.0,6.4,63,0,13724,55.8,75337
release_1_2,menkalinan_pf,final,func,41.8,0.0,11.1,0,0,3855,84.0,29986
release_1_3_first,pf_channel,final,func,7.9,0.0,6.3,6,0,13643,63.7,75022
release_1_3_first,menkalinan_pf,final,func,9.1,0.0,8.7,8,0,3878,83.3,30211
release_1_3,pf_channel,final,func,7.9,0.0,6.3,6,0,13643,63.7,75022
release_1_3,menkalinan_pf,final,func,27.1,0.0,9.0,7,0,3899,83.4,30572
reset_attach_rate_first,pf_channel,final,func,2.6,0.0,6.7,202,0,13730,64.1,75525
reset_attach_rate_first,menkalinan_pf,final,func,15.8,0.0,9.1,0,0,3957,83.4,30605
reset_attach_rate_quiet,pf_channel,final,func,15.4,0.0,6.1,9,0,13676,64.0,75201
reset_attach_rate_quiet,menkalinan_pf,final,func,52.1,0.0,10.1,0,0,,83.5,32214
release_1_4,pf_channel,final,func,13.4,0.0,6.2,363,0,13660,63.9,73679
release_1_4,menkalinan_pf,final,func,32.4,0.0,8.2,0,0,4141,83.5,32189
held_rate,pf_channel,final,func,13.1,0.0,9.0,11,0,13682,64.0,75462
