scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
kapiti_rde,func,SS,held,held-entry update,0,0,,,,,,,,,,,,,
kapiti_rde,func,SS,draw,draw and table,2427,182,-145.4,-14025.2,u_bank2.data_state[29]$_DFFE_PP_/QN,u_bank2.u_draw.hold_random_high[11]$_DFFE_PP_/D,1046.2,87.8,12.2,u_bank2.data_state[29]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R),148.9,_20120_ (OA332x1_ASAP7_75t_SL),87.9,_27209_ (AO332x1_ASAP7_75t_R),75.2
kapiti_rde,func,SS,decision,decision and configuration,579,0,66.6,0.0,u_regport.access_addr[2]$_DFFE_PP_/QN,u_queue1.entry_flow[19]$_DFFE_PP_/D,862.1,99.2,0.8,u_regport.access_addr[2]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L),88.9,_22901_ (AND2x2_ASAP7_75t_R),65.2,_19453_ (AO32x1_ASAP7_75t_R),64.8
kapiti_rde,func,SS,sram,SRAM read and write,1144,0,71.6,0.0,u_profile_ram2.u_ram/rd_out[50],u_bank2.data_gap_span[8]$_DFFE_PP_/D,857.4,99.4,0.6,u_profile_ram2.u_ram (fakeram_256x64),305.2,_29781_ (FAx1_ASAP7_75t_R),146.4,_29777_ (FAx1_ASAP7_75t_R),59.7
kapiti_rde,func,SS,stream_data,stream data,2460,82,-58.2,-1617.6,in2_tkeep[17],u_port2/in_tkeep[17],26.4,98.5,1.5,input4413 (BUFx2_ASAP7_75t_L),24.8,in2_tkeep[17] (port drive),1.2,net net4413,0.3
kapiti_rde,func,SS,handshake,stream handshake,16,16,-59.9,-618.2,out2_tready,u_port2/out_tready,31.9,97.5,2.5,input4751 (BUFx2_ASAP7_75t_L),28.9,out2_tready (port drive),2.1,net net4751,0.7
kapiti_rde,func,SS,register,register port,244,0,117.3,0.0,u_regport.access_addr[2]$_DFFE_PP_/QN,clockgate$_221/ENA,696.7,98.6,1.4,u_regport.access_addr[2]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L),88.9,remap7369 (OA21x2_ASAP7_75t_R),59.2,_19409_ (OR3x1_ASAP7_75t_R),57.1
kapiti_rde,func,SS,test,scan and memory test,3341,0,21.2,0.0,u_mbist.expected$_SDFF_PP0_/QN,u_mbist.mismatch[7]$_SDFF_PP0_/D,880.3,95.5,4.5,rebuffer2536 (BUFx4_ASAP7_75t_R),104.9,u_mbist.expected$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R),95.1,rebuffer2529 (BUFx3_ASAP7_75t_R),91.0
kapiti_rde,func,SS,other,other,8,0,824.7,0.0,u_core_reset_sync.stage$_DFF_PN0_/QN,u_core_reset_sync.synced$_DFF_PN0_/D,116.9,99.8,0.2,u_core_reset_sync.stage$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R),95.9,_24538_ (INVx1_ASAP7_75t_R),20.8,net _01153_,0.1
