scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
kapiti_port,mbist,SS,held,held-entry update,836,0,62.8,0.0,u_held.lookup_remove_q$_SDFF_PP0_/QN,u_held.held_pages[9]$_SDFF_PP0_/D,849.6,94.3,5.7,_43680_ (OA332x1_ASAP7_75t_L),69.2,u_held.lookup_remove_q$_SDFF_PP0_ (SDFHx2_ASAP7_75t_SL),58.5,_43632_ (OR2x2_ASAP7_75t_SL),57.5
kapiti_port,mbist,SS,draw,draw and table,0,0,,,,,,,,,,,,,
kapiti_port,mbist,SS,decision,decision and configuration,461,0,11.4,0.0,cfg_wdata[4],u_regs.hold_cap[5]$_SDFFE_PP1P_/D,305.3,98.9,1.1,input3871 (BUFx2_ASAP7_75t_R),43.1,_44096_ (OR5x1_ASAP7_75t_SL),43.0,hold8036 (BUFx4_ASAP7_75t_R),40.7
kapiti_port,mbist,SS,sram,SRAM read and write,594,0,208.3,0.0,u_mbist.bist_sel$_SDFF_PP0_/QN,u_buffer.u_bank1_ram2.u_ram/wd_in[2],677.2,89.5,10.5,u_mbist.bist_sel$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R),130.6,_36823_ (AO21x1_ASAP7_75t_R),99.7,_36824_ (INVx4_ASAP7_75t_R),83.6
kapiti_port,mbist,SS,stream_data,stream data,650,0,25.6,0.0,in_tkeep[18],u_ingress.slot_bytes[0][4]$_DFFE_PP_/D,267.4,99.3,0.7,_42061_ (OA332x2_ASAP7_75t_SL),42.8,hold7584 (BUFx2_ASAP7_75t_R),35.3,_42018_ (AND5x2_ASAP7_75t_SL),32.7
kapiti_port,mbist,SS,handshake,stream handshake,1785,0,45.0,0.0,out_tready,u_egress.behind_bytes[0][0]$_DFFE_PP_/D,243.6,93.9,6.1,_39409_ (AO331x2_ASAP7_75t_SL),46.5,remap5316 (OR2x6_ASAP7_75t_SL),36.1,rebuffer2878 (INVx2_ASAP7_75t_SL),25.4
kapiti_port,mbist,SS,register,register port,0,0,,,,,,,,,,,,,
kapiti_port,mbist,SS,test,scan and memory test,12720,0,62.9,0.0,u_buffer.next_table[502][2]$_DFFE_PP_/QN,scan_out[6],220.4,94.9,5.1,u_buffer.next_table[502][2]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R),84.8,rebuffer5340 (INVx1_ASAP7_75t_SL),43.6,output4600 (BUFx2_ASAP7_75t_SL),42.6
kapiti_port,mbist,SS,other,other,10207,0,75.7,0.0,u_egress.index[2]$_DFFE_PP_/QN,u_egress.page[2]$_DFFE_PP_/D,847.3,98.3,1.7,u_egress.index[2]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L),85.4,_48472_ (NAND2x1_ASAP7_75t_L),55.6,_49672_ (OA22x2_ASAP7_75t_R),52.7
