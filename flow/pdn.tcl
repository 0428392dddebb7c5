source [file join [file dirname [info script]] common.tcl]

read_db $results/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# upper layers and bumps
if {$level eq "kapiti_rde"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $pdn_m7_pitch -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width $pdn_upper_width -spacing [expr {$pdn_m8_pitch / 2 - $pdn_upper_width}] \
    -pitch $pdn_m8_pitch -offset $bump_offset_y
  add_pdn_stripe -grid core -layer M9 -width $pdn_upper_width -spacing [expr {$bump_pitch / 2 - $pdn_upper_width}] \
    -pitch $bump_pitch -offset $bump_offset_x
  # pdngen's default cut arrays break V6 and V8 spacing
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # partitions, joined at their M6 pins
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells $block_master -halo {0 0 0 0}
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
}

# srams
set sram_halo [expr {[info exists sram_grid_halo] ? $sram_grid_halo : $macro_halo}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
# an offset of 1 um keeps every strap pair inside the SRAM's 16.72 um rails
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/pdn.odb
write_def $results/pdn.def
