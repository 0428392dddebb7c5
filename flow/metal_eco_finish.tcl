source [file join [file dirname [info script]] corners.tcl]

read_def $results/spliced.def
set block [ord::get_db_block]
# The layer values that the released database holds from the clock tree on.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# A DEF carries no dont_touch, so the marks of the released layout are set again.
set marks [open $results/dont_touch.txt]
while {[gets $marks line] >= 0} {
  if {[regexp {^(inst|net) (\S+)$} $line -> kind name]} {
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    $object setDoNotTouch 1
  }
}
close $marks

# fill
# The released layout is filled and no cell moved, so nothing should be added.
set cells [llength [$block getInsts]]
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set added [expr {[llength [$block getInsts]] - $cells}]
puts "fill cells added: $added"
if {$added != 0} {
  puts "the metal-only layout gained $added fill cells: a gap opened in the rows"
  exit 1
}
check_placement -verbose

# routing check
drt::check_drc -output_file $results/final_drc.rpt
set report [open $results/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "routing check of the final layout: $violations violations"
if {$violations > 0} {
  exit 1
}

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/final.v

# parasitics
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
report_check_types -max_slew -max_capacitance -max_fanout -violators

# paths through the patch's nets
set names {}
set list [open $results/patch_nets.txt]
while {[gets $list name] >= 0} {
  lappend names $name
}
close $list
foreach scene $scenes {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $scene -through [get_nets $names] -format full_clock_expanded -digits 1
  }
}
