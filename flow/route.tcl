source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. scripts hold_paths.tcl]

read_db $results/cts.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_thread_count $::env(THREADS)

# global route
# A quarter of each layer is kept back for the detailed router's vias and
# pin access.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
if {[catch {global_route -congestion_report_file $results/congestion.rpt -verbose} message]} {
  puts "global route stopped ($message): the overflowing gcells are in $results/congestion.rpt"
  exit 1
}
estimate_parasitics -global_routing
report_corners groute

# repair on global routes
global_route -start_incremental
repair_setup
estimate_parasitics -global_routing
hold_paths_stage route_before $hold_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners repair
hold_paths_stage route_after $hold_margin

# antennas
# The kit's technology LEF states no antenna rules and the library has no
# diode, so the check finds nothing and any repair would be by jumpers.
set antennas [check_antennas]
puts "antenna violations after global route: $antennas"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# detailed route
detailed_route -output_drc $results/route_drc.rpt -verbose 1
set report [open $results/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "detailed route: $violations violations"
puts "antenna violations after detailed route: [check_antennas]"

report_cell_area

write_db $results/route.odb
write_def $results/route.def
