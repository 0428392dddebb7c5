scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
flat,func,SS,held,held-entry update,5196,140,-60.0,-1663.3,u_port0/u_held.released_pages[0]$_DFFE_PP_/QN,u_port0/u_egress_queue.stored_count[6]$_SDFF_PP0_/D,954.7,95.6,4.4,u_port0/u_held.released_pages[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L),73.4,u_port0/_38608_ (FAx1_ASAP7_75t_R),59.6,u_port0/_38615_ (MAJx2_ASAP7_75t_R),52.4
flat,func,SS,draw,draw and table,2428,182,-132.1,-13352.1,u_bank2.data_forward_new$_DFFE_PP_/QN,u_bank2.u_draw.hold_random_high[11]$_DFFE_PP_/D,1017.9,87.5,12.5,_27209_ (AO332x1_ASAP7_75t_R),74.7,_21672_ (OA332x1_ASAP7_75t_SL),70.4,u_bank2.data_forward_new$_DFFE_PP_ (SDFHx3_ASAP7_75t_SL),68.5
flat,func,SS,decision,decision and configuration,1127,0,67.4,0.0,u_regport.access_addr[2]$_DFFE_PP_/QN,u_queue1.entry_flow[19]$_DFFE_PP_/D,861.2,99.2,0.8,u_regport.access_addr[2]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L),88.9,_22901_ (AND2x2_ASAP7_75t_R),65.0,_19453_ (AO32x1_ASAP7_75t_R),64.8
flat,func,SS,sram,SRAM read and write,3524,0,71.7,0.0,u_profile_ram2.u_ram/rd_out[50],u_bank2.data_gap_span[8]$_DFFE_PP_/D,857.2,99.4,0.6,u_profile_ram2.u_ram (fakeram_256x64),305.2,_29781_ (FAx1_ASAP7_75t_R),146.4,_29777_ (FAx1_ASAP7_75t_R),59.7
flat,func,SS,stream_data,stream data,2644,58,-73.0,-2322.9,in2_tkeep[17],u_port2/u_ingress.slot_bytes[1][4]$_DFFE_PP_/D,409.9,99.2,0.8,u_port2/_41965_ (AO33x2_ASAP7_75t_SL),49.8,u_port2/_41911_ (AND4x1_ASAP7_75t_L),46.0,u_port2/_41909_ (AND4x1_ASAP7_75t_SL),34.7
flat,func,SS,handshake,stream handshake,7108,1847,-73.7,-31444.7,in3_tvalid,u_port3/u_ingress.desc_count[6]$_SDFF_PP1_/D,426.4,96.5,3.5,u_port3/remap4995 (AND3x2_ASAP7_75t_R),54.8,u_port3/_54177_ (OR2x2_ASAP7_75t_L),53.7,u_port3/remap4984 (AND3x1_ASAP7_75t_L),44.7
flat,func,SS,register,register port,244,0,117.3,0.0,u_regport.access_addr[2]$_DFFE_PP_/QN,clockgate$_221/ENA,696.6,98.6,1.4,u_regport.access_addr[2]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L),88.9,remap7369 (OA21x2_ASAP7_75t_R),59.2,_19409_ (OR3x1_ASAP7_75t_R),57.1
flat,func,SS,test,scan and memory test,54077,0,21.6,0.0,u_mbist.expected$_SDFF_PP0_/QN,u_mbist.mismatch[7]$_SDFF_PP0_/D,880.0,95.5,4.5,rebuffer2536 (BUFx4_ASAP7_75t_R),105.0,u_mbist.expected$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R),95.0,rebuffer2529 (BUFx3_ASAP7_75t_R),91.0
flat,func,SS,other,other,39807,232,-106.8,-4223.8,u_port2/u_regs.counter[3][0]$_SDFFE_PP0P_/QN,u_port2/u_regs.counter[3][31]$_SDFFE_PP0P_/D,1035.8,99.7,0.3,u_port2/u_regs.counter[3][0]$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_R),115.7,u_port2/remap4109 (OR3x1_ASAP7_75t_R),66.4,u_port2/remap4123 (OR3x1_ASAP7_75t_R),66.2
