scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
kapiti_rde,func,SS,held,held-entry update,0,0,,,,,,,,,,,,,
kapiti_rde,func,SS,draw,draw and table,2434,21,-31.5,-254.4,u_bank3.data_forward_last$_DFFE_PP_/QN,u_bank3.u_draw.hold_random_high[13]$_DFFE_PP_/D,956.0,99.4,0.6,_25709_ (AO332x1_ASAP7_75t_R),72.9,_21123_ (OA332x1_ASAP7_75t_L),60.0,u_bank3.data_forward_last$_DFFE_PP_ (SDFHx3_ASAP7_75t_SL),58.9
kapiti_rde,func,SS,decision,decision and configuration,578,0,174.1,0.0,u_decode.cfg_valid[3]$_SDFF_PP0_/QN,u_corridor_p3.port_cfg_addr[3]$_DFFE_PP_/D,725.2,83.8,16.2,_21957_ (AO32x1_ASAP7_75t_R),119.0,rebuffer7259 (BUFx3_ASAP7_75t_R),84.8,u_decode.cfg_valid[3]$_SDFF_PP0_ (SDFHx2_ASAP7_75t_SL),83.9
kapiti_rde,func,SS,sram,SRAM read and write,1146,0,165.4,0.0,u_profile_ram3.u_ram/rd_out[50],u_bank3.data_gap_span[8]$_DFFE_PP_/D,758.7,99.6,0.4,u_profile_ram3.u_ram (fakeram_256x64),305.2,_28737_ (FAx1_ASAP7_75t_R),99.8,_28740_ (XOR2x2_ASAP7_75t_R),57.0
kapiti_rde,func,SS,stream_data,stream data,2460,0,104.5,0.0,in0_tkeep[19],u_port0/in_tkeep[19],33.7,98.8,1.2,input4275 (BUFx2_ASAP7_75t_R),31.6,in0_tkeep[19] (port drive),1.6,net net4275,0.4
kapiti_rde,func,SS,handshake,stream handshake,16,0,99.6,0.0,u_port3/in_tready,in3_tready,658.1,99.9,0.1,u_port3 (kapiti_port),614.9,output5224 (BUFx2_ASAP7_75t_R),42.6,net net5224,0.4
kapiti_rde,func,SS,register,register port,238,0,359.6,0.0,u_regport.access_addr[2]$_DFFE_PP_/QN,u_decode.seed[4]$_SDFFE_PP0P_/D,563.1,93.1,6.9,_18958_ (AND4x2_ASAP7_75t_R),94.9,_20090_ (AND2x2_ASAP7_75t_R),75.7,rebuffer3859 (BUFx3_ASAP7_75t_R),72.2
kapiti_rde,func,SS,test,scan and memory test,3409,0,9.1,0.0,scan_in[50],u_port3/scan_in[2],534.3,74.0,26.0,rebuffer738 (BUFx6f_ASAP7_75t_SL),33.0,rebuffer733 (BUFx6f_ASAP7_75t_SL),29.8,load_slew6629 (BUFx6f_ASAP7_75t_SL),29.6
kapiti_rde,func,SS,other,other,8,0,840.9,0.0,u_core_reset_sync.stage$_DFF_PN0_/QN,u_core_reset_sync.synced$_DFF_PN0_/D,99.3,100.0,0.0,u_core_reset_sync.stage$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R),80.7,_24319_ (INVx1_ASAP7_75t_R),18.5,u_core_reset_sync.stage$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R),0.0
