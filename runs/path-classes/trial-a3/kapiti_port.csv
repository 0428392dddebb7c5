scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
kapiti_port,func,SS,held,held-entry update,1211,0,69.5,0.0,u_held.lookup_desc_q[1]$_DFFE_PP_/QN,u_held.held_pages[8]$_SDFF_PP0_/D,855.0,97.9,2.1,u_held.lookup_desc_q[1]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R),111.4,_43857_ (FAx1_ASAP7_75t_L),69.2,_43618_ (OA332x1_ASAP7_75t_L),68.1
kapiti_port,func,SS,draw,draw and table,0,0,,,,,,,,,,,,,
kapiti_port,func,SS,decision,decision and configuration,461,0,11.2,0.0,cfg_addr[5],u_regs.cfg_rdata[4]$_SDFF_PP0_/D,298.9,99.2,0.8,_42302_ (AO332x1_ASAP7_75t_R),64.2,_42303_ (AO331x1_ASAP7_75t_SL),39.2,_42304_ (AO331x1_ASAP7_75t_SL),37.2
kapiti_port,func,SS,sram,SRAM read and write,595,0,209.4,0.0,u_mbist.element[0]$_SDFFE_PP0P_/QN,u_buffer.u_bank1_ram2.u_ram/wd_in[25],677.6,92.0,8.0,u_mbist.element[0]$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_R),104.1,hold8644 (BUFx2_ASAP7_75t_R),85.1,rebuffer4701 (BUFx3_ASAP7_75t_R),77.2
kapiti_port,func,SS,stream_data,stream data,651,0,14.1,0.0,in_tkeep[18],u_ingress.slot_bytes[1][3]$_DFFE_PP_/D,283.0,99.1,0.9,_42061_ (OA332x2_ASAP7_75t_SL),39.2,_42018_ (AND5x2_ASAP7_75t_SL),36.0,hold12658 (BUFx2_ASAP7_75t_R),33.3
kapiti_port,func,SS,handshake,stream handshake,1785,0,48.3,0.0,in_tvalid,u_ingress.slot_flow[0][7]$_DFFE_PP_/D,255.3,93.9,6.1,rebuffer7878 (BUFx3_ASAP7_75t_SL),37.4,_44744_ (AO32x1_ASAP7_75t_L),36.1,hold12654 (BUFx2_ASAP7_75t_R),30.6
kapiti_port,func,SS,register,register port,0,0,,,,,,,,,,,,,
kapiti_port,func,SS,test,scan and memory test,12718,0,77.3,0.0,scan_in[15],u_regs.counter[7][22]$_SDFFE_PP0P_/SI,186.0,99.3,0.7,input4214 (BUFx2_ASAP7_75t_R),36.4,hold8686 (BUFx2_ASAP7_75t_R),32.2,hold8688 (BUFx2_ASAP7_75t_R),29.0
kapiti_port,func,SS,other,other,9831,0,75.8,0.0,u_egress_queue.head_desc[4]$_DFFE_PP_/QN,u_egress.page[7]$_DFFE_PP_/D,831.2,97.4,2.6,u_egress_queue.head_desc[4]$_DFFE_PP_ (SDFHx1_ASAP7_75t_SL),65.8,_51456_ (AND5x1_ASAP7_75t_L),61.6,_51440_ (OA331x1_ASAP7_75t_R),52.4
