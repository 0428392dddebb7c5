scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
kapiti_rde,mbist,SS,held,held-entry update,0,0,,,,,,,,,,,,,
kapiti_rde,mbist,SS,draw,draw and table,2374,0,39.3,0.0,u_bank3.data_forward_last$_DFFE_PP_/QN,u_bank3.u_draw.gap_offset[7]$_DFFE_PP_/D,883.5,98.2,1.8,u_bank3.data_forward_last$_DFFE_PP_ (SDFHx3_ASAP7_75t_SL),70.1,_21228_ (OA332x1_ASAP7_75t_R),66.4,_21151_ (XOR2x2_ASAP7_75t_SL),59.1
kapiti_rde,mbist,SS,decision,decision and configuration,622,0,216.0,0.0,u_port0/cfg_ack,u_corridor_p0.top_cfg_rdata[15]$_DFFE_PP_/D,926.2,99.5,0.5,u_port0 (kapiti_port),453.7,rebuffer881 (BUFx2_ASAP7_75t_R),84.0,rebuffer1427 (BUFx2_ASAP7_75t_R),80.3
kapiti_rde,mbist,SS,sram,SRAM read and write,1144,0,131.8,0.0,u_mbist.bist_sel$_SDFF_PP0_/QN,u_profile_ram3.u_ram/wd_in[15],734.6,95.7,4.3,rebuffer4229 (BUFx4_ASAP7_75t_R),102.2,u_mbist.bist_sel$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R),99.9,rebuffer2618 (BUFx3_ASAP7_75t_R),99.9
kapiti_rde,mbist,SS,stream_data,stream data,2460,0,56.1,0.0,in3_tkeep[21],u_port3/in_tkeep[21],59.8,99.2,0.8,hold11402 (BUFx4_ASAP7_75t_R),39.6,input5775 (BUFx6f_ASAP7_75t_SL),17.1,in3_tkeep[21] (port drive),2.6
kapiti_rde,mbist,SS,handshake,stream handshake,16,0,60.2,0.0,out0_tready,u_port0/out_tready,56.8,97.9,2.1,hold11506 (BUFx2_ASAP7_75t_R),34.1,input5806 (BUFx6f_ASAP7_75t_SL),18.4,out0_tready (port drive),3.0
kapiti_rde,mbist,SS,register,register port,253,0,207.4,0.0,u_regport.access_addr[1]$_DFFE_PP_/QN,clockgate$_220/ENA,603.1,97.5,2.5,remap9386 (OR4x1_ASAP7_75t_R),72.9,u_regport.access_addr[1]$_DFFE_PP_ (SDFHx2_ASAP7_75t_SL),65.9,remap9348 (OA21x2_ASAP7_75t_R),65.3
kapiti_rde,mbist,SS,test,scan and memory test,3348,0,187.4,0.0,u_mbist.expected$_SDFF_PP0_/QN,u_mbist.mismatch[1]$_SDFF_PP0_/D,720.9,95.0,5.0,_22814_ (BUFx4_ASAP7_75t_R),103.8,u_mbist.expected$_SDFF_PP0_ (SDFHx2_ASAP7_75t_SL),94.6,rebuffer1946 (BUFx4f_ASAP7_75t_R),89.1
kapiti_rde,mbist,SS,other,other,8,0,829.2,0.0,u_core_reset_sync.stage$_DFF_PN0_/QN,u_core_reset_sync.synced$_DFF_PN0_/D,110.3,99.9,0.1,u_core_reset_sync.stage$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R),91.6,_24319_ (INVx1_ASAP7_75t_R),18.6,net _01154_,0.1
