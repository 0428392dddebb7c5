source [file join [file dirname [info script]] common.tcl]

read_db $results/scan_swap.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer
set block [ord::get_db_block]

# Repair adds no scan flops, clock gates or DFFHQx4 (which has no scan twin),
# and none of the kit's weakest cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# REVISION ties
# Design repair merges equal tie cells, which folded eleven REVISION bits
# onto one tie's net in a trial. Each bit keeps its own tie and net.
foreach inst [$block getInsts] {
  if {[string match *u_revision.bit_*_tie [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# global placement
global_placement -timing_driven -density $place_density

# scan groups
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set group {}
  foreach source [clock_sources [[$inst findITerm CLK] getNet]] {
    if {[string match $scan_clock $source]} {
      lappend group $source
    }
  }
  if {[llength $group] != 1} {
    error "[$inst getName] shifts on {$group}, not one scan clock"
  }
  dict lappend groups $group $inst
}

# chains per group
# Chains are shared out in proportion to the groups' flops, at least one each.
set total 0
dict for {group members} $groups {
  incr total [llength $members]
}
set chains_left $scan_chains
set groups_left [dict size $groups]
set share [dict create]
foreach group [lsort [dict keys $groups]] {
  set count [expr {max(1, min($chains_left - $groups_left + 1, round(double($scan_chains) * [llength [dict get $groups $group]] / $total)))}]
  if {$groups_left == 1} {
    set count $chains_left
  }
  dict set share $group $count
  incr chains_left -$count
  incr groups_left -1
}

# stitching by location
# Each chain takes a horizontal band of its group's flops, runs away from the
# scan ports along the upper half of the band and back along the lower half,
# so both ends lie at the port edge.
set die [$block getDieArea]
set port_west [expr {[um [[[$block findBTerm "$scan_in\[$scan_first_bit\]"] getBBox] xMin]] < [um [$die xMax]] / 2}]
set bit $scan_first_bit
foreach group [lsort [dict keys $groups]] {
  set flops {}
  foreach inst [dict get $groups $group] {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -decreasing -index 2 $flops]
  set count [dict get $share $group]
  set size [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $size / $count}] [expr {($chain + 1) * $size / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 {*}[expr {$port_west ? "" : "-decreasing"}] [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -integer -index 1 {*}[expr {$port_west ? "-decreasing" : ""}] [lrange $band $half end]]

    set in_term [$block findBTerm "$scan_in\[$bit\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$scan_in\[$bit\]"]
      $in_term connect $net
    }
    set previous ""
    foreach item [concat $outward $inward] {
      set inst [lindex $item 0]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
      set previous $inst
    }
    if {[is_sync $previous]} {
      error "chain $bit ends on synchronizer flop [$previous getName]"
    }

    # The chain's output port gets a net and a buffer of its own. Synthesis ties
    # the unstitched port low, possibly on a net that other ports share.
    set out_term [$block findBTerm "$scan_out\[$bit\]"]
    set old [$out_term getNet]
    if {$old ne "NULL"} {
      $out_term disconnect
      set others 0
      foreach iterm [$old getITerms] {
        if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          incr others
        }
      }
      if {[llength [$old getBTerms]] == 0 && $others == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      } elseif {[$old getName] eq [$out_term getName]} {
        $old rename "[$old getName]_tie"
      }
    }
    set port_net [odb::dbNet_create $block [$out_term getName]]
    $out_term connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED

    puts [format "scan chain %d: %s, %d flops, %s to %s" $bit $group [expr {[llength $outward] + [llength $inward]}] \
      [[lindex $outward 0 0] getName] [$previous getName]]
    incr bit
  }
}
global_connect

# repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
buffer_test_inputs
global_connect
repair_design
repair_setup
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_tns
report_wns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set flavours [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour] && ![[$inst getMaster] isFiller]} {
    dict incr flavours $flavour
    incr cells
  }
}
dict for {flavour count} $flavours {
  puts [format "cells %-2s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

write_db $results/place.odb
write_def $results/place.def
