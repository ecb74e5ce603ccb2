# Deliberately broken floorplan for the check's own test
# Turns one coefficient macro to R90 and moves one functional port to the
# west edge, then writes the database to CHECK_BAD_ODB.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Turn the first macro
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "Turned [$inst getName] to R90"
    break
  }
}

# Move one port
set bterm [$block findBTerm zo_valid]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  set layer [[ord::get_db_tech] findLayer Metal3]
  odb::dbBox_create $bpin $layer 0 100000 400 100400
}
puts "Moved zo_valid to the west edge"
write_db $::env(CHECK_BAD_ODB)
