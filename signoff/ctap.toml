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
