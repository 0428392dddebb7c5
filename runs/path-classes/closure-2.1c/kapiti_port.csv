scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
kapiti_port,func,SS,held,held-entry update,937,0,48.0,0.0,u_decision.decision_flow[7]$_DFFE_PP_/QN,u_held.held_count[5]$_SDFF_PP0_/D,863.1,98.9,1.1,u_decision.decision_flow[7]$_DFFE_PP_ (SDFHx2_ASAP7_75t_L),75.9,_38164_ (AND5x1_ASAP7_75t_L),54.7,_38157_ (AO32x1_ASAP7_75t_R),54.0
kapiti_port,func,SS,draw,draw and table,0,0,,,,,,,,,,,,,
kapiti_port,func,SS,decision,decision and configuration,450,0,45.7,0.0,cfg_addr[4],u_regs.cfg_rdata[8]$_SDFF_PP0_/D,394.9,98.8,1.2,_42588_ (OA332x1_ASAP7_75t_R),82.0,_42589_ (OA211x2_ASAP7_75t_R),67.6,remap4713 (OR5x1_ASAP7_75t_SL),48.3
kapiti_port,func,SS,sram,SRAM read and write,594,0,249.5,0.0,u_mbist.element[2]$_SDFFE_PP0P_/QN,u_buffer.u_bank0_ram3.u_ram/wd_in[15],617.3,90.0,10.0,u_mbist.element[2]$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_R),125.5,rebuffer5521 (BUFx8_ASAP7_75t_R),93.7,rebuffer5522 (BUFx3_ASAP7_75t_R),89.4
kapiti_port,func,SS,stream_data,stream data,652,0,38.4,0.0,in_tkeep[17],u_ingress.slot_bytes[0][4]$_DFFE_PP_/D,283.0,99.3,0.7,_41786_ (OA332x2_ASAP7_75t_SL),37.6,remap9165 (AND4x2_ASAP7_75t_SL),37.5,_41740_ (AND4x1_ASAP7_75t_SL),32.9
kapiti_port,func,SS,handshake,stream handshake,1786,0,57.5,0.0,out_tready,u_egress.out_tdata[46]$_DFFE_PP_/D,250.3,91.9,8.1,remap5815 (OR2x2_ASAP7_75t_SL),32.2,remap9230 (AO221x1_ASAP7_75t_SL),29.1,remap5937 (AO22x1_ASAP7_75t_SL),28.0
kapiti_port,func,SS,register,register port,0,0,,,,,,,,,,,,,
kapiti_port,func,SS,test,scan and memory test,12719,0,52.6,0.0,u_descriptors.bytes[41][3]$_DFFE_PP_/QN,scan_out[7],232.6,96.0,4.0,u_descriptors.bytes[41][3]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R),138.2,scan_out_buffer_7 (BUFx3_ASAP7_75t_L),52.0,output4137 (BUFx2_ASAP7_75t_SL),33.0
kapiti_port,func,SS,other,other,10114,0,66.5,0.0,u_egress.index[0]$_DFFE_PP_/QN,u_egress_queue.stored_count[6]$_SDFF_PP0_/D,841.2,98.1,1.9,u_egress.index[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L),73.4,_38848_ (OR2x2_ASAP7_75t_SL),62.9,_52990_ (XNOR2x2_ASAP7_75t_R),60.6
