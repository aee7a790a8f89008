# CLOCK TREE
# The frozen block built every level of the tree from 12x buffers, and each clock gate's
# branch from a 24x root buffer, so a leaf that drives 18 registers switched a buffer three
# times the size that its load needs. Here the tree is sized by load from 4x to 12x buffers,
# with 8x buffers at the roots. The 6f buffer is left out, because its input loads its driver
# as much as a 12x buffer. Leaves aim at a 60 ps slew at SS, which keeps the registers' clock
# pins within the sign-off's 60 ps at TT, and the registers' clock pin energy stays flat up to
# an 80 ps edge.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx8_ASAP7_75t_L -max_slew 60

# HOLD
# As on the grade: the scan chains are ordered along the built tree, and the scan inputs are
# repaired apart from the other endpoints, here after global routing too. Margins are in ps.
# From the last repair on global routes to the flow's extraction (make lp-hold-shift), hold
# slack of the endpoints within 25 ps of zero moved by at most -8.0 ps at register data pins
# and -6.6 ps at scan inputs, and within 40 ps by at most -9.0 ps at macro inputs (run record
# "Power recovery", run 2). Every class takes 12 ps.
export POST_CTS_TCL = $(RPE_FLOW)/lp/cts_post.tcl
export HOLD_SLACK_MARGIN = 12
export SCAN_HOLD_SLACK_MARGIN = 12
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(RPE_FLOW)/lp/global_route_post.tcl

# POWER RECOVERY
# Cells on paths with slack to spare are made smaller after the setup repair of each stage,
# down to this setup margin, ahead of the hold repair.
export POWER_SETUP_MARGIN = 20
