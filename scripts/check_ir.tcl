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
  foreach partition $partitions {
    set_pdnsim_inst_power -inst [get_full_name $partition] -power [expr {$partition_mw * 1e-3}]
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

# sources
# A partition is fed at its M6 pins. The top is fed by bumps, one at each
# crossing of a rail's M9 and M8 straps, which stand a bump pitch apart.
proc strap_centres {net_name layer_name} {
  set centres {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      set width [expr {[$box getDX] < [$box getDY] ? "x" : "y"}]
      if {$width eq "x"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

set sources {}
if {$level eq "kapiti_rde"} {
  set pitch [required BUMP_PITCH_UM]
  set size [required BUMP_SIZE_UM]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {net voltage} [list VDD $supply VSS 0] {
    set columns [strap_centres $net M9]
    set rows [strap_centres $net M8]
    # M8 may stand a whole fraction of the bump pitch apart: the bumps sit on
    # every such strap from the first.
    if {[llength $rows] >= 2} {
      set step [expr {round($pitch * $units / double([lindex $rows 1] - [lindex $rows 0]))}]
      if {$step >= 1} {
        set kept {}
        for {set index 0} {$index < [llength $rows]} {incr index $step} {
          lappend kept [lindex $rows $index]
        }
        set rows $kept
      }
    }
    foreach centres [list $columns $rows] layer {M9 M8} {
      if {[llength $centres] < 2} {
        puts "FAIL $check $level $workload: $net has [llength $centres] $layer straps under bumps"
        exit 1
      }
      foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
        if {abs(($b - $a) / double($units) - $pitch) > 0.01} {
          puts "FAIL $check $level $workload: $net straps on $layer under bumps stand [expr {($b - $a) / double($units)}] um apart, not $pitch"
          exit 1
        }
      }
    }
    set file [open $out/$level.$net.vsrc w]
    foreach x $columns {
      foreach y $rows {
        puts $file [format "%.3f,%.3f,%.3f,%s" [expr {$x / double($units)}] [expr {$y / double($units)}] $size $voltage]
      }
    }
    close $file
    dict set sources $net [list -vsrc $out/$level.$net.vsrc]
    puts "sources $level $net: [expr {[llength $columns] * [llength $rows]}] bumps at $pitch um pitch, $size um wide"
  }
} else {
  dict set sources VDD {}
  dict set sources VSS {}
}

# static drop of each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net {*}[dict get $sources $net] -voltage_file $out/$level.$workload.$net.voltage.csv
}
puts [format "analysis %s %s: %d s" $level $workload [expr {[clock seconds] - $start}]]
