proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL boundary-arrivals: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file readable $path]} {
    puts "FAIL boundary-arrivals: missing input $path"
    exit 1
  }
  return $path
}

proc fail {message} {
  puts "FAIL boundary-arrivals $::level $::corner: $message"
  exit 1
}

set build [required LAYOUT_BUILD]
set level [required LEVEL]
set corner [required CORNER]
set platform [required PLATFORM_DIR]
set constraints [required CONSTRAINTS]
set out_dir [required OUT_DIR]
if {$level ni {kapiti_port kapiti_rde}} {
  fail "LEVEL must be kapiti_port or kapiti_rde"
}
if {$corner ni {SS FF}} {
  fail "CORNER must be SS or FF"
}
set side [expr {$corner eq "SS" ? "max" : "min"}]
set partitions {u_port0 u_port1 u_port2 u_port3}
set groups {
  decision_in {dec_credit dec_rsp_*}
  decision_out {dec_req_*}
  config_in {cfg_valid cfg_write cfg_addr* cfg_wdata*}
  config_out {cfg_ack cfg_rdata*}
}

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
read_sdc [input_file $constraints/$level/func.sdc]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set period [expr {round([sta::time_sta_ui [[sta::find_clock core] period]])}]
if {![info exists ::core_setup_uncertainty]} {
  fail "the SDC sets no core_setup_uncertainty"
}
set uncertainty $::core_setup_uncertainty

# arrival of the clock's rising edge on the session's side, late at SS and
# early at FF, as the SDC's reference register is timed
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $::side]
  if {$path eq "NULL" || $path eq ""} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  sta::time_sta_ui [$path arrival]
}

proc port_pin {name} {
  set pins [[sta::top_instance] pin_iterator]
  set found ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_full_name $pin] eq $name} {
      set found $pin
    }
  }
  $pins finish
  if {$found eq ""} {
    fail "no port $name"
  }
  return $found
}

proc worst_end {args} {
  lindex [find_timing_paths -path_delay $::side -group_path_count 1 -endpoint_path_count 1 {*}$args] 0
}

proc far_end {end direction} {
  if {$direction eq "-from"} {
    return [get_full_name [$end pin]]
  }
  get_full_name [get_property $end startpoint]
}

proc emit {group pin figure value {far ""}} {
  puts $::results [join [list $::level $::corner $group $pin $figure [format %.1f $value] $far] \t]
}

set results [open $out_dir/${level}_$corner.tsv w]
puts $results [join {level corner group pin figure ps end} \t]
emit clock - period $period
emit clock - setup_uncertainty $uncertainty

if {$level eq "kapiti_port"} {
  set chosen [array names ::clock_arrival::chosen core,*]
  if {[llength $chosen] != 1} {
    fail "the SDC chose no single reference register"
  }
  set reference $::clock_arrival::chosen([lindex $chosen 0])
  set reference_latency [expr {[clock_arrival $reference] - [clock_arrival [port_pin clk]]}]
  emit clock clk reference_latency $reference_latency [get_full_name $reference]

  # slack at the SDC's own budgets
  dict for {group patterns} $groups {
    if {![llength [get_ports -quiet $patterns]]} {
      fail "no port matches $patterns"
    }
    set direction [expr {[string match *_in $group] ? "-from" : "-to"}]
    foreach port [get_ports $patterns] {
      set end [worst_end $direction $port]
      if {$end eq ""} {
        fail "no constrained path $direction [get_full_name $port]"
      }
      emit $group [get_full_name $port] slack_$side [sta::time_sta_ui [$end slack]] [far_end $end $direction]
    }
  }

  # With the boundary delays at 0 the setup slack leaves what the partition
  # needs of the period less the setup uncertainty, counted from the
  # reference register's clock. The hold slack is its own margin.
  dict for {group patterns} $groups {
    set ports [get_ports $patterns]
    set command [expr {[string match *_in $group] ? "set_input_delay" : "set_output_delay"}]
    $command -clock core -reference_pin $reference -max 0 $ports
    $command -clock core -reference_pin $reference -min 0 $ports
  }
  sta::worst_slack_cmd $side
  dict for {group patterns} $groups {
    set direction [expr {[string match *_in $group] ? "-from" : "-to"}]
    foreach port [get_ports $patterns] {
      set end [worst_end $direction $port]
      if {$end eq ""} {
        fail "no constrained path $direction [get_full_name $port] at delay 0"
      }
      set slack [sta::time_sta_ui [$end slack]]
      if {$side eq "max"} {
        emit $group [get_full_name $port] needs [expr {$period - $uncertainty - $slack}] [far_end $end $direction]
      } else {
        emit $group [get_full_name $port] hold_slack_at_0 $slack [far_end $end $direction]
      }
    }
  }
} else {
  # The partition's reference register sits this far behind its clock pin.
  set table [input_file $out_dir/kapiti_port_$corner.tsv]
  set channel [open $table]
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 4] eq "reference_latency"} {
      set inner_latency [lindex $fields 5]
    }
  }
  close $channel
  if {![info exists inner_latency]} {
    fail "$table gives no reference_latency"
  }

  # Inputs of a copy: arrival from the top's registers after the copy's
  # reference clock. Outputs: the required time there, as the share of the
  # period less the setup uncertainty the top needs (SS), or as the time
  # after the reference clock before which the value must not change (FF).
  foreach instance $partitions {
    set edge [expr {[clock_arrival [get_pins $instance/clk]] + $inner_latency}]
    emit clock $instance/clk reference_arrival $edge
    dict for {group patterns} $groups {
      set pins [get_pins -quiet [lmap pattern $patterns { string cat $instance/ $pattern }]]
      if {![llength $pins]} {
        fail "no pin of $instance matches $patterns"
      }
      foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        if {[string match *_in $group]} {
          set end [worst_end -through $pin]
          if {$end eq ""} {
            fail "no constrained path through [get_full_name $pin]"
          }
          set arrival [sta::time_sta_ui [[sta::vertex_worst_arrival_path $vertex $side] arrival]]
          emit $group [get_full_name $pin] arrival_$side [expr {$arrival - $edge}] [far_end $end -to]
        } else {
          # required time at the pin for each transition, the tighter kept
          set required ""
          foreach rise_fall {rise fall} {
            set end [worst_end -${rise_fall}_through $pin]
            if {$end eq ""} {
              continue
            }
            set arrival [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex $rise_fall $side] arrival]]
            set slack [sta::time_sta_ui [$end slack]]
            set time [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
            if {$required eq "" || ($side eq "max" ? $time < $required : $time > $required)} {
              set required $time
              set capture [get_full_name [$end pin]]
            }
          }
          if {$required eq ""} {
            fail "no constrained path through [get_full_name $pin]"
          }
          if {$side eq "max"} {
            emit $group [get_full_name $pin] needs [expr {$period - $uncertainty - ($required - $edge)}] $capture
          } else {
            emit $group [get_full_name $pin] hold_required [expr {$required - $edge}] $capture
          }
        }
      }
    }
  }
}

close $results
puts "boundary-arrivals $level $corner: $out_dir/${level}_$corner.tsv"
