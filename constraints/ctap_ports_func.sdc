# lane data against the forwarded clock at the pin: valid from 1.6 ns before to 1.6 ns after its edge
foreach lane {0 1 2 3} {
  set_input_delay -clock lane${lane}_clk -max 10.9 [get_ports lane${lane}_data*]
  set_input_delay -clock lane${lane}_clk -min 1.6 [get_ports lane${lane}_data*]
}

# crossings between the core and each lane: Gray pointers, synchronized levels and toggles, held buses
foreach lane {0 1 2 3} {
  # bounded for the synchronizers, no latency credit
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
  # no hold relation between asynchronous clocks
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
  # bounded for the synchronizers, no latency credit
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
  # no hold relation between asynchronous clocks
  set_false_path -hold -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
}

# asynchronous reset, which only reaches reset synchronizers
set_max_delay 12.0 -ignore_clock_latency -from [get_ports core_rst_n]
# asynchronous reset, no hold relation
set_false_path -hold -from [get_ports core_rst_n]

# back-channel lines, each into a two-stage synchronizer
set_max_delay 12.0 -ignore_clock_latency -from [get_ports lane*_bc]
# back-channel lines, no hold relation
set_false_path -hold -from [get_ports lane*_bc]

# core clock interfaces, counted from the mean clock arrival at the registers
set core_outside [at_mean_arrival core_clk]

# time bus
set_input_delay {*}$core_outside -max 4.8 [get_ports time_bus*]
set_input_delay {*}$core_outside -min 0.0 [get_ports time_bus*]

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$core_outside -max 6.0 $register_inputs
set_input_delay {*}$core_outside -min 0.0 $register_inputs
set_output_delay {*}$core_outside -max 6.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# storage link
set_input_delay {*}$core_outside -max 6.0 [get_ports st_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports st_ready]
set storage_outputs [get_ports {st_valid st_data* st_lane* st_restart}]
set_output_delay {*}$core_outside -max 5.4 $storage_outputs
set_output_delay {*}$core_outside -min 0.0 $storage_outputs

# scan chain outputs, held low in this mode by the shift enable (the scan inputs are constrained by the flow's
# and the functional mode's own files)
set_output_delay {*}$core_outside -max 6.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
