kind = "block"
kit = "asap7"
cells = 80000                  # planned size for the size check: twice the 40,000 cells of the power recovery level's synthesis

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.937           # crossings and reset inputs are bounded by one core period

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
# The 1.067 GHz product: one eighth of the LPDDR5X-8533 rate
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS OUTSIDE THE BLOCK
[[timing.port]]
name = "prop_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "pool_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "ring_d*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# POWER
# Measured as for release 1.0: the functional mode at the typical corner, over the steady
# state of the workload case, between the times that its run prints
[power]
mode = "func"
workload = "test=workload,seed=1"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# Standard-cell power (clock tree, registers, logic, hold buffers) for the same work: the power
# outside the SRAM macros, scaled to the 3,451 cycles of a proposal at release 1.0, so that a
# slower proposal counts at its energy. The macros' views charge their stated power on every
# clock edge, so they are left out. 10% below the change order's 17.16 mW at release 1.0
[[goal]]
figure = "standard_cell_power_mw"
value = "(power_mw - macro_power_mw) * bench_proposal_cycles / 3451"
max = 15.45

# THROUGHPUT
# One neighbour row a cycle at 32 aggregator lanes, two cycles a row at 16
[[goal]]
figure = "proposal_cycles_at_32_lanes"
value = "bench_proposal_cycles * bench_agg_lanes / 32"
max = 3600

# OUTLINE
# The block's proposal to the SoC for its next floorplan: 10% below the die of release 1.0
# (276.534 x 172.800 um, 47,785 um2), width to height from 1.2:1 to 1.6:1 (the project's check)
[[goal]]
figure = "die_area_um2"
max = 43000

# EXCEPTIONS
# No more timing exceptions than release 1.0's constraints hold
[[goal]]
figure = "exceptions"
max = 18
