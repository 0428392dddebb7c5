# The core period, from which every budget below is derived (the plan's
# budgets section): 1.000 ns for the 1 GHz grade.
set core_period 1000
set core_setup_uncertainty 35
create_clock -name core -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core]
set_clock_uncertainty -hold 8 [get_clocks core]

source [file join [file dirname [info script]] common.sdc]
set core_edge [at_mean_arrival core]

# Stream pins lie within the partition's own span, so the top adds only its port buffer and a short
# wire. The top keeps 60 ps for those and for the offset between its mean clock arrival and this one's:
# ingress 530 + 60 = 590 ps in, egress 470 + 60 = 530 ps out, and each ready as its direction.

# ingress stream
set_input_delay {*}$core_edge -max 590 $ingress_inputs
set_input_delay {*}$core_edge -min 0 $ingress_inputs
set_output_delay {*}$core_edge -max 530 $ingress_outputs
set_output_delay {*}$core_edge -min 0 $ingress_outputs

# egress stream
set_input_delay {*}$core_edge -max 590 $egress_inputs
set_input_delay {*}$core_edge -min 0 $egress_inputs
set_output_delay {*}$core_edge -max 530 $egress_outputs
set_output_delay {*}$core_edge -min 0 $egress_outputs

# Decision and configuration ports are registered on both sides. Each direction splits the period
# less the setup uncertainty between the top and the partition so that both keep about the same
# spare time, after the worst arrivals measured at SS on release 2.0's layouts. The top's share
# at 1.000 ns: 511 ps into and 637 ps out of the decision interface, 463 and 666 ps on the
# configuration bus.
set boundary_span [expr {$core_period - $core_setup_uncertainty}]
set decision_input_budget [expr {round(0.53 * $boundary_span)}]
set decision_output_budget [expr {round(0.66 * $boundary_span)}]
set config_input_budget [expr {round(0.48 * $boundary_span)}]
set config_output_budget [expr {round(0.69 * $boundary_span)}]

# The minimum delays do not follow the period. Inputs get credit for half of the top's earliest
# arrival measured at FF, rounded down. Outputs must hold 43 and 33 ps past the edge, the hold
# uncertainty included, about half way between the 19 and 7 ps that the top's shortest paths from
# them need and the 73 and 66 ps that the partition gave.

# decision interface
set_input_delay {*}$core_edge -max $decision_input_budget $decision_inputs
set_input_delay {*}$core_edge -min 25 $decision_inputs
set_output_delay {*}$core_edge -max $decision_output_budget $decision_outputs
set_output_delay {*}$core_edge -min -35 $decision_outputs

# configuration bus
set_input_delay {*}$core_edge -max $config_input_budget $config_inputs
set_input_delay {*}$core_edge -min 20 $config_inputs
set_output_delay {*}$core_edge -max $config_output_budget $config_outputs
set_output_delay {*}$core_edge -min -25 $config_outputs

# The block gives its test pins a quarter of the period and the top's route from the west edge
# takes up to about 400 ps more: 650 ps at 1.000 ns.
set test_budget [expr {$core_period / 4 + 400}]

# scan and memory test
set_input_delay {*}$core_edge -max $test_budget $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max $test_budget $test_outputs
set_output_delay {*}$core_edge -min 0 $test_outputs

# The reset is asserted asynchronously and held for at least 16 clk cycles, which is the time its
# assertion has to pass the synchronizer's clear and reach the logic. Its release comes from the
# synchronizer's second stage, so the raw reset needs no hold check.
set reset_length [expr {16 * $core_period}]
set_max_delay -ignore_clock_latency $reset_length -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
