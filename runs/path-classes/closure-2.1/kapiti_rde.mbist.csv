scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
kapiti_rde,mbist,SS,held,held-entry update,0,0,,,,,,,,,,,,,
kapiti_rde,mbist,SS,draw,draw and table,2303,0,48.1,0.0,u_bank2.data_forward_last$_DFFE_PP_/QN,u_bank2.u_draw.duplicate_random_high[14]$_DFFE_PP_/D,834.1,96.8,3.2,u_bank2.data_forward_last$_DFFE_PP_ (SDFHx2_ASAP7_75t_SL),55.6,_26537_ (XOR2x2_ASAP7_75t_SL),52.5,_21468_ (OA332x2_ASAP7_75t_SL),50.3
kapiti_rde,mbist,SS,decision,decision and configuration,718,0,139.9,0.0,u_queue0.entry_flow[0]$_DFFE_PP_/QN,clockgate$_217/ENA,620.4,94.6,5.4,u_queue0.entry_flow[0]$_DFFE_PP_ (SDFHx2_ASAP7_75t_SL),91.5,remap7917 (OR4x2_ASAP7_75t_SL),71.8,rebuffer2545 (BUFx3_ASAP7_75t_R),55.3
kapiti_rde,mbist,SS,sram,SRAM read and write,1145,0,218.8,0.0,u_mbist.bist_sel$_SDFF_PP0_/QN,u_state_ram1.u_ram/wd_in[27],658.6,91.5,8.5,rebuffer2639 (BUFx4_ASAP7_75t_R),105.1,rebuffer2623 (BUFx2_ASAP7_75t_R),77.7,load_slew7302 (BUFx4f_ASAP7_75t_R),72.9
kapiti_rde,mbist,SS,stream_data,stream data,2460,0,21.8,0.0,in0_tkeep[16],u_port0/in_tkeep[16],91.6,99.6,0.4,input4551 (BUFx2_ASAP7_75t_R),31.5,hold12925 (BUFx2_ASAP7_75t_R),29.5,hold12924 (BUFx2_ASAP7_75t_R),28.9
kapiti_rde,mbist,SS,handshake,stream handshake,16,0,31.4,0.0,in0_tvalid,u_port0/in_tvalid,96.7,99.5,0.5,hold13527 (BUFx2_ASAP7_75t_R),33.2,hold9422 (HB1xp67_ASAP7_75t_R),31.0,input4587 (BUFx2_ASAP7_75t_R),30.7
kapiti_rde,mbist,SS,register,register port,228,0,455.9,0.0,u_regport.access_addr[8]$_DFFE_PP_/QN,u_decode.seed[13]$_SDFFE_PP0P_/D,444.7,96.8,3.2,_19287_ (AND4x1_ASAP7_75t_R),79.1,_20246_ (AO33x2_ASAP7_75t_R),75.5,u_regport.access_addr[8]$_DFFE_PP_ (SDFHx2_ASAP7_75t_SL),69.4
kapiti_rde,mbist,SS,test,scan and memory test,3346,0,188.2,0.0,u_mbist.expected$_SDFF_PP0_/QN,u_mbist.mismatch[2]$_SDFF_PP0_/D,726.2,95.4,4.6,u_mbist.expected$_SDFF_PP0_ (SDFHx2_ASAP7_75t_SL),74.0,rebuffer2700 (BUFx3_ASAP7_75t_R),68.6,rebuffer2708 (BUFx2_ASAP7_75t_L),65.4
kapiti_rde,mbist,SS,other,other,8,0,835.4,0.0,u_core_reset_sync.stage$_DFF_PN0_/QN,u_core_reset_sync.synced$_DFF_PN0_/D,112.5,99.8,0.2,u_core_reset_sync.stage$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R),92.8,_24414_ (INVx1_ASAP7_75t_R),19.5,net _01154_,0.1
