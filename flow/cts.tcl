source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. scripts hold_paths.tcl]

read_db $results/spares.odb
read_constraints
source $platform/setRC.tcl
# The platform prices clock wires at 51 ohm/um, and the trunks run on M5 at 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# scan clock nets
# Placement repair buffered the scan clocks as data nets, in chains of small
# cells that took 900 ps across the die. Those buffers are taken out, so that
# the tree builder drives each scan clock as a clock.
proc port_net_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      lappend found {*}[port_net_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
if {[info exists repair_modes]} {
  set scan_clock_buffers {}
  foreach bterm [$block getBTerms] {
    if {[string match $scan_clock [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend scan_clock_buffers {*}[port_net_buffers [$bterm getNet]]
    }
  }
  puts "scan clock buffers taken out: [llength $scan_clock_buffers]"
  if {[llength $scan_clock_buffers]} {
    remove_buffers {*}$scan_clock_buffers
  }
}

# clock trees
# One tree for each root clock mux output, so the shift clocks share the
# functional tree behind the mux. LVT buffers keep the insertion delay and
# its spread between corners down. The SRAM clock pins stay connected: each
# sits behind its wrapper's clock gate, so the builder balances it as a gated
# branch of the register tree. Taken off for the build and put back, the gate
# drove its SRAM over about 35 um of channel with 250 ps of slew and clocked
# it 190 ps after the flops, which took twice the hold buffers.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corners tree

# timing repair
repair_constant_nets
repair_setup
estimate_parasitics -placement
hold_paths_stage cts_before $hold_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_corners cts
hold_paths_stage cts_after $hold_margin
foreach scene $scenes {
  report_clock_skew -scenes $scene
  report_clock_latency -scenes $scene -include_internal_latency
  report_checks -path_delay max -scenes $scene -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes $scene -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_pin_slew
report_scan_enable_tree
report_cell_area

write_db $results/cts.odb
write_def $results/cts.def
