scope,mode,corner,class,label,endpoints,failing,worst_slack_ps,tns_ps,worst_start,worst_end,data_delay_ps,cell_pct,wire_pct,contributor_1,contributor_1_ps,contributor_2,contributor_2_ps,contributor_3,contributor_3_ps
flat,mbist,SS,held,held-entry update,3720,0,73.2,0.0,u_port0/u_held.held_pages[1]$_SDFF_PP0_/QN,u_port0/u_held.held_pages[9]$_SDFF_PP0_/D,840.2,99.4,0.6,u_port0/u_held.held_pages[1]$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L),88.7,u_port0/_38689_ (FAx1_ASAP7_75t_R),70.9,u_port0/_43650_ (OA211x2_ASAP7_75t_SL),51.2
flat,mbist,SS,draw,draw and table,2374,0,39.9,0.0,u_bank3.data_forward_last$_DFFE_PP_/QN,u_bank3.u_draw.gap_offset[7]$_DFFE_PP_/D,882.8,98.2,1.8,u_bank3.data_forward_last$_DFFE_PP_ (SDFHx3_ASAP7_75t_SL),70.1,_21228_ (OA332x1_ASAP7_75t_R),66.0,_21151_ (XOR2x2_ASAP7_75t_SL),59.0
flat,mbist,SS,decision,decision and configuration,1123,0,216.2,0.0,u_queue0.entry_valid[0]$_SDFF_PP0_/QN,clockgate$_218/ENA,574.7,97.9,2.1,remap9402 (INVx1_ASAP7_75t_R),71.9,remap9346 (OR3x1_ASAP7_75t_R),65.7,u_queue0.entry_valid[0]$_SDFF_PP0_ (SDFHx2_ASAP7_75t_SL),60.9
flat,mbist,SS,sram,SRAM read and write,3520,0,131.7,0.0,u_mbist.bist_sel$_SDFF_PP0_/QN,u_profile_ram3.u_ram/wd_in[15],734.7,95.7,4.3,rebuffer4229 (BUFx4_ASAP7_75t_R),102.2,u_mbist.bist_sel$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R),99.9,rebuffer2618 (BUFx3_ASAP7_75t_R),99.8
flat,mbist,SS,stream_data,stream data,2809,0,32.3,0.0,in2_tkeep[16],u_port2/u_ingress.slot_bytes[0][4]$_DFFE_PP_/D,281.7,99.5,0.5,u_port2/_42061_ (OA332x2_ASAP7_75t_SL),37.8,u_port2/hold7584 (BUFx2_ASAP7_75t_R),35.3,u_port2/_42059_ (AO331x1_ASAP7_75t_SL),31.8
flat,mbist,SS,handshake,stream handshake,6943,0,42.0,0.0,out0_tready,u_port0/u_egress.behind_bytes[0][0]$_DFFE_PP_/D,291.9,94.8,5.2,u_port0/_39409_ (AO331x2_ASAP7_75t_SL),46.5,u_port0/remap5316 (OR2x6_ASAP7_75t_SL),36.0,hold11506 (BUFx2_ASAP7_75t_R),30.0
flat,mbist,SS,register,register port,253,0,207.4,0.0,u_regport.access_addr[1]$_DFFE_PP_/QN,clockgate$_220/ENA,603.1,97.5,2.5,remap9386 (OR4x1_ASAP7_75t_R),72.9,u_regport.access_addr[1]$_DFFE_PP_ (SDFHx2_ASAP7_75t_SL),65.9,remap9348 (OA21x2_ASAP7_75t_R),65.3
flat,mbist,SS,test,scan and memory test,54088,0,173.0,0.0,u_port0/u_mbist.expected$_SDFF_PP0_/QN,u_port0/u_mbist.mismatch[1]$_SDFF_PP0_/D,743.3,95.8,4.2,u_port0/u_mbist.expected$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R),100.6,u_port0/_54197_ (AND5x1_ASAP7_75t_R),64.7,u_port0/_54203_ (AO332x1_ASAP7_75t_R),60.7
flat,mbist,SS,other,other,41331,0,75.9,0.0,u_port2/u_egress.index[2]$_DFFE_PP_/QN,u_port2/u_egress.page[2]$_DFFE_PP_/D,847.2,98.3,1.7,u_port2/u_egress.index[2]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L),85.4,u_port2/_48472_ (NAND2x1_ASAP7_75t_L),55.6,u_port2/_49672_ (OA22x2_ASAP7_75t_R),52.7
