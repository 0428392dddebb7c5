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

# port groups of each partition's span
proc scan_ports {name first} {
  set ports {}
  for {set bit $first} {$bit < $first + 16 && $bit < 72} {incr bit} {
    lappend ports {*}[get_ports "$name\[$bit\]"]
  }
  return $ports
}
foreach port {0 1 2 3} {
  set north_inputs($port) [get_ports "in${port}_tdata* in${port}_tkeep* in${port}_tlast in${port}_tuser* in${port}_tvalid"]
  set north_outputs($port) [get_ports in${port}_tready]
  set south_inputs($port) [get_ports out${port}_tready]
  set south_outputs($port) [get_ports "out${port}_tdata* out${port}_tkeep* out${port}_tlast out${port}_tuser* out${port}_tvalid"]
  set scan_inputs($port) [scan_ports scan_in [expr {16 * $port}]]
  set scan_outputs($port) [scan_ports scan_out [expr {16 * $port}]]
}

# port groups of the top's own flops
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set scan_inputs(top) [scan_ports scan_in 64]
set scan_outputs(top) [scan_ports scan_out 64]
set memory_test_outputs [get_ports {mbist_done mbist_fail}]

source /opt/signoff/sdc.tcl
