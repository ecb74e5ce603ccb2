# Floorplan and scan target check
#
# Run: openroad -exit -no_splash scripts/check_floorplan.tcl
# with CHECK_LEVEL (zic_zone or zic_top), CHECK_ODB, CHECK_CONFIG and,
# for the zone, CHECK_CHAINS in the environment. Prints one line per item
# and ends with FLOORPLAN PASS or FLOORPLAN FAIL (exit 1).

set level $::env(CHECK_LEVEL)
set odb_file $::env(CHECK_ODB)
set config_file $::env(CHECK_CONFIG)
set failures 0
set checked 0

proc report { ok what } {
  global failures checked
  incr checked
  if { $ok } {
    puts "ok    $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

proc um { value } {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Read the design
foreach path [list $odb_file $config_file] {
  if { ![file exists $path] } {
    puts "FAIL  missing input $path"
    puts "FLOORPLAN FAIL"
    exit 1
  }
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
puts [format "Design %s: die %.2f x %.2f um, core %.2f x %.2f um" \
  [$block getName] $die_ux $die_uy [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]

# Read the flow settings that the targets bind
set settings [dict create]
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value] } {
    dict set settings $key $value
  }
}
close $handle

# Sort instances into macros and standard cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master isCore] } {
    lappend cells $inst
  }
}
puts "Found [llength $macros] macros and [llength $cells] standard cells"

# Routing layers
if { $level == "zic_zone" } {
  set wanted_layer Metal5
} else {
  set wanted_layer TopMetal1
}
set max_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
report [expr {$max_layer == $wanted_layer}] "signal routing ends on $wanted_layer (flow: $max_layer)"

# Every instance placed, macros legal
set unplaced 0
foreach inst [concat $macros $cells] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
report [expr {$unplaced == 0}] "every instance is placed ($unplaced unplaced)"
set grid 5
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  report [expr {$inside && $on_grid}] "macro [$inst getName] inside the core and on the manufacturing grid"
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr {$i + 1}] } { $j < [llength $macros] } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set overlap [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
    if { $overlap } {
      report 0 "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Every supply pin on a supply net
set floating 0
foreach inst [concat $macros $cells] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type == "POWER" || $type == "GROUND" } {
      set net [$iterm getNet]
      if { $net == "NULL" || $net == "" || [$net getSigType] != $type } {
        incr floating
      }
    }
  }
}
report [expr {$floating == 0}] "every supply pin is on its supply net ($floating not)"

# Utilization
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set type [$master getType]
  if { [string match "CORE_SPACER*" $type] || [string match "*decap*" [$master getName]] || [string match "*fill*" [$master getName]] } {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if { $level == "zic_zone" } {
  # The clock tree and repair still add a few points after placement.
  report [expr {$utilization >= 42.0 && $utilization <= 52.0}] [format "placed utilization %.1f%% lies between 42%% and the specification's 52%%" $utilization]
}

# Keep-outs around macros
set halo 10.0
set pin_halo 15.0
foreach macro $macros {
  set box [$macro getBBox]
  set mx0 [um [$box xMin]]
  set my0 [um [$box yMin]]
  set mx1 [um [$box xMax]]
  set my1 [um [$box yMax]]
  set orient [$macro getOrient]
  set intruders 0
  foreach inst $cells {
    set cell [$inst getBBox]
    set cx0 [um [$cell xMin]]
    set cy0 [um [$cell yMin]]
    set cx1 [um [$cell xMax]]
    set cy1 [um [$cell yMax]]
    set below [expr {($orient == "R0" || $orient == "MY") ? $pin_halo : $halo}]
    set above [expr {($orient == "MX" || $orient == "R180") ? $pin_halo : $halo}]
    if { $cx1 > $mx0 - $halo && $cx0 < $mx1 + $halo && $cy1 > $my0 - $below && $cy0 < $my1 + $above } {
      incr intruders
    }
  }
  report [expr {$intruders == 0}] "no cell within the keep-out of [$macro getName] ($intruders inside)"
}

# Pin sides
proc pin_places { pattern } {
  global block
  set places {}
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend places [list [$bterm getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
      }
    }
  }
  return $places
}

proc check_side { patterns side low high what } {
  global die_ux die_uy
  set count 0
  set wrong 0
  foreach pattern $patterns {
    foreach place [pin_places $pattern] {
      lassign $place name x y
      incr count
      switch $side {
        north { set ok [expr {abs($y - $die_uy) < 1.0 && $x >= $low && $x <= $high}] }
        south { set ok [expr {abs($y) < 1.0 && $x >= $low && $x <= $high}] }
        east { set ok [expr {abs($x - $die_ux) < 1.0 && $y >= $low && $y <= $high}] }
        west { set ok [expr {abs($x) < 1.0 && $y >= $low && $y <= $high}] }
      }
      if { !$ok } {
        incr wrong
      }
    }
  }
  report [expr {$count > 0 && $wrong == 0}] "$what ($count pins, $wrong misplaced)"
}

if { $level == "zic_zone" } {
  check_side {clk rst_n zone_id* bc_* zo_* zs_*} north [expr {$die_ux - 400.0}] $die_ux \
    "functional ports on the north edge within 400 um of the north-east corner"
  check_side {ring_* scan_* test_mode bist_*} east 0.0 400.0 \
    "ring, scan, test and BIST ports on the east edge within 400 um of the south-east corner"
}

# Macro orientation and collar channels
if { $level == "zic_zone" } {
  foreach macro $macros {
    set orient [$macro getOrient]
    report [expr {$orient == "R0" || $orient == "MX"}] "coefficient macro [$macro getName] is in R0 or MX ($orient)"
    set box [$macro getBBox]
    # The pin edge is the bottom edge in R0 and the top edge in MX.
    if { $orient == "R0" } {
      set edge [um [$box yMin]]
      set limit $core_ly
      foreach other $macros {
        set top [um [[$other getBBox] yMax]]
        if { $other != $macro && $top <= $edge } {
          set limit [expr {max($limit, $top)}]
        }
      }
      set channel [expr {$edge - $limit}]
    } else {
      set edge [um [$box yMax]]
      set limit $core_uy
      foreach other $macros {
        set bottom [um [[$other getBBox] yMin]]
        if { $other != $macro && $bottom >= $edge } {
          set limit [expr {min($limit, $bottom)}]
        }
      }
      set channel [expr {$limit - $edge}]
    }
    report [expr {$channel >= 150.0}] [format "pin edge of %s faces a channel of %.1f um (150 um or more)" [$macro getName] $channel]
    report [expr {abs([um [$box xMin]] - $core_lx) < 20.0}] "coefficient macro [$macro getName] stands against the west edge"
  }
}

# Scan chains
if { $level == "zic_zone" } {
  set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : ""}]
  if { $chain_file == "" || ![file exists $chain_file] } {
    report 0 "scan chain list exists ($chain_file)"
  } else {
    set chains [dict create]
    set handle [open $chain_file]
    set current ""
    foreach line [split [read $handle] "\n"] {
      set line [string trim $line]
      if { $line == "" || [string index $line 0] == "#" } {
        continue
      }
      if { [regexp {^chain\s+(\d+)} $line -> index] } {
        set current $index
        dict set chains $current {}
      } elseif { [string match "lockup *" $line] } {
        continue
      } elseif { $current != "" } {
        dict lappend chains $current $line
      }
    }
    close $handle
    set count [dict size $chains]
    report [expr {$count >= 1 && $count <= 6}] "zone scan chains: $count (at most 6)"
    set missing 0
    set plain 0
    dict for {index flops} $chains {
      set length [llength $flops]
      report [expr {$length >= 1 && $length <= 720}] "chain $index holds $length flops (at most 720)"
      foreach name $flops {
        set inst [$block findInst $name]
        if { $inst == "NULL" } {
          set inst [$block findInst [string map {\\ {}} $name]]
        }
        if { $inst == "NULL" } {
          incr missing
        } elseif { ![string match "sg13g2_sdf*" [[$inst getMaster] getName]] } {
          incr plain
        }
      }
    }
    report [expr {$missing == 0}] "every listed scan flop exists in the placed design ($missing missing)"
    report [expr {$plain == 0}] "every listed flop is a scan flop ($plain are not)"
  }
}

puts "Checked $checked items, $failures failed"
if { $failures > 0 } {
  puts "FLOORPLAN FAIL"
  exit 1
}
puts "FLOORPLAN PASS"
