proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu_of {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# free sites
# The fill between cells gives way to an ECO's cells. A cell takes the start
# of the nearest run of plain RVT fillers that it fits in, and the flow's
# last stage fills what it leaves of the run again.
proc filler_runs {} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fillers [list [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] $inst]
    }
  }
  set result {}
  set current {}
  set end -1
  set current_y -1
  set current_vt ""
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $fillers]] {
    lassign $item y x inst
    set vt [regsub {.*_ASAP7_75t_} [[$inst getMaster] getName] {}]
    if {$y != $current_y || $x != $end || $vt ne $current_vt} {
      if {[llength $current]} {
        lappend result $current
      }
      set current {}
      set current_y $y
      set current_vt $vt
    }
    lappend current $inst
    set end [expr {$x + [[$inst getMaster] getWidth]}]
  }
  if {[llength $current]} {
    lappend result $current
  }
  return $result
}

proc run_width {run} {
  set first [lindex $run 0]
  set last [lindex $run end]
  return [expr {[lindex [$last getLocation] 0] + [[$last getMaster] getWidth] - [lindex [$first getLocation] 0]}]
}

set removed_fillers {}
set runs [filler_runs]

proc place_in_fill {inst x y} {
  upvar #0 runs runs removed_fillers removed_fillers
  set width [[$inst getMaster] getWidth]
  set best_index -1
  set best_distance 0
  set index 0
  foreach run $runs {
    if {![llength $run]} {
      incr index
      continue
    }
    set origin [[lindex $run 0] getLocation]
    set vt [regsub {.*_ASAP7_75t_} [[[lindex $run 0] getMaster] getName] {}]
    if {$vt eq "R" && [run_width $run] >= $width} {
      set distance [expr {abs([lindex $origin 0] - $x) + abs([lindex $origin 1] - $y)}]
      if {$best_index < 0 || $distance < $best_distance} {
        set best_index $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best_index < 0} {
    error "no free sites for [$inst getName]"
  }

  # fillers from the start of the run until the cell fits
  set best [lindex $runs $best_index]
  set origin [[lindex $best 0] getLocation]
  set orient [[lindex $best 0] getOrient]
  set taken 0
  set rest {}
  foreach filler $best {
    if {$taken < $width} {
      set taken [expr {$taken + [[$filler getMaster] getWidth]}]
      lappend removed_fillers [$filler getName]
      odb::dbInst_destroy $filler
    } else {
      lappend rest $filler
    }
  }
  lset runs $best_index $rest
  $inst setOrient $orient
  $inst setLocation {*}$origin
  $inst setPlacementStatus PLACED
  puts "placed [$inst getName] at [um [lindex $origin 0]] [um [lindex $origin 1]] $orient"
}
