# Repair after the clock tree

# Read the constraints again, now against the built tree
set ::clock_tree_built 1
source $::env(MCA_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize what moved
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
