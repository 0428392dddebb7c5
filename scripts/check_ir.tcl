set check ir-drop

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $::check: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file readable $path]} {
    puts "FAIL $::check: missing input $path"
    exit 1
  }
  return $path
}

set level [required LEVEL]
set workload [required WORKLOAD]
set platform [required PLATFORM_DIR]
set def [input_file [required DEF]]
set spef [input_file [required SPEF]]
set sdc [input_file [required SDC]]
set out [required OUT]
set supply [required SUPPLY_V]
set sram_mw [required SRAM_MW]
set flop_activity [required FLOP_ACTIVITY]
set start [clock seconds]
file mkdir $out

# views at the typical corner, as the sign-off's power figure
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
if {$level eq "kapiti_rde"} {
  read_lef [input_file [required PORT_LEF]]
}
read_def $def

# bumps
# A partition is fed at its M6 pins. The top is fed by a bump on each of a
# rail's M9 straps in each of the rail's rows (BUMP_ROWS_VDD and BUMP_ROWS_VSS,
# y in um), and each row must lie on an M8 strap of its rail. The nearest two
# bumps, whatever their nets, must stand the bump pitch apart. The map is
# checked ahead of the power analysis, so that a bad map fails at once.
proc strap_lines {net_name layer_name} {
  set lines {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {[$box getDX] < [$box getDY]} {
        lappend lines [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box getDX] / 2}]]
      } else {
        lappend lines [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$box getDY] / 2}]]
      }
    }
  }
  return [lsort -integer -index 0 -unique $lines]
}

set sources [dict create VDD {} VSS {}]
if {$level eq "kapiti_rde"} {
  set pitch [required BUMP_PITCH_UM]
  set size [required BUMP_SIZE_UM]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set sites {}
  foreach net {VDD VSS} {
    set columns [lmap line [strap_lines $net M9] {lindex $line 0}]
    set straps [strap_lines $net M8]
    set rows [required BUMP_ROWS_$net]
    if {[llength $columns] < 2} {
      puts "FAIL $check $level $workload: $net has [llength $columns] M9 straps"
      exit 1
    }
    foreach row $rows {
      if {![string is double -strict $row]} {
        puts "FAIL $check $level $workload: $net bump row $row is not a number"
        exit 1
      }
      set y [expr {round($row * $units)}]
      set covered 0
      foreach strap $straps {
        lassign $strap centre half
        if {abs($y - $centre) <= $half} {
          set covered 1
        }
      }
      if {!$covered} {
        puts "FAIL $check $level $workload: $net bump row at y = $row um lies on no $net M8 strap"
        exit 1
      }
      foreach x $columns {
        lappend sites [list $net $x $y]
      }
    }
  }

  # no bump where its pad would reach past the die's edge
  set die [[ord::get_db_block] getDieArea]
  set reach [expr {round($size * $units / 2.0)}]
  set kept {}
  foreach site $sites {
    lassign $site net x y
    if {$x - $reach >= [$die xMin] && $x + $reach <= [$die xMax] && $y - $reach >= [$die yMin] && $y + $reach <= [$die yMax]} {
      lappend kept $site
    } else {
      puts [format "bump %s at (%.2f, %.2f) um left out: its pad would reach past the die's edge" $net \
        [expr {$x / double($units)}] [expr {$y / double($units)}]]
    }
  }
  set sites $kept

  set nearest {}
  for {set i 0} {$i < [llength $sites]} {incr i} {
    lassign [lindex $sites $i] net_a xa ya
    for {set j [expr {$i + 1}]} {$j < [llength $sites]} {incr j} {
      lassign [lindex $sites $j] net_b xb yb
      set distance [expr {hypot($xa - $xb, $ya - $yb) / double($units)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [lindex $sites $i] [lindex $sites $j]]
      }
    }
  }
  lassign $nearest distance a b
  if {abs($distance - $pitch) > 0.01} {
    puts [format "FAIL %s %s %s: %s bump at (%.2f, %.2f) and %s bump at (%.2f, %.2f) um stand %.2f um apart, not %s" \
      $check $level $workload [lindex $a 0] [expr {[lindex $a 1] / double($units)}] [expr {[lindex $a 2] / double($units)}] \
      [lindex $b 0] [expr {[lindex $b 1] / double($units)}] [expr {[lindex $b 2] / double($units)}] $distance $pitch]
    exit 1
  }

  foreach {net voltage} [list VDD $supply VSS 0] {
    set file [open $out/$level.$net.vsrc w]
    set count 0
    foreach site $sites {
      lassign $site site_net x y
      if {$site_net eq $net} {
        puts $file [format "%.3f,%.3f,%.3f,%s" [expr {$x / double($units)}] [expr {$y / double($units)}] $size $voltage]
        incr count
      }
    }
    close $file
    dict set sources $net [list -vsrc $out/$level.$net.vsrc]
    puts "sources $level $net: $count bumps at $pitch um pitch, $size um wide"
  }
}
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                  OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                  SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {$level eq "kapiti_rde"} {
  read_liberty [input_file [required PORT_LIB]]
}

read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# grid resistance
# The kit gives M8 and M9 none, so they take the sign-off's 0.01 kohm/um.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# activity
# Flop outputs get a toggle rate a cycle of the fastest clock, and the logic
# behind them is propagated from there. A workload's own activity file, where
# there is one, takes over.
set flops {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      lappend flops $pin
    }
  }
}
if {![llength $flops]} {
  puts "FAIL $check $level $workload: no flop found in $def"
  exit 1
}
set_power_activity -input -activity $flop_activity
set_power_activity -pins $flops -activity $flop_activity
set activity_note "flop outputs and inputs at $flop_activity toggles a cycle"
if {[info exists ::env(ACTIVITY_FILE)] && $::env(ACTIVITY_FILE) ne ""} {
  set activity [input_file [required ACTIVITY_FILE]]
  set scope [required ACTIVITY_SCOPE]
  if {[string match *.saif $activity]} {
    read_saif -scope $scope $activity
  } else {
    read_vcd -scope $scope $activity
  }
  set activity_note "activity of $activity"
}

# SRAMs draw the workload's stated power, in place of their Liberty's.
set srams [get_cells -filter "ref_name == fakeram_256x64" *]
if {[llength $srams] != 8} {
  puts "FAIL $check $level $workload: [llength $srams] SRAMs, 8 expected"
  exit 1
}
set srams_own 0.0
foreach sram $srams {
  set own [lindex [sta::instance_power $sram [sta::cmd_scene]] 3]
  set srams_own [expr {$srams_own + $own}]
  set_pdnsim_inst_power -inst [get_full_name $sram] -power [expr {$sram_mw * 1e-3 - $own}]
}

# Each partition copy draws the power of the partition's own run of the same workload.
set partition_mw 0.0
if {$level eq "kapiti_rde"} {
  set partition_current [required PARTITION_CURRENT]
  if {$partition_current ni {centre pins}} {
    puts "FAIL $check $level $workload: PARTITION_CURRENT is $partition_current, not centre or pins"
    exit 1
  }
  set file [open [input_file [required PORT_POWER]]]
  set partition_mw [string trim [read $file]]
  close $file
  if {![string is double -strict $partition_mw] || $partition_mw <= 0} {
    puts "FAIL $check $level $workload: no partition power in $::env(PORT_POWER)"
    exit 1
  }
  set partitions [get_cells -filter "ref_name == kapiti_port" *]
  if {[llength $partitions] != 4} {
    puts "FAIL $check $level $workload: [llength $partitions] partitions, 4 expected"
    exit 1
  }
}

# level power, partitions included
set design [sta::design_power [sta::cmd_scene]]
set cells_mw [expr {([lindex $design 3] - $srams_own) * 1e3}]
set total_mw [expr {$cells_mw + 8 * $sram_mw + 4 * $partition_mw}]
set report [open $out/$level.$workload.power w]
puts $report [format %.4f $total_mw]
close $report
puts [format "power %s %s: %.2f mW (cells %.2f mW, SRAMs 8 x %s mW, partitions 4 x %.2f mW), %s" \
  $level $workload $total_mw $cells_mw $sram_mw $partition_mw $activity_note]

# supply pin map of the partition
# Each cell's power is spread evenly over its area and given to the nearest
# stretch of its rail's pins. The pins are cut into stretches about as long as
# the rail's pins stand apart. The top draws each copy's current from this map.
proc pin_strips {net_name} {
  set strips {}
  foreach bterm [[[ord::get_db_block] findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend strips [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $strips
}

if {$level eq "kapiti_port"} {
  set scene [sta::cmd_scene]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set cells {}
  set cells_total 0.0
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "fakeram_256x64"} {
      set mw $sram_mw
    } else {
      set mw [expr {[lindex [sta::instance_power $inst $scene] 3] * 1e3}]
    }
    if {$mw > 0} {
      set box [[sta::sta_to_db_inst $inst] getBBox]
      lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $mw]
      set cells_total [expr {$cells_total + $mw}]
    }
  }
  if {abs($cells_total - $total_mw) > 0.001} {
    puts [format "FAIL %s %s %s: cells draw %.4f mW, the level %.4f mW" $check $level $workload $cells_total $total_mw]
    exit 1
  }

  set map [open $out/$level.$workload.pins.csv w]
  puts $map "rail,layer,x0_um,y0_um,x1_um,y1_um,power_mw"
  foreach net {VDD VSS} {
    set strips [lsort -real -index 2 [pin_strips $net]]
    set layers [lsort -unique [lmap strip $strips {lindex $strip 0}]]
    set flat [lmap strip $strips {expr {[lindex $strip 3] - [lindex $strip 1] > [lindex $strip 4] - [lindex $strip 2]}}]
    if {[llength $strips] < 2 || [llength $layers] != 1 || [lsort -unique $flat] ne "1"} {
      puts "FAIL $check $level $workload: $net pins are [llength $strips] shapes on [join $layers {, }], not horizontal strips on one layer"
      exit 1
    }
    set centres [lmap strip $strips {expr {([lindex $strip 2] + [lindex $strip 4]) / 2.0}}]
    set pitch [expr {[lindex $centres end] - [lindex $centres 0]}]
    foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
      set pitch [expr {min($pitch, $b - $a)}]
    }
    if {$pitch <= 0} {
      puts "FAIL $check $level $workload: $net pins overlap"
      exit 1
    }
    set counts [lmap strip $strips {expr {max(1, round(([lindex $strip 3] - [lindex $strip 1]) / $pitch))}}]
    set powers [lrepeat [tcl::mathop::+ {*}$counts] 0.0]
    set firsts {}
    set first 0
    foreach count $counts {
      lappend firsts $first
      incr first $count
    }

    # cells sampled on a grid of 1 um at most
    foreach cell $cells {
      lassign $cell x0 y0 x1 y1 mw
      set columns [expr {max(1, int(ceil(($x1 - $x0) / double($units))))}]
      set rows [expr {max(1, int(ceil(($y1 - $y0) / double($units))))}]
      set share [expr {double($mw) / ($columns * $rows)}]
      for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
        set index [lsearch -bisect -real $centres $y]
        if {$index < 0} {
          set index 0
        } elseif {$index < [llength $centres] - 1 && [lindex $centres $index+1] - $y < $y - [lindex $centres $index]} {
          incr index
        }
        lassign [lindex $strips $index] layer left bottom right
        set count [lindex $counts $index]
        for {set column 0} {$column < $columns} {incr column} {
          set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
          set stretch [expr {min($count - 1, max(0, int(($x - $left) * $count / double($right - $left))))}]
          set slot [expr {[lindex $firsts $index] + $stretch}]
          lset powers $slot [expr {[lindex $powers $slot] + $share}]
        }
      }
    }

    foreach strip $strips count $counts first $firsts {
      lassign $strip layer left bottom right top
      for {set stretch 0} {$stretch < $count} {incr stretch} {
        set a [expr {$left + ($right - $left) * $stretch / $count}]
        set b [expr {$left + ($right - $left) * ($stretch + 1) / $count}]
        puts $map [format "%s,%s,%.3f,%.3f,%.3f,%.3f,%.7f" $net $layer [expr {$a / double($units)}] \
          [expr {$bottom / double($units)}] [expr {$b / double($units)}] [expr {$top / double($units)}] \
          [lindex $powers [expr {$first + $stretch}]]]
      }
    }
    puts [format "current %s %s: %s %.4f mW on %d stretches of %d %s pins, %.2f um long" $level $workload $net \
      [tcl::mathop::+ {*}$powers] [llength $powers] [llength $strips] $layers \
      [expr {([lindex $strips 0 3] - [lindex $strips 0 1]) / double($units) / [lindex $counts 0]}]]
  }
  close $map
}

# partition current at the top
# centre: each copy draws its power as one instance, which the solver puts on
# one node tied to all of the copy's pins.
# pins: each copy draws the partition's pin map. Every stretch of a pin is given
# to a block of its own size and place, which carries the stretch's power. The
# copy itself leaves the supply nets, because the solver would otherwise tie all
# of its pins together at one node.
proc place_rect {orient x y width height rect} {
  lassign $rect x0 y0 x1 y1
  switch $orient {
    R0 {return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]}
    MY {return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]]}
    MX {return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]}
    R180 {return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]]}
  }
}

if {$level eq "kapiti_rde" && $partition_current eq "centre"} {
  foreach partition $partitions {
    set_pdnsim_inst_power -inst [get_full_name $partition] -power [expr {$partition_mw * 1e-3}]
  }
  puts [format "current %s %s: each copy draws %.4f mW at one node" $level $workload $partition_mw]
}

if {$level eq "kapiti_rde" && $partition_current eq "pins"} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set stretches [dict create VDD {} VSS {}]
  set mapped [dict create VDD 0.0 VSS 0.0]
  set file [open [input_file [required PORT_CURRENT]]]
  set header [gets $file]
  if {$header ne "rail,layer,x0_um,y0_um,x1_um,y1_um,power_mw"} {
    puts "FAIL $check $level $workload: $::env(PORT_CURRENT) starts with \"$header\", not a pin map"
    exit 1
  }
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    lassign $fields net layer x0 y0 x1 y1 mw
    set parsed [expr {[llength $fields] == 7 && [dict exists $stretches $net]
                      && [[$block getTech] findLayer $layer] ne "NULL"}]
    foreach value [lrange $fields 2 end] {
      if {![string is double -strict $value]} {
        set parsed 0
      }
    }
    if {!$parsed || $x1 <= $x0 || $y1 <= $y0 || $mw < 0} {
      puts "FAIL $check $level $workload: unparsed line in $::env(PORT_CURRENT): $line"
      exit 1
    }
    dict lappend stretches $net [list $layer [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
      [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] $mw]
    dict set mapped $net [expr {[dict get $mapped $net] + $mw}]
  }
  close $file
  foreach net {VDD VSS} {
    set total [dict get $mapped $net]
    puts [format "current %s %s: %s map %.4f mW on %d stretches, partition %.4f mW" $level $workload $net \
      $total [llength [dict get $stretches $net]] $partition_mw]
    if {abs($total - $partition_mw) > 0.001} {
      puts [format "FAIL %s %s %s: the partition's %s pin map draws %.4f mW, its power is %.4f mW" \
        $check $level $workload $net $total $partition_mw]
      exit 1
    }
  }

  # a block for each stretch size
  set masters {}
  set lef [open $out/$level.$workload.stretches.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach net {VDD VSS} use {POWER GROUND} {
    foreach stretch [dict get $stretches $net] {
      lassign $stretch layer x0 y0 x1 y1
      set key [list $net $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      if {[dict exists $masters $key]} {
        continue
      }
      set name partition_${net}_stretch_[dict size $masters]
      dict set masters $key $name
      set size [format "%.3f BY %.3f" [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
      set rect [format "0 0 %.3f %.3f" [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
      puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $size ;\n  PIN $net\n    DIRECTION INOUT ;"
      puts $lef "    USE $use ;\n    PORT\n      LAYER $layer ;\n        RECT $rect ;\n    END\n  END $net\nEND $name"
    }
  }
  puts $lef "END LIBRARY"
  close $lef
  read_lef $out/$level.$workload.stretches.lef

  foreach partition $partitions {
    set copy [sta::sta_to_db_inst $partition]
    set name [$copy getName]
    set orient [$copy getOrient]
    lassign [$copy getLocation] x y
    set width [[$copy getMaster] getWidth]
    set height [[$copy getMaster] getHeight]
    if {$orient ni {R0 MY MX R180}} {
      puts "FAIL $check $level $workload: $name placed $orient, which the pin map does not handle"
      exit 1
    }

    # The signal pins are not symmetric, so they prove the mirrored copies' placement.
    foreach iterm [$copy getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [[$iterm getMTerm] getBBox]
      set expected [place_rect $orient $x $y $width $height [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      set box [$iterm getBBox]
      if {$expected ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        puts "FAIL $check $level $workload: pin [[$iterm getMTerm] getName] of $name is not where its $orient placement puts it"
        exit 1
      }
    }

    set drawn {}
    foreach net {VDD VSS} {
      set iterm [$copy findITerm $net]
      set shapes [lmap geometry [$iterm getGeometries] {
        lassign $geometry layer box
        list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }]
      set supply_net [$block findNet $net]
      $iterm disconnect
      set index 0
      set total 0.0
      foreach stretch [dict get $stretches $net] {
        lassign $stretch layer x0 y0 x1 y1 mw
        lassign [place_rect $orient $x $y $width $height [list $x0 $y0 $x1 $y1]] left bottom right top
        set inside 0
        foreach shape $shapes {
          lassign $shape shape_layer a b c d
          if {$shape_layer eq $layer && $left >= $a && $bottom >= $b && $right <= $c && $top <= $d} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          puts "FAIL $check $level $workload: $net stretch at ($left, $bottom) of $name lies on none of its $layer pins"
          exit 1
        }
        set master [[ord::get_db] findMaster [dict get $masters [list $net $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]]]
        set stretch_inst [odb::dbInst_create $block $master ${name}_${net}_stretch_$index]
        $stretch_inst setLocation $left $bottom
        $stretch_inst setPlacementStatus FIRM
        [$stretch_inst findITerm $net] connect $supply_net
        set_pdnsim_inst_power -inst [$stretch_inst getName] -power [expr {$mw * 1e-3}]
        set total [expr {$total + $mw}]
        incr index
      }
      lappend drawn [format "%s %.4f mW on %d stretches" $net $total $index]
    }
    puts [format "current %s %s: %s placed %s, %s, partition %.4f mW" $level $workload $name $orient \
      [join $drawn ", "] $partition_mw]
  }
}

# static drop of each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net {*}[dict get $sources $net] -voltage_file $out/$level.$workload.$net.voltage.csv
}
puts [format "analysis %s %s: %d s" $level $workload [expr {[clock seconds] - $start}]]
