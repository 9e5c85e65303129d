source flow/ctap/setup.tcl
source flow/ctap/corners.tcl
source flow/lib/openroad.tcl
source flow/ctap/antenna_repair.tcl

set ::clock_tree_built 1
read_stage cts

set block [ord::get_db_block]

# global route on met1 to met4 only, met5 carries the grid
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters $tie_cell -left 1 -right 1
global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_congestion.rpt -verbose

# timing at global route, repaired in place
estimate_parasitics -global_routing
report_clock_slack $report_dir/global_route_slack.txt
set_dont_touch [get_nets $matched_nets]
set_dont_touch [get_cells $matched_cells]
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
  -max_wire_length $repair_max_wire_length
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1 -allow_setup_violations
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt

# the memory pins carry gate area in their run-time LEF, so repair protects them too
estimate_parasitics -global_routing
unset_dont_touch [get_nets $matched_nets]
unset_dont_touch [get_cells $matched_cells]
repair_diodes sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas -report_file $report_dir/global_route_antennas.txt
set_dont_touch [get_nets $matched_nets]
set_dont_touch [get_cells $matched_cells]

# the diodes load the nets they protect, so slew and load are repaired once more; on placement estimates,
# since repair on the global route's parasitics after the antenna jumpers stops with EST-0104
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
  -max_wire_length $repair_max_wire_length
detailed_placement
# the diodes crowd a few spots, and the detailed route clears what little overflow this leaves
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/route_congestion_diodes.rpt

estimate_parasitics -global_routing
report_clock_slack $report_dir/global_route_repaired_slack.txt
report_worst_slack -min -digits 3 > $report_dir/global_route_hold.txt
set stream [open $report_dir/global_route_electrical.txt w]
puts $stream "slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], antenna [ant::antenna_violation_count]"
close $stream
unset_dont_touch [get_nets $matched_nets]
unset_dont_touch [get_cells $matched_cells]
estimate_parasitics -global_routing -spef_file $build_dir/gr.spef
connect_supplies
write_stage global_route
