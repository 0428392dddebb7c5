scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
flat,func,SS,held,held-entry update,4836,0,73.0,0.0,u_port0/u_held.lookup_remove_q$_SDFF_PP0_/QN,u_port0/u_held.released_pages[9]$_DFFE_PP_/D,831.2,97.4,2.6,u_port0/u_held.lookup_remove_q$_SDFF_PP0_ (SDFHx2_ASAP7_75t_SL),59.7,u_port0/rebuffer5228 (BUFx6f_ASAP7_75t_L),57.1,u_port0/_43624_ (OA22x2_ASAP7_75t_R),54.8
flat,func,SS,draw,draw and table,2390,0,30.3,0.0,u_bank0.data_forward_last$_DFFE_PP_/QN,u_bank0.u_draw.gap_offset[6]$_DFFE_PP_/D,864.3,98.6,1.4,u_bank0.data_forward_last$_DFFE_PP_ (SDFHx2_ASAP7_75t_SL),62.5,_17503_ (OA332x2_ASAP7_75t_SL),56.3,_21786_ (XOR2x2_ASAP7_75t_SL),54.5
flat,func,SS,decision,decision and configuration,1254,0,171.6,0.0,u_queue1.entry_flow[0]$_DFFE_PP_/QN,clockgate$_212/ENA,626.5,96.0,4.0,_19293_ (AND3x1_ASAP7_75t_R),95.1,rebuffer4233 (BUFx4_ASAP7_75t_R),80.7,u_queue1.entry_flow[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_SL),56.2
flat,func,SS,sram,SRAM read and write,3524,0,116.8,0.0,u_profile_ram1.u_ram/rd_out[50],u_bank1.data_gap_span[8]$_DFFE_PP_/D,813.2,98.4,1.6,u_profile_ram1.u_ram (fakeram_256x64),305.2,_28790_ (FAx1_ASAP7_75t_R),113.3,remap8227 (AND3x1_ASAP7_75t_R),58.7
flat,func,SS,stream_data,stream data,2657,0,15.0,0.0,in2_tkeep[18],u_port2/u_ingress.slot_bytes[1][3]$_DFFE_PP_/D,296.3,99.2,0.8,u_port2/_42061_ (OA332x2_ASAP7_75t_SL),39.0,u_port2/_42018_ (AND5x2_ASAP7_75t_SL),36.0,u_port2/hold12658 (BUFx2_ASAP7_75t_R),33.3
flat,func,SS,handshake,stream handshake,7095,0,38.8,0.0,in3_tvalid,u_port3/u_ingress.slot_flow[0][7]$_DFFE_PP_/D,309.3,95.0,5.0,u_port3/rebuffer7878 (BUFx3_ASAP7_75t_SL),37.4,u_port3/_44744_ (AO32x1_ASAP7_75t_L),35.8,hold10430 (HB1xp67_ASAP7_75t_R),35.3
flat,func,SS,register,register port,246,0,213.2,0.0,u_regport.access_addr[10]$_DFFE_PP_/QN,u_decode.access_rdata[3]$_DFFE_PP_/D,689.0,96.9,3.1,u_regport.access_addr[10]$_DFFE_PP_ (SDFHx2_ASAP7_75t_SL),73.9,_18970_ (AND2x2_ASAP7_75t_L),70.0,rebuffer2521 (BUFx10_ASAP7_75t_R),62.9
flat,func,SS,test,scan and memory test,54075,0,130.2,0.0,u_port0/u_mbist.expected$_SDFF_PP0_/QN,u_port0/u_mbist.mismatch[0]$_SDFF_PP0_/D,788.4,93.7,6.3,u_port0/u_mbist.expected$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R),102.7,u_port0/_54138_ (AND5x1_ASAP7_75t_R),68.0,u_port0/rebuffer1749 (BUFx3_ASAP7_75t_SL),61.5
flat,func,SS,other,other,40076,0,75.9,0.0,u_port0/u_egress_queue.head_desc[4]$_DFFE_PP_/QN,u_port0/u_egress.page[7]$_DFFE_PP_/D,831.0,97.4,2.6,u_port0/u_egress_queue.head_desc[4]$_DFFE_PP_ (SDFHx1_ASAP7_75t_SL),65.7,u_port0/_51456_ (AND5x1_ASAP7_75t_L),61.6,u_port0/_51440_ (OA331x1_ASAP7_75t_R),52.4
