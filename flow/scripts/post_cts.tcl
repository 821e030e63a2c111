# Port budgets count from the built tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

# setup and hold at every corner
repair_timing_helper
detailed_placement
