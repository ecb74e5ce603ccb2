# Zone macro placement
# The three coefficient macros stand in a column on the west edge. Their pins
# are on one long edge, so orientation picks the side that they face: the
# lower pair face each other across one collar channel, and the upper macro
# faces a second channel under the north edge, next to the ports.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Find the macros by master, in reference order
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "RM_IHPSG13_1P_512x64_c2_bm_bist" } {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if { [llength $macros] != 3 } {
  error "expected 3 coefficient macros, found [llength $macros]"
}
set master [[lindex $macros 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Split the free height between the two channels
set halo 15.0
set gap [expr {2 * $halo}]
set free [expr {$core_uy - $core_ly - 3 * $macro_height - $gap}]
set channel [expr {$free / 2}]
if { $channel < 150.0 } {
  error [format "collar channels are %.1f um, below 150 um" $channel]
}

# Snap a coordinate to the routing grid
proc snap { value pitch } {
  return [expr {$pitch * round($value / $pitch)}]
}

set x [snap $core_lx 0.48]
set y_low [snap $core_ly 0.42]
set y_middle [snap [expr {$y_low + $macro_height + $channel}] 0.42]
set y_high [snap [expr {$y_middle + $macro_height + $gap}] 0.42]
set places [list \
  [list $y_low MX] \
  [list $y_middle R0] \
  [list $y_high MX]]

# Place by query
foreach inst $macros place $places {
  lassign $place y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  puts [format "Macro %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orient]
}

# Keep cells out of each halo, widest along the pin edge
set pin_halo 20.0
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu) + $halo}]
  set uy [expr {[$box yMax] / double($dbu)}]
  if { [$inst getOrient] == "R0" } {
    set ly [expr {$ly - $pin_halo}]
    set uy [expr {$uy + $halo}]
  } else {
    set ly [expr {$ly - $halo}]
    set uy [expr {$uy + $pin_halo}]
  }
  set ly [expr {max($ly, $core_ly)}]
  set uy [expr {min($uy, $core_uy)}]
  odb::dbBlockage_create $block \
    [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
}
