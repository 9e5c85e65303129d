kind = "block"
kit = "sky130hd"
cells = 72000

[limits]
ir_drop_pct = 3.0

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.364]

[[timing.clock]]
name = "lane*_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

# scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# lane inputs, against the forwarded clock at the pin
[[timing.port]]
name = "lane*_data*"
modes = ["func"]
input_ns = [1.6, 10.9]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# storage link
[[timing.port]]
name = "st_ready"
modes = ["func"]
input_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 5.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# time bus
[[timing.port]]
name = "time_bus*"
modes = ["func"]
input_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# every other port, both modes
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[goal]]
figure = "bench_drain_beat_rate_pct"
min = 100.0

[[goal]]
figure = "bench_max_stamp_latency_pct"
max = 100.0

# outline at the frozen RTL: 46% starting utilization at 3:1
[[goal]]
figure = "die_area_um2"
max = 5900000
