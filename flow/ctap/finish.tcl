source flow/ctap/setup.tcl
source flow/lib/openroad.tcl

read_db $build_dir/eco.odb
report_utilization $report_dir/final_utilization.txt

# decap where the rows have room, fill cells in what is left
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
connect_supplies

write_stage final
write_def $build_dir/final.def
