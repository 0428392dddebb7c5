# scan shift: each group's clock mux passes its scan_clk bit and the SRAM clocks are gated off
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

# The tester holds clk low through shift, and the partitions' timing views know only clk as a clock.
set_case_analysis 0 [get_ports clk]

# The tester staggers the five groups 800 ps apart and pulses each for 400 ps, so no two are high at
# once. The order is not west to east, so that the clocks' latency, which grows eastward from the
# west edge, never takes the whole spread out of one gap.
create_clock -name shift_p0 -period 4000 -waveform {0 400} [get_ports {scan_clk[0]}]
create_clock -name shift_p2 -period 4000 -waveform {800 1200} [get_ports {scan_clk[2]}]
create_clock -name shift_p3 -period 4000 -waveform {1600 2000} [get_ports {scan_clk[3]}]
create_clock -name shift_top -period 4000 -waveform {2400 2800} [get_ports {scan_clk[4]}]
create_clock -name shift_p1 -period 4000 -waveform {3200 3600} [get_ports {scan_clk[1]}]
set_clock_uncertainty -setup 120 [get_clocks shift_*]
set_clock_uncertainty -hold 8 [get_clocks shift_*]

source [file join [file dirname [info script]] common.sdc]

# scan flops' data inputs
# scan_en holds every scan flop's SE high, so each flop loads SI and its D
# input is never sampled: the functional paths between groups, which have only
# the 800 ps between neighbouring edges, are not shift paths. Their setup and
# hold checks are disabled. The netlist shift test bears this out, since every
# bit of every chain leaves it as it was shifted in.
set_disable_timing -from CLK -to D [get_cells -hierarchical -filter "ref_name =~ SDFH*"]

# The tester drives and strobes every pin a quarter period (1000 ps) from the edge of its group.

# partitions
foreach port {0 1 2 3} {
  set shift_edge [at_mean_arrival shift_p$port]
  set inputs [concat $north_inputs($port) $south_inputs($port) $scan_inputs($port)]
  set outputs [concat $north_outputs($port) $south_outputs($port) $scan_outputs($port)]
  set_input_delay {*}$shift_edge -max 1000 $inputs
  set_input_delay {*}$shift_edge -min 0 $inputs
  set_output_delay {*}$shift_edge -max 1000 $outputs
  set_output_delay {*}$shift_edge -min 0 $outputs
}

# top's own flops
set shift_edge [at_mean_arrival shift_top]
set inputs [concat $register_inputs $scan_inputs(top)]
set outputs [concat $register_outputs $scan_outputs(top) $memory_test_outputs]
set_input_delay {*}$shift_edge -max 1000 $inputs
set_input_delay {*}$shift_edge -min 0 $inputs
set_output_delay {*}$shift_edge -max 1000 $outputs
set_output_delay {*}$shift_edge -min 0 $outputs

source [file join [file dirname [info script]] test_resets.sdc]
