include = ["signoff/rpe_eco.limits.toml", "signoff/rpe_bumps.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/flow/synth/rpe_synth.v"
def = "build/eco/final/rpe_final.def"
gds = "build/eco/final/rpe_final.gds"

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

# FROZEN LAYOUT
# The change order starts from the frozen block's final layout. Pins, their order, the outline
# and every placed cell of the start stay as they are, but for two kinds of cell. A spare that
# the change takes is renamed to its new register or gate, so its spare name leaves the layout.
# The 115 gates below drove only the old logic of changed registers, were left unloaded by the
# patch and are removed. The change order's layout stage lists them as removed start cells on
# the frozen block's layout of release 1.5.
[frozen]
start = "build/flow/final/rpe_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "spare cells taken by the change order, and the gates that its patch left unloaded"
except = [
  "spare_*",
  "_50007_", "_50284_", "_52649_", "_52660_", "_52664_", "_52665_", "_52669_", "_52677_",
  "_52678_", "_52679_", "_52680_", "_52683_", "_52684_", "_52685_", "_52686_", "_52687_",
  "_52688_", "_52689_", "_52690_", "_52692_", "_52693_", "_52694_", "_52695_", "_52696_",
  "_52697_", "_52698_", "_52699_", "_52701_", "_52702_", "_52703_", "_52704_", "_52705_",
  "_52706_", "_52707_", "_52708_", "_52710_", "_52711_", "_52712_", "_52713_", "_52714_",
  "_52715_", "_52717_", "_52718_", "_52719_", "_52720_", "_52721_", "_52722_", "_52724_",
  "_52725_", "_52726_", "_52727_", "_52728_", "_53026_", "_53032_", "_53034_", "_53035_",
  "_53036_", "_53037_", "_53038_", "_53040_", "_53042_", "_53043_", "_53044_", "_53046_",
  "_53047_", "_53051_", "_53053_", "_53054_", "_53055_", "_53057_", "_53058_", "_53060_",
  "_53061_", "_53062_", "_53066_", "_53069_", "_53073_", "_53077_", "_53079_", "_53080_",
  "_53082_", "_66427_", "_66458_", "_66748_", "_70015_", "_71615_", "_71616_", "_71617_",
  "_71619_", "_71621_", "_71705_", "_71706_", "_71707_", "_71709_", "_71710_", "_71712_",
  "_71715_", "_71717_", "_71718_", "_71721_", "_71724_", "_71725_", "_71727_", "_71728_",
  "_71732_", "_71735_", "_72447_", "_72448_", "_72449_", "_72452_", "rebuffer1176", "rebuffer4119",
  "rebuffer4120", "rebuffer5790", "rebuffer7883",
]
