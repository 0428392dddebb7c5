set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] $level.tcl]
source [file join [file dirname [info script]] setup_repair.tcl]
# a level may repair more modes on its extracted layout than before
if {[info exists stage] && $stage eq "eco" && [info exists eco_repair_modes]} {
  set repair_modes $eco_repair_modes
}

# Setup is repaired at the slow corner and hold at the fast one, in the same session.
set corners {SS FF}

# Hold is padded to 15 ps at every repair: 6 ps for hold inside a block
# reading worse in flat timing than alone, and 9 ps for the clock skew that
# routing and extraction add over the estimates.
set hold_margin 15

# kit views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
if {[info exists block_views]} {
  read_lef $block_views.lef
}
foreach corner $corners {
  set libraries($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}_${corner}_nldm_220123.lib] {
      lappend libraries($corner) $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  # The SRAM has a typical view only, which stands in at both corners.
  lappend libraries($corner) $platform/lib/NLDM/$macro_master.lib
  if {[info exists block_views]} {
    lappend libraries($corner) ${block_views}_$corner.lib
  }
}

# A level with test modes is repaired in each of them, one scene a mode and
# corner, so that shift and capture paths get hold and slew repair too.
if {[info exists repair_modes]} {
  foreach file [lsort -unique [concat $libraries(SS) $libraries(FF)]] {
    read_liberty $file
  }
  set scenes {}
  foreach mode $repair_modes {
    foreach corner $corners {
      lappend scenes ${mode}_$corner
    }
  }
} else {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $libraries($corner) {
      read_liberty -corner $corner $file
    }
  }
  set scenes $corners
}

# constraints of every repaired mode; once the tree is built, its clocks are propagated
proc read_constraints {} {
  if {![info exists ::repair_modes]} {
    read_sdc $::env(SDC)
    if {[info exists ::clock_tree_built]} {
      set_propagated_clock [all_clocks]
    }
    return
  }
  set folder [file dirname $::env(SDC)]
  foreach mode $::repair_modes {
    read_sdc -mode $mode [file join $folder $mode.sdc]
  }
  if {![info exists ::scenes_defined]} {
    foreach mode $::repair_modes {
      foreach corner $::corners {
        define_scene ${mode}_$corner -mode $mode -liberty $::libraries($corner)
      }
    }
    set ::scenes_defined 1
  }
  if {[info exists ::clock_tree_built]} {
    foreach mode $::repair_modes {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
    set_mode [lindex $::repair_modes 0]
  }
}

# the place-and-route tool's own options (PNR_SETTINGS)
if {![info exists ::env(PNR_SETTINGS)]} {
  error "PNR_SETTINGS names no file: run the stage through make"
}
source $::env(PNR_SETTINGS)

# hold repair, with the level's delay cells where it frees them
# Only ends under the margin are repaired ($::pnr_hold_options). Left to
# itself the repair also pads ends that meet the margin: at the top's routed
# repair of release 1.0 that put about 3,500 delay cells on some 1,250 output
# ports with 15 to 60 ps of hold slack, and left them at 73 ps and more
# (runs/hold-buffers.rst).
proc repair_hold {margin} {
  if {[info exists ::hold_delay_cells]} {
    unset_dont_use $::hold_delay_cells
  }
  repair_timing -hold -hold_margin $margin {*}$::pnr_hold_options
  if {[info exists ::hold_delay_cells]} {
    set_dont_use $::hold_delay_cells
  }
}

# Nets behind the test ports are constant in every mode, so no repair sees
# their slew, which sign-off still reads. One design repair runs with the
# ports' case analysis taken off. The buffers and inverters of those nets
# are then kept as sized: later setup repair saw no slew on them and took
# the scan enable's driver from BUFx5 down to BUFx2, which left 19 scan
# enable pins at 386 ps against 320 in a trial of release 1.1.
proc repair_constant_nets {} {
  if {![info exists ::repair_modes]} {
    return
  }
  foreach mode $::repair_modes {
    set_mode $mode
    unset_case_analysis [get_ports $::test_ports]
  }
  set_mode [lindex $::repair_modes 0]
  estimate_parasitics -placement
  repair_design
  read_constraints
  set kept [constant_tree_cells]
  if {[llength $kept]} {
    set_dont_touch [get_cells $kept]
  }
  puts "buffers of the test ports' nets kept as sized: [llength $kept]"
}

# the buffers and inverters that the test ports drive, directly or through others
proc constant_tree_cells {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port $::test_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set found {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          continue
        }
        lappend found [$inst getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

proc report_corners {stage} {
  foreach corner $::scenes {
    foreach {side check} {max setup min hold} {
      puts [format "%s %s %s: worst slack %.1f tns %.1f ps" $stage $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]]
    }
  }
}

proc report_clock_pin_slew {{count 5}} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
      lappend found [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
  puts "clock pins: [llength $found], largest slew"
  foreach item [lrange [lsort -real -decreasing -index 0 $found] 0 [expr {$count - 1}]] {
    puts [format "  %6.1f ps %s" {*}$item]
  }
}

# Cell area leaves out macros, taps and fill. Hold buffers are the cells
# that hold repair names hold*.
proc report_cell_area {} {
  set cells 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $size}]
    }
  }
  puts [format "cell area: %d cells, %.1f um2; hold buffers: %d cells, %.1f um2 (%.2f%%)" \
    $cells $area $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]
}

proc report_scan_enable_tree {} {
  set nets [list [[[ord::get_db_block] findBTerm $::scan_enable] getNet]]
  set levels 0
  set largest 0
  set enables 0
  while {[llength $nets]} {
    incr levels
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SE"} {
          incr enables
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set largest [expr {max($largest, $loads)}]
    }
    set nets $next
  }
  puts "scan enable tree: $enables scan enables, $levels levels, largest fanout $largest"
}
