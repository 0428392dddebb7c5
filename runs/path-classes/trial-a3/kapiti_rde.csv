scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
kapiti_rde,func,SS,held,held-entry update,0,0,,,,,,,,,,,,,
kapiti_rde,func,SS,draw,draw and table,2390,0,29.8,0.0,u_bank0.data_forward_last$_DFFE_PP_/QN,u_bank0.u_draw.gap_offset[6]$_DFFE_PP_/D,865.0,98.6,1.4,u_bank0.data_forward_last$_DFFE_PP_ (SDFHx2_ASAP7_75t_SL),62.5,_17503_ (OA332x2_ASAP7_75t_SL),56.3,_21786_ (XOR2x2_ASAP7_75t_SL),54.5
kapiti_rde,func,SS,decision,decision and configuration,614,0,171.3,0.0,u_queue1.entry_flow[0]$_DFFE_PP_/QN,clockgate$_212/ENA,626.6,96.0,4.0,_19293_ (AND3x1_ASAP7_75t_R),95.1,rebuffer4233 (BUFx4_ASAP7_75t_R),80.8,u_queue1.entry_flow[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_SL),56.2
kapiti_rde,func,SS,sram,SRAM read and write,1144,0,116.7,0.0,u_profile_ram1.u_ram/rd_out[50],u_bank1.data_gap_span[8]$_DFFE_PP_/D,813.3,98.4,1.6,u_profile_ram1.u_ram (fakeram_256x64),305.2,_28790_ (FAx1_ASAP7_75t_R),113.4,remap8227 (AND3x1_ASAP7_75t_R),58.7
kapiti_rde,func,SS,stream_data,stream data,2460,0,33.0,0.0,in2_tkeep[18],u_port2/in_tkeep[18],19.2,97.4,2.6,input5155 (BUFx6f_ASAP7_75t_SL),15.9,in2_tkeep[18] (port drive),2.8,net net5155,0.4
kapiti_rde,func,SS,handshake,stream handshake,16,0,50.8,0.0,in3_tvalid,u_port3/in_tvalid,58.1,99.1,0.9,hold10430 (HB1xp67_ASAP7_75t_R),38.1,input5489 (BUFx6f_ASAP7_75t_SL),16.9,in3_tvalid (port drive),2.6
kapiti_rde,func,SS,register,register port,246,0,212.7,0.0,u_regport.access_addr[10]$_DFFE_PP_/QN,u_decode.access_rdata[3]$_DFFE_PP_/D,689.5,96.9,3.1,u_regport.access_addr[10]$_DFFE_PP_ (SDFHx2_ASAP7_75t_SL),73.9,_18970_ (AND2x2_ASAP7_75t_L),70.0,rebuffer2521 (BUFx10_ASAP7_75t_R),62.9
kapiti_rde,func,SS,test,scan and memory test,3339,0,184.0,0.0,u_core_reset_sync.synced$_DFF_PN0_/QN,u_mbist.mismatch[6]$_SDFF_PP0_/D,726.3,92.5,7.5,_23539_ (OA33x2_ASAP7_75t_R),96.4,rebuffer3967 (BUFx4f_ASAP7_75t_R),91.6,u_core_reset_sync.synced$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R),85.7
kapiti_rde,func,SS,other,other,8,0,828.4,0.0,u_core_reset_sync.stage$_DFF_PN0_/QN,u_core_reset_sync.synced$_DFF_PN0_/D,111.9,99.8,0.2,u_core_reset_sync.stage$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R),92.2,_24319_ (INVx1_ASAP7_75t_R),19.5,net _01154_,0.1
