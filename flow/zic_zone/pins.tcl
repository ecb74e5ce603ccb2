# Zone pin placement
# Functional ports sit on the north edge within 400 um of the north-east
# corner, next to the hub. Ring, scan, test and BIST ports sit on the east
# edge near the south-east corner, where the top routes them along the
# channel between zones.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]

set north_start [expr {$die_ux - 400.0}]
set north_end [expr {$die_ux - 20.0}]
set_io_pin_constraint -region top:$north_start-$north_end -pin_names {
  clk rst_n zone_id* bc_* zo_* zs_*
}

set_io_pin_constraint -region right:20-220 -pin_names {
  ring_* scan_* test_mode bist_*
}
