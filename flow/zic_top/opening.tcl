# Top's band opening: slack, hub, overflow and track use
# OPENING_STAGE names the database (3_place by default, 5_1_grt or 6_final).
# A placed database is routed globally here. A routed one is read as stored:
# its guides, or its wires after detailed routing, and the router's grid.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(OPENING_STAGE)] ? $::env(OPENING_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# Find what the database holds
set wired_nets 0
set guided_nets 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    incr wired_nets
  }
  if { [llength [$net getGuides]] > 0 } {
    incr guided_nets
  }
}
if { $wired_nets > 0 } {
  set source wires
} elseif { $guided_nets > 0 } {
  set source guides
} else {
  set source route
}
puts "Opening: $stage.odb, $wired_nets nets with wires, $guided_nets with guides"

# Report setup slack from placement wires
if { $source == "route" } {
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 3 -format end
} else {
  puts "Opening: slack is left to the stage's own reports on a routed database"
}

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

# Route globally unless the database is routed
# The flow's settings also give the layer adjustments that the use is
# measured against.
source $::env(FASTROUTE_TCL)
if { $source == "route" } {
  global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/opening_congestion.rpt
  set source guides
}

# Find the opening under the notch line
# The opening is the band's part of the notch's west edge, from the top of
# the southern zones to the notch line.
set die [$block getDieArea]
set side [expr {[$die yMax] / double($dbu) / 2}]
set notch_x [expr {round(1.5 * $side * $dbu)}]
set zone [$block findInst u_zone0]
if { $zone == "NULL" || [[$zone getMaster] getName] != "zic_zone" } {
  error "u_zone0 is missing, so the opening is unknown"
}
set low [[$zone getBBox] yMax]
set high [expr {round($side * $dbu)}]
puts [format "Opening at x = %.2f um from y = %.2f to %.2f um" \
  [expr {$notch_x / double($dbu)}] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]

# Read the router's grid
# Its usage counts the adjustment's reserve and blockages as used tracks,
# so usage over capacity is the router's overflow.
set grid [$block getGCellGrid]
if { $grid == "NULL" } {
  error "the database holds no global routing grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set column -1
for { set i 0 } { $i < [llength $grid_x] } { incr i } {
  if { [lindex $grid_x $i] < $notch_x } {
    set column $i
  }
}
set opening_rows {}
for { set j 0 } { $j < [llength $grid_y] } { incr j } {
  set row_low [lindex $grid_y $j]
  set row_high [expr {$j + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$j + 1}]] : [$die yMax]}]
  if { ($row_low + $row_high) / 2 > $low && ($row_low + $row_high) / 2 < $high } {
    lappend opening_rows $j
  }
}
if { $column < 0 || [llength $opening_rows] == 0 } {
  error "the router's grid does not cover the opening"
}

# Report overflow per layer
set grid_usage 0.0
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if { [$layer getType] != "ROUTING" || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest } {
    continue
  }
  set capacity 0.0
  set usage 0.0
  set overflow 0.0
  set worst 0.0
  set overflowing 0
  for { set i 0 } { $i < [llength $grid_x] } { incr i } {
    for { set j 0 } { $j < [llength $grid_y] } { incr j } {
      set cell_capacity [$grid getCapacity $layer $i $j]
      set cell_usage [$grid getUsage $layer $i $j]
      set capacity [expr {$capacity + $cell_capacity}]
      set usage [expr {$usage + $cell_usage}]
      if { $cell_usage > $cell_capacity } {
        set overflow [expr {$overflow + $cell_usage - $cell_capacity}]
        set worst [expr {max($worst, $cell_usage - $cell_capacity)}]
        incr overflowing
      }
    }
  }
  set opening_capacity 0.0
  set opening_usage 0.0
  set opening_overflow 0.0
  foreach j $opening_rows {
    set cell_capacity [$grid getCapacity $layer $column $j]
    set cell_usage [$grid getUsage $layer $column $j]
    set opening_capacity [expr {$opening_capacity + $cell_capacity}]
    set opening_usage [expr {$opening_usage + $cell_usage}]
    set opening_overflow [expr {$opening_overflow + max(0.0, $cell_usage - $cell_capacity)}]
  }
  set grid_usage [expr {$grid_usage + $usage}]
  puts [format "Overflow %s: %.0f in %d gcells (worst %.0f), %.0f at the opening, where the grid holds %.0f of %.0f tracks" \
    [$layer getName] $overflow $overflowing $worst $opening_overflow $opening_usage $opening_capacity]
}
if { $grid_usage == 0.0 } {
  error "the router's grid holds no usage, so the overflow is unknown"
}

# Count the nets that cross the opening
# Guides count each net once. Wires count every horizontal segment across
# the notch's edge, since each takes a track.
proc crossing_guides { block layer notch_x low high } {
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
  return $crossings
}

proc crossing_wires { block layer notch_x low high } {
  set crossings 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    $iterator begin $wire
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] || [$shape getTechLayer] != $layer } {
          continue
        }
        if { [$shape xMin] < $notch_x && [$shape xMax] > $notch_x \
          && [$shape yMax] > $low && [$shape yMin] < $high } {
          incr crossings
        }
      }
    }
  }
  return $crossings
}

# Report the use of the usable tracks
foreach layer_name {Metal3 Metal5} {
  set layer [$tech findLayer $layer_name]
  if { $source == "wires" } {
    set crossings [crossing_wires $block $layer $notch_x $low $high]
    set what "wires cross"
  } else {
    set crossings [crossing_guides $block $layer $notch_x $low $high]
    set what "nets cross"
  }
  set tracks [expr {int(($high - $low) / double([$layer getPitch]))}]
  set adjustment [$layer getLayerAdjustment]
  set usable [expr {$tracks * (1.0 - $adjustment)}]
  set use [expr {100.0 * $crossings / $usable}]
  puts [format "Opening %s: %d %s, %d tracks over %.1f um, %.0f after the %.2f adjustment (%.0f%%), %s the specification's 70%%" \
    $layer_name $crossings $what $tracks [expr {($high - $low) / double($dbu)}] $usable $adjustment \
    $use [expr {$use <= 70.0 ? "within" : "over"}]]
}
