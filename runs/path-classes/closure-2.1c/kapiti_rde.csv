scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
kapiti_rde,func,SS,held,held-entry update,0,0,,,,,,,,,,,,,
kapiti_rde,func,SS,draw,draw and table,2751,0,30.6,0.0,u_bank2.data_forward_new$_DFFE_PP_/QN,u_bank2.u_draw.duplicate_last[15]$_DFFE_PP_/D,852.0,95.6,4.4,_29313_ (AO332x1_ASAP7_75t_R),77.0,u_bank2.data_forward_new$_DFFE_PP_ (SDFHx3_ASAP7_75t_SL),66.6,_29419_ (XOR2x2_ASAP7_75t_L),46.5
kapiti_rde,func,SS,decision,decision and configuration,529,0,224.4,0.0,u_corridor_p3.port_cfg_addr[6]$_DFFE_PP_/QN,u_port3/cfg_addr[6],283.0,88.2,11.8,u_corridor_p3.port_cfg_addr[6]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R),108.4,rebuffer3835 (BUFx3_ASAP7_75t_R),65.3,load_slew7422 (BUFx3_ASAP7_75t_R),53.8
kapiti_rde,func,SS,sram,SRAM read and write,891,0,143.0,0.0,u_profile_ram0.u_ram/rd_out[50],u_bank0.data_gap_span[8]$_DFFE_PP_/D,784.8,99.1,0.9,u_profile_ram0.u_ram (fakeram_256x64),305.2,_18570_ (FAx1_ASAP7_75t_R),79.9,_18568_ (FAx1_ASAP7_75t_R),55.8
kapiti_rde,func,SS,stream_data,stream data,2460,0,34.4,0.0,in0_tkeep[21],u_port0/in_tkeep[21],60.4,99.2,0.8,hold11978 (BUFx4_ASAP7_75t_R),40.0,input4639 (BUFx6f_ASAP7_75t_SL),17.2,in0_tkeep[21] (port drive),2.6
kapiti_rde,func,SS,handshake,stream handshake,16,0,60.4,0.0,in3_tvalid,u_port3/in_tvalid,38.2,98.7,1.3,input5569 (BUFx4_ASAP7_75t_R),36.4,in3_tvalid (port drive),1.3,net net5569,0.4
kapiti_rde,func,SS,register,register port,236,0,369.4,0.0,u_regport.access_addr[10]$_DFFE_PP_/QN,u_decode.seed[23]$_SDFFE_PP0P_/D,535.4,96.3,3.7,_21053_ (AND2x2_ASAP7_75t_R),74.9,rebuffer2456 (BUFx3_ASAP7_75t_R),71.6,u_regport.access_addr[10]$_DFFE_PP_ (SDFHx1_ASAP7_75t_SL),70.3
kapiti_rde,func,SS,test,scan and memory test,3351,0,137.9,0.0,u_mbist.expected$_SDFF_PP0_/QN,u_mbist.mismatch[3]$_SDFF_PP0_/D,780.0,95.8,4.2,rebuffer4039 (BUFx4_ASAP7_75t_R),110.5,u_mbist.expected$_SDFF_PP0_ (SDFHx1_ASAP7_75t_SL),91.2,rebuffer2669 (BUFx3_ASAP7_75t_R),90.3
kapiti_rde,func,SS,other,other,8,0,836.1,0.0,u_core_reset_sync.stage$_DFF_PN0_/QN,u_core_reset_sync.synced$_DFF_PN0_/D,111.6,99.8,0.2,u_core_reset_sync.stage$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R),92.1,_26372_ (INVx1_ASAP7_75t_R),19.3,net _01164_,0.1
