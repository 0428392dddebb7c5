set stage eco
source [file join [file dirname [info script]] .. flow corners.tcl]

read_db $::env(START)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] fill_sites.tcl]

# input buffer of mbist_en
# mbist_en was constant in every mode of release 1.1, so the flow left it
# without an input buffer. Timed as the asynchronous input that it is in
# the mbist mode, it needs one like every other input.
set port [$block findBTerm mbist_en]
set port_net [$port getNet]
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
puts "mbist_en: [llength $loads] loads"

global_route -start_incremental
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] mbist_en_input]
set buffered [odb::dbNet_create $block mbist_en_buffered]
place_in_fill $buffer $pin_x $pin_y
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $buffered
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $buffered
global_connect

# route the changed nets
global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -verbose 1
set report [open $results/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "detailed route: $violations violations"
puts "fillers removed: [llength $removed_fillers]"

# timing on extracted wires
set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
read_spef $results/eco.spef
report_corners eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_area

write_db $results/eco.odb
write_def $results/eco.def
