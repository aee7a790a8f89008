# CLOCK TREE AND HOLD
# The hook orders the scan chains along the built tree before the repair, and repairs the
# scan inputs (SI) with a margin of their own. Margins are in ps.
export POST_CTS_TCL = $(RPE_FLOW)/grade/cts_post.tcl

# From the repair's estimate after the tree to extraction at FF, SI hold slack within 5 ps of
# the margin fell by 6.2 ps at most on the frozen layout, and within 20 ps of it by 11.4 ps.
# The first sign-off of the frozen block missed by 1 ps with a 10 ps margin. The scan margin
# is 12 ps. The repair after global routing takes HOLD_SLACK_MARGIN for every endpoint, SI
# included.
export SCAN_HOLD_SLACK_MARGIN = 12
