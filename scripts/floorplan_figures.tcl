read_db $::env(DESIGN)
set block [ord::get_db_block]

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# gaps between the partitions, west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kapiti_port"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $partitions] != 4} {
  puts stderr "[llength $partitions] instances of kapiti_port, not 4"
  exit 1
}
set previous ""
foreach item [lsort -integer -index 0 $partitions] {
  set inst [lindex $item 1]
  set box [$inst getBBox]
  set span([$inst getName]) [list [$box xMin] [$box xMax]]
  if {$previous ne ""} {
    puts "gap [$previous getName] to [$inst getName]: [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]] um"
  }
  set previous $inst
}

# pin groups by edge
proc edge_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set groups [list \
  "ingress 0" {in0_*} u_port0 "ingress 1" {in1_*} u_port1 "ingress 2" {in2_*} u_port2 "ingress 3" {in3_*} u_port3 \
  "egress 0" {out0_*} u_port0 "egress 1" {out1_*} u_port1 "egress 2" {out2_*} u_port2 "egress 3" {out3_*} u_port3 \
  "register port" {reg_*} "" \
  "test" {test_mode scan_en scan_clk* scan_in* scan_out* mbist_*} "" \
  "clock and reset" {clk rst_n} ""]
set counted 0
foreach {group patterns partition} $groups {
  set edges [dict create]
  foreach bterm [$block getBTerms] {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    set edge [edge_of $bterm]
    set box [$bterm getBBox]
    set along [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {[dict exists $edges $edge]} {
      lassign [dict get $edges $edge] count low high
      dict set edges $edge [list [incr count] [expr {min($low, $along)}] [expr {max($high, $along)}]]
    } else {
      dict set edges $edge [list 1 $along $along]
    }
    incr counted
  }
  if {[dict size $edges] == 0} {
    puts stderr "no pin matches $patterns"
    exit 1
  }
  set parts {}
  dict for {edge figures} $edges {
    lassign $figures count low high
    lappend parts "$count $edge at [um $low] to [um $high] um"
  }
  set line "pins $group: [join $parts {, }]"
  if {$partition ne ""} {
    lassign $span($partition) west east
    append line ", $partition spans [um $west] to [um $east] um"
  }
  puts $line
}

# every signal pin is in some group
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
puts "pins in groups: $counted of $signal_pins signal pins"
if {$counted != $signal_pins} {
  exit 1
}
