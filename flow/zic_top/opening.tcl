# Placed top: slack, hub and the band's opening
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report setup slack from placement wires
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format end

# Report where the hub logic landed
foreach pattern {u_egress/* u_broadcast/bc_* u_broadcast/*_hub*} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x / double($dbu)}]
      set sum_y [expr {$sum_y + $y / double($dbu)}]
      incr count
    }
  }
  if { $count > 0 } {
    puts [format "Hub cells %s: %d, mean at (%.1f, %.1f) um" $pattern $count \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

# Route globally
source $::env(FASTROUTE_TCL)
global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/opening_congestion.rpt

# Count the nets that cross the opening under the notch line
# The opening is the band's part of the notch's west edge, from the top of
# the southern zones to the notch line.
set die [$block getDieArea]
set side [expr {[$die yMax] / double($dbu) / 2}]
set notch_x [expr {round(1.5 * $side * $dbu)}]
set opening_low $side
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "zic_zone" && [$inst getName] == "u_zone0" } {
    set opening_low [expr {[[$inst getBBox] yMax] / double($dbu)}]
  }
}
set low [expr {round($opening_low * $dbu)}]
set high [expr {round($side * $dbu)}]
set tech [ord::get_db_tech]
foreach layer_name {Metal3 Metal5} {
  set layer [$tech findLayer $layer_name]
  set crossings 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if { [$guide getLayer] != $layer } {
        continue
      }
      set box [$guide getBox]
      if { [$box xMin] < $notch_x && [$box xMax] > $notch_x \
        && [$box yMax] > $low && [$box yMin] < $high } {
        incr crossings
        break
      }
    }
  }
  set tracks [expr {int(($high - $low) / double([$layer getPitch]))}]
  set adjustment [$layer getLayerAdjustment]
  set usable [expr {$tracks * (1.0 - $adjustment)}]
  puts [format "Opening %s: %d nets cross, %d tracks over %.1f um, %.0f after the %.2f adjustment (%.0f%%)" \
    $layer_name $crossings $tracks [expr {($high - $low) / double($dbu)}] $usable $adjustment \
    [expr {100.0 * $crossings / $usable}]]
}
