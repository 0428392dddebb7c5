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

# Decision and configuration ports are registered on both sides. Of the period less the setup
# uncertainty, the top's side gets 61% for its wire to the center region, up to about 300 um
# from an inner partition (the outer ones have a corridor register half way), and the partition
# keeps the rest between its registers and the pins: 589 and 376 ps at 1.000 ns.
set boundary_top [expr {round(0.61 * ($core_period - $core_setup_uncertainty))}]

# decision interface
set_input_delay {*}$core_edge -max $boundary_top $decision_inputs
set_input_delay {*}$core_edge -min 0 $decision_inputs
set_output_delay {*}$core_edge -max $boundary_top $decision_outputs
set_output_delay {*}$core_edge -min 0 $decision_outputs

# configuration bus
set_input_delay {*}$core_edge -max $boundary_top $config_inputs
set_input_delay {*}$core_edge -min 0 $config_inputs
set_output_delay {*}$core_edge -max $boundary_top $config_outputs
set_output_delay {*}$core_edge -min 0 $config_outputs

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
