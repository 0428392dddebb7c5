# The core period, from which every budget below is derived (the plan's
# budgets section): 1.000 ns for the 1 GHz grade.
set core_period 1000
set core_setup_uncertainty 35
create_clock -name core -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core]
set_clock_uncertainty -hold 8 [get_clocks core]

create_clock -name reg -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg]
set_clock_uncertainty -hold 8 [get_clocks reg]

source [file join [file dirname [info script]] common.sdc]
set core_edge [at_mean_arrival core]
set reg_edge [at_mean_arrival reg]

# north streams
foreach port {0 1 2 3} {
  set_input_delay {*}$core_edge -max 530 $north_inputs($port)
  set_input_delay {*}$core_edge -min 0 $north_inputs($port)
  set_output_delay {*}$core_edge -max 470 $north_outputs($port)
  set_output_delay {*}$core_edge -min 0 $north_outputs($port)
}

# south streams
foreach port {0 1 2 3} {
  set_input_delay {*}$core_edge -max 530 $south_inputs($port)
  set_input_delay {*}$core_edge -min 0 $south_inputs($port)
  set_output_delay {*}$core_edge -max 470 $south_outputs($port)
  set_output_delay {*}$core_edge -min 0 $south_outputs($port)
}

# register port
set_input_delay {*}$reg_edge -max 5000 $register_inputs
set_input_delay {*}$reg_edge -min 0 $register_inputs
set_output_delay {*}$reg_edge -max 5000 $register_outputs
set_output_delay {*}$reg_edge -min 0 $register_outputs

# The tester reads and drives the test pins a quarter period from the core edge (250 ps).
set test_budget [expr {$core_period / 4}]

# scan and memory test
foreach group {0 1 2 3 top} {
  set_input_delay {*}$core_edge -max $test_budget $scan_inputs($group)
  set_input_delay {*}$core_edge -min 0 $scan_inputs($group)
  set_output_delay {*}$core_edge -max $test_budget $scan_outputs($group)
  set_output_delay {*}$core_edge -min 0 $scan_outputs($group)

  # With scan_en low the scan outputs carry the last flop of each chain, which
  # the specification leaves undefined and the tester never strobes outside
  # shift, so only their hold check is kept here; shift and capture time them.
  set_false_path -setup -to $scan_outputs($group)

  # The scan inputs reach only SI pins of scan flops, directly or through the
  # partitions' scan_in pins, and with scan_en low every flop takes D
  # (make check-scan-inputs proves both on the layout). Their setup check
  # across the die is therefore false here; hold is kept, shift times them.
  set_false_path -setup -from $scan_inputs($group) -to [get_clocks core]
}

# Three of the top's chains start on register-port flops, so their scan inputs
# cross into the register domain. They keep a crossing bound of one reg_clk
# period, which no repair chases; a bound of one core period, counted from the
# core clock's mean arrival, had the tree and repair chase them in a trial.
set_max_delay -ignore_clock_latency 10000 -from $scan_inputs(top) -to [get_clocks reg]

set_output_delay {*}$core_edge -max $test_budget $memory_test_outputs
set_output_delay {*}$core_edge -min 0 $memory_test_outputs

# Requests cross into the core through a two-flop synchronizer, with address and data held while
# the request is high, and the acknowledge and read data come back the same way. Only the delay
# of these crossings is bounded, to one core period, so that no value arrives after its synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg] -to [get_clocks core]
set_false_path -hold -from [get_clocks reg] -to [get_clocks core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core] -to [get_clocks reg]
set_false_path -hold -from [get_clocks core] -to [get_clocks reg]

# Both resets are asserted asynchronously and held for at least 16 clk cycles (rst_n) or 2 reg_clk
# cycles (reg_rst_n), which is the time their assertion has to pass the synchronizers' clear and
# reach the logic and the partitions' reset pins. Their release comes from the synchronizers' second
# stage, so the raw resets need no hold check.
set reset_length [expr {16 * $core_period}]
set_max_delay -ignore_clock_latency $reset_length -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 20000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency $reset_length -to [get_pins u_port*/rst_n]
