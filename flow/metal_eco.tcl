set level $::env(LEVEL)
set results $::env(RESULTS)
source [file join [file dirname [info script]] $level.tcl]

read_db $::env(BASE)/final.odb
set block [ord::get_db_block]

# Spare cells and the REVISION ties may take any pin; every other cell keeps
# its outputs and may only have inputs moved.
proc is_free {name} {
  foreach pattern {spare_* *u_revision.bit_*_tie *u_revision.bit_*_alt} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc fail {rule text} {
  lappend ::failures "FAIL $rule: $text"
}

proc drives {object} {
  if {[string match *dbBTerm* $object]} {
    return [expr {[$object getIoType] eq "INPUT"}]
  }
  return [$object isOutputSignal]
}

proc pin_name {object} {
  if {[string match *dbBTerm* $object]} {
    return "PIN [$object getName]"
  }
  return "[[$object getInst] getName] [[$object getMTerm] getName]"
}

# patch
# Names are taken whole, as the DEF writes them, so the lines are split by
# pattern and never read as Tcl lists.
set failures {}
set operations {}
set new_nets {}
set patch [open $::env(PATCH)]
set number 0
while {[gets $patch line] >= 0} {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^net\s+(\S+)$} $line -> name]} {
    if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
      fail net-exists "line $number: net $name is already in the design"
    } else {
      lappend new_nets $name
    }
  } elseif {[regexp {^connect\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> inst pin net]} {
    lappend operations [list $number $inst $pin $net]
  } elseif {[regexp {^disconnect\s+(\S+)\s+(\S+)$} $line -> inst pin]} {
    lappend operations [list $number $inst $pin ""]
  } else {
    fail syntax "line $number: $line"
  }
}
close $patch

# rule check, before any change
set moves [dict create]
set arriving [dict create]
set leaving [dict create]
foreach operation $operations {
  lassign $operation number inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail missing-pin "line $number: no cell $inst_name"
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail missing-pin "line $number: $inst_name has no pin $pin"
    continue
  }
  if {$net_name ne "" && [$block findNet $net_name] eq "NULL" && $net_name ni $new_nets} {
    fail missing-net "line $number: no net $net_name"
    continue
  }
  if {[dict exists $moves $iterm]} {
    fail pin-twice "line $number: $inst_name $pin is named twice"
    continue
  }
  if {![is_free $inst_name] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
    set old [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
    fail existing-output "line $number: $inst_name $pin ([[$inst getMaster] getName]) is an output of an existing cell, on $old"
  }
  if {$net_name eq "" && [$iterm isInputSignal]} {
    fail open-input "line $number: $inst_name $pin would be left without a net"
    continue
  }
  dict set moves $iterm $net_name
  if {[$iterm getNet] ne "NULL"} {
    dict lappend leaving [[$iterm getNet] getName] $iterm
  }
  if {$net_name ne ""} {
    dict lappend arriving $net_name $iterm
  }
}

set touched [lsort -unique [concat $new_nets [dict keys $leaving] [dict keys $arriving]]]

# pins of a net once the patch is applied
proc final_pins {name} {
  set pins {}
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    set gone [expr {[dict exists $::leaving $name] ? [dict get $::leaving $name] : {}}]
    foreach iterm [$net getITerms] {
      if {$iterm ni $gone} {
        lappend pins $iterm
      }
    }
    lappend pins {*}[$net getBTerms]
  }
  if {[dict exists $::arriving $name]} {
    lappend pins {*}[dict get $::arriving $name]
  }
  return $pins
}

foreach name $touched {
  set drivers {}
  foreach pin [final_pins $name] {
    if {[drives $pin]} {
      lappend drivers [pin_name $pin]
    }
  }
  if {[llength $drivers] != 1} {
    fail drivers "net $name would have [llength $drivers] drivers: [join $drivers {, }]"
  }
}

# REVISION
# Where the level holds the REVISION ties, each bit is read from the tie or
# its opposite, and a metal-only release must raise the minor number by one.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc revision_value {applied} {
  set value 0
  set problems {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set read {}
    if {![dict exists $::revision_ties $bit]} {
      lappend problems "bit $bit has no tie"
      continue
    }
    foreach inst [dict get $::revision_ties $bit] {
      set iterm [output_iterm $inst]
      if {$applied && [dict exists $::moves $iterm]} {
        set name [dict get $::moves $iterm]
      } else {
        set name [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
      }
      if {$name eq ""} {
        continue
      }
      set pins [expr {$applied ? [final_pins $name] : [concat [[$::block findNet $name] getITerms] [[$::block findNet $name] getBTerms]]}]
      foreach pin $pins {
        if {![drives $pin]} {
          lappend read $inst
          break
        }
      }
    }
    if {[llength $read] != 1} {
      lappend problems "bit $bit is read from [llength $read] ties"
      continue
    }
    if {[string match TIEHI* [[[lindex $read 0] getMaster] getName]]} {
      set value [expr {$value | (1 << $bit)}]
    }
  }
  return [list $value $problems]
}

set revision_ties [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_revision\.bit_(\d+)_(tie|alt)$} [$inst getName] -> bit]} {
    dict lappend revision_ties $bit $inst
  }
}
if {[dict size $revision_ties]} {
  lassign [revision_value 0] released problems
  lassign [revision_value 1] patched more
  foreach problem [concat $problems $more] {
    fail revision $problem
  }
  puts [format "REVISION: released 0x%04x, patched 0x%04x" $released $patched]
  if {$patched != $released + 1 || ($released & 0xff) == 0xff} {
    fail revision [format "the patch gives 0x%04x after 0x%04x, where a metal-only release raises the minor number by one" \
      $patched $released]
  }
}

foreach line $failures {
  puts $line
}
if {[llength $failures]} {
  puts "metal ECO stopped by the patch rules ([llength $failures] failed); the layout was not changed"
  exit 1
}
puts "patch rules: [llength $operations] pin changes, [llength $new_nets] new nets, [llength $touched] nets touched"

# what must not change
proc snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[is_free $name]} {
      lappend cells [list $name [[$inst getMaster] getName]]
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
    lappend cells [list $name [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] $outputs]
  }
  return $cells
}
set before [snapshot]

# edits
# dont_touch cells and nets refuse a new connection, so their marks are
# lifted for the edit and set again after it.
foreach name $new_nets {
  odb::dbNet_create $block $name
}
set held {}
dict for {iterm net_name} $moves {
  foreach object [list [$iterm getInst] [$iterm getNet] [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net_name ne ""} {
    $iterm connect [$block findNet $net_name]
  }
}
foreach object $held {
  $object setDoNotTouch 1
}

set after [snapshot]
if {$before ne $after} {
  set changed 0
  foreach old $before new $after {
    if {$old ne $new} {
      puts "FAIL existing-cell: $old became $new"
      if {[incr changed] == 10} {
        break
      }
    }
  }
  exit 1
}

# The touched nets lose all their wiring and are routed whole again.
set list [open $results/patch_nets.txt w]
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list $name
}
close $list

# dont_touch marks, which the DEF of the next steps does not carry
set marks [open $results/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $marks "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $marks "net [$net getName]"
  }
}
close $marks

write_db $results/patched.odb
write_def $results/patched.def
