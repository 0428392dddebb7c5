scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
kapiti_port,func,SS,held,held-entry update,1091,0,32.3,0.0,u_held.entry_flow[14][8]$_DFFE_PP_/QN,u_held.held_pages[9]$_SDFF_PP0_/D,877.9,99.5,0.5,u_held.entry_flow[14][8]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R),104.9,_43650_ (OA211x2_ASAP7_75t_R),63.7,_38154_ (AO33x2_ASAP7_75t_R),55.3
kapiti_port,func,SS,draw,draw and table,0,0,,,,,,,,,,,,,
kapiti_port,func,SS,decision,decision and configuration,455,0,7.4,0.0,cfg_wdata[1],u_regs.hold_cap[4]$_SDFFE_PP0P_/D,294.4,98.8,1.2,input3856 (BUFx2_ASAP7_75t_R),42.7,_44096_ (OR5x1_ASAP7_75t_SL),42.0,hold8460 (BUFx4_ASAP7_75t_R),39.0
kapiti_port,func,SS,sram,SRAM read and write,596,0,203.4,0.0,u_mbist.bist_sel$_SDFF_PP0_/QN,u_buffer.u_bank1_ram2.u_ram/wd_in[2],688.4,89.6,10.4,u_mbist.bist_sel$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R),134.1,_36823_ (AO21x1_ASAP7_75t_R),100.3,_36824_ (INVx4_ASAP7_75t_R),89.5
kapiti_port,func,SS,stream_data,stream data,659,0,36.5,0.0,in_tkeep[19],u_ingress.slot_bytes[0][3]$_DFFE_PP_/D,252.7,99.4,0.6,_42061_ (OA332x2_ASAP7_75t_SL),41.1,remap5989 (AND3x2_ASAP7_75t_SL),32.7,_42017_ (AND4x1_ASAP7_75t_SL),31.0
kapiti_port,func,SS,handshake,stream handshake,1779,0,35.0,0.0,out_tready,u_egress.output_desc[4]$_DFFE_PP_/D,259.8,95.0,5.0,_53893_ (OA22x2_ASAP7_75t_R),51.7,_53894_ (OA332x1_ASAP7_75t_R),47.5,_44184_ (OR2x6_ASAP7_75t_SL),42.3
kapiti_port,func,SS,register,register port,0,0,,,,,,,,,,,,,
kapiti_port,func,SS,test,scan and memory test,12717,0,58.9,0.0,u_ingress.desc_map[53]$_SDFFE_PP1P_/QN,scan_out[10],228.0,97.6,2.4,u_ingress.desc_map[53]$_SDFFE_PP1P_ (SDFHx1_ASAP7_75t_R),112.4,scan_out_buffer_10 (BUFx3_ASAP7_75t_R),58.5,output4589 (BUFx2_ASAP7_75t_R),51.7
kapiti_port,func,SS,other,other,9955,0,18.4,0.0,u_regs.counter[2][0]$_SDFFE_PP0P_/QN,u_regs.counter[2][31]$_SDFFE_PP0P_/D,901.4,99.7,0.3,u_regs.counter[2][0]$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_R),110.9,_42720_ (OR3x1_ASAP7_75t_R),56.2,remap10916 (OR3x1_ASAP7_75t_L),51.4
