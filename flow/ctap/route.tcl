source flow/ctap/setup.tcl
source flow/ctap/corners.tcl
source flow/lib/openroad.tcl
source flow/ctap/antenna_repair.tcl

set ::clock_tree_built 1
read_stage global_route

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# diodes where the detailed route broke an antenna rule, routed again in place
for {set round 1} {$round <= 3} {incr round} {
  check_antennas -report_file $report_dir/route_antennas_$round.txt
  if {[ant::antenna_violation_count] == 0} {
    break
  }
  repair_diodes sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only
  detailed_route -output_drc $report_dir/route_drc_$round.rpt -verbose 1
}
check_antennas -report_file $report_dir/route_antennas.txt

report_design_area > $report_dir/route_area.txt
write_stage route
