set level $::env(LEVEL)
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : ""}]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source [file join [file dirname [info script]] $level.tcl]

# spare group, the same at both levels
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_R  nor2 NOR2x1_ASAP7_75t_R
  inv0 INVx2_ASAP7_75t_R     inv1 INVx2_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R  oai22 OAI22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R    buf BUFx8_ASAP7_75t_R
  dff0 DFFHQNx1_ASAP7_75t_R  dff1 DFFHQNx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R  tielo TIELOx1_ASAP7_75t_R
}
source [file join [file dirname [info script]] setup_repair.tcl]

# kit views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
# The SRAM has a typical view only, which stands in at every corner.
read_liberty $platform/lib/NLDM/$macro_master.lib

# hardened partition
if {[info exists block_views]} {
  read_lef $block_views.lef
  read_liberty ${block_views}_$corner.lib
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_sync {inst} {
  foreach pattern $::sync_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# DFFHQNx<n> has the same pins as SDFHx<n> with SE low, and the same drive.
proc scan_twin {master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

# A flop's group is the set of scan clock ports behind its clock pin, traced
# back through buffers, the test clock mux and the clock pins of clock gates.
proc clock_sources {net} {
  global clock_source
  if {[info exists clock_source($net)]} {
    return $clock_source($net)
  }
  set clock_source($net) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {[string match ICG* [$master getName]] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend sources {*}[clock_sources [$input getNet]]
    }
  }
  set clock_source($net) [lsort -unique $sources]
  return $clock_source($net)
}

# Ports that match the patterns in bus order, then the pins are spread evenly
# over the parts of the edge between from and to that no macro (with its
# halo) blocks, on the layer's tracks.
proc place_edge_pins {edge layer_name from to patterns} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    set keyed {}
    foreach name $names {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend keyed [list [regsub {\[\d+\]$} $name ""] $index $name]
    }
    foreach item [lsort -index 0 [lsort -index 1 -integer $keyed]] {
      lappend ports [lindex $item 2]
    }
  }
  if {[llength $ports] == 0} {
    error "no port matches $patterns"
  }

  set horizontal [expr {$edge eq "north" || $edge eq "south"}]
  set reach [expr {$::core_margin + $::macro_halo + 0.5}]
  set open [list [list $from $to]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set lx [um [$box xMin]]; set ly [um [$box yMin]]; set ux [um [$box xMax]]; set uy [um [$box yMax]]
    switch $edge {
      north { set near [expr {[um [$die yMax]] - $uy < $reach}]; set span [list $lx $ux] }
      south { set near [expr {$ly - [um [$die yMin]] < $reach}]; set span [list $lx $ux] }
      east  { set near [expr {[um [$die xMax]] - $ux < $reach}]; set span [list $ly $uy] }
      west  { set near [expr {$lx - [um [$die xMin]] < $reach}]; set span [list $ly $uy] }
    }
    if {!$near} {
      continue
    }
    set low [expr {[lindex $span 0] - $::macro_halo}]
    set high [expr {[lindex $span 1] + $::macro_halo}]
    set cut {}
    foreach piece $open {
      lassign $piece a b
      if {$high <= $a || $low >= $b} {
        lappend cut $piece
        continue
      }
      if {$low > $a} { lappend cut [list $a $low] }
      if {$high < $b} { lappend cut [list $high $b] }
    }
    set open $cut
  }
  set open [lsort -real -index 0 $open]
  set length 0.0
  foreach piece $open {
    set length [expr {$length + [lindex $piece 1] - [lindex $piece 0]}]
  }

  # pins run west to east on north and south edges, north to south on east and west
  set step [expr {$length / [llength $ports]}]
  set pitch [um [$layer getPitch]]
  if {$step < 2 * $pitch} {
    error "[llength $ports] pins need [expr {2 * $pitch * [llength $ports]}] um of the $edge edge, $length um is free"
  }
  if {!$horizontal} {
    set open [lreverse $open]
  }
  set position [expr {$step / 2}]
  foreach port $ports {
    set walked $position
    foreach piece $open {
      lassign $piece a b
      if {$walked <= $b - $a} {
        break
      }
      set walked [expr {$walked - ($b - $a)}]
    }
    set along [expr {$horizontal ? $a + $walked : $b - $walked}]
    switch $edge {
      north { set location [list $along [um [$die yMax]]] }
      south { set location [list $along [um [$die yMin]]] }
      east  { set location [list [um [$die xMax]] $along] }
      west  { set location [list [um [$die xMin]] $along] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Inputs under case analysis in the functional constraints get no buffer
# from buffer_ports. mbist_en is free in the mbist mode, where sign-off
# wants a buffer at each input like any other, so each test port that
# buffer_ports left without one gets a BUFx2 at its pin here.
proc buffer_test_inputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  foreach port $::test_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      [[lindex $loads 0] getInst] setDoNotTouch 1
      $net setDoNotTouch 1
      continue
    }
    set box [$bterm getBBox]
    set buffer [odb::dbInst_create $block $master "${port}_input"]
    set buffered [odb::dbNet_create $block "${port}_buffered"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    # Constant in the repaired modes, the port's net would otherwise be
    # rebuffered past this cell or the cell removed, as in a first trial.
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    puts "input buffer on $port: [llength $loads] loads"
  }
}
