scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
kapiti_rde,func,SS,held,held-entry update,0,0,,,,,,,,,,,,,
kapiti_rde,func,SS,draw,draw and table,2324,0,4.8,0.0,u_bank3.u_draw.duplicate_last[0]$_DFFE_PP_/QN,u_bank3.decision_duplicate$_DFFE_PP_/D,897.9,99.6,0.4,_24292_ (FAx1_ASAP7_75t_R),104.6,u_bank3.u_draw.duplicate_last[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_SL),64.5,_24300_ (OA331x1_ASAP7_75t_L),57.1
kapiti_rde,func,SS,decision,decision and configuration,697,0,104.0,0.0,u_queue3.entry_valid[0]$_SDFF_PP0_/QN,u_queue2.entry_flow[18]$_DFFE_PP_/D,796.3,98.9,1.1,_19157_ (AND4x2_ASAP7_75t_R),90.1,_22423_ (OR3x2_ASAP7_75t_R),83.3,_17702_ (AND3x1_ASAP7_75t_R),81.2
kapiti_rde,func,SS,sram,SRAM read and write,1146,0,136.6,0.0,u_mbist.element[0]$_SDFFE_PP0P_/QN,u_profile_ram1.u_ram/wd_in[7],727.8,98.0,2.0,rebuffer4195 (BUFx3_ASAP7_75t_R),104.4,rebuffer2763 (BUFx2_ASAP7_75t_R),100.3,rebuffer2764 (BUFx2_ASAP7_75t_R),97.9
kapiti_rde,func,SS,stream_data,stream data,2460,0,16.8,0.0,in0_tlast,u_port0/in_tlast,107.3,99.5,0.5,hold9744 (HB2xp67_ASAP7_75t_R),64.3,input4834 (BUFx4_ASAP7_75t_R),41.4,in0_tlast (port drive),1.2
kapiti_rde,func,SS,handshake,stream handshake,16,0,22.2,0.0,in0_tvalid,u_port0/in_tvalid,106.8,99.5,0.5,hold9743 (HB2xp67_ASAP7_75t_R),63.7,input4845 (BUFx4_ASAP7_75t_R),41.5,in0_tvalid (port drive),1.2
kapiti_rde,func,SS,register,register port,229,0,420.9,0.0,u_regport.access_addr[14]$_DFFE_PP_/QN,u_decode.seed[15]$_SDFFE_PP0P_/D,483.8,97.1,2.9,rebuffer1376 (BUFx4_ASAP7_75t_R),84.3,_19285_ (AND5x1_ASAP7_75t_R),80.7,_19287_ (AND4x1_ASAP7_75t_R),75.0
kapiti_rde,func,SS,test,scan and memory test,3340,0,144.8,0.0,u_mbist.bist_sel$_SDFF_PP0_/QN,u_state_ram2.u_clock_gate.u_icg/ENA,673.8,96.0,4.0,rebuffer2614 (BUFx4_ASAP7_75t_R),110.6,rebuffer2613 (BUFx2_ASAP7_75t_R),88.5,rebuffer1922 (BUFx2_ASAP7_75t_R),81.5
kapiti_rde,func,SS,other,other,8,0,833.9,0.0,u_core_reset_sync.stage$_DFF_PN0_/QN,u_core_reset_sync.synced$_DFF_PN0_/D,110.1,99.8,0.2,u_core_reset_sync.stage$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R),90.5,_24414_ (INVx1_ASAP7_75t_R),19.5,net _01154_,0.1
