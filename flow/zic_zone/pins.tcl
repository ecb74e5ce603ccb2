# Zone pin placement
# Functional ports sit on the north edge within 400 um of the north-east
# corner, next to the hub. Ring, scan, test and BIST ports sit on the east
# edge just below that corner, so that in every orientation the top reaches
# them from the band at the end of the channel between zones. Placed at the
# far end of the 30 um channel, 70 such pins of two zones overflowed the
# top's global route there (top-route-1).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

set north_start [expr {$die_ux - 400.0}]
set north_end [expr {$die_ux - 20.0}]
set_io_pin_constraint -region top:$north_start-$north_end -pin_names {
  clk rst_n zone_id* bc_* zo_* zs_*
}

set east_start [expr {$die_uy - 220.0}]
set east_end [expr {$die_uy - 20.0}]
set_io_pin_constraint -region right:$east_start-$east_end -pin_names {
  ring_* scan_* test_mode bist_*
}
