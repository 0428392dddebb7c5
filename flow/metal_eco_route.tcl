set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] $level.tcl]
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views $::env(BLOCK_VIEWS)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
if {[info exists block_master]} {
  read_lef $block_views.lef
}

# Every net but the patch's is special wiring in this DEF, so the router
# sees it as fixed metal and leaves it where it is.
read_def $results/scratch.def
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_thread_count $::env(THREADS)

global_route -congestion_report_file $results/eco_congestion.rpt -verbose
detailed_route -output_drc $results/eco_route_drc.rpt -verbose 1

# Only markers on a patch net count here. The held nets with a non-default
# rule are drawn wider than they are, which gives markers among held metal
# alone; the routing check of the final layout sees the true shapes.
set patch_nets {}
set list [open $results/patch_nets.txt]
while {[gets $list name] >= 0} {
  dict set patch_nets $name 1
}
close $list
set report [open $results/eco_route_drc.rpt]
set markers 0
set violations 0
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
      if {[dict exists $patch_nets $name]} {
        incr violations
        break
      }
    }
  }
}
close $report
puts "detailed route of the patch's nets: $violations violations on them, $markers markers in all"
if {$violations > 0} {
  exit 1
}
write_def $results/scratch_routed.def
