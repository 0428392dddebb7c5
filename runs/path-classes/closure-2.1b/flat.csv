scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
flat,func,SS,held,held-entry update,3144,0,51.5,0.0,u_port0/u_decision.decision_flow[7]$_DFFE_PP_/QN,u_port0/u_held.held_pages[9]$_SDFF_PP0_/D,856.4,99.1,0.9,u_port0/_38356_ (AO33x2_ASAP7_75t_R),71.8,u_port0/_38355_ (AO33x2_ASAP7_75t_R),66.6,u_port0/_38252_ (AO32x1_ASAP7_75t_R),59.3
flat,func,SS,draw,draw and table,2324,0,5.0,0.0,u_bank3.u_draw.duplicate_last[0]$_DFFE_PP_/QN,u_bank3.decision_duplicate$_DFFE_PP_/D,897.7,99.6,0.4,_24292_ (FAx1_ASAP7_75t_R),104.5,u_bank3.u_draw.duplicate_last[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_SL),64.5,_24300_ (OA331x1_ASAP7_75t_L),57.1
flat,func,SS,decision,decision and configuration,1081,0,104.4,0.0,u_queue3.entry_valid[0]$_SDFF_PP0_/QN,u_queue2.entry_flow[18]$_DFFE_PP_/D,795.8,98.9,1.1,_19157_ (AND4x2_ASAP7_75t_R),90.1,_22423_ (OR3x2_ASAP7_75t_R),83.3,_17702_ (AND3x1_ASAP7_75t_R),81.1
flat,func,SS,sram,SRAM read and write,3518,0,136.4,0.0,u_mbist.element[0]$_SDFFE_PP0P_/QN,u_profile_ram1.u_ram/wd_in[7],728.0,98.0,2.0,rebuffer4195 (BUFx3_ASAP7_75t_R),104.4,rebuffer2763 (BUFx2_ASAP7_75t_R),100.4,rebuffer2764 (BUFx2_ASAP7_75t_R),97.9
flat,func,SS,stream_data,stream data,2642,0,4.2,0.0,in3_tkeep[16],u_port3/u_ingress.slot_bytes[1][2]$_DFFE_PP_/D,343.3,99.4,0.6,u_port3/_41779_ (OA332x2_ASAP7_75t_SL),42.7,u_port3/_41777_ (AO331x1_ASAP7_75t_SL),34.5,hold15147 (BUFx2_ASAP7_75t_R),28.4
flat,func,SS,handshake,stream handshake,7110,0,8.5,0.0,in0_tvalid,u_port0/u_ingress.slot_data[1][188]$_DFFE_PP_/D,356.4,96.5,3.5,hold9743 (HB2xp67_ASAP7_75t_R),60.5,u_port0/_52874_ (AO32x1_ASAP7_75t_R),53.6,u_port0/rebuffer3377 (BUFx2_ASAP7_75t_L),43.3
flat,func,SS,register,register port,229,0,421.3,0.0,u_regport.access_addr[14]$_DFFE_PP_/QN,u_decode.seed[15]$_SDFFE_PP0P_/D,483.2,97.1,2.9,rebuffer1376 (BUFx4_ASAP7_75t_R),84.3,_19285_ (AND5x1_ASAP7_75t_R),80.7,_19287_ (AND4x1_ASAP7_75t_R),75.0
flat,func,SS,test,scan and memory test,54084,0,144.9,0.0,u_mbist.bist_sel$_SDFF_PP0_/QN,u_state_ram2.u_clock_gate.u_icg/ENA,673.7,96.0,4.0,rebuffer2614 (BUFx4_ASAP7_75t_R),110.6,rebuffer2613 (BUFx2_ASAP7_75t_R),88.5,rebuffer1922 (BUFx2_ASAP7_75t_R),81.4
flat,func,SS,other,other,42024,0,51.1,0.0,u_port0/u_regs.counter[7][4]$_SDFFE_PP0P_/QN,u_port0/u_regs.counter[7][30]$_SDFFE_PP0P_/D,884.6,99.7,0.3,u_port0/u_regs.counter[7][4]$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_L),81.9,u_port0/remap6799 (OR5x1_ASAP7_75t_R),77.0,u_port0/_43739_ (OA211x2_ASAP7_75t_R),53.1
