# Floorplan and scan target check
#
# Run: openroad -exit -no_splash scripts/check_floorplan.tcl
# with CHECK_LEVEL (zic_zone or zic_top), CHECK_ODB, CHECK_CONFIG and
# CHECK_CHAINS (the level's chain list) in the environment, and for the top
# also CHECK_ZONE_CHAINS (the zone's chain list). The database can be of any
# stage from placement on. Prints one line per item and ends with
# FLOORPLAN PASS or FLOORPLAN FAIL (exit 1).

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

# Find the stage that wrote the database
set wired_nets 0
set guided_nets 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    incr wired_nets
  } elseif { [llength [$net getGuides]] > 0 } {
    incr guided_nets
  }
}
set clock_buffers 0
foreach inst [$block getInsts] {
  if { [string match "clkbuf_*" [$inst getName]] } {
    incr clock_buffers
  }
}
if { $wired_nets > 0 } {
  set stage "detailed routing"
} elseif { $guided_nets > 0 } {
  set stage "global routing"
} elseif { $clock_buffers > 0 } {
  set stage "clock tree"
} else {
  set stage "placement"
}
puts "Stage: $stage ($wired_nets nets with wires, $guided_nets with guides only, $clock_buffers clock buffers)"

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
# Fillers, decaps and well taps only pad the rows, so they stay out of the
# cell area. Buffers, the clock tree, ties and antenna diodes count.
set cell_area 0.0
set padding 0
set taps 0
foreach inst $cells {
  set master [$inst getMaster]
  set type [$master getType]
  if { [string match "CORE_SPACER*" $type] || [string match "*decap*" [$master getName]] || [string match "*fill*" [$master getName]] } {
    incr padding
    continue
  }
  if { $type == "CORE_WELLTAP" } {
    incr taps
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
puts "Utilization leaves out $padding fillers and decaps and $taps well taps"
if { $level == "zic_zone" && $stage == "placement" } {
  # The clock tree and repair still add a few points after placement.
  report [expr {$utilization >= 42.0 && $utilization <= 52.0}] [format "placed utilization %.1f%% lies between 42%% and the specification's 52%%" $utilization]
}
if { $level == "zic_zone" } {
  report [expr {$utilization <= 52.0}] [format "zone utilization %.1f%% after %s is at most the specification's 52%%" $utilization $stage]
}

# Report the top's own fill
# The top's rows cover only its own areas, outside the zones and blockages.
if { $level == "zic_top" } {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  puts [format "Top cells fill %.1f%% of the top's rows (%.0f um2 of %.0f um2), for which the specification sets no limit" \
    [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}] $cell_area $row_area]
}

# Keep-outs around macros
set halo 10.0
set pin_halo 15.0
foreach macro $macros {
  # The zones at the top abut the band's cells and have no keep-out.
  if { [[$macro getMaster] getName] == "zic_zone" } {
    continue
  }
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
  check_side {ring_* scan_* test_mode bist_*} east [expr {$die_uy - 400.0}] $die_uy \
    "ring, scan, test and BIST ports on the east edge within 400 um of the north-east corner"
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

# Channels between the zones
# Zones side by side leave a plain channel; zones one above the other leave
# the band, which the opening record covers.
if { $level == "zic_top" } {
  set zones {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] == "zic_zone" } {
      lappend zones $inst
    }
  }
  set zones [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $zones]
  report [expr {[llength $zones] == 4}] "zone instances: [llength $zones] (four)"
  set channels 0
  for { set i 0 } { $i < [llength $zones] } { incr i } {
    for { set j [expr {$i + 1}] } { $j < [llength $zones] } { incr j } {
      set a [[lindex $zones $i] getBBox]
      set b [[lindex $zones $j] getBBox]
      set pair "[[lindex $zones $i] getName] and [[lindex $zones $j] getName]"
      set y_low [um [expr {max([$a yMin], [$b yMin])}]]
      set y_high [um [expr {min([$a yMax], [$b yMax])}]]
      set x_low [um [expr {min([$a xMax], [$b xMax])}]]
      set x_high [um [expr {max([$a xMin], [$b xMin])}]]
      if { $y_high > $y_low } {
        incr channels
        set inside 0
        foreach inst $cells {
          set cell [$inst getBBox]
          if { [um [$cell xMax]] > $x_low && [um [$cell xMin]] < $x_high && [um [$cell yMax]] > $y_low && [um [$cell yMin]] < $y_high } {
            incr inside
          }
        }
        set width [expr {$x_high - $x_low}]
        report [expr {$width > 0.0 && $width <= 30.0}] [format "channel between %s is %.2f um wide (at most the specification's 30 um)" $pair $width]
        report [expr {$inside == 0}] "channel between $pair is plain ($inside cells inside)"
      } elseif { [um [expr {min([$a xMax], [$b xMax])}]] > [um [expr {max([$a xMin], [$b xMin])}]] } {
        set gap [um [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]]
        puts [format "Band between %s: %.2f um high" $pair $gap]
      }
    }
  }
  report [expr {$channels == 2}] "zone channels: $channels (two)"
}

# Read a chain list
# Returns the chains by index, each with its ports, domains, flops in shift
# order and lockup latches (with the count of flops before each), and the
# lines that fit no form.
proc read_chains { path } {
  set order {}
  set unparsed {}
  set current ""
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    if { [regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)$} $line -> index scan_in scan_out domains count] } {
      set current $index
      lappend order $index
      set header($index) [list scan_in $scan_in scan_out $scan_out domains [split $domains ,] count $count]
      set flops($index) {}
      set lockups($index) {}
    } elseif { $current != "" && [regexp {^lockup\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> latch from to] } {
      lappend lockups($current) [list $latch $from $to [llength $flops($current)]]
    } elseif { $current != "" && [regexp {^\S+$} $line] } {
      lappend flops($current) $line
    } else {
      lappend unparsed $line
    }
  }
  close $handle
  set chains [dict create]
  foreach index $order {
    dict set chains $index [dict create {*}$header($index) flops $flops($index) lockups $lockups($index)]
  }
  return [list $chains $unparsed]
}

# Find a listed instance, with or without its escapes
proc find_listed { block name } {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  return $inst
}

proc is_buffer { master } {
  set name [$master getName]
  return [expr {[string match "sg13g2_buf_*" $name] || [string match "sg13g2_dlygate*" $name]}]
}

proc is_flop { master } {
  return [expr {[$master findMTerm CLK] != "NULL" && ([$master findMTerm D] != "NULL" || [$master findMTerm SCD] != "NULL")}]
}

proc is_latch { master } {
  return [expr {[$master findMTerm CLK] == "NULL" && [$master findMTerm GATE_N] != "NULL"}]
}

proc net_of { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    return NULL
  }
  return [$iterm getNet]
}

# Follow a net back through buffers to its source
# The source is {port NAME}, {pin INST PIN} or {none}.
proc source_of { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![is_buffer [$inst getMaster]] } {
      return [list pin [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [net_of $inst A]
  }
  return [list none]
}

# Follow a net forward through buffers to its sinks
proc sinks_of { net } {
  set sinks {}
  if { $net == "NULL" } {
    return $sinks
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend sinks [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master getType] == "CORE_ANTENNACELL" } {
      continue
    }
    if { [is_buffer $master] } {
      lappend sinks {*}[sinks_of [net_of $inst X]]
    } else {
      lappend sinks [list pin [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

# Name the clock port behind a clock pin
# Buffers and clock gates pass the clock; anything else leaves it unknown.
proc clock_domain { net } {
  global domain_of_net
  if { $net == "NULL" } {
    return unknown
  }
  set key [$net getName]
  if { [info exists domain_of_net($key)] } {
    return $domain_of_net($key)
  }
  set domain unknown
  while { $net != "NULL" } {
    set found 0
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set domain [$bterm getName]
        set found 1
      }
    }
    if { $found } {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [is_buffer $master] } {
      set net [net_of $inst A]
    } elseif { [string match "*lgcp*" [$master getName]] } {
      set net [net_of $inst CLK]
    } else {
      break
    }
  }
  set domain_of_net($key) $domain
  return $domain
}

# Scan chains
if { $level == "zic_zone" } {
  set level_name zone
  set chain_limit 6
} else {
  set level_name top
  set chain_limit 8
}
set chains [dict create]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : ""}]
if { $chain_file == "" || ![file exists $chain_file] } {
  report 0 "scan chain list exists ($chain_file)"
} else {
  lassign [read_chains $chain_file] chains unparsed
  set count [dict size $chains]
  report [expr {$count >= 1 && $count <= $chain_limit}] "$level_name scan chains: $count (at most $chain_limit)"
  set missing 0
  set plain 0
  set listed [dict create]
  dict for {index chain} $chains {
    set length [llength [dict get $chain flops]]
    report [expr {$length >= 1 && $length <= 720}] "chain $index holds $length flops (at most 720)"
    foreach name [dict get $chain flops] {
      set inst [find_listed $block $name]
      if { $inst == "NULL" } {
        incr missing
      } else {
        dict set listed [$inst getName] $index
        if { ![string match "sg13g2_sdf*" [[$inst getMaster] getName]] } {
          incr plain
        }
      }
    }
  }
  report [expr {$missing == 0}] "every listed scan flop exists in the placed design ($missing missing)"
  report [expr {$plain == 0}] "every listed flop is a scan flop ($plain are not)"

  # Check that the list reads cleanly
  set disagree 0
  dict for {index chain} $chains {
    if { [dict get $chain count] != [llength [dict get $chain flops]] } {
      incr disagree
    }
  }
  report [expr {[llength $unparsed] == 0}] "every line of the chain list is understood ([llength $unparsed] not)"
  report [expr {$disagree == 0}] "every chain's flop count agrees with its list ($disagree do not)"

  # Find the synchronizer flops and their first stages
  # A first stage feeds the data pin of a flop of the same synchronizer.
  set synchronizer_of [dict create]
  foreach inst $cells {
    set module [$inst getModule]
    if { $module == "NULL" || ![is_flop [$inst getMaster]] } {
      continue
    }
    set module_name [$module getName]
    if { [string match "zic_sync*" $module_name] || [string match "zic_reset_sync*" $module_name] } {
      dict set synchronizer_of [$inst getName] $module_name
    }
  }
  set first_stages {}
  dict for {name module_name} $synchronizer_of {
    foreach sink [sinks_of [net_of [$block findInst $name] Q]] {
      lassign $sink kind sink_inst sink_pin
      if { $kind == "pin" && $sink_pin == "D" && [dict exists $synchronizer_of $sink_inst] \
        && [dict get $synchronizer_of $sink_inst] == $module_name } {
        lappend first_stages $name
        break
      }
    }
  }
  set chained 0
  dict for {name module_name} $synchronizer_of {
    if { [dict exists $listed $name] } {
      incr chained
    }
  }
  set synchronizers [dict size $synchronizer_of]
  report [expr {$synchronizers > 0 && [llength $first_stages] > 0 && $chained == 0}] \
    "synchronizer flops stay out of the chains ($synchronizers found, [llength $first_stages] first stages, $chained in a chain)"

  # Trace each chain in the database
  # Every link must run from one listed flop's Q to the next one's SCD,
  # through buffers only or through one lockup latch, and a change of clock
  # needs a latch that is open while the launching clock is low.
  dict for {index chain} $chains {
    set scan_in [dict get $chain scan_in]
    set scan_out [dict get $chain scan_out]
    set previous [list port $scan_in]
    set previous_domain ""
    set domains {}
    set broken 0
    set crossings 0
    set unlatched 0
    set wrong_latches 0
    set last_name ""
    foreach name [dict get $chain flops] {
      set inst [find_listed $block $name]
      if { $inst == "NULL" } {
        incr broken
        set previous [list none]
        set previous_domain ""
        continue
      }
      set domain [clock_domain [net_of $inst CLK]]
      set source [source_of [net_of $inst SCD]]
      set latched 0
      if { [lindex $source 0] == "pin" && [is_latch [[$block findInst [lindex $source 1]] getMaster]] } {
        set latch [$block findInst [lindex $source 1]]
        set latched 1
        if { [clock_domain [net_of $latch GATE_N]] != $previous_domain } {
          incr wrong_latches
        }
        set source [source_of [net_of $latch D]]
      }
      if { $source != $previous } {
        incr broken
      }
      if { $previous_domain != "" && $domain != $previous_domain } {
        incr crossings
        if { !$latched } {
          incr unlatched
        }
      }
      if { [lindex $domains end] != $domain } {
        lappend domains $domain
      }
      set previous [list pin [$inst getName] Q]
      set previous_domain $domain
      set last_name [$inst getName]
    }
    set scan_out_bterm [$block findBTerm $scan_out]
    if { $scan_out_bterm == "NULL" || [source_of [$scan_out_bterm getNet]] != $previous } {
      incr broken
    }
    set length [llength [dict get $chain flops]]
    report [expr {$broken == 0}] "chain $index runs from $scan_in through its $length flops in the listed order to $scan_out ($broken links differ)"
    report [expr {$unlatched == 0 && $wrong_latches == 0 && $domains eq [dict get $chain domains]}] \
      "chain $index crosses clocks $crossings times, each through a lockup latch (domains [join $domains ,], listed [join [dict get $chain domains] ,], $unlatched crossings without a latch, $wrong_latches latches on another clock)"
    report [expr {$last_name != "" && [lsearch -exact $first_stages $last_name] < 0}] \
      "chain $index ends on $last_name, not on a synchronizer's first stage"
  }
}

# Chains over both levels
# The zone is hardened once, so its chains are the same in every instance;
# each instance's scan ports must reach chip ports of their own.
if { $level == "zic_top" } {
  set zone_chain_file [expr {[info exists ::env(CHECK_ZONE_CHAINS)] ? $::env(CHECK_ZONE_CHAINS) : ""}]
  if { $zone_chain_file == "" || ![file exists $zone_chain_file] } {
    report 0 "zone scan chain list exists ($zone_chain_file)"
  } else {
    lassign [read_chains $zone_chain_file] zone_chains zone_unparsed
    set zone_count [dict size $zone_chains]
    report [expr {[llength $zone_unparsed] == 0}] "every line of the zone's chain list is understood ([llength $zone_unparsed] not)"
    report [expr {$zone_count >= 1 && $zone_count <= 6}] "zone scan chains: $zone_count (at most 6)"
    dict for {index chain} $zone_chains {
      set length [llength [dict get $chain flops]]
      report [expr {$length >= 1 && $length <= 720}] "zone chain $index holds $length flops (at most 720)"
    }
    set top_count [dict size $chains]
    set total [expr {[llength $zones] * $zone_count + $top_count}]
    report [expr {$total <= 32}] "design scan chains: [llength $zones] zones x $zone_count + $top_count = $total (at most 32)"

    # Trace each zone chain to the chip ports
    set users_in [dict create]
    set users_out [dict create]
    foreach zone $zones {
      dict for {index chain} $zone_chains {
        set what "[$zone getName] chain $index"
        set in_source [list none]
        set out_sinks {}
        set pin_in [$zone findITerm [dict get $chain scan_in]]
        set pin_out [$zone findITerm [dict get $chain scan_out]]
        if { $pin_in != "NULL" } {
          set in_source [source_of [$pin_in getNet]]
        }
        if { $pin_out != "NULL" } {
          set out_sinks [sinks_of [$pin_out getNet]]
        }
        set port_in [expr {[lindex $in_source 0] == "port" ? [lindex $in_source 1] : ""}]
        set port_out [expr {[llength $out_sinks] == 1 && [lindex $out_sinks 0 0] == "port" ? [lindex $out_sinks 0 1] : ""}]
        set index_in ""
        set index_out none
        regexp {\[(\d+)\]$} $port_in -> index_in
        regexp {\[(\d+)\]$} $port_out -> index_out
        set paired [expr {$port_in != "" && $port_out != "" && $index_in == $index_out}]
        report $paired "$what enters at chip port [expr {$port_in == "" ? "none" : $port_in}] and leaves at [expr {$port_out == "" ? "none" : $port_out}]"
        dict lappend users_in $port_in $what
        dict lappend users_out $port_out $what
      }
    }
    dict for {index chain} $chains {
      dict lappend users_in [dict get $chain scan_in] "top chain $index"
      dict lappend users_out [dict get $chain scan_out] "top chain $index"
    }
    foreach direction {in out} users [list $users_in $users_out] {
      set shared 0
      dict for {port names} $users {
        if { $port == "" || [llength $names] > 1 } {
          incr shared [llength $names]
        }
      }
      report [expr {$shared == 0 && [dict size $users] == $total}] \
        "every chain has a scan_$direction port of its own ([dict size $users] ports for $total chains, $shared chains share or lack one)"
    }
  }
}

puts "Checked $checked items, $failures failed"
if { $failures > 0 } {
  puts "FLOORPLAN FAIL"
  exit 1
}
puts "FLOORPLAN PASS"
