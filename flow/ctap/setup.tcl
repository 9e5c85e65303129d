set design ctap
set build_dir build/$design
set report_dir $build_dir/reports

# kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set site unithd

# corners, with their extraction rules in the makefile
set corners {slow}
set corner_lib(slow) $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib

# memories, run-time copies from the kit views
set memory_master sky130_sram_2kbyte_1rw1r_32x512_8
set memory_lef $build_dir/kit/$memory_master.lef
set memory_lib $build_dir/kit/${memory_master}_TT_1p8V_25C.lib

# synthesis
set synth_period_ps 12121
set synth_driver sky130_fd_sc_hd__buf_4
set synth_load_ff 10
# flops only of the families that have a scan twin
set flop_dont_use {
  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrb* sky130_fd_sc_hd__dfsb* sky130_fd_sc_hd__dfxb*
  sky130_fd_sc_hd__dfrtn* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}
set tie_cell sky130_fd_sc_hd__conb_1

# cells no tool may pick. and2_0's npc runs from 0.745 to 1.9 um against its neighbours' 0.975 to 1.345 um, which
# left npc.2 notches at two abutments in r21's GDS; and2_1 has the same outline.
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0
  sky130_fd_sc_hd__dlxtn_* sky130_fd_sc_hd__dlxtp_* sky130_fd_sc_hd__dlxbn_* sky130_fd_sc_hd__dlxbp_*
  sky130_fd_sc_hd__dlrtp_* sky130_fd_sc_hd__dlrtn_* sky130_fd_sc_hd__dlrbp_* sky130_fd_sc_hd__dlrbn_*
}

# floorplan
set core_utilization 0.46
set core_aspect 3.0
set core_margin 10.0
set south_band 220.0
set middle_channel 100.0
set north_band 200.0
set west_region 250.0
set lane_column 950.0
set macro_y_pitch 6.9
set macro_y_offset 0.8
set macro_halo 10.0
set macro_spacing 60.0
set short_row_limit 14.0
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# pins
set pin_layer(south) met2
set pin_layer(north) met2
set pin_layer(west) met3
set pin_pitch_tracks 4

# routing
set signal_layers met1-met4
set clock_layers met3-met4

# supplies
set power_net VPWR
set ground_net VGND
set power_pins {VPWR VPB vccd1}
set ground_pins {VGND VNB vssd1}

# placement
set place_density 0.55
set port_clock_buffer sky130_fd_sc_hd__clkbuf_8
# memory output buffers, offset from the macro edge in um
set memory_output_buffer sky130_fd_sc_hd__buf_4
set memory_buffer_offset 5.0
# repair margins in percent
# The placement estimates read below the extracted load at ss, by a median factor of 1.21 on nets of 150 to 600 um
# and 1.46 on longer ones (1.97 at the 90th percentile), so repair aims well under the limits.
set repair_slew_margin 40
set repair_cap_margin 40
# A scan input crossed 3.5 mm without a repeater and missed setup at ss. The resizer's best repeater spacing for
# delay is about 3.3 mm, so the limit stays above most nets.
set repair_max_wire_length 2000
# the matched capture paths, which repair leaves as built
set matched_nets {lane*_capture_clock lane*_capture_clock_delayed* lane*_data_*}
set matched_cells {lane*_capture_clock_* lane*_data_*}
# lane-domain registers further than this from their lane's median join the lane's cluster
set lane_cluster_radius 700.0

# scan
set scan_strip 30.0
set scan_out_gate sky130_fd_sc_hd__and2_1
set scan_enable_root sky130_fd_sc_hd__buf_16
set scan_enable_buffers {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16}
set scan_enable_cluster 30
set scan_enable_diameter 100
set tie_separation 5
