source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(DESIGN)
set block [ord::get_db_block]
set kinds {nand2 nor2 inv0 inv1 aoi22 oai22 xor2 buf dff0 dff1 tiehi tielo}

# the functional clock of a clock net, traced as scripts/check_spares.tcl does
proc clock_root {net} {
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return ""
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
      return ""
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return ""
}

proc place {inst} {
  lassign [$inst getLocation] x y
  return [format "%9.3f %9.3f" [um $x] [um $y]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# spare cells in group order
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
    lappend spares [list $group [lsearch $kinds $kind] $inst]
  }
}
if {[llength $spares] == 0} {
  puts "spare list: no spare cells in $::env(DESIGN)"
  exit 1
}
set rows {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $spares]] {
  set inst [lindex $entry 2]
  set clock -
  set tied {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] isSequential] && $pin eq "CLK"} {
      set clock [clock_root $net]
      if {$clock eq ""} {
        set clock none
        puts "spare list: [$inst getName]/CLK is on no clock tree"
      }
    } else {
      lappend tied $pin=[$net getName]
    }
  }
  lappend rows [format "%-18s %-22s %s %-6s %-8s %s" [$inst getName] [[$inst getMaster] getName] [place $inst] \
    [$inst getOrient] $clock [expr {[llength $tied] ? [join $tied ,] : "-"}]]
}

set text [open $::env(OUT) w]
puts $text "# spare cells of $level, written by scripts/spare_list.tcl from $::env(DESIGN)"
puts $text [format "%-18s %-22s %9s %9s %-6s %-8s %s" instance cell x_um y_um orient clock tied]
puts $text [join $rows \n]

# The top's REVISION bits each have a tie into the read logic and the
# opposite tie beside it for a change in the metal layers.
if {[info exists partition_names]} {
  set rows {}
  set value 0
  for {set bit 0} {$bit < 16} {incr bit} {
    set pair {}
    foreach role {tie alt} {
      set found {}
      foreach inst [$block getInsts] {
        if {[string match "*u_revision?bit_${bit}_$role" [$inst getName]]} {
          lappend found $inst
        }
      }
      if {[llength $found] != 1} {
        close $text
        file delete $::env(OUT)
        puts "spare list: [llength $found] instances *u_revision.bit_${bit}_$role in $::env(DESIGN)"
        exit 1
      }
      lappend pair [lindex $found 0]
    }
    lassign $pair tie alt
    if {[string match TIEHI* [[$tie getMaster] getName]]} {
      set value [expr {$value | (1 << $bit)}]
    }
    set net [output_net $tie]
    lappend rows [format "%-3d %-32s %-20s %s %-32s %-20s %s %s" $bit [$tie getName] [[$tie getMaster] getName] [place $tie] \
      [$alt getName] [[$alt getMaster] getName] [place $alt] [expr {$net eq "NULL" ? "-" : [$net getName]}]]
  }
  puts $text ""
  puts $text [format "# REVISION ties, reading 0x%04X" $value]
  puts $text [format "%-3s %-32s %-20s %9s %9s %-32s %-20s %9s %9s %s" bit tie tie_cell tie_x_um tie_y_um \
    alt alt_cell alt_x_um alt_y_um net]
  puts $text [join $rows \n]
}
close $text
puts "spare list: [llength $spares] spare cells in $::env(OUT)"
