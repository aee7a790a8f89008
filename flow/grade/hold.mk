# CLOCK TREE AND HOLD REPAIR
# The frozen block's settings apply.
