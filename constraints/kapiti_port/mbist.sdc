# memory test at core speed: the clock mux passes clk and the controller owns the SRAMs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] functional.sdc]

# mbist_en rises and falls in this mode with no fixed relation to clk. The controller takes it
# through its two-flop synchronizer, and the gates of the streams and credits only drop state
# that the reset ending BIST clears. Its delay is bounded to one core period and it has no hold
# check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports mbist_en]
set_false_path -hold -from [get_ports mbist_en]
