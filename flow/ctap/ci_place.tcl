source flow/ctap/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/checks.tcl

read_db $build_dir/global_place.odb
read_libraries

set sdc $::env(CHECK_SDC)
set failures [check_constraints_match $sdc]
lappend failures {*}[check_endpoints]
lappend failures {*}[check_macros]
lappend failures {*}[check_supplies [list $power_net $ground_net]]

set stream [open $report_dir/ci_place_[file rootname [file tail $sdc]].txt w]
foreach line $failures {
  puts $stream $line
}
close $stream

if {[llength $failures] > 0} {
  puts "ci-place failed with $sdc:"
  puts [join [lrange $failures 0 40] \n]
  exit 1
}
puts "ci-place passed with $sdc"
