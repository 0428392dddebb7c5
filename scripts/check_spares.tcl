source [file join [file dirname [info script]] .. flow common.tcl]

if {![file exists $::env(DESIGN)]} {
  puts "FAIL spares $level: missing input $::env(DESIGN)"
  exit 1
}
read_db $::env(DESIGN)
set block [ord::get_db_block]
set failed {}

# mix, share of the cell area and reach by clock
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_R  nor2 NOR2x1_ASAP7_75t_R    inv0 INVx2_ASAP7_75t_R   inv1 INVx2_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R  oai22 OAI22x1_ASAP7_75t_R  xor2 XOR2x1_ASAP7_75t_R  buf BUFx8_ASAP7_75t_R
  dff0 DFFHQNx1_ASAP7_75t_R  dff1 DFFHQNx1_ASAP7_75t_R  tiehi TIEHIx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R
}
set share_low 1.0
set share_high 3.0
set reach_limit 25.0
# A group stands together, so that a change finds the whole mix in one place.
# Its dozen cells take a few um of two or three rows, and 10 um from its
# tie-low leaves room for the legalizer's moves of the flops after the tree.
set span_limit 10.0

proc report {check problems detail} {
  global level failed
  foreach problem [lrange $problems 0 49] {
    puts "FAIL $check $level: $problem"
  }
  if {[llength $problems] > 50} {
    puts "FAIL $check $level: and [expr {[llength $problems] - 50}] more"
  }
  if {[llength $problems]} {
    lappend failed $check
    puts "FAIL $check $level: $detail"
  } else {
    puts "PASS $check $level: $detail"
  }
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [um [expr {hypot($ax - $bx, $ay - $by)}]]
}

# The functional clock of a clock net: its input port, reached back through
# the tree's buffers and inverters, the clock pins of clock gates and the
# functional input (A1) of the test clock muxes. Anything else gives none.
proc clock_root {net} {
  global root_of
  set start [$net getName]
  if {[info exists root_of($start)]} {
    return $root_of($start)
  }
  set root ""
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    set ports {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend ports [$bterm getName]
      }
    }
    if {[llength $ports]} {
      set root [lindex $ports 0]
      break
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      break
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set pin CLK
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set pin A
    } elseif {[string match AO22* $master] && [regexp {[./]u_mux$} [$inst getName]]} {
      set pin A1
    } else {
      break
    }
    set net [[$inst findITerm $pin] getNet]
  }
  set root_of($start) $root
  return $root
}

# spares by group
set spares {}
set groups [dict create]
set problems {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  lappend spares $inst
  if {![regexp {^spare_(\d+)_([a-z0-9]+)$} $name -> group kind] || ![dict exists $spare_mix $kind]} {
    lappend problems "$name is no member of the mix"
    continue
  }
  dict set groups $group $kind $inst
}
dict for {group members} $groups {
  set missing {}
  foreach kind [dict keys $spare_mix] {
    if {![dict exists $members $kind]} {
      lappend missing $kind
    }
  }
  if {[llength $missing]} {
    lappend problems "group $group lacks $missing"
  }
}
if {[dict size $groups] == 0} {
  lappend problems "no spare groups in $::env(DESIGN)"
}
report spare-groups $problems "[dict size $groups] groups, [llength $spares] cells named spare_*"

# masters and dont_touch
set problems {}
set loose {}
dict for {group members} $groups {
  dict for {kind inst} $members {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $spare_mix $kind]} {
      lappend problems "[$inst getName] is $master, not [dict get $spare_mix $kind]"
    }
    if {![string match dff* $kind] && ![$inst isDoNotTouch]} {
      lappend loose "[$inst getName] is not dont_touch"
    }
  }
}
report spare-masters $problems "every spare on the master of its place in the mix"
report spare-dont-touch $loose "every spare gate and tie dont_touch, the flops free for the tree"

# outputs, ties and clocks
set outputs {}
set ties {}
set clocks {}
set group_clock [dict create]
dict for {group members} $groups {
  set tie_net "spare_${group}_lo"
  dict for {kind inst} $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        if {$kind eq "tielo"} {
          if {$net eq "NULL" || [$net getName] ne $tie_net} {
            lappend ties "$pin is not on $tie_net"
          }
        } elseif {$net ne "NULL"} {
          lappend outputs "$pin drives [$net getName]"
        }
      } elseif {[$iterm isInputSignal] && !([string match dff* $kind] && [[$iterm getMTerm] getName] eq "CLK")} {
        if {$net eq "NULL"} {
          lappend ties "$pin is on no net, not $tie_net"
        } elseif {[$net getName] ne $tie_net} {
          lappend ties "$pin is on [$net getName], not $tie_net"
        }
      }
    }
  }

  # the tie-low net holds the group's own pins and nothing else
  set net [$block findNet $tie_net]
  if {$net eq "NULL"} {
    lappend ties "no net $tie_net"
  } else {
    foreach iterm [$net getITerms] {
      if {![string match "spare_${group}_*" [[$iterm getInst] getName]]} {
        lappend ties "$tie_net reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ties "$tie_net reaches port [$bterm getName]"
    }
  }

  set roots {}
  foreach kind {dff0 dff1} {
    if {![dict exists $members $kind]} {
      continue
    }
    set inst [dict get $members $kind]
    set net [[$inst findITerm CLK] getNet]
    set root [expr {$net eq "NULL" ? "" : [clock_root $net]}]
    if {$root eq ""} {
      lappend clocks "[$inst getName]/CLK is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], no clock tree"
    }
    lappend roots $root
  }
  if {[llength [lsort -unique $roots]] == 1 && [lindex $roots 0] ne ""} {
    dict set group_clock $group [lindex $roots 0]
  } elseif {[llength [lsort -unique $roots]] > 1} {
    lappend clocks "group $group has its flops on $roots"
  }
}
report spare-outputs $outputs "no spare output on a net but each group's tie-low"
report spare-ties $ties "every spare gate input and flop D on its group's spare_<n>_lo, those nets on their group alone"
report spare-clocks $clocks "[dict size $group_clock] groups with both flops on one clock tree"

# scan chains
set chain_nets [dict create]
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {SI QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set chain_nets [$net getName] 1
    }
  }
  set net [[$inst findITerm CLK] getNet]
  dict incr scan_flops [expr {$net eq "NULL" ? "none" : [clock_root $net]}]
}
set problems {}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $chain_nets [$net getName]]} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on chain net [$net getName]"
    }
  }
}
report spare-chains $problems "no spare pin on a net of a scan flop's SI or QN"

# spare flops beside the chains' flops
set spare_flops [dict create]
dict for {group clock} $group_clock {
  dict incr spare_flops $clock 2
}
set counts {}
foreach clock [lsort -unique [concat [dict keys $spare_flops] [dict keys $scan_flops]]] {
  set spare [expr {[dict exists $spare_flops $clock] ? [dict get $spare_flops $clock] : 0}]
  set scan [expr {[dict exists $scan_flops $clock] ? [dict get $scan_flops $clock] : 0}]
  lappend counts "[expr {$clock eq "" ? "no clock" : $clock}] $spare spare flops beside $scan scan flops"
}
puts "spare-flops $level: [join $counts {, }]"

# share of the standard-cell area
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      || [string match ENDCAP* [$master getType]] || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set share [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0}]
set problems {}
if {$share < $share_low || $share > $share_high} {
  lappend problems [format "%.2f%% is outside %g%% to %g%%" $share $share_low $share_high]
}
report spare-share $problems [format "%.2f%% of %.1f um2 of standard cells (%.1f um2 in %d groups, %d cells), bound %g%% to %g%%" \
  $share $cell_area $spare_area [dict size $groups] [llength $spares] $share_low $share_high]

# each group close around its tie-low
set problems {}
set widest 0.0
dict for {group members} $groups {
  if {![dict exists $members tielo]} {
    continue
  }
  set anchor [dict get $members tielo]
  dict for {kind inst} $members {
    set gap [distance $inst $anchor]
    set widest [expr {max($widest, $gap)}]
    if {$gap > $span_limit} {
      lappend problems [format "%s stands %.1f um from %s" [$inst getName] $gap [$anchor getName]]
    }
  }
}
report spare-span $problems [format "every spare within %.1f um of its group's tie-low, bound %g um" $widest $span_limit]

# reach: each register to the nearest tie-low of a group on its clock
set anchors [dict create]
dict for {group clock} $group_clock {
  if {[dict exists $groups $group tielo]} {
    dict lappend anchors $clock [dict get $groups $group tielo]
  }
}
set problems {}
set worst [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
  set clock [expr {$net eq "NULL" ? "" : [clock_root $net]}]
  if {$clock eq ""} {
    lappend problems "register [$inst getName] has no traceable clock"
    continue
  }
  dict incr registers $clock
  set nearest 1e9
  if {[dict exists $anchors $clock]} {
    foreach anchor [dict get $anchors $clock] {
      set nearest [expr {min($nearest, [distance $inst $anchor])}]
    }
  }
  if {![dict exists $worst $clock] || $nearest > [lindex [dict get $worst $clock] 0]} {
    dict set worst $clock [list $nearest [$inst getName]]
  }
  if {$nearest > $reach_limit} {
    lappend problems [expr {$nearest == 1e9 ? "[$inst getName] has no group on $clock" : \
      [format "%s is %.1f um from a group on %s" [$inst getName] $nearest $clock]}]
  }
}
set figures {}
dict for {clock count} $registers {
  lassign [dict get $worst $clock] nearest name
  lappend figures [format "%s %d registers, worst %s (%s)" $clock $count \
    [expr {$nearest == 1e9 ? "no group" : [format "%.1f um" $nearest]}] $name]
}
if {[dict size $registers] == 0} {
  lappend problems "no registers in $::env(DESIGN)"
}
report spare-reach $problems "[join $figures {, }], bound $reach_limit um"

if {[llength $failed]} {
  puts "FAIL spares $level: [join $failed {, }]"
  exit 1
}
puts "PASS spares $level: every check, $::env(DESIGN)"
