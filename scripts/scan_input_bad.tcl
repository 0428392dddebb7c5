# bad input of the scan-input proof: the first scan input also drives the D
# pin of a flop
source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(DESIGN)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm D]
    $pin disconnect
    $pin connect $net
    puts "scan_in\[0\] now drives [$inst getName]/D"
    break
  }
}
write_db $::env(SCRATCH)
