kind = "block"
kit = "asap7"
cells = 80000                  # planned size for the size check, as for the 1.2 GHz grade whose layout this change keeps

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.833           # crossings and reset inputs are bounded by one core period

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
# The 1.2 GHz grade for LPDDR5X-9600, whose routed layout this change keeps: one eighth of 9,600 MT/s
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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
# The same wire and neighbour budgets as the 1.067 GHz grade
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

# THROUGHPUT
# One neighbour row a cycle at 32 aggregator lanes, two cycles a row at 16
[[goal]]
figure = "proposal_cycles_at_32_lanes"
value = "bench_proposal_cycles * bench_agg_lanes / 32"
max = 3600

# OUTLINE
# The same die as the 1.2 GHz grade, 276.534 x 172.800 um
[[goal]]
figure = "die_area_um2"
max = 47786

# EXCEPTIONS
# No more timing exceptions than the grade's constraints hold
[[goal]]
figure = "exceptions"
max = 18
