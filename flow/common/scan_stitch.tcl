# Scan chain stitching
# Chains are cut from the placed flops by angle around the scan ports, so
# each chain runs out from the ports and back within its own sector. A chain
# that passes from one clock domain to another gets a lockup latch there.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set tie_pin L_HI
set buffer_master [$db findMaster sg13g2_buf_1]
set ports $::env(SCAN_CHAIN_PORTS)
set max_length $::env(SCAN_MAX_LENGTH)

# Trace a clock pin back to its port
proc scan_clock_root { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match sg13g2_inv* $master_name] } {
      error "clock of [$inst getName] is inverted, which the chains do not handle"
    }
    if { [string match *lgcp* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [string match sg13g2_buf* $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master_name"
    }
  }
}

# Start and end the chains at the mean of the scan ports
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set anchor_x 0.0
set anchor_y 0.0
foreach port $ports {
  foreach name [list "scan_in\[$port\]" "scan_out\[$port\]"] {
    set bterm [$block findBTerm $name]
    if { $bterm == "NULL" } {
      error "port $name is missing"
    }
    lassign [$bterm getFirstPinLocation] found x y
    if { !$found || [$bterm getFirstPinPlacementStatus] == "NONE" } {
      error "port $name is not placed: stitch after pin placement"
    }
    set anchor_x [expr {$anchor_x + $x / double($dbu) / (2 * [llength $ports])}]
    set anchor_y [expr {$anchor_y + $y / double($dbu) / (2 * [llength $ports])}]
  }
}
set anchor [list $anchor_x $anchor_y]

# Measure angles from the nearest edge's inward direction
set edges [list \
  [list [expr {$anchor_x - $die_lx}] 1 0] \
  [list [expr {$die_ux - $anchor_x}] -1 0] \
  [list [expr {$anchor_y - $die_ly}] 0 1] \
  [list [expr {$die_uy - $anchor_y}] 0 -1]]
lassign [lindex [lsort -real -index 0 $edges] 0] gap inward_x inward_y
puts [format "Scan: chains start and end near (%.1f, %.1f)" $anchor_x $anchor_y]

# Collect the scan flops with domain, angle and distance
set flops {}
set domain_of_net [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] == "NULL" } {
    continue
  }
  if { ![$inst isPlaced] } {
    error "[$inst getName] is not placed: stitch after a global placement"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if { ![dict exists $domain_of_net $key] } {
    dict set domain_of_net $key [scan_clock_root $clock_net]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set dx [expr {$x - $anchor_x}]
  set dy [expr {$y - $anchor_y}]
  set angle [expr {atan2($inward_x * $dy - $inward_y * $dx, $inward_x * $dx + $inward_y * $dy)}]
  set distance [expr {hypot($dx, $dy)}]
  lappend flops [list $inst [dict get $domain_of_net $key] $angle $distance $x $y]
}

# Order the domains, largest first
set counts [dict create]
foreach flop $flops {
  dict incr counts [lindex $flop 1]
}
set ranked {}
dict for {domain count} $counts {
  lappend ranked [list $domain $count]
}
set domains {}
foreach entry [lsort -integer -decreasing -index 1 $ranked] {
  lappend domains [lindex $entry 0]
  puts "Scan: domain [lindex $entry 0] has [lindex $entry 1] flops"
}

# Sort each domain by angle and join them
set sequence {}
foreach domain $domains {
  set members {}
  foreach flop $flops {
    if { [lindex $flop 1] == $domain } {
      lappend members $flop
    }
  }
  lappend sequence {*}[lsort -real -index 2 $members]
}

# Cut the sequence into balanced chains
set total [llength $sequence]
set chain_count [llength $ports]
set longest [expr {($total + $chain_count - 1) / $chain_count}]
if { $longest > $max_length } {
  error "$total flops need chains of $longest, over the limit of $max_length"
}
set spacing [expr {sqrt(($die_ux - $die_lx) * ($die_uy - $die_ly) / $total)}]

# Order one segment out from the ports and back
# Each half is cut into bands of distance one flop spacing deep, and the
# chain crosses each band by angle, turning at every band.
proc scan_order_segment { members spacing } {
  set members [lsort -real -index 2 $members]
  set half [expr {[llength $members] / 2}]
  set outward [lrange $members 0 [expr {$half - 1}]]
  set inward [lrange $members $half end]
  set order {}
  foreach part [list $outward $inward] direction {increasing decreasing} {
    set bands [dict create]
    foreach flop $part {
      dict lappend bands [expr {int([lindex $flop 3] / $spacing)}] $flop
    }
    set band_keys [lsort -integer -$direction [dict keys $bands]]
    set turn 0
    foreach band $band_keys {
      set across [lsort -real -index 2 [dict get $bands $band]]
      if { $turn } {
        set across [lreverse $across]
      }
      lappend order {*}$across
      set turn [expr {!$turn}]
    }
  }
  return $order
}

# Create a net for an unconnected output
proc scan_output_net { block iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Place a new cell on a chain neighbour
proc scan_place_beside { new_inst inst } {
  set location [$inst getLocation]
  $new_inst setLocation [lindex $location 0] [lindex $location 1]
  $new_inst setPlacementStatus PLACED
}

# Stitch each chain
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# Scan chains of $::env(DESIGN_NAME), written by scan_stitch.tcl"
puts $chain_file "# chain INDEX SCAN_IN SCAN_OUT DOMAINS FLOPS, then one line a flop in shift"
puts $chain_file "# order from scan_in, and 'lockup LATCH FROM TO' where the clock domain changes"
set lockups 0
set total_wire 0.0
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set end [expr {($chain + 1) * $total / $chain_count}]
  set members [lrange $sequence $start [expr {$end - 1}]]
  set start $end
  set port [lindex $ports $chain]
  set scan_in "scan_in\[$port\]"
  set scan_out "scan_out\[$port\]"

  # Split the chain into domain segments
  set segments {}
  set segment {}
  foreach flop $members {
    if { [llength $segment] > 0 && [lindex $segment end 1] != [lindex $flop 1] } {
      lappend segments $segment
      set segment {}
    }
    lappend segment $flop
  }
  lappend segments $segment

  # Start and end on the ports' domain
  # Half of the main segment moves behind the other domains, so that both
  # scan ports stay on the largest clock and only lockup latches cross.
  set first [lindex $segments 0]
  if { [llength $segments] > 1 && [lindex $first 0 1] == [lindex $domains 0] } {
    set half [expr {[llength $first] / 2}]
    lset segments 0 [lrange $first 0 [expr {$half - 1}]]
    lappend segments [lrange $first $half end]
  }
  set chain_domains {}
  foreach segment $segments {
    lappend chain_domains [lindex $segment 0 1]
  }
  puts $chain_file "chain $chain $scan_in $scan_out [join $chain_domains ,] [llength $members]"

  # Connect the scan input, behind its port buffer if it has one
  set scan_in_bterm [$block findBTerm $scan_in]
  set previous_net [$scan_in_bterm getNet]
  if { $previous_net == "NULL" } {
    set previous_net [odb::dbNet_create $block $scan_in]
    $scan_in_bterm connect $previous_net
  }
  set loads [$previous_net getITerms]
  if { [llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set port_buffer [[lindex $loads 0] getInst]
    set previous_net [scan_output_net $block [$port_buffer findITerm X] "${scan_in}_buffered"]
  } elseif { [llength $loads] > 0 } {
    error "port $scan_in already drives [llength $loads] pins"
  }
  set previous_inst NULL
  set previous_xy $anchor

  foreach segment $segments {
    set domain [lindex $segment 0 1]

    # Hold the data for half a cycle across domains
    # The latch is open while the launching clock is low, so the next domain
    # captures the old bit even when its clock edge comes late.
    if { $previous_inst != "NULL" } {
      set previous_domain [dict get $domain_of_net [[[$previous_inst findITerm CLK] getNet] getName]]
      set latch_name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      set tie [odb::dbInst_create $block $tie_master "${latch_name}_tie"]
      scan_place_beside $latch $previous_inst
      scan_place_beside $tie $previous_inst
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set tie_net [odb::dbNet_create $block "${latch_name}_reset_n"]
      [$tie findITerm $tie_pin] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set previous_net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $previous_net
      puts $chain_file "lockup $latch_name $previous_domain $domain"
      incr lockups
    }

    # Shift through the segment
    foreach flop [scan_order_segment $segment $spacing] {
      lassign $flop inst domain angle distance x y
      set scan_data [$inst findITerm SCD]
      if { [$scan_data getNet] != "NULL" } {
        error "[$inst getName] is already stitched"
      }
      $scan_data connect $previous_net
      set previous_net [scan_output_net $block [$inst findITerm Q] "[$inst getName]_scan_q"]
      set previous_inst $inst
      set total_wire [expr {$total_wire + abs($x - [lindex $previous_xy 0]) + abs($y - [lindex $previous_xy 1])}]
      set previous_xy [list $x $y]
      puts $chain_file [$inst getName]
    }
  }

  # Find the RTL's tie on the scan output, behind its port buffer if any
  set scan_out_bterm [$block findBTerm $scan_out]
  set sink $scan_out_bterm
  set tied_net [$scan_out_bterm getNet]
  while { 1 } {
    set driver NULL
    foreach iterm [$tied_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      error "$scan_out has no driver"
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    if { [string match sg13g2_tie* $driver_master] } {
      break
    }
    if { ![string match sg13g2_buf* $driver_master] } {
      error "$scan_out is driven by $driver_master, not by a tie"
    }
    set sink [[$driver getInst] findITerm A]
    set tied_net [$sink getNet]
  }

  # Drive the scan output from the last flop
  # A flop whose output is already a port gets a buffer, so that no net
  # carries two ports.
  if { [llength [$previous_net getBTerms]] > 0 } {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
    scan_place_beside $buffer $previous_inst
    [$buffer findITerm A] connect $previous_net
    set previous_net [odb::dbNet_create $block "scan_out_buffer_${port}_x"]
    [$buffer findITerm X] connect $previous_net
  }
  $sink disconnect
  $sink connect $previous_net

  # Remove the tie once nothing else reads it
  if { [llength [$tied_net getBTerms]] == 0 && [llength [$tied_net getITerms]] == 1 } {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tied_net
  }
  set total_wire [expr {$total_wire + abs($anchor_x - [lindex $previous_xy 0]) + abs($anchor_y - [lindex $previous_xy 1])}]
  puts [format "Scan: chain %d %s to %s, %d flops, domains %s" \
    $chain $scan_in $scan_out [llength $members] [join $chain_domains ,]]
}
close $chain_file
puts [format "Scan: %d chains, %d flops, %d lockup latches, %.0f um of chain wire (%.1f um a flop)" \
  $chain_count $total $lockups $total_wire [expr {$total_wire / $total}]]
puts "Scan: chain list in $::env(SCAN_CHAIN_FILE)"

# Read the constraints again
# The mode's exceptions on the lockup latches apply only once the latches
# exist, so the later stages get them from this reading.
read_sdc $::env(SCAN_SDC_FILE)
