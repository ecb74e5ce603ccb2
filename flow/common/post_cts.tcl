# Timing repair after the clock tree
# The port budgets count from the mean clock arrival once the tree exists, and
# the lockup latches' exceptions are in the mode's own file only, so the file
# is read again with the tree marked as built before the repair.
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
