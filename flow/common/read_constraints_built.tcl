# Mode constraints read again after the clock tree
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC_FILE)
