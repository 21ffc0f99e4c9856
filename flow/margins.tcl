# Setup and hold margins of the layout stages, in ns

# Placement
# Ideal clocks hide the tree. With nested clock gates the tree has about 6 ns of insertion at
# ss, and gated branches spread by 1.6 ns, which took 1.1 to 1.4 ns from the worst placed paths.
# Repair after the tree closed that with a few dozen resized cells, so placement keeps only
# 0.5 ns rather than oversizing the many paths that the tree does not hurt.
set setup_margin(place) 0.50

# Clock tree
# Global routing took 0.37 to 0.61 ns from the worst paths repaired after the tree, through
# detours in the crowded west half of the centre band and the routed layers' resistance. The
# rest is left to repair at global route, which closed it with about 30 cells.
set setup_margin(cts) 0.45

# Global route
# The global-route estimate must lie within 2% mean bias of extraction, which is 0.1 ns on
# the 5 ns of wire and cell delay that the longest register paths carry. Setup has come out
# better after detailed routing than at global route on this kit.
set setup_margin(grt) 0.10

# Hold, every stage after the tree
# Detailed routing and extraction shorten a few fast-corner paths, and hold repair after
# sign-off would cost a full routing pass. The SDC's 0.05 ns uncertainty is on top.
set hold_margin 0.05

# Repair on the routed database
# The stage repairs only when extracted slack is negative, and then to these targets. Its
# extraction uses the rules that sign-off uses, yet on the second full layout sign-off still
# read two scan-in hold paths 2 ps short where this stage had cleared 0.02 ns, so hold keeps
# the margin of the earlier stages.
set setup_margin(eco) 0.02
set eco_hold_margin 0.05
