# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM comes with a typical view only, and the kit's cells are 1.35 to 1.42 times slower at SS
# than at TT, so its delays get 40% either way, and its setup check 40% more.
# Its hold check keeps the typical value.
set_timing_derate -early -cell_delay 0.60 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.40 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.40 [get_lib_cells */fakeram_256x64]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port groups
set ingress_inputs [get_ports {in_tdata* in_tkeep* in_tlast in_tuser* in_tvalid}]
set ingress_outputs [get_ports in_tready]
set egress_inputs [get_ports out_tready]
set egress_outputs [get_ports {out_tdata* out_tkeep* out_tlast out_tuser* out_tvalid}]
set decision_inputs [get_ports {dec_credit dec_rsp_*}]
set decision_outputs [get_ports {dec_req_*}]
set config_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set config_outputs [get_ports {cfg_ack cfg_rdata*}]
set test_inputs [get_ports scan_in*]
set test_outputs [get_ports {scan_out* mbist_done mbist_fail}]

source /opt/signoff/sdc.tcl
