# Lists the hold endpoints that a repair works on: for each scene, every
# endpoint whose hold slack is under the margin, with its launch and capture
# clocks, both clock latencies, the data delay, the clock reconvergence
# pessimism removed, the endpoint's kind and the hold cells (hold*) on the path.
# Sourced by a stage script after its parasitics are estimated:
#   hold_paths_write FILE STAGE MARGIN_PS
# One tab-separated line an endpoint; times in ps.

proc hold_paths_kind {pin} {
  if {[get_property $pin is_port]} {
    return [expr {[get_property $pin direction] eq "input" ? "input port" : "output port"}]
  }
  set inst [$pin instance]
  set cell [get_property $inst ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match fakeram* $cell]} { return "SRAM $name" }
  if {[get_property $inst is_hierarchical] == 0 && [get_property [get_lib_cells -of_objects $inst] is_macro]} {
    return "partition $name"
  }
  if {[string match SDF* $cell] || [string match DFF* $cell]} { return "flop $name" }
  if {[string match ICG* $cell]} { return "clock gate $name" }
  return "$cell $name"
}

proc hold_paths_group {path_end} {
  set start [[$path_end path] pin]
  set end [$path_end pin]
  foreach pin [list $start $end] {
    if {![get_property $pin is_port]} {
      set inst [get_full_name [$pin instance]]
      if {[regexp {^u_port(\d)} $inst -> n]} { lappend groups p$n } else { lappend groups top }
    } else {
      lappend groups port
    }
  }
  return [join $groups ">"]
}

# early latency of a clock's rising edge at a clock pin in one scene, or "-"
proc hold_paths_latency {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return $early
  }
  return "-"
}

# the clock pin of the instance that launches a path, or ""
proc hold_paths_clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set pins [get_pins -quiet -of_objects [$pin instance] -filter "is_clock==1"]
  if {[llength $pins] == 0} {
    return ""
  }
  return [lindex $pins 0]
}

proc hold_paths_write {file stage margin} {
  set out [open $file w]
  puts $out [join {stage scene start_clock end_clock start end start_kind end_kind groups slack_ps launch_latency_ps capture_latency_ps data_delay_ps crpr_ps hold_cells} "\t"]
  foreach scene $::scenes {
    set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max $margin]
    set count 0
    foreach path_end $ends {
      incr count
      puts $out [hold_paths_line $stage $scene $path_end]
    }
    puts "hold paths $stage $scene: $count endpoints under $margin ps"
  }
  close $out
}

# one endpoint's line
proc hold_paths_line {stage scene path_end} {
  set points [$path_end points]
  set first [lindex $points 0]
  set start_pin [$first pin]
  set start_clock [$path_end startpoint_clock]
  set end_clock [$path_end endpoint_clock]
  # the launch latency is the early arrival at the launching clock pin; for
  # an input port it is the port's own arrival (the budget counts from the
  # mean tree arrival)
  set clock_pin [hold_paths_clock_pin $start_pin]
  set launch [$first arrival]
  if {$clock_pin ne "" && $start_clock ne "NULL"} {
    set early [hold_paths_latency $clock_pin $scene [get_name $start_clock]]
    if {$early ne "-"} {
      set launch [expr {$early * 1e-12}]
    }
  }
  set holds 0
  foreach point $points {
    set pin [$point pin]
    if {![get_property $pin is_port] && [string match hold* [get_full_name [$pin instance]]]} {
      incr holds
    }
  }
  set holds [expr {$holds / 2}]
  set start [[$path_end path] pin]
  return [join [list $stage $scene \
    [expr {$start_clock eq "NULL" ? "-" : [get_name $start_clock]}] \
    [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}] \
    [get_full_name $start_pin] [get_full_name [$path_end pin]] \
    [hold_paths_kind $start_pin] [hold_paths_kind [$path_end pin]] [hold_paths_group $path_end] \
    [format %.1f [expr {[$path_end slack] * 1e12}]] \
    [format %.1f [expr {$launch * 1e12}]] \
    [format %.1f [expr {[$path_end target_clk_arrival] * 1e12}]] \
    [format %.1f [expr {([$path_end data_arrival_time] - $launch) * 1e12}]] \
    [format %.1f [expr {-[$path_end check_crpr] * 1e12}]] $holds] "\t"]
}

# The endpoints of an earlier list, timed again after a repair, whatever
# their slack now.
proc hold_paths_follow {before file stage} {
  set in [open $before]
  gets $in
  set out [open $file w]
  puts $out [join {stage scene start_clock end_clock start end start_kind end_kind groups slack_ps launch_latency_ps capture_latency_ps data_delay_ps crpr_ps hold_cells} "\t"]
  set count 0
  while {[gets $in line] >= 0} {
    set fields [split $line "\t"]
    set scene [lindex $fields 1]
    set end [lindex $fields 5]
    set pins [get_pins -quiet $end]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $end]
    }
    if {[llength $pins] == 0} {
      error "hold_paths_follow: $end is gone"
    }
    set ends [find_timing_paths -path_delay min -scenes $scene -to $pins -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "hold_paths_follow: no path to $end in $scene"
    }
    puts $out [hold_paths_line $stage $scene [lindex $ends 0]]
    incr count
  }
  close $in
  close $out
  puts "hold paths $stage: $count endpoints followed"
}

# In a stage script: writes $results/hold_paths_STAGE.tsv when HOLD_PATHS is
# set: 1 lists the endpoints under the repair's margin, a larger number those
# under that many ps.
proc hold_paths_stage {stage margin} {
  if {![info exists ::env(HOLD_PATHS)] || $::env(HOLD_PATHS) eq "0"} {
    return
  }
  if {$::env(HOLD_PATHS) ne "1"} {
    set margin $::env(HOLD_PATHS)
  }
  hold_paths_write [file join $::results hold_paths_$stage.tsv] $stage $margin
  # after a repair, the same endpoints as before it
  if {[regsub {_after$} $stage _before before_stage]} {
    set before [file join $::results hold_paths_$before_stage.tsv]
    if {[file exists $before]} {
      hold_paths_follow $before [file join $::results hold_paths_${stage}_same.tsv] ${stage}_same
    }
  }
}
