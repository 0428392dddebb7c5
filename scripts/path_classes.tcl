# Worst setup path of every endpoint at the slow corner, put into a class by
# the names at its ends. A level runs in the router on its database, the flat
# design in the timer from both routed netlists. scripts/path_classes.py
# tables what is written here.

set check path-classes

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

proc fail {message} {
  puts "FAIL $::check $::scope $::mode SS: $message"
  exit 1
}

# Classes are tried in this order. The first pass reads the pins that bound a
# level (its ports, the SRAMs' pins, the partitions' pins at the top and the
# nets that cross into a partition in the flat design), the endpoint's pin and
# the clocks at both ends. A path at an interface is held to that interface's
# budget, so the interface decides its class before any register does. The
# second pass reads the registers at both ends. What neither pass matches is
# other.
#
# Scan shift paths (into a flop's SI, from or to a scan port) are timed in
# the functional mode too and make up about half of the endpoints, so they
# take a class of their own with the memory test outputs and their stages.
#
#   class        pass   matches     pattern
set class_rules {
  test         pins   endpoint    {/SI$}
  test         pins   pin         {^(u_port[0-3]/)?(scan_|mbist_|test_mode)}
  sram         pins   cell        {^fakeram_256x64$}
  handshake    pins   pin         {^(u_port[0-3]/)?(in|out)[0-3]?_(tvalid|tready)$}
  decision     pins   pin         {^(u_port[0-3]/)?(dec|cfg)_}
  stream_data  pins   pin         {^(u_port[0-3]/)?(in|out)[0-3]?_(tdata|tkeep|tlast|tuser)(\[|$)}
  register     pins   pin         {^reg_}
  register     pins   clock       {^reg$}
  held         names  register    {^(u_port[0-3]/)?u_held\.}
  draw         names  register    {^u_(bank[0-3]|arbiter|clear)\.}
  decision     names  register    {^u_(corridor_p[03]|queue[0-3]|credits)\.|^u_decode\.cfg_}
  stream_data  names  register    {^(u_port[0-3]/)?u_(ingress\.slot_(data|bytes|first|last|flow)|buffer\.ram_wdata)}
  stream_data  names  register    {^(u_port[0-3]/)?u_egress\.(out_t|behind_(data|user|bytes|last|final)|stage[12]_(user|bytes|last|final))}
  register     names  register    {^u_(regport|decode|register_reset_sync)\.}
  test         names  register    {^(u_port[0-3]/)?u_mbist(_sync)?\.|^mbist_(done|fail)}
}
set class_names {held draw decision sram stream_data handshake register test other}

set scope [required SCOPE]
set mode [expr {[info exists ::env(MODE)] && $::env(MODE) ne "" ? $::env(MODE) : "func"}]
set out [required OUT]
set start_time [clock seconds]
file mkdir [file dirname $out]
foreach suffix {endpoints.tsv paths.rpt run.tsv} {
  file delete -force $out.$suffix
}

# design at the slow corner
# The flat design comes from the routed netlists and their extraction, loaded
# as the flat timing check loads it.
if {$scope eq "flat"} {
  set ::env(MODE) $mode
  set ::env(CORNER) SS
  source [file join [file dirname [info script]] check_flat_design.tcl]
  set source "$top_netlist, $port_netlist"
  set parasitics "extraction"
} elseif {$scope in {kapiti_port kapiti_rde}} {
  set ::env(LEVEL) $scope
  set ::env(CORNER) SS
  set design [input_file [required DESIGN]]
  set sdc [input_file [required CONSTRAINTS]/$scope/$mode.sdc]
  set flow [file join [file dirname [info script]] .. flow]
  source [file join $flow $scope.tcl]
  if {[info exists block_views]} {
    input_file $block_views.lef
    input_file ${block_views}_SS.lib
  }
  source [file join $flow common.tcl]
  read_db $design
  set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : [file rootname [file tail $design]]}]
  if {$stage ni {floorplan pdn scan_swap place}} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }

  # The SPEF is read after the SDC, whose port loads it would otherwise lose.
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef [input_file $::env(SPEF)]
    set parasitics "extraction"
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      fail "the parasitic annotation report could not be read"
    }
    set loaded 0
    set reading 0
    foreach line [split $annotation \n] {
      if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set reading 1
        continue
      }
      if {[regexp {^Found} $line]} {
        set reading 0
      }
      set name [string trim $line]
      if {!$reading || $name eq ""} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        incr loaded
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr loaded
      }
    }
    if {$loaded > 0} {
      fail "$loaded loaded drivers without parasitics in $::env(SPEF)"
    }
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  set source $design
} else {
  fail "SCOPE is $scope, not kapiti_port, kapiti_rde or flat"
}

# every endpoint's worst path
# A path group holds an endpoint once, but an endpoint can sit in more than
# one group (core and the reset's path delay, for example), so the worst of
# its groups is kept.
# The worst slack is asked for first, which updates timing, as the flat
# timing check does. The timer crashed when its count of failing endpoints
# came before that or after the search for paths.
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set violations [sta::endpoint_violation_count max]
set found [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1]
if {[llength $found] == 0 || ![string is double -strict $wns] || abs($wns) > 1e-3} {
  fail "no constrained setup path was found"
}
set worst_of {}
foreach path_end $found {
  set end [get_full_name [$path_end pin]]
  if {![dict exists $worst_of $end] || [$path_end slack] < [[dict get $worst_of $end] slack]} {
    dict set worst_of $end $path_end
  }
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# the partition copy that holds a pin, or "" for the top and for ports
proc partition_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  if {[regexp {^(u_port[0-3])/} [get_full_name [$pin instance]] -> copy]} {
    return $copy
  }
  return ""
}

# Nets that cross into or out of a partition copy, by the name of the net on
# the partition's side, which is the partition's port.
proc crossings {path_end} {
  set names {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {$previous ne "" && ![get_property $pin is_port] && ![get_property $previous is_port]} {
      set here [partition_of $pin]
      set there [partition_of $previous]
      if {$here ne $there} {
        foreach side [list $previous $pin] {
          if {[partition_of $side] ne ""} {
            lappend names [get_full_name [get_nets -of_objects $side]]
          }
        }
      }
    }
    set previous $pin
  }
  return $names
}

proc path_class {path_end} {
  set cells {}
  set pins {}
  set registers {}
  foreach pin [list [get_property $path_end startpoint] [$path_end pin]] {
    if {[get_property $pin is_port]} {
      lappend pins [get_full_name $pin]
      continue
    }
    set instance [$pin instance]
    set cell [get_property $instance ref_name]
    lappend cells $cell
    if {$cell eq "kapiti_port"} {
      lappend pins [get_full_name $pin]
    } else {
      lappend registers [get_full_name $instance]
    }
  }
  if {$::scope eq "flat"} {
    lappend pins {*}[crossings $path_end]
  }
  set endpoint [list [get_full_name [$path_end pin]]]
  set clocks {}
  foreach clock [list [get_property $path_end startpoint_clock] [get_property $path_end endpoint_clock]] {
    if {$clock ni {"" NULL}} {
      lappend clocks [get_name $clock]
    }
  }
  foreach pass {pins names} {
    foreach {class rule_pass kind pattern} $::class_rules {
      if {$rule_pass ne $pass} {
        continue
      }
      switch $kind {
        cell { set names $cells }
        pin { set names $pins }
        clock { set names $clocks }
        endpoint { set names $endpoint }
        register { set names $registers }
      }
      foreach name $names {
        if {[regexp $pattern [string map {\\ ""} $name]]} {
          return $class
        }
      }
    }
  }
  return other
}

# one line an endpoint
# Slack is written in full, so that an endpoint a few femtoseconds short
# still counts as failing.
set rows [open $out.endpoints.tsv w]
puts $rows [join {class slack_ps start end} \t]
set worst_path {}
dict for {end path_end} $worst_of {
  set class [path_class $path_end]
  set slack [$path_end slack]
  if {![dict exists $worst_path $class] || $slack < [[dict get $worst_path $class] slack]} {
    dict set worst_path $class $path_end
  }
  puts $rows [join [list $class [expr {$slack * 1e12}] [get_full_name [get_property $path_end startpoint]] $end] \t]
}
close $rows
set endpoints [dict size $worst_of]

# the report of each class's worst path, for the cell and wire shares
# A new search for paths frees the path ends of the last one in the timer, so
# the pins and slacks are taken from them before any report is made. Reports
# go to the file directly, since the timer leaves a variable empty.
set picks {}
foreach class $class_names {
  if {[dict exists $worst_path $class]} {
    set path_end [dict get $worst_path $class]
    lappend picks $class [ps [$path_end slack]] [get_property $path_end startpoint] [$path_end pin]
  }
}
set worst_path {}
set worst_of {}
set found {}
close [open $out.paths.rpt w]
foreach {class slack start end} $picks {
  set reports [open $out.paths.rpt a]
  puts $reports "class $class $slack [get_full_name $end]"
  close $reports
  set from [expr {[get_property $start is_port] ? "-from" : "-through"}]
  report_checks -path_delay max $from $start -to $end -format full -fields {input_pin net} -digits 1 >> $out.paths.rpt
}

# run facts, with the timer's own count and sum of the failing endpoints
set facts [open $out.run.tsv w]
foreach {key value} [list scope $scope mode $mode corner SS source $source parasitics $parasitics \
                       clocks [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}] \
                       endpoints $endpoints violations $violations tns_ps [expr {$tns * 1e12}] \
                       wns_ps [ps $wns]] {
  puts $facts "$key\t$value"
}
close $facts

puts [format "%s %s %s SS: %d endpoints, %d failing, worst %s ps, %d s" $check $scope $mode \
  $endpoints $violations [ps $wns] [expr {[clock seconds] - $start_time}]]
