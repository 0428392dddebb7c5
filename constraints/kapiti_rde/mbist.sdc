# memory test at core speed: the clock muxes pass clk and reg_clk and the controllers own the SRAMs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] functional.sdc]

# mbist_en rises and falls in this mode with no fixed relation to clk. The controllers take it
# through their two-flop synchronizers, one in the top and one in each partition, and the gates
# of the credits and the register port only drop state that the reset ending BIST clears. Its
# delay across the top, to the partitions' pins, the synchronizer and the gates, is bounded to
# two core periods (its spread across the die is 944 ps at SS), the time from a synchronizer's first stage to its controller's first step.
# reg_ack, which it holds low, may take one reg_clk period. It has no hold check.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_ports mbist_en]
set_max_delay -ignore_clock_latency 10000 -from [get_ports mbist_en] -to [get_ports reg_ack]
set_false_path -hold -from [get_ports mbist_en]
