# Setup and hold margins of the 100 MHz grade's layout stages, in ns
#
# After the tree each margin of release 1.0 covers an estimate error that grows with the length
# of the paths that it guards, so at 10 ns it is scaled by 0.8, the ratio of the periods. Hold
# margins cover wire differences on short paths and stay as they are.

# Placement
# Ideal clocks hide the tree. Its unshared part, about 3 ns below the root's buffer, costs up to
# 0.3 ns of derate between launch and capture, and local skew about 0.2 ns more, so placement
# keeps the release's 0.50 ns rather than a scaled figure.
set setup_margin(place) 0.50

# Clock tree
# The release kept 0.45 ns after the tree and left the rest of the routing loss to repair at
# global route.
set setup_margin(cts) 0.36

# Global route
# The fitted estimate read up to 0.20 ns more slack than extraction on the release's 500 worst
# endpoints, and the release repaired to 0.70 ns here to keep 0.66 ns on the routed block.
set setup_margin(grt) 0.56

# Hold, every stage after the tree
set hold_margin 0.05

# Repair on the routed database
set setup_margin(eco) 0.53
set eco_hold_margin 0.05
