scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
kapiti_port,func,SS,held,held-entry update,775,0,39.7,0.0,u_decision.decision_flow[7]$_DFFE_PP_/QN,u_held.held_pages[9]$_SDFF_PP0_/D,868.2,99.1,0.9,_38356_ (AO33x2_ASAP7_75t_R),77.7,_38355_ (AO33x2_ASAP7_75t_R),71.9,_38252_ (AO32x1_ASAP7_75t_R),59.7
kapiti_port,func,SS,draw,draw and table,0,0,,,,,,,,,,,,,
kapiti_port,func,SS,decision,decision and configuration,455,0,40.1,0.0,cfg_addr[3],u_regs.cfg_rdata[30]$_SDFF_PP0_/D,392.3,99.2,0.8,_42672_ (OA332x1_ASAP7_75t_R),77.8,_42673_ (OA211x2_ASAP7_75t_R),67.6,remap5206 (OR5x1_ASAP7_75t_SL),50.4
kapiti_port,func,SS,sram,SRAM read and write,593,0,248.4,0.0,u_mbist.bist_sel$_SDFF_PP0_/QN,u_buffer.u_bank0_ram2.u_ram/wd_in[49],640.9,94.4,5.6,rebuffer1247 (BUFx4_ASAP7_75t_R),116.7,u_mbist.bist_sel$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R),102.7,rebuffer1800 (BUFx3_ASAP7_75t_R),74.5
kapiti_port,func,SS,stream_data,stream data,662,0,36.4,0.0,in_tkeep[19],u_ingress.slot_bytes[1][2]$_DFFE_PP_/D,272.8,99.2,0.8,_41779_ (OA332x2_ASAP7_75t_SL),48.5,remap10141 (AND4x2_ASAP7_75t_SL),36.5,remap10146 (AND4x1_ASAP7_75t_SL),30.7
kapiti_port,func,SS,handshake,stream handshake,1776,0,51.8,0.0,out_tready,u_egress.out_tdata[122]$_DFFE_PP_/D,257.4,94.9,5.1,_45495_ (AO32x1_ASAP7_75t_R),51.0,rebuffer9876 (BUFx5_ASAP7_75t_SL),38.0,_45496_ (AO221x1_ASAP7_75t_L),36.0
kapiti_port,func,SS,register,register port,0,0,,,,,,,,,,,,,
kapiti_port,func,SS,test,scan and memory test,12720,0,61.6,0.0,u_egress_queue.storage[15][0]$_DFFE_PP_/QN,scan_out[8],227.3,96.5,3.5,u_egress_queue.storage[15][0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R),85.5,output4187 (BUFx2_ASAP7_75t_R),65.0,rebuffer4223 (INVx2_ASAP7_75t_R),43.9
kapiti_port,func,SS,other,other,10271,0,51.1,0.0,u_regs.counter[7][4]$_SDFFE_PP0P_/QN,u_regs.counter[7][30]$_SDFFE_PP0P_/D,884.7,99.7,0.3,u_regs.counter[7][4]$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_L),81.9,remap6799 (OR5x1_ASAP7_75t_R),77.0,_43739_ (OA211x2_ASAP7_75t_R),53.1
