include = ["signoff/rpe_1g2.limits.toml", "signoff/rpe_bumps.toml"]
design = "grade/design.json"

# The build folder of the layout; make signoff uses the default
[vars]
flow = "build/1g2/flow"

[files]
synth = "$flow/synth/rpe_synth.v"
def = "$flow/final/rpe_final.def"
gds = "$flow/final/rpe_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rpe_1g2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_1g2_shift.sdc"]

# PORT BUDGETS OF THE PROJECT
# Scan ports: a budget of a third of the 833 ps period in func mode, where scan_en is held
# at 0, and a quarter of the 10 ns period in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.277]
output_ns = [0.0, 0.277]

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
# The Liberty copies carry the clock energy of the stated SRAM power (make macro-libs)
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/macros/fakeram_256x128.v"]
lib = { slow = "build/lib/fakeram_256x128.lib", typical = "build/lib/fakeram_256x128.lib", fast = "build/lib/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/tb/macros/fakeregfile_64x64.v"]
lib = { slow = "build/lib/fakeregfile_64x64.lib", typical = "build/lib/fakeregfile_64x64.lib", fast = "build/lib/fakeregfile_64x64.lib" }

# POWER
# The workload's steady state, over which its throughput is measured
[power]
mode = "func"
workload = "test=workload,seed=1"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, synchronized by two flip-flops in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.request", "u_cfg.acknowledge", "u_cfg.fetch", "u_cfg.settle_count[6]", "u_cfg.status_take", "u_cfg.status_held"]
reason = "single-bit levels of the configuration transfer's toggle handshake and of the status transfer's four-phase handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.transfer_config", "u_cfg.transfer_restart"]
reason = "the ring-side transfer register holds still while a request is up, and clk captures it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.snapshot"]
reason = "the core-side status snapshot loads only on the clk cycle in which the ring's synchronized request meets a low held level, and then holds still until the request falls, which happens only with the capture; ring_clk captures it only while its request is up and the core's held level has come back through its synchronizer"

# FROZEN FLOORPLAN
# The grade drops into the change order's place in the SoC floorplan: its die, pins and pin
# order are the change order's final layout's, and every cell is placed anew.
[frozen]
start = "build/eco/final/rpe_final.def"
keep = ["pins", "pin_order", "outline"]
