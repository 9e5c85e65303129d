source flow/ctap/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/floorplan.tcl

read_db $build_dir/floorplan.odb

connect_supplies
set_voltage_domain -name Core -power $power_net -ground $ground_net

# rails on met1, straps on met4 and met5 over the cells, met5 as the block's supply pins
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.6 -offset 13.8
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# met5 across each memory onto its met4 supply pins
define_pdn_grid -name memory -voltage_domains Core -macro -cells $memory_master -halo {2.0 2.0 2.0 2.0} \
  -grid_over_boundary
add_pdn_connect -grid memory -layers {met4 met5}

pdngen

check_power_grid -net $power_net -error_file $report_dir/pdn_$power_net.txt
check_power_grid -net $ground_net -error_file $report_dir/pdn_$ground_net.txt

write_stage pdn
