# scan clock on the core clock pin
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# shift mode: lane roots select the core clock, reset synchronizers are held inactive
set_case_analysis 1 [get_ports scan_mode]
# shift mode: chains shift and clock gates are open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ctap_common.sdc]

# back-channel lines still reach their synchronizers
set_max_delay 40.0 -ignore_clock_latency -from [get_ports lane*_bc]
# back-channel lines, no hold relation
set_false_path -hold -from [get_ports lane*_bc]

# tester ports, counted from the mean clock arrival
set core_outside [at_mean_arrival core_clk]
set tester_inputs [get_ports {scan_in* time_bus* reg_req reg_write reg_addr* reg_wdata* st_ready lane*_data*}]
set_input_delay {*}$core_outside -max 8.0 $tester_inputs
set_input_delay {*}$core_outside -min 0.0 $tester_inputs
set tester_outputs [get_ports {scan_out* reg_ack reg_rdata* st_valid st_data* st_lane* st_restart}]
set_output_delay {*}$core_outside -max 8.0 $tester_outputs
set_output_delay {*}$core_outside -min 0.0 $tester_outputs
