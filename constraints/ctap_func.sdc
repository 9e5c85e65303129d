# core clock
create_clock -name core_clk -period 12.121 [get_ports core_clk]
set_clock_uncertainty -setup 0.364 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# forwarded lane clocks, asynchronous to the core and to each other
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 12.5 [get_ports lane${lane}_clk]
}
set_clock_uncertainty -setup 0.375 [get_clocks lane*_clk]
set_clock_uncertainty -hold 0.050 [get_clocks lane*_clk]

# functional mode: lane roots select the lane pins, clock gates follow their enables
set_case_analysis 0 [get_ports scan_mode]
# functional mode: no shift
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ctap_common.sdc]
source [file join [file dirname [info script]] ctap_ports_func.sdc]

# scan chain inputs, static in this mode: the shift enable is held low, so every flop's scan multiplexer passes D
# and no value on scan_in reaches a register (make check-scan-idle proves it on the final database); the port
# table of the plan clocks these pins only in shift mode, so they are bounded like the other asynchronous inputs
set_max_delay 12.0 -ignore_clock_latency -from [get_ports scan_in*]
# static scan chain inputs, no hold relation in this mode
set_false_path -hold -from [get_ports scan_in*]
