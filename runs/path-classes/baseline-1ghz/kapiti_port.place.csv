scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
kapiti_port,func,SS,held,held-entry update,735,0,83.0,0.0,u_ingress.link_desc[4]$_DFFE_PP_/QN,u_held.held_pages[9]$_SDFF_PP0_/D,841.4,98.0,2.0,u_ingress.link_desc[4]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L),70.8,_43545_ (XOR2x2_ASAP7_75t_R),64.5,_37350_ (OR2x2_ASAP7_75t_L),61.0
kapiti_port,func,SS,draw,draw and table,0,0,,,,,,,,,,,,,
kapiti_port,func,SS,decision,decision and configuration,462,0,59.3,0.0,cfg_addr[6],u_regs.cfg_rdata[4]$_SDFF_PP0_/D,276.4,99.3,0.7,_42302_ (AO332x1_ASAP7_75t_R),62.5,_42303_ (AO331x1_ASAP7_75t_L),46.5,_42304_ (AO331x1_ASAP7_75t_SL),36.4
kapiti_port,func,SS,sram,SRAM read and write,596,0,292.4,0.0,u_buffer.u_bank0_ram3.u_ram/rd_out[55],u_mbist.mismatch[3]$_SDFF_PP0_/D,633.0,95.2,4.8,u_buffer.u_bank0_ram3.u_ram (fakeram_256x64),305.2,_54307_ (OR5x1_ASAP7_75t_R),75.0,_54308_ (AO332x1_ASAP7_75t_R),65.7
kapiti_port,func,SS,stream_data,stream data,653,0,49.6,0.0,in_tkeep[18],u_ingress.slot_bytes[1][3]$_DFFE_PP_/D,282.5,99.5,0.5,_42061_ (OA332x2_ASAP7_75t_SL),40.0,_42018_ (AND5x2_ASAP7_75t_SL),36.3,_42017_ (AND4x1_ASAP7_75t_SL),33.0
kapiti_port,func,SS,handshake,stream handshake,1782,0,45.6,0.0,out_tready,u_egress.out_tuser[5]$_DFFE_PP_/D,288.7,90.7,9.3,_44206_ (OA332x1_ASAP7_75t_SL),57.2,rebuffer3209 (BUFx10_ASAP7_75t_SL),37.8,rebuffer2033 (BUFx6f_ASAP7_75t_SL),26.2
kapiti_port,func,SS,register,register port,0,0,,,,,,,,,,,,,
kapiti_port,func,SS,test,scan and memory test,12717,0,64.8,0.0,u_buffer.free_map[0][46]$_SDFFE_PP1P_/QN,scan_out[0],250.2,87.9,12.1,u_buffer.free_map[0][46]$_SDFFE_PP1P_ (SDFHx1_ASAP7_75t_R),128.0,load_slew4618 (BUFx3_ASAP7_75t_SL),50.4,output4588 (BUFx2_ASAP7_75t_SL),41.5
kapiti_port,func,SS,other,other,10307,0,72.5,0.0,u_egress.index[1]$_DFFE_PP_/QN,u_egress.page[0]$_DFFE_PP_/D,869.9,97.7,2.3,_48806_ (AND5x1_ASAP7_75t_L),73.1,u_egress.index[1]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L),72.5,_48807_ (AND4x1_ASAP7_75t_SL),57.3
