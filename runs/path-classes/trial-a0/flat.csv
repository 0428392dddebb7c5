scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
flat,func,SS,held,held-entry update,4388,0,40.0,0.0,u_port0/u_decision.decision_flow[5]$_DFFE_PP_/QN,u_port0/u_held.held_pages[9]$_SDFF_PP0_/D,878.8,98.7,1.3,u_port0/u_decision.decision_flow[5]$_DFFE_PP_ (SDFHx2_ASAP7_75t_L),69.7,u_port0/_43650_ (OA211x2_ASAP7_75t_R),63.7,u_port0/_38482_ (XOR2x2_ASAP7_75t_R),62.4
flat,func,SS,draw,draw and table,2395,0,11.9,0.0,u_bank1.data_forward_new$_DFFE_PP_/QN,u_bank1.u_draw.hold_random_high[15]$_DFFE_PP_/D,873.9,96.5,3.5,u_bank1.data_forward_new$_DFFE_PP_ (SDFHx2_ASAP7_75t_SL),70.5,_27286_ (FAx1_ASAP7_75t_SL),57.7,_27225_ (XOR2x2_ASAP7_75t_SL),57.1
flat,func,SS,decision,decision and configuration,1249,0,150.1,0.0,u_queue0.entry_flow[1]$_DFFE_PP_/QN,u_queue2.entry_flow[15]$_DFFE_PP_/D,736.0,97.4,2.6,u_queue0.entry_flow[1]$_DFFE_PP_ (SDFHx2_ASAP7_75t_SL),83.7,_22368_ (OR3x1_ASAP7_75t_L),69.8,_22371_ (INVx1_ASAP7_75t_L),59.2
flat,func,SS,sram,SRAM read and write,3530,0,102.3,0.0,u_profile_ram2.u_ram/rd_out[50],u_bank2.data_gap_span[8]$_DFFE_PP_/D,823.9,99.4,0.6,u_profile_ram2.u_ram (fakeram_256x64),305.2,_28762_ (FAx1_ASAP7_75t_R),129.2,_28768_ (XOR2x2_ASAP7_75t_R),57.3
flat,func,SS,stream_data,stream data,2764,0,39.4,0.0,in3_tlast,u_port3/u_ingress.in_index[7]$_SDFFE_PP0P_/D,304.8,97.5,2.5,u_port3/_53976_ (AO33x2_ASAP7_75t_R),63.5,u_port3/_53960_ (AND3x1_ASAP7_75t_L),40.1,u_port3/_53947_ (NOR2x1_ASAP7_75t_L),36.6
flat,func,SS,handshake,stream handshake,6988,0,47.9,0.0,out0_tready,u_port0/u_egress.behind_data[0][195]$_DFFE_PP_/D,297.1,95.3,4.7,u_port0/_46906_ (AO32x1_ASAP7_75t_R),53.6,u_port0/_39409_ (AO331x2_ASAP7_75t_SL),47.8,input5209 (BUFx2_ASAP7_75t_R),36.1
flat,func,SS,register,register port,238,0,325.5,0.0,u_regport.access_addr[14]$_DFFE_PP_/QN,clockgate$_5/ENA,428.0,92.3,7.7,_18558_ (AND4x2_ASAP7_75t_R),132.9,rebuffer1772 (BUFx3_ASAP7_75t_R),104.2,u_regport.access_addr[14]$_DFFE_PP_ (SDFHx3_ASAP7_75t_SL),80.7
flat,func,SS,test,scan and memory test,54141,0,66.2,0.0,scan_in[64],u_regport.held_addr[10]$_DFFE_PP_/SI,251.8,79.2,20.8,rebuffer7210 (BUFx6f_ASAP7_75t_SL),31.2,input5213 (BUFx12f_ASAP7_75t_SL),23.8,load_slew6695 (BUFx12f_ASAP7_75t_SL),23.1
flat,func,SS,other,other,40532,0,18.4,0.0,u_port0/u_regs.counter[2][0]$_SDFFE_PP0P_/QN,u_port0/u_regs.counter[2][31]$_SDFFE_PP0P_/D,901.3,99.7,0.3,u_port0/u_regs.counter[2][0]$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_R),110.9,u_port0/_42720_ (OR3x1_ASAP7_75t_R),56.2,u_port0/remap10916 (OR3x1_ASAP7_75t_L),51.4
