source flow/ctap/setup.tcl
source flow/lib/openroad.tcl

read_stage global_place

# one tie cell beside each constant input
repair_tie_fanout -separation $tie_separation $tie_cell/LO
repair_tie_fanout -separation $tie_separation $tie_cell/HI

estimate_parasitics -placement
repair_design

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_clock_slack $report_dir/place_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/place_hold.txt
report_design_area > $report_dir/place_area.txt
report_utilization $report_dir/place_utilization.txt

write_stage place
save_layout_image $build_dir/place.png
