include = "signoff/ctap.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ctap/synth.v"
odb = "build/ctap/final.odb"
gds = "build/ctap/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctap_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds the shift enable low"

[[crossing]]
scheme = "synchroniser"
from = ["lane0_bc", "lane1_bc", "lane2_bc", "lane3_bc"]
reason = "back-channel lines are asynchronous outside pins"

# scan chain ends and tester-held ports, budgets of the project's own
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[allow]]
what = "drivers"
names = ["lane*_shift_clock_*"]
reason = "each stage of a lane's shift clock feed is one to three clkinv_16 side by side, with one input net and one output net, so its drivers switch together"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has bits above 23, so the top byte of write data is not captured"

# crossings between the core and the lanes
[[crossing]]
scheme = "synchroniser"
from = ["lanes[*].lane_unit.aligner.heartbeat", "lanes[*].lane_unit.aligner.locked", "lanes[*].lane_unit.aligner.settings_ack", "lanes[*].lane_unit.fifo.read_binary", "lanes[*].lane_unit.fifo.read_gray", "lanes[*].lane_unit.fifo.write_gray", "regs.settings_req"]
reason = "single-bit levels and toggles, and Gray pointers (synthesis merges the top bits of the binary and Gray read pointers), each into a two-stage ctap_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous block reset, asserted at once and released through a two-stage ctap_reset_sync in every domain"

[[crossing]]
scheme = "reset"
from = ["lanes[*].lane_unit.lane_reset_sync.stage2", "regs.lane_reset"]
modes = ["func"]
reason = "the lane reset bit asserts both sides of a lane at once and is released on each side's own clock; the lane side's reset state returns to the core through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["lanes[*].lane_unit.fifo.storage[*].entry"]
reason = "FIFO words are read only behind the synchronized Gray write pointer, so they are held while the core side reads them"

[[crossing]]
scheme = "qualified"
from = ["regs.settings_bus"]
reason = "lane settings are a held bus, loaded on the synchronized request of a four-phase handshake"

# each lane's capture flops hang on their own leaf right after the root mux, matched to the data pins
[[timing.offset]]
name = ["lanes[*].lane_unit.aligner.capture*"]
reason = "the 20 capture flops of a lane are clocked early on purpose, on one leaf after the root mux, so that each data bit's pin-to-flop delay matches the lane clock's; the rest of the lane domain sits at the lane tree's insertion"

# memory input pins against the SDC's slew limit
[[timing.macro_pin]]
name = ["lanes[*].lane_unit.bank*.macro/addr0*", "lanes[*].lane_unit.bank*.macro/addr1*", "lanes[*].lane_unit.bank*.macro/din0*", "lanes[*].lane_unit.bank*.macro/wmask0*", "lanes[*].lane_unit.bank*.macro/csb0", "lanes[*].lane_unit.bank*.macro/csb1", "lanes[*].lane_unit.bank*.macro/web0", "lanes[*].lane_unit.bank*.macro/clk0", "lanes[*].lane_unit.bank*.macro/clk1"]
reason = "the memory view limits every input pin's slew to 0.04 ns, the last point of its tables, which no cell meets at these pins across the die (0.25 ns at ff on the first route); they are held to the SDC's 1.5 ns instead, and the memory's input timing beyond 0.04 ns is extrapolated from its typical-only view"
