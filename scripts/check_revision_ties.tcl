source [file join [file dirname [info script]] .. flow common.tcl]

if {![file exists $::env(DESIGN)]} {
  puts "FAIL revision-ties $level: missing input $::env(DESIGN)"
  exit 1
}
if {![info exists ::env(REVISION_VALUE)] || ![string is integer -strict $::env(REVISION_VALUE)]} {
  puts "FAIL revision-ties $level: REVISION_VALUE must give the register's value"
  exit 1
}
read_db $::env(DESIGN)
set block [ord::get_db_block]
set value [expr {$::env(REVISION_VALUE)}]
set bits 16
set beside_limit 5.0
# the read logic between a tie and its read data register
set read_depth 8

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [um [expr {hypot($ax - $bx, $ay - $by)}]]
}

# The database keeps the netlist's escapes in names (access_rdata\[0\]).
set candidates {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match *u_revision* $name] || [string match *access_rdata* $name]} {
    lappend candidates $name $inst
  }
}

proc find_insts {patterns} {
  set found {}
  foreach {name inst} $::candidates {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# whether a net reaches pin D of the register through combinational cells
proc reaches {net register depth} {
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$inst eq $register} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        return 1
      }
      continue
    }
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    set out [output_net $inst]
    if {$out ne "NULL" && [reaches $out $register [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

set checks {revision-tie revision-net revision-alt revision-place}
foreach check $checks {
  set problems($check) {}
}
# read data registers
for {set bit 0} {$bit < $bits} {incr bit} {
  set registers_of($bit) {}
  foreach inst [find_insts [list "*access_rdata\\\[$bit\\\]*" "*access_rdata_reg\\\[$bit\\\]*"]] {
    if {[[$inst getMaster] isSequential]} {
      lappend registers_of($bit) $inst
    }
  }
}

set rows {}
for {set bit 0} {$bit < $bits} {incr bit} {
  set one [expr {($value >> $bit) & 1}]
  set want [expr {$one ? "TIEHI" : "TIELO"}]
  set other [expr {$one ? "TIELO" : "TIEHI"}]
  set ties [find_insts [list "*u_revision.bit_${bit}_tie" "*u_revision/bit_${bit}_tie"]]
  set alts [find_insts [list "*u_revision.bit_${bit}_alt" "*u_revision/bit_${bit}_alt"]]
  set registers $registers_of($bit)

  # the tie and its polarity
  # Without its one tie a bit has no read net and no place to measure, so
  # those checks fail with it.
  set tie ""
  set master "no tie"
  set net NULL
  set loads 0
  if {[llength $ties] != 1} {
    lappend problems(revision-tie) "bit $bit has [llength $ties] instances *u_revision.bit_${bit}_tie"
    lappend problems(revision-net) "bit $bit: no read net without its one tie"
    lappend problems(revision-place) "bit $bit: no tie to measure"
  } else {
    set tie [lindex $ties 0]
    set master [[$tie getMaster] getName]
    set net [output_net $tie]
  }
  if {$tie ne "" && ![string match $want* $master]} {
    lappend problems(revision-tie) "bit $bit ($one) is tied by $master [$tie getName], not a $want cell"
  }

  # the read net: this tie its one driver, ordinary logic its loads
  set register [expr {[llength $registers] == 1 ? [lindex $registers 0] : ""}]
  if {[llength $registers] != 1} {
    lappend problems(revision-net) "bit $bit has [llength $registers] access_rdata\[$bit\] registers"
    lappend problems(revision-place) "bit $bit: no read data register to measure from"
  }
  if {$tie ne "" && $net eq "NULL"} {
    lappend problems(revision-net) "bit $bit: [$tie getName] drives no net"
  } elseif {$tie ne ""} {
    set drivers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        lappend drivers [$inst getName]
      } elseif {[$iterm isInputSignal]} {
        incr loads
        if {[regexp {^TIE} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
          lappend problems(revision-net) "bit $bit: [$net getName] reaches [$inst getName]"
        }
      }
    }
    if {$drivers ne [list [$tie getName]] || [llength [$net getBTerms]]} {
      lappend problems(revision-net) "bit $bit: [$net getName] is driven by $drivers[expr {[llength [$net getBTerms]] ? " and a port" : ""}]"
    }
    if {$loads == 0} {
      lappend problems(revision-net) "bit $bit: [$net getName] has no load"
    } elseif {$register ne "" && ![reaches $net $register $read_depth]} {
      lappend problems(revision-net) "bit $bit: [$net getName] does not reach [$register getName]/D"
    }

    # A tie shared by several bits would take them all along in a metal change.
    for {set other_bit 0} {$other_bit < $bits} {incr other_bit} {
      if {$other_bit != $bit && [llength $registers_of($other_bit)] == 1
          && [reaches $net [lindex $registers_of($other_bit) 0] $read_depth]} {
        lappend problems(revision-net) "bit $bit: [$net getName] also reaches [[lindex $registers_of($other_bit) 0] getName]/D"
      }
    }
  }

  # the opposite tie beside it, for a change in the metal layers
  set alt ""
  if {[llength $alts] != 1} {
    lappend problems(revision-alt) "bit $bit has [llength $alts] instances *u_revision.bit_${bit}_alt"
  } else {
    set alt [lindex $alts 0]
    set alt_master [[$alt getMaster] getName]
    if {![string match $other* $alt_master]} {
      lappend problems(revision-alt) "bit $bit: [$alt getName] is $alt_master, not a $other cell"
    }
    if {[output_net $alt] ne "NULL"} {
      lappend problems(revision-alt) "bit $bit: [$alt getName] drives [[output_net $alt] getName]"
    }
    if {![$alt isDoNotTouch]} {
      lappend problems(revision-alt) "bit $bit: [$alt getName] is not dont_touch"
    }
  }

  # placement beside the read path
  set figures ""
  if {$alt ne "" && $tie ne ""} {
    set apart [distance $tie $alt]
    append figures [format ", %s %.1f um away" [[$alt getMaster] getName] $apart]
    if {$apart > $beside_limit} {
      lappend problems(revision-place) [format "bit %d: %s stands %.1f um from %s" $bit [$alt getName] $apart [$tie getName]]
    }
  }
  # The read path is the logic that the tie drives: the tie must stand beside
  # its nearest load.
  if {$tie ne "" && $net ne "NULL"} {
    set gap 1e9
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set gap [expr {min($gap, [distance $tie [$iterm getInst]])}]
      }
    }
    append figures [format ", %.1f um from its nearest load" $gap]
    if {$gap > $beside_limit} {
      lappend problems(revision-place) [format "bit %d: %s stands %.1f um from the nearest load of %s" $bit [$tie getName] $gap [$net getName]]
    }
  }
  if {$register ne "" && $tie ne ""} {
    append figures [format ", %.1f um from %s" [distance $tie $register] [$register getName]]
  }
  lappend rows "bit $bit: $master [expr {$tie eq "" ? "" : [$tie getName]}] drives [expr {$net eq "NULL" ? "no net" : [$net getName]}] ($loads loads)$figures"
}

foreach row $rows {
  puts "revision-ties $level $row"
}
set failed {}
set details [dict create \
  revision-tie [format "each of the %d bits tied by its own cell, TIEHI for a 1 and TIELO for a 0 of 0x%04X" $bits $value] \
  revision-net "each tie the one driver of a net whose loads are logic that reaches the bit's read data register alone" \
  revision-alt "each tie with an opposite tie *u_revision.bit_<b>_alt, unconnected and dont_touch" \
  revision-place "each tie within $beside_limit um of its nearest load in the read path, and its opposite tie within $beside_limit um of it"]
foreach check $checks {
  foreach problem [lrange $problems($check) 0 15] {
    puts "FAIL $check $level: $problem"
  }
  if {[llength $problems($check)]} {
    lappend failed $check
    puts "FAIL $check $level: [dict get $details $check]"
  } else {
    puts "PASS $check $level: [dict get $details $check]"
  }
}
if {[llength $failed]} {
  puts "FAIL revision-ties $level: [join $failed {, }]"
  exit 1
}
puts "PASS revision-ties $level: every check, $::env(DESIGN)"
