include = "signoff/rpe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/rpe_synth.v"
def = "build/flow/final/rpe_final.def"
gds = "build/flow/final/rpe_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_shift.sdc"]

# PORT BUDGETS OF THE PROJECT
# Scan ports: a budget of a third of the period in func mode, where scan_en is held at 0,
# and a quarter of the 10 ns period in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.31]
output_ns = [0.0, 0.31]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Functional ports keep their budgets in shift mode
[[timing.port]]
name = "prop_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "pool_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "ring_d*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "every read is a whole 32-byte beat, so the byte offset within a beat is always zero"

[[allow]]
what = "constant_output"
names = ["axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "bursts are one key beat or up to eight feature beats of a group, so the length never exceeds eight beats"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, synchronized by two flip-flops in their own domain"
