scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
kapiti_rde,func,SS,held,held-entry update,0,0,,,,,,,,,,,,,
kapiti_rde,func,SS,draw,draw and table,2395,0,10.8,0.0,u_bank2.data_forward_last$_DFFE_PP_/QN,u_bank2.u_draw.hold_random_high[15]$_DFFE_PP_/D,878.2,99.3,0.7,u_bank2.data_forward_last$_DFFE_PP_ (SDFHx1_ASAP7_75t_SL),63.7,_26594_ (FAx1_ASAP7_75t_SL),58.0,_19765_ (OA332x2_ASAP7_75t_SL),52.5
kapiti_rde,func,SS,decision,decision and configuration,617,0,149.6,0.0,u_queue0.entry_flow[1]$_DFFE_PP_/QN,u_queue2.entry_flow[15]$_DFFE_PP_/D,736.6,97.4,2.6,u_queue0.entry_flow[1]$_DFFE_PP_ (SDFHx2_ASAP7_75t_SL),83.6,_22368_ (OR3x1_ASAP7_75t_L),69.8,_22371_ (INVx1_ASAP7_75t_L),59.2
kapiti_rde,func,SS,sram,SRAM read and write,1146,0,102.3,0.0,u_profile_ram2.u_ram/rd_out[50],u_bank2.data_gap_span[8]$_DFFE_PP_/D,824.0,99.4,0.6,u_profile_ram2.u_ram (fakeram_256x64),305.2,_28762_ (FAx1_ASAP7_75t_R),129.2,_28768_ (XOR2x2_ASAP7_75t_R),57.3
kapiti_rde,func,SS,stream_data,stream data,2460,0,37.8,0.0,in0_tlast,u_port0/in_tlast,70.5,99.1,0.9,hold13196 (BUFx2_ASAP7_75t_R),36.9,input4297 (BUFx2_ASAP7_75t_R),30.9,in0_tlast (port drive),2.1
kapiti_rde,func,SS,handshake,stream handshake,16,0,47.3,0.0,u_port0/in_tready,in0_tready,644.5,99.9,0.1,u_port0 (kapiti_port),620.9,output5221 (BUFx3_ASAP7_75t_SL),23.0,net in0_tready,0.4
kapiti_rde,func,SS,register,register port,238,0,325.4,0.0,u_regport.access_addr[14]$_DFFE_PP_/QN,clockgate$_5/ENA,428.1,92.3,7.7,_18558_ (AND4x2_ASAP7_75t_R),133.0,rebuffer1772 (BUFx3_ASAP7_75t_R),104.2,u_regport.access_addr[14]$_DFFE_PP_ (SDFHx3_ASAP7_75t_SL),80.7
kapiti_rde,func,SS,test,scan and memory test,3409,0,74.4,0.0,scan_in[64],u_regport.held_addr[10]$_DFFE_PP_/SI,238.6,76.8,23.2,rebuffer7210 (BUFx6f_ASAP7_75t_SL),31.2,input5213 (BUFx12f_ASAP7_75t_SL),23.8,load_slew6695 (BUFx12f_ASAP7_75t_SL),23.1
kapiti_rde,func,SS,other,other,8,0,838.3,0.0,u_core_reset_sync.stage$_DFF_PN0_/QN,u_core_reset_sync.synced$_DFF_PN0_/D,109.9,100.0,0.0,u_core_reset_sync.stage$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R),91.4,_24319_ (INVx1_ASAP7_75t_R),18.5,u_core_reset_sync.stage$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R),0.0
