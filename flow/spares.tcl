source [file join [file dirname [info script]] common.tcl]

read_db $results/place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# logic and registers
set cell_area 0.0
set points {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  lassign [$inst getLocation] x y
  lappend points [list [um $x] [um $y] $area]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend registers $inst
  }
}

# The clock net that a spare flop takes: the register's own, or the net
# ahead of its clock gate, so that no spare hangs behind another enable.
proc free_clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      break
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return $net
}

set group_area 0.0
foreach {name master_name} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare mix: no master $master_name"
  }
  set group_area [expr {$group_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set group_count [expr {max(1, round($spare_share * $cell_area / $group_area))}]
puts [format "cell area %.1f um2, group %.3f um2, %d groups for %.1f%%" $cell_area $group_area $group_count \
  [expr {100.0 * $spare_share}]]

# Logic is binned on a 5 um grid, and the group sites follow it by weighted
# k-means, so that groups spread in proportion to the logic.
set bin 5.0
array set weight {}
foreach point $points {
  lassign $point x y area
  set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
  if {![info exists weight($key)]} {
    set weight($key) 0.0
  }
  set weight($key) [expr {$weight($key) + $area}]
}
set bins {}
foreach key [lsort [array names weight]] {
  lassign [split $key ,] i j
  lappend bins [list [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}] $weight($key)]
}
set bins [lsort -real -decreasing -index 2 $bins]

set sites {}
set step [expr {double([llength $bins]) / $group_count}]
for {set k 0} {$k < $group_count} {incr k} {
  lappend sites [lrange [lindex $bins [expr {int($k * $step)}]] 0 1]
}
for {set round 0} {$round < 30} {incr round} {
  set sums [lrepeat $group_count {0.0 0.0 0.0}]
  foreach item $bins {
    lassign $item x y w
    set best 0
    set best_distance 1e30
    set k 0
    foreach site $sites {
      set distance [expr {($x - [lindex $site 0]) ** 2 + ($y - [lindex $site 1]) ** 2}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $k
      }
      incr k
    }
    lassign [lindex $sums $best] sx sy sw
    lset sums $best [list [expr {$sx + $w * $x}] [expr {$sy + $w * $y}] [expr {$sw + $w}]]
  }
  set moved 0.0
  for {set k 0} {$k < $group_count} {incr k} {
    lassign [lindex $sums $k] sx sy sw
    if {$sw > 0} {
      lassign [lindex $sites $k] old_x old_y
      set new [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
      set moved [expr {max($moved, hypot([lindex $new 0] - $old_x, [lindex $new 1] - $old_y))}]
      lset sites $k $new
    }
  }
  if {$moved < 0.5} {
    break
  }
}
puts "group sites settled after [expr {$round + 1}] rounds"

# register clocks
set register_clock [dict create]
foreach inst $registers {
  lassign [$inst getLocation] x y
  dict set register_clock [$inst getName] [list [um $x] [um $y] [free_clock_net $inst]]
}

proc nearest_register {x y {clock ""}} {
  set best ""
  set best_distance 1e30
  dict for {name item} $::register_clock {
    lassign $item rx ry net
    if {$clock ne "" && $net ne $clock} {
      continue
    }
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $name
    }
  }
  return [list $best $best_distance]
}

# Registers farther than the aim from a group on their clock get a group of
# their own, at the worst of them, until none is left. Returns the groups added.
proc cover_registers {groups} {
  set added {}
  while {1} {
    set worst ""
    set worst_distance 0.0
    dict for {name item} $::register_clock {
      lassign $item rx ry net
      set nearest 1e30
      foreach group [concat $groups $added] {
        lassign $group gx gy gnet
        if {$gnet eq $net} {
          set nearest [expr {min($nearest, hypot($gx - $rx, $gy - $ry))}]
        }
      }
      if {$nearest > $::spare_aim && $nearest > $worst_distance} {
        set worst $name
        set worst_distance $nearest
      }
    }
    if {$worst eq ""} {
      return $added
    }
    lappend added [dict get $::register_clock $worst]
    puts [format "group added at %s (%.1f um from the nearest)" $worst $worst_distance]
  }
}

set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# A group sited in a placement region joins the region's group, since the
# legalizer keeps every other cell out of it: groups for the top's corridor
# registers had been pushed 48 um out to the region's ends.
proc site_group {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {[dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

proc create_group {n gx gy clock_net} {
  set block [ord::get_db_block]
  set low [odb::dbNet_create $block "spare_${n}_lo"]
  set region_group [site_group $gx $gy]
  set x $gx
  set y $gy
  foreach {name master_name} $::spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${n}_$name"]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [um [$master getWidth]]}]
    if {$x > $gx + 6.0} {
      set x $gx
      set y [expr {$y + $::row_height}]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
    }
    if {[string match TIELO* $master_name]} {
      [$inst findITerm L] connect $low
    }
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    if {$region_group ne ""} {
      $region_group addInst $inst
    }
  }
  $low setDoNotTouch 1
}

# Each site moves to its nearest register and takes that register's clock.
# Sites left where the logic has no register (the top's band of input
# buffers) stretched the top's tree by five levels and 100 ps in a trial.
set groups {}
foreach site $sites {
  lassign $site x y
  set name [lindex [nearest_register $x $y] 0]
  lappend groups [dict get $register_clock $name]
}
lappend groups {*}[cover_registers $groups]
set n 0
foreach group $groups {
  create_group $n {*}$group
  incr n
}

# REVISION ties
# Each bit's tie moves next to the gate it drives, in the register port's
# read path, and gets the opposite tie beside it, unconnected.
set ties 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*u_revision\.bit_\d+)_tie$} [$inst getName] -> stem]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  set high [string match TIEHI* $master_name]
  set net [[$inst findITerm [expr {$high ? "H" : "L"}]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
      break
    }
  }
  set opposite [expr {$high ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
  set alt [odb::dbInst_create $block [$db findMaster $opposite] "${stem}_alt"]
  lassign [$inst getLocation] x y
  $alt setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $alt setPlacementStatus PLACED
  $inst setDoNotTouch 1
  $alt setDoNotTouch 1
  $net setDoNotTouch 1
  incr ties
}
puts "revision tie pairs: $ties"
global_connect
detailed_placement

# Legalization pushes groups out of the crowded strips, by up to 49 um in the
# top's corridor in a trial. The reach is measured again from each group's
# tie-low as placed, and groups are added until every register is covered.
for {set pass 1} {$pass <= 5} {incr pass} {
  set placed {}
  for {set k 0} {$k < $n} {incr k} {
    lassign [[$block findInst "spare_${k}_tielo"] getLocation] x y
    lappend placed [list [um $x] [um $y] [[[$block findInst "spare_${k}_dff0"] findITerm CLK] getNet]]
  }
  set added [cover_registers $placed]
  puts "legalized pass $pass: [llength $added] groups added"
  if {[llength $added] == 0} {
    break
  }
  foreach group $added {
    create_group $n {*}$group
    incr n
  }
  global_connect
  detailed_placement
}
puts "spare groups: $n"
check_placement -verbose

# reports
set spare_area 0.0
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isSequential]} {
    dict incr flops [[[$inst findITerm CLK] getNet] getName]
  }
}
puts [format "spare area %.1f um2, %.2f%% of %.1f um2" $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

# placed utilization, macros counted as at the floorplan
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "placed utilization %.1f%% with spares, %.1f%% without" \
  [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {net count} $flops {
  puts "spare flops on $net: $count"
}

write_db $results/spares.odb
write_def $results/spares.def
