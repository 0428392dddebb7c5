source [file join [file dirname [info script]] corners.tcl]

read_db $results/eco.odb
set block [ord::get_db_block]

# fill
# Plain fillers only: the decap cells carry M1 shapes that the routed wires
# were never kept clear of. Each threshold has its own, so that a gap takes
# the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/final.v

# parasitics
# The kit's rules hold one process model, so one extraction serves every
# corner. Each corner still gets a file of its own name for the views and
# for timing across the levels.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach name {SS TT FF} {
  write_spef $results/${top}_$name.spef
}

# timing on extracted wires
set ::clock_tree_built 1
read_constraints
if {[info exists repair_modes]} {
  read_spef $results/${top}_SS.spef
} else {
  foreach corner $corners {
    read_spef -corner $corner $results/${top}_$corner.spef
  }
}
report_corners final
foreach scene $scenes {
  report_clock_skew -scenes $scene
  report_clock_latency -scenes $scene -include_internal_latency
  report_checks -path_delay max -scenes $scene -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes $scene -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_pin_slew
report_cell_area
