proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL mbist-spread: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file readable $path]} {
    puts "FAIL mbist-spread: missing input $path"
    exit 1
  }
  return $path
}

proc fail {message} {
  puts "FAIL mbist-spread $::level: $message"
  exit 1
}

set build [required LAYOUT_BUILD]
set level [required LEVEL]
set platform [required PLATFORM_DIR]
set constraints [required CONSTRAINTS]
set out_dir [required OUT_DIR]
if {$level ni {kapiti_port kapiti_rde}} {
  fail "LEVEL must be kapiti_port or kapiti_rde"
}
set corner SS
set partitions {u_port0 u_port1 u_port2 u_port3}
set first_stage {u_mbist_sync.stage$_DFF_P_}

# kit views as the sign-off reads them, its own copies of the sequential
# libraries included
set signoff_libraries $build/signoff/$level/liberty$platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    set library $signoff_libraries/asap7sc7p5t_$name
    if {![file readable $library]} {
      set library $platform/lib/NLDM/asap7sc7p5t_$name
    }
    read_liberty [input_file $library]
  }
}
read_liberty [input_file $platform/lib/NLDM/fakeram_256x64.lib]
if {$level eq "kapiti_rde"} {
  read_liberty [input_file $build/kapiti_port/kapiti_port_$corner.lib]
}

# the sign-off's copy of the routed layout and its extracted parasitics
read_db [input_file $build/signoff/$level/layout/final.odb]
set spef [input_file $build/signoff/$level/parasitics/$corner.spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc [input_file $constraints/$level/mbist.sdc]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

proc pin_named {name} {
  if {[string first / $name] < 0} {
    set pins [[sta::top_instance] pin_iterator]
    set found ""
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[get_full_name $pin] eq $name} {
        set found $pin
      }
    }
    $pins finish
  } else {
    set found [get_pins -quiet $name]
  }
  if {$found eq ""} {
    fail "no pin $name"
  }
  return $found
}

# The latest arrival at a pin of a rising edge at mbist_en, from the path
# that carries it, so that an inversion on the way is followed.
proc edge_arrival {name} {
  set pin [pin_named $name]
  set ends [find_timing_paths -unconstrained -path_delay max -rise_from [get_ports mbist_en] -through $pin \
              -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    fail "no path from mbist_en through $name"
  }
  set arrival ""
  foreach point [get_property [lindex $ends 0] points] {
    if {[get_full_name [get_property $point pin]] eq $name} {
      set arrival [sta::time_sta_ui [$point arrival]]
    }
  }
  if {$arrival eq ""} {
    fail "the path from mbist_en does not pass $name"
  }
  return $arrival
}

# the latest rising clock edge at a pin
proc clock_arrival {name} {
  set vertex [lindex [[pin_named $name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    fail "no clock arrival at $name"
  }
  sta::time_sta_ui [$path arrival]
}

proc emit {where figure value} {
  puts $::results [join [list $::level $where $figure [format %.1f $value]] \t]
  puts [format "  %-8s %-24s %8.1f ps" $where $figure $value]
}

set results [open $out_dir/mbist_spread.$level.tsv w]
puts $results [join {level where figure ps} \t]
puts "mbist-spread $level $corner mbist: rising mbist_en, latest arrivals"

if {$level eq "kapiti_port"} {
  # The SDC's driving cell at the pin puts its delay on the first wire, which
  # counts in the partition's own part.
  set pin_arrival [edge_arrival mbist_en]
  set stage_arrival [edge_arrival $first_stage/D]
  emit pin mbist_en $pin_arrival
  emit pin first_stage $stage_arrival
  emit pin pin_to_first_stage [expr {$stage_arrival - $pin_arrival}]
  emit pin clock_latency [expr {[clock_arrival $first_stage/CLK] - [clock_arrival clk]}]
  report_checks -path_delay max -rise_from [get_ports mbist_en] -to [get_pins $first_stage/D] \
    -format full_clock_expanded -fields {slew cap input_pin net} -digits 1
} else {
  set table [input_file $out_dir/mbist_spread.kapiti_port.tsv]
  set channel [open $table]
  foreach line [split [read $channel] \n] {
    lassign [split $line \t] table_level where figure value
    if {$figure in {pin_to_first_stage clock_latency}} {
      set inner($figure) $value
    }
  }
  close $channel
  foreach figure {pin_to_first_stage clock_latency} {
    if {![info exists inner($figure)]} {
      fail "$table gives no $figure"
    }
  }

  # each copy through its pin, the top's own synchronizer directly
  set arrivals {}
  foreach instance $partitions {
    set pin_arrival [edge_arrival $instance/mbist_en]
    emit $instance partition_pin $pin_arrival
    emit $instance first_stage [expr {$pin_arrival + $inner(pin_to_first_stage)}]
    emit $instance clock [expr {[clock_arrival $instance/clk] + $inner(clock_latency)}]
    lappend arrivals [expr {$pin_arrival + $inner(pin_to_first_stage)}]
  }
  set top_arrival [edge_arrival $first_stage/D]
  emit top first_stage $top_arrival
  emit top clock [clock_arrival $first_stage/CLK]
  lappend arrivals $top_arrival
  emit all spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  foreach to [concat [lmap instance $partitions { string cat $instance/mbist_en }] [list $first_stage/D]] {
    report_checks -unconstrained -path_delay max -rise_from [get_ports mbist_en] -through [pin_named $to] \
      -format full -fields {slew cap input_pin net} -digits 1
  }
}

close $results
puts "mbist-spread $level: $out_dir/mbist_spread.$level.tsv"
