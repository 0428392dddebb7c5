# Proof behind the false setup paths from the top's scan inputs in the
# functional and memory test modes: each scan_in net, through buffers and
# inverters, reaches only the SI pins of scan flops and the partitions'
# scan_in pins, and the SE pin of every scan flop hangs on scan_en, which
# those modes hold low. A flop with SE low takes D, so nothing that the
# modes time reads scan_in.
source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(DESIGN)
set block [ord::get_db_block]
set misses 0

proc fail {message} {
  puts "FAIL scan-inputs: $message"
  incr ::misses
}

proc repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# sinks of the scan inputs
set sinks 0
set ports 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  incr ports
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[string match SDF* $master] && $pin eq "SI"} {
          incr sinks
        } elseif {$master eq "kapiti_port" && [string match {scan_in*} $pin]} {
          incr sinks
        } else {
          fail "[$bterm getName] reaches [$inst getName]/$pin ($master)"
        }
      }
    }
    set nets $next
  }
}
if {$ports == 0} {
  fail "no scan_in port in $::env(DESIGN)"
}

# scan enables of the flops, with the count of inverters on the way
set enable_nets [dict create]
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $nets]} {
  set next {}
  foreach entry $nets {
    lassign $entry net inverted
    dict set enable_nets [$net getName] $inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [repeater $inst]} {
        set flip [string match INV* [[$inst getMaster] getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
  }
  set nets $next
}
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} {
    fail "[$inst getName]/SE is not on scan_en"
  } elseif {[dict get $enable_nets [$net getName]]} {
    fail "[$inst getName]/SE takes scan_en inverted"
  }
}

if {$misses} {
  puts "FAIL scan-inputs $::env(LEVEL): $misses misses"
  exit 1
}
puts "PASS scan-inputs $::env(LEVEL): $ports scan inputs reach $sinks SI and partition scan_in pins only; SE of $flops scan flops on scan_en"
