set check activity

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $::check: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file readable $path]} {
    puts "FAIL $::check: missing input $path"
    exit 1
  }
  return $path
}

set level [required LEVEL]
set platform [required PLATFORM_DIR]
set def [input_file [required DEF]]
set saif [input_file [required SAIF]]
set scope [required SCOPE]

# the level as the drop map reads it, at the typical corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
if {$level eq "kapiti_rde"} {
  read_lef [input_file [required PORT_LEF]]
}
read_def $def
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                  OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                  SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {$level eq "kapiti_rde"} {
  read_liberty [input_file [required PORT_LIB]]
}

# every pin of the level must take its activity from the file
if {[catch {read_saif -scope $scope $saif} message]} {
  puts "FAIL $check $level: $message"
  exit 1
}
sta::with_output_to_variable report { report_activity_annotation -report_unannotated }
puts $report
set annotated 0
set missing -1
foreach line [split $report "\n"] {
  if {[regexp {^saif\s+(\d+)$} $line -> count]} {
    set annotated $count
  } elseif {[regexp {^unannotated\s+(\d+)$} $line -> count]} {
    set missing $count
  }
}
if {$missing < 0} {
  puts "FAIL $check $level: no count of unannotated pins in the report"
  exit 1
}
set pins [expr {$annotated + $missing}]
puts [format "activity %s: %d of %d pins annotated from %s (scope %s)" $level $annotated $pins $saif $scope]
if {$annotated == 0 || $missing > 0} {
  puts "FAIL $check $level: $missing of $pins pins without activity"
  exit 1
}
