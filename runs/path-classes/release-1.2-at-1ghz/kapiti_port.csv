scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
kapiti_port,func,SS,held,held-entry update,1265,67,-69.5,-767.7,u_held.entry_flow[3][8]$_DFFE_PP_/QN,u_egress_queue.stored_count[6]$_SDFF_PP0_/D,967.4,99.1,0.9,u_held.entry_flow[3][8]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R),91.0,_38134_ (AO33x2_ASAP7_75t_R),72.3,_38136_ (AO33x2_ASAP7_75t_R),71.1
kapiti_port,func,SS,draw,draw and table,0,0,,,,,,,,,,,,,
kapiti_port,func,SS,decision,decision and configuration,444,0,2.0,0.0,cfg_addr[1],u_regs.cfg_rdata[4]$_SDFF_PP0_/D,305.7,99.0,1.0,_42583_ (AO331x1_ASAP7_75t_R),61.3,_42576_ (OR2x2_ASAP7_75t_R),38.5,_42575_ (OR2x2_ASAP7_75t_L),31.8
kapiti_port,func,SS,sram,SRAM read and write,595,0,102.8,0.0,u_mbist.element[2]$_SDFFE_PP0P_/QN,u_buffer.u_bank1_ram0.u_ram/wd_in[7],790.0,75.5,24.5,u_mbist.element[2]$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_R),125.9,net _14172_,114.8,rebuffer2672 (BUFx6f_ASAP7_75t_R),73.2
kapiti_port,func,SS,stream_data,stream data,661,15,-94.3,-807.6,in_tkeep[17],u_ingress.slot_bytes[1][4]$_DFFE_PP_/D,388.9,99.2,0.8,_41965_ (AO33x2_ASAP7_75t_SL),50.0,_41911_ (AND4x1_ASAP7_75t_L),46.0,_41909_ (AND4x1_ASAP7_75t_SL),34.7
kapiti_port,func,SS,handshake,stream handshake,1776,1129,-90.5,-20723.5,out_tready,u_egress.out_tkeep[11]$_DFFE_PP_/D,395.6,96.4,3.6,_39381_ (AO221x2_ASAP7_75t_R),82.8,_39429_ (AO332x1_ASAP7_75t_R),61.1,_39408_ (AND2x2_ASAP7_75t_R),57.2
kapiti_port,func,SS,register,register port,0,0,,,,,,,,,,,,,
kapiti_port,func,SS,test,scan and memory test,12718,0,9.5,0.0,u_buffer.free_map[0][61]$_SDFFE_PP1P_/QN,scan_out[6],285.6,95.4,4.6,u_buffer.free_map[0][61]$_SDFFE_PP1P_ (SDFHx1_ASAP7_75t_R),139.9,load_slew3648 (BUFx3_ASAP7_75t_R),74.6,output3633 (BUFx2_ASAP7_75t_R),58.1
kapiti_port,func,SS,other,other,9793,68,-106.9,-1090.4,u_regs.counter[3][0]$_SDFFE_PP0P_/QN,u_regs.counter[3][31]$_SDFFE_PP0P_/D,1035.9,99.7,0.3,u_regs.counter[3][0]$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_R),115.7,remap4109 (OR3x1_ASAP7_75t_R),66.4,remap4123 (OR3x1_ASAP7_75t_R),66.2
