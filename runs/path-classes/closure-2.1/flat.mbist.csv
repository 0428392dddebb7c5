scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
flat,mbist,SS,held,held-entry update,3144,0,51.5,0.0,u_port2/u_decision.decision_flow[7]$_DFFE_PP_/QN,u_port2/u_held.held_pages[9]$_SDFF_PP0_/D,856.4,99.1,0.9,u_port2/_38356_ (AO33x2_ASAP7_75t_R),71.8,u_port2/_38355_ (AO33x2_ASAP7_75t_R),66.6,u_port2/_38252_ (AO32x1_ASAP7_75t_R),59.3
flat,mbist,SS,draw,draw and table,2303,0,50.6,0.0,u_bank2.data_forward_last$_DFFE_PP_/QN,u_bank2.u_draw.duplicate_random_high[14]$_DFFE_PP_/D,831.6,94.5,5.5,u_bank2.data_forward_last$_DFFE_PP_ (SDFHx2_ASAP7_75t_SL),55.6,_21447_ (OA332x2_ASAP7_75t_SL),50.4,_26973_ (AO222x2_ASAP7_75t_SL),46.8
flat,mbist,SS,decision,decision and configuration,912,0,139.9,0.0,u_queue0.entry_flow[0]$_DFFE_PP_/QN,clockgate$_217/ENA,620.5,94.6,5.4,u_queue0.entry_flow[0]$_DFFE_PP_ (SDFHx2_ASAP7_75t_SL),91.5,remap7917 (OR4x2_ASAP7_75t_SL),71.8,rebuffer2545 (BUFx3_ASAP7_75t_R),55.3
flat,mbist,SS,sram,SRAM read and write,3517,0,218.7,0.0,u_mbist.bist_sel$_SDFF_PP0_/QN,u_state_ram1.u_ram/wd_in[27],658.6,91.5,8.5,rebuffer2639 (BUFx4_ASAP7_75t_R),105.1,rebuffer2623 (BUFx2_ASAP7_75t_R),77.7,load_slew7302 (BUFx4f_ASAP7_75t_R),73.0
flat,mbist,SS,stream_data,stream data,2642,0,2.9,0.0,in0_tkeep[16],u_port0/u_ingress.slot_bytes[1][2]$_DFFE_PP_/D,339.9,99.4,0.6,u_port0/_41779_ (OA332x2_ASAP7_75t_SL),42.7,u_port0/_41777_ (AO331x1_ASAP7_75t_SL),34.5,input4551 (BUFx2_ASAP7_75t_R),31.5
flat,mbist,SS,handshake,stream handshake,7110,0,12.3,0.0,in0_tvalid,u_port0/u_ingress.slot_data[1][188]$_DFFE_PP_/D,343.9,96.4,3.6,u_port0/_52874_ (AO32x1_ASAP7_75t_R),53.6,u_port0/rebuffer3377 (BUFx2_ASAP7_75t_L),43.3,u_port0/hold7906 (BUFx4_ASAP7_75t_R),41.9
flat,mbist,SS,register,register port,228,0,456.5,0.0,u_regport.access_addr[8]$_DFFE_PP_/QN,u_decode.seed[13]$_SDFFE_PP0P_/D,444.1,96.8,3.2,_19287_ (AND4x1_ASAP7_75t_R),79.0,_20246_ (AO33x2_ASAP7_75t_R),74.9,u_regport.access_addr[8]$_DFFE_PP_ (SDFHx2_ASAP7_75t_SL),69.4
flat,mbist,SS,test,scan and memory test,54090,0,164.6,0.0,u_port2/u_mbist.expected$_SDFF_PP0_/QN,u_port2/u_mbist.mismatch[2]$_SDFF_PP0_/D,749.3,96.1,3.9,u_port2/u_mbist.expected$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R),117.8,u_port2/_54045_ (OR5x1_ASAP7_75t_R),92.1,u_port2/rebuffer1832 (BUFx2_ASAP7_75t_R),78.6
flat,mbist,SS,other,other,42214,0,51.1,0.0,u_port0/u_regs.counter[7][4]$_SDFFE_PP0P_/QN,u_port0/u_regs.counter[7][30]$_SDFFE_PP0P_/D,884.6,99.7,0.3,u_port0/u_regs.counter[7][4]$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_L),81.9,u_port0/remap6799 (OR5x1_ASAP7_75t_R),77.0,u_port0/_43739_ (OA211x2_ASAP7_75t_R),53.1
