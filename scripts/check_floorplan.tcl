source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(DESIGN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc result {name ok detail} {
  global misses
  puts [format "%-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr misses
  }
}

proc corners {box {margin 0}} {
  return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[um [$box dx]] * [um [$box dy]]}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {($cell_area + $macro_area) / $core_area}]
if {[info exists utilization]} {
  result utilization [expr {$used >= $utilization - 0.01 && $used <= $utilization + $utilization_growth}] \
    [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f), target %.0f%% plus up to %.0f points from taps and repair" \
      [expr {100 * $used}] $core_area $cell_area $macro_area [expr {100 * $utilization}] [expr {100 * $utilization_growth}]]
} else {
  result utilization 1 [format "%.1f%% of %.0f um2, no target at this level" [expr {100 * $used}] $core_area]
}

# keep-outs
set halo [dbu $macro_halo]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [corners [$inst getBBox]]
  foreach macro $macros {
    if {[overlap $box [corners [$macro getBBox] $halo]]} {
      lappend intruders "[$inst getName] at [[$macro getMaster] getName] [$macro getName]"
    }
  }
}
foreach row [$block getRows] {
  set box [corners [$row getBBox]]
  foreach macro $macros {
    if {[overlap $box [corners [$macro getBBox] [expr {$halo - 1}]]]} {
      lappend intruders "row [$row getName] at [$macro getName]"
    }
  }
}
result keep-outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells or rows within $macro_halo um of a macro [lrange $intruders 0 4]"

# macros face their channels
# A column's pins must face the next column across a channel of the planned
# width, whose pins face back.
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  return [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
}
set sram_count 0
set wrong {}
foreach macro $macros {
  if {[[$macro getMaster] getName] ne $macro_master} {
    continue
  }
  incr sram_count
  set side [pin_side $macro]
  set box [$macro getBBox]
  set partner ""
  foreach other $macros {
    if {$other eq $macro || [[$other getMaster] getName] ne $macro_master} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$box yMin] >= [$other_box yMax]} {
      continue
    }
    set gap [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {abs([um $gap] - $pair_channel) < 0.1} {
      set partner $other
    }
  }
  set expected [expr {$side eq "east" ? "MY" : "R0"}]
  if {$partner eq "" || [pin_side $partner] eq $side || [$macro getOrient] ne $expected} {
    lappend wrong "[$macro getName] ([$macro getOrient], pins $side)"
  }
}
result macro-orientation [expr {[llength $wrong] == 0 && $sram_count == [llength [join $macro_pairs]]}] \
  "$sram_count SRAMs, [llength $wrong] not facing a partner across $pair_channel um: $wrong"

# partitions
# West to east in name order, the east pair mirrored, neighbours at most the
# planned channel apart.
if {[info exists partition_names]} {
  set faults {}
  set previous ""
  foreach name $partition_names expected {R0 R0 MY MY} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name missing"
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ne $expected} {
      lappend faults "$name [$inst getOrient]"
    }
    if {$previous ne "" && [$box xMin] < [$previous xMax]} {
      lappend faults "$name not east of its neighbour"
    }
    if {$name in {u_port1 u_port3} && [um [expr {[$box xMin] - [$previous xMax]}]] > $partition_channel_limit} {
      lappend faults "$name [um [expr {[$box xMin] - [$previous xMax]}]] um from its neighbour"
    }
    set previous $box
    set span($name) [list [um [$box xMin]] [um [$box xMax]]]
  }
  set floor [[[$block findInst [lindex $partition_names 0]] getBBox] yMin]
  set outside 0
  set corridor_cells 0
  foreach inst [$block getInsts] {
    foreach pattern $corridor_patterns {
      if {[string match $pattern [$inst getName]]} {
        incr corridor_cells
        if {[[$inst getBBox] yMax] > $floor} {
          incr outside
        }
      }
    }
  }
  if {$corridor_cells == 0 || $outside > 0} {
    lappend faults "$outside of $corridor_cells corridor cells above the corridor"
  }
  result partitions [expr {[llength $faults] == 0}] \
    "order, mirroring and channels of $partition_names, $corridor_cells corridor cells [lrange $faults 0 4]"

  set pin_sides {}
  foreach index {0 1 2 3} {
    lassign $span([lindex $partition_names $index]) west east
    lappend pin_sides [list north $west $east] [list in${index}_*] [list south $west $east] [list out${index}_*]
  }
  lappend pin_sides [list north [lindex $span(u_port1) 1] [lindex $span(u_port2) 0]] $pins_centre
  lappend pin_sides [list west 0 1e6] $pins_west
}

# pin sides
set misplaced {}
foreach {edge patterns} $pin_sides {
  lassign $edge side from to
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    switch $side {
      north { set ok [expr {[$box yMax] == [$die yMax]}]; set along [um [$box xMin]] }
      south { set ok [expr {[$box yMin] == [$die yMin]}]; set along [um [$box xMin]] }
      east  { set ok [expr {[$box xMax] == [$die xMax]}]; set along [um [$box yMin]] }
      west  { set ok [expr {[$box xMin] == [$die xMin]}]; set along [um [$box yMin]] }
    }
    if {!$ok || $along < $from || $along > $to} {
      lappend misplaced "$name"
    }
  }
}
result pin-sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge or span [lrange $misplaced 0 9]"

# routing layers
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp -line {^top_layer\s*=\s*"(\w+)"} $text -> limit_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $text -> limit_supply
set top_level [[$tech findLayer $limit_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $limit_supply : $limit_layer}]
      if {[$layer getRoutingLevel] > [[$tech findLayer $limit] getRoutingLevel]} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
set flow_level [[$tech findLayer $max_layer] getRoutingLevel]
result routing-layers [expr {[llength $high] == 0 && $flow_level <= $top_level && $pdn_pin_layer eq $limit_supply}] \
  "flow signal layers up to $max_layer and supply pins on $pdn_pin_layer against $limit_layer and $limit_supply, [llength $high] pins above [lrange $high 0 4]"

# scan chains
# A chain is followed from its input port through buffers and inverters to
# each SI pin in turn, and from the last flop to its output port.
proc scan_loads {net} {
  set flops {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && [$inst findITerm Y] ne "NULL"} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lassign [scan_loads $out] more_flops more_ports
        lappend flops {*}$more_flops
        lappend ports {*}$more_ports
      }
    }
  }
  return [list $flops $ports]
}

# Full scan: every flop but those of the synchronizers is a scan flop.
# The spare flops (spare_*) are the one exception. They are counted apart.
set scan_flops 0
set unscanned {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && ![is_sync $inst]} {
    if {[string match spare_* [$inst getName]]} {
      lappend spare_flops [$inst getName]
    } else {
      lappend unscanned [$inst getName]
    }
  }
}
puts "spare flops off the chains: [llength $spare_flops] [lrange [lsort -dictionary $spare_flops] 0 3]"
set on_chain 0
set problems {}
if {[llength $unscanned] > 0} {
  lappend problems "[llength $unscanned] flops without scan: [lrange $unscanned 0 4]"
}
set lengths [dict create]
for {set bit $scan_first_bit} {$bit < $scan_first_bit + $scan_chains} {incr bit} {
  set net [[$block findBTerm "$scan_in\[$bit\]"] getNet]
  set length 0
  set group ""
  while {1} {
    lassign [scan_loads $net] next ports
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      lappend problems "chain $bit forks at [$net getName]"
      break
    }
    set flop [lindex $next 0]
    set clocks {}
    foreach source [clock_sources [[$flop findITerm CLK] getNet]] {
      if {[string match $scan_clock $source]} {
        lappend clocks $source
      }
    }
    if {$group eq ""} {
      set group $clocks
    } elseif {$clocks ne $group} {
      lappend problems "chain $bit mixes $group and $clocks at [$flop getName]"
    }
    if {[is_sync $flop]} {
      lappend problems "chain $bit holds synchronizer flop [$flop getName]"
    }
    incr length
    incr on_chain
    set net [[$flop findITerm QN] getNet]
    if {$length > $scan_flops} {
      lappend problems "chain $bit loops"
      break
    }
  }
  if {"$scan_out\[$bit\]" ni $ports} {
    lappend problems "chain $bit ends at {$ports}, not $scan_out\[$bit\]"
  }
  dict lappend lengths $group $length
}
dict for {group values} $lengths {
  set shortest [tcl::mathfunc::min {*}$values]
  set longest [tcl::mathfunc::max {*}$values]
  if {$shortest == 0 || ($longest - $shortest) > $scan_balance * $longest} {
    lappend problems "group $group lengths $shortest to $longest"
  }
}
if {$on_chain != $scan_flops} {
  lappend problems "$on_chain of $scan_flops scan flops on chains"
}
result scan-chains [expr {[llength $problems] == 0}] \
  "$scan_chains chains, $on_chain flops, lengths [dict values $lengths] [lrange $problems 0 4]"

if {$misses > 0} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: all pass"
