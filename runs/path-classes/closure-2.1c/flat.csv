scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
flat,func,SS,held,held-entry update,3788,0,48.9,0.0,u_port0/u_decision.decision_flow[7]$_DFFE_PP_/QN,u_port0/u_held.held_count[5]$_SDFF_PP0_/D,862.3,98.9,1.1,u_port0/u_decision.decision_flow[7]$_DFFE_PP_ (SDFHx2_ASAP7_75t_L),75.9,u_port0/_38164_ (AND5x1_ASAP7_75t_L),54.7,u_port0/_38157_ (AO32x1_ASAP7_75t_R),53.7
flat,func,SS,draw,draw and table,2752,0,31.2,0.0,u_bank2.data_forward_new$_DFFE_PP_/QN,u_bank2.u_draw.duplicate_last[15]$_DFFE_PP_/D,851.3,95.6,4.4,_29313_ (AO332x1_ASAP7_75t_R),76.5,u_bank2.data_forward_new$_DFFE_PP_ (SDFHx3_ASAP7_75t_SL),66.6,_29419_ (XOR2x2_ASAP7_75t_L),46.5
flat,func,SS,decision,decision and configuration,1585,0,224.4,0.0,u_corridor_p3.port_cfg_addr[6]$_DFFE_PP_/QN,u_port3/u_regs.cfg_rdata[8]$_SDFF_PP0_/D,668.6,94.5,5.5,u_corridor_p3.port_cfg_addr[6]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R),108.4,u_port3/_42588_ (OA332x1_ASAP7_75t_R),82.0,u_port3/_42589_ (OA211x2_ASAP7_75t_R),67.3
flat,func,SS,sram,SRAM read and write,3267,0,142.9,0.0,u_profile_ram0.u_ram/rd_out[50],u_bank0.data_gap_span[8]$_DFFE_PP_/D,784.7,99.1,0.9,u_profile_ram0.u_ram (fakeram_256x64),305.2,_18570_ (FAx1_ASAP7_75t_R),79.9,_18568_ (FAx1_ASAP7_75t_R),55.8
flat,func,SS,stream_data,stream data,2620,0,30.6,0.0,in0_tkeep[21],u_port0/u_ingress.slot_bytes[0][4]$_DFFE_PP_/D,332.5,99.4,0.6,hold11978 (BUFx4_ASAP7_75t_R),39.4,u_port0/_41786_ (OA332x2_ASAP7_75t_SL),37.6,u_port0/hold6593 (BUFx2_ASAP7_75t_R),32.1
flat,func,SS,handshake,stream handshake,7132,0,60.8,0.0,in0_tvalid,u_port0/u_ingress.slot_data[0][163]$_DFFE_PP_/D,299.1,95.0,5.0,u_port0/_52600_ (AO32x1_ASAP7_75t_L),41.1,hold11982 (BUFx4_ASAP7_75t_R),39.8,u_port0/rebuffer2702 (BUFx3_ASAP7_75t_SL),35.2
flat,func,SS,register,register port,236,0,369.8,0.0,u_regport.access_addr[10]$_DFFE_PP_/QN,u_decode.seed[23]$_SDFFE_PP0P_/D,535.0,96.3,3.7,_21053_ (AND2x2_ASAP7_75t_R),74.9,rebuffer2456 (BUFx3_ASAP7_75t_R),71.7,u_regport.access_addr[10]$_DFFE_PP_ (SDFHx1_ASAP7_75t_SL),70.3
flat,func,SS,test,scan and memory test,54091,0,138.4,0.0,u_mbist.expected$_SDFF_PP0_/QN,u_mbist.mismatch[3]$_SDFF_PP0_/D,779.5,95.8,4.2,rebuffer4039 (BUFx4_ASAP7_75t_R),110.4,u_mbist.expected$_SDFF_PP0_ (SDFHx1_ASAP7_75t_SL),91.2,rebuffer2669 (BUFx3_ASAP7_75t_R),90.3
flat,func,SS,other,other,40707,0,67.9,0.0,u_port0/u_egress.index[0]$_DFFE_PP_/QN,u_port0/u_egress_queue.stored_count[6]$_SDFF_PP0_/D,839.9,98.1,1.9,u_port0/u_egress.index[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L),73.5,u_port0/_38848_ (OR2x2_ASAP7_75t_SL),62.9,u_port0/_52990_ (XNOR2x2_ASAP7_75t_R),60.6
