source [file join [file dirname [info script]] common.tcl]

read_db $results/final.odb
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(SDC)] $::env(MODE).sdc]
set_propagated_clock [all_clocks]
read_spef $results/${top}_$corner.spef

# one self-contained file a mode, with the port budgets of the built tree
write_sdc -no_timestamp $::env(OUT)
