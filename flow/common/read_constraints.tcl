# Mode constraints read again
# The stage's constraint file was written before the scan lockup latches
# existed, so their exceptions are missing from it; the mode's own file
# has them.
read_sdc $::env(SCAN_SDC_FILE)
