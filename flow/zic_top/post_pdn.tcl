# After the top's power grid
# Remove the yard straps' via stacks outside the yard
# The yard's TopMetal1 pair runs the length of both channels and crosses the
# band's rails, where its via stacks blocked the channel's mouth: 108 gcells
# of vertical overflow at the zones' pins (top-route-9). Only the stacks to
# the yard's rails stay; the straps keep their TopMetal2 vias.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_west 1e18
set channel_east 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "zic_zone" } {
    set box [$inst getBBox]
    set channel_west [expr {min($channel_west, [$box xMax])}]
    set channel_east [expr {max($channel_east, [$box xMin])}]
  }
}
set yard_south 1e18
set yard_north 0
foreach row [$block getRows] {
  if { [string match *_yard [$row getName]] } {
    set box [$row getBBox]
    set yard_south [expr {min($yard_south, [$box yMin])}]
    set yard_north [expr {max($yard_north, [$box yMax])}]
  }
}
if { $yard_north == 0 || $channel_east == 0 } {
  error "no repeater yard or no zone channel found"
}
set margin [expr {$dbu * 1}]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      if { [$box xMin] < $channel_west || [$box xMax] > $channel_east } {
        continue
      }
      if { [$box yMin] >= $yard_south - $margin && [$box yMax] <= $yard_north + $margin } {
        continue
      }
      set via [$box getTechVia]
      if { $via == "NULL" } {
        set via [$box getBlockVia]
      }
      if { [[$via getTopLayer] getName] == "TopMetal2" } {
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "Removed $removed via shapes of the yard straps outside the yard"
