# the flow times both modes at once: scan_mode and scan_en stay free, so the lane roots pass the core clock too
create_clock -name core_clk -period 12.121 [get_ports core_clk]
set_clock_uncertainty -setup 0.364 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 12.5 [get_ports lane${lane}_clk]
}
set_clock_uncertainty -setup 0.375 [get_clocks lane*_clk]
set_clock_uncertainty -hold 0.050 [get_clocks lane*_clk]

source [file join [file dirname [info script]] ctap_common.sdc]
source [file join [file dirname [info script]] ctap_ports_func.sdc]

# static test controls
set_input_delay {*}$core_outside -max 1.0 [get_ports {scan_mode scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_mode scan_en}]

# scan chain inputs: the flow times shift paths at the functional period too, so they keep a clocked budget here
# and get hold repair
set_input_delay {*}$core_outside -max 6.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
