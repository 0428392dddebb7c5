set stage eco
source [file join [file dirname [info script]] corners.tcl]

read_db $results/route.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_thread_count $::env(THREADS)

# repair on extracted wires
# The flow's estimates missed slew on a few long nets and the hold that
# routing adds to the shift clocks, so the routed layout is repaired in
# every scene on its own extraction, then routed again where it changed.
set extraction "-ext_model_file $platform/rcx_patterns.rules"
extract_parasitics -for_timing {*}$extraction
report_corners routed
report_check_types -max_slew -max_capacitance -violators

set hold_args $::pnr_hold_options
if {[info exists eco_setup_margin]} {
  lappend hold_args -setup_margin $eco_setup_margin
}
routed_repair $eco_hold_margin $hold_args $extraction
report_corners eco
report_check_types -max_slew -max_capacitance -max_fanout -violators

# routing check of the repaired layout
drt::check_drc -output_file $results/eco_drc.rpt
set report [open $results/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "routing check after repair: $violations violations"

report_cell_area

write_db $results/eco.odb
write_def $results/eco.def
