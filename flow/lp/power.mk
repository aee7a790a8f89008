# CLOCK TREE
# The frozen block built every level of the tree from 12x buffers, so a leaf that drives 18
# registers switched a buffer three times the size that its load needs. The leaves here are
# sized by their load from 4x to 12x buffers and aim at a 60 ps slew at SS, which keeps the
# registers' clock pins within the sign-off's 60 ps at TT. The clock pin energy of the
# registers stays flat up to an 80 ps edge.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -max_slew 60

# HOLD
# As on the grade: the scan chains are ordered along the built tree, and the scan inputs are
# repaired with their own margin, here after global routing too. Margins are in ps.
export POST_CTS_TCL = $(RPE_FLOW)/lp/cts_post.tcl
export SCAN_HOLD_SLACK_MARGIN = 12
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(RPE_FLOW)/lp/global_route_post.tcl

# POWER RECOVERY
# Cells on paths with slack to spare are made smaller after the setup repair of each stage,
# down to this setup margin, ahead of the hold repair.
export POWER_SETUP_MARGIN = 20
