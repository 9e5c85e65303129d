source flow/ctap/setup.tcl
source flow/ctap/corners.tcl
source flow/lib/openroad.tcl

set ::clock_tree_built 1
read_stage global_route

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/route_antennas.txt

report_design_area > $report_dir/route_area.txt
write_stage route
