set stage eco
set eco_repair_modes {func shift capture mbist}
source [file join [file dirname [info script]] .. flow corners.tcl]

read_db $::env(START)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] fill_sites.tcl]

# start of the controller
# The BIST start was the mbist_en port, taken through the port's buffer tree.
# The loads of that tree whose outputs reach only the top controller's
# registers are moved to the synchronizer's output.
proc input_tree_nets {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set found {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      lappend found $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# registers in the combinational fan-out of a gate
proc fanout_registers {inst} {
  set registers {}
  set gates [list $inst]
  set seen {}
  while {[llength $gates]} {
    set next {}
    foreach gate $gates {
      foreach output [$gate getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          set load [$iterm getInst]
          if {![$iterm isInputSignal] || [lsearch -exact $seen $load] >= 0} {
            continue
          }
          lappend seen $load
          if {[[$load getMaster] isSequential] || [[$load getMaster] isBlock]} {
            lappend registers [$load getName]
          } else {
            lappend next $load
          }
        }
      }
    }
    set gates $next
  }
  return [lsort -unique $registers]
}

set start_pins {}
foreach net [input_tree_nets mbist_en] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [regexp {^BUF} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set registers [fanout_registers $inst]
    set controller [lsearch -all -inline -glob $registers {u_mbist.*}]
    if {[llength $controller] == 0} {
      continue
    }
    if {[llength $controller] != [llength $registers]} {
      error "[$inst getName] feeds the controller and other registers: $registers"
    }
    lappend start_pins $iterm
    puts "controller start: [$inst getName]/[[$iterm getMTerm] getName] on [$net getName], feeding $registers"
  }
}
if {[llength $start_pins] == 0} {
  error "no load of mbist_en reaches the controller"
}
set start_source [[lindex $start_pins 0] getNet]

# clock leaf
# Two more sinks slow a leaf's edge by about a picosecond, which comes off
# the hold slack of every flop on it, and on the controller's own leaf that
# took a scan hop below release 1.1's worst hold in shift. Of the core
# leaves, ungated like the controller's own, that clock flops within 20 um
# of the controller's start register, the one whose flops have the most hold
# slack takes the new flops.
set anchor [$block findInst {u_mbist.bist_sel$_SDFF_PP0_}]
set anchor_x [lindex [$anchor getLocation] 0]
set anchor_y [lindex [$anchor getLocation] 1]
# the net in front of a leaf's buffers: the tree's root, or a clock gate's output
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc clock_names {iterm} {
  set names {}
  foreach clock [get_property [sta::db_to_sta_pin $iterm] clocks] {
    lappend names [get_full_name $clock]
  }
  return [lsort $names]
}

set ::clock_tree_built 1
read_constraints
set extraction "-ext_model_file $platform/rcx_patterns.rules"
extract_parasitics {*}$extraction
write_spef $results/start.spef
read_spef $results/start.spef
set anchor_clocks [clock_names [$anchor findITerm CLK]]
set anchor_root [clock_root [[$anchor findITerm CLK] getNet]]

set leaf_slack [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![string match SDFH* [[$inst getMaster] getName]] || $clock_pin eq "NULL"} {
    continue
  }
  set distance [expr {abs([lindex [$inst getLocation] 0] - $anchor_x) + abs([lindex [$inst getLocation] 1] - $anchor_y)}]
  if {$distance > [dbu_of 20.0]} {
    continue
  }
  set net [$clock_pin getNet]
  if {[clock_names $clock_pin] ne $anchor_clocks || [clock_root $net] ne $anchor_root} {
    continue
  }
  foreach pin {D SI} {
    set slack [get_property [sta::db_to_sta_pin [$inst findITerm $pin]] slack_min]
    if {![dict exists $leaf_slack $net] || $slack < [dict get $leaf_slack $net]} {
      dict set leaf_slack $net $slack
    }
  }
}
set leaf ""
dict for {net slack} $leaf_slack {
  puts [format "leaf %s: %d sinks, worst hold slack %.1f ps" [$net getName] [llength [$net getITerms]] $slack]
  if {$leaf eq "" || $slack > [dict get $leaf_slack $leaf]} {
    set leaf $net
  }
}
puts "clock leaf of the synchronizer: [$leaf getName]"

# cells and nets
# Both flops are scan flops like those around them. The flop has only an
# inverted output, so an inverter after each stage keeps the register's
# polarity of the synthesized RTL.
global_route -start_incremental

set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
set first [odb::dbInst_create $block $flop_master {u_mbist_sync.stage$_DFF_P_}]
set first_inverter [odb::dbInst_create $block $inverter_master u_mbist_sync.stage_inv]
set second [odb::dbInst_create $block $flop_master {u_mbist_sync.q$_DFF_P_}]
set second_inverter [odb::dbInst_create $block $inverter_master u_mbist_sync.q_inv]
set first_out [odb::dbNet_create $block u_mbist_sync.stage_n]
set first_value [odb::dbNet_create $block u_mbist_sync.stage]
set second_out [odb::dbNet_create $block u_mbist_sync.q_n]
set start_net [odb::dbNet_create $block mbist_start]

place_in_fill $first $anchor_x $anchor_y
place_in_fill $first_inverter $anchor_x $anchor_y
place_in_fill $second $anchor_x $anchor_y
place_in_fill $second_inverter $anchor_x $anchor_y

# chain: the nearest flop on the leaf now takes its scan input from the
# second stage, and the first stage takes the scan input it had
set nearest ""
set nearest_distance 0
set first_x [lindex [$first getLocation] 0]
set first_y [lindex [$first getLocation] 1]
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $first || $inst eq $second || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set distance [expr {abs([lindex [$inst getLocation] 0] - $first_x) + abs([lindex [$inst getLocation] 1] - $first_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
set chain_in [[$nearest findITerm SI] getNet]
set enable [[$nearest findITerm SE] getNet]
puts "stitched in front of [$nearest getName] ([um $nearest_distance] um away), scan input [$chain_in getName]"

[$first findITerm CLK] connect $leaf
[$first findITerm D] connect $start_source
[$first findITerm SE] connect $enable
[$first findITerm SI] connect $chain_in
[$first findITerm QN] connect $first_out
[$first_inverter findITerm A] connect $first_out
[$first_inverter findITerm Y] connect $first_value

[$second findITerm CLK] connect $leaf
[$second findITerm D] connect $first_value
[$second findITerm SE] connect $enable
[$second findITerm SI] connect $first_value
[$second findITerm QN] connect $second_out
[$second_inverter findITerm A] connect $second_out
[$second_inverter findITerm Y] connect $start_net

[$nearest findITerm SI] disconnect
[$nearest findITerm SI] connect $second_out
foreach iterm $start_pins {
  $iterm disconnect
  $iterm connect $start_net
}
global_connect

# route the changed nets
global_route -end_incremental
detailed_route -output_drc $results/eco_sync_drc.rpt -verbose 1
set report [open $results/eco_sync_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "detailed route: $violations violations"

puts "fillers removed: [llength $removed_fillers]"

# timing on extracted wires, in every mode
extract_parasitics {*}$extraction
write_spef $results/eco_sync.spef
read_spef $results/eco_sync.spef
report_corners eco_sync
foreach scene $scenes {
  report_checks -path_delay max -scenes $scene -through $start_net -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $scene -through $start_net -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $scene -to [$first getName]/SI -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $scene -to [$nearest getName]/SI -format full_clock_expanded -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_area

write_db $results/eco.odb
write_def $results/eco.def
