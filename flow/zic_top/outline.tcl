# Top outline
# The die is an L: a bounding box W by H with W = 1.25 H, less a square notch
# of side s = H / 2 at the north-east. The west block beside the notch is
# 1.5 s wide and holds the four zones in two rows around the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the zone's size from its abstract
set zone_master ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "zic_zone" } {
    set zone_master [$inst getMaster]
  }
}
if { $zone_master == "" } {
  error "no zic_zone instance in the netlist"
}
set zone_width [expr {[$zone_master getWidth] / double($dbu)}]
set zone_height [expr {[$zone_master getHeight] / double($dbu)}]

set margin 15.0
set channel 30.0

# Size the band from the wires that cross its opening
# About 260 wires cross below the notch line on Metal3 and Metal5 (0.48 um
# tracks each). A quarter of the tracks goes to the global router's
# adjustment and the hub's own cells, and the wires may take 70% of the rest.
set crossing_wires 260
set track_pitch 0.48
set band_low [expr {$crossing_wires * $track_pitch / (2 * 0.75 * 0.70)}]
set band_high 60.0

# Take the larger side of the notch from width and height
set side_width [expr {(2 * $margin + 2 * $zone_width + $channel) / 1.5}]
set side_height [expr {max($margin + $zone_height + $band_low, \
  (2 * $margin + 2 * $zone_height + $band_low + $band_high) / 2)}]
set side [expr {max($side_width, $side_height)}]

# Snap the side so that 1.5 s and 2.5 s fall on the 0.48 um site grid
set side [expr {0.96 * ceil($side / 0.96)}]
set width [expr {2.5 * $side}]
set height [expr {2 * $side}]
set notch_x [expr {1.5 * $side}]

puts [format "Outline: zone %.2f x %.2f um, notch side %.2f um (width %.2f, height %.2f)" \
  $zone_width $zone_height $side $side_width $side_height]
puts [format "Outline: die %.2f x %.2f um, band %.2f um below and %.2f um above the notch line" \
  $width $height [expr {$side - $margin - $zone_height}] \
  [expr {$height - $margin - $zone_height - $side}]]

# Die and core as one polygon each
# The core keeps a margin inside the die for the pins and the outer grid.
set core_margin 10.08
set ::env(DIE_AREA) [list \
  0 0 \
  $width 0 \
  $width $side \
  $notch_x $side \
  $notch_x $height \
  0 $height]
set low $core_margin
set ::env(CORE_AREA) [list \
  $low $low \
  [expr {$width - $core_margin}] $low \
  [expr {$width - $core_margin}] [expr {$side - $core_margin}] \
  [expr {$notch_x - $core_margin}] [expr {$side - $core_margin}] \
  [expr {$notch_x - $core_margin}] [expr {$height - $core_margin}] \
  $low [expr {$height - $core_margin}]]
