# scan shift: the clock mux passes scan_clk and the SRAM clocks are gated off
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

# The tester pulses each shift clock for 400 ps, so that no two groups are high at once.
create_clock -name shift -period 4000 -waveform {0 400} [get_ports scan_clk]
set_clock_uncertainty -setup 120 [get_clocks shift]
set_clock_uncertainty -hold 8 [get_clocks shift]

source [file join [file dirname [info script]] common.sdc]

# scan flops' data inputs
# scan_en holds every scan flop's SE high, so each flop loads SI and its D
# input is never sampled. The setup and hold checks of D are disabled, as at
# the top, and the shift paths keep theirs at SI. The partition's netlist
# shift test bears this out, since every bit of every chain leaves it as it
# was shifted in.
set_disable_timing -from CLK -to D [get_cells -hierarchical -filter "ref_name =~ SDFH*"]

set test_edge [at_mean_arrival shift]
source [file join [file dirname [info script]] test_ports.sdc]
