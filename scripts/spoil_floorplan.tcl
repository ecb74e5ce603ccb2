# Deliberately broken floorplan for the check's own test
# Spoils a copy of the level's database (CHECK_LEVEL, the zone by default)
# and writes it to CHECK_BAD_ODB. With CHECK_BAD_CHAINS and
# CHECK_BAD_ZONE_CHAINS it also writes spoiled copies of the chain lists.
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "zic_zone"}]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if { $level == "zic_zone" } {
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

  # Add a coefficient macro's area
  set first [$block findInst u_coef0/g_512x64.u_macro]
  set copy [odb::dbInst_create $block [$first getMaster] spoil_extra_macro]
  lassign [$first getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  puts "Added [$copy getName] over [$first getName]"
} else {
  # Widen the channel between zones 0 and 1
  set zone [$block findInst u_zone1]
  lassign [$zone getLocation] x y
  $zone setPlacementStatus PLACED
  $zone setLocation [expr {$x + 20 * $dbu}] $y
  puts "Moved u_zone1 20 um east"

  # Put one cell into that channel
  set west [[$block findInst u_zone0] getBBox]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isCore] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setLocation [expr {[$west xMax] + 10 * $dbu}] [expr {[$west yMin] + 500 * $dbu}]
      puts "Moved [$inst getName] into the channel"
      break
    }
  }

  # Share one scan input between two zones
  set shared [[[$block findInst u_zone0] findITerm "scan_in\[0\]"] getNet]
  set iterm [[$block findInst u_zone1] findITerm "scan_in\[0\]"]
  $iterm disconnect
  $iterm connect $shared
  puts "Tied scan_in\[0\] of u_zone1 to the net of u_zone0's, [$shared getName]"
}

# Bypass the first lockup latch
set bypassed 0
foreach inst [$block getInsts] {
  if { ![string match "scan_lockup_*" [$inst getName]] || [[$inst getMaster] findMTerm GATE_N] == "NULL" } {
    continue
  }
  set input [[$inst findITerm D] getNet]
  set output [[$inst findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  puts "Bypassed lockup latch [$inst getName]"
  set bypassed 1
  break
}
if { !$bypassed } {
  error "no lockup latch to bypass"
}

# Find a reset synchronizer's first stage
set first_stage ""
foreach inst [$block getInsts] {
  set module [$inst getModule]
  if { $module != "NULL" && [string match "zic_reset_sync*" [$module getName]] \
    && [string match "*/stage*" [$inst getName]] && [[$inst getMaster] findMTerm CLK] != "NULL" } {
    set first_stage [$inst getName]
    break
  }
}
if { $first_stage == "" } {
  error "no reset synchronizer found"
}
write_db $::env(CHECK_BAD_ODB)

# Spoil a chain list
# Chain 0 ends on a synchronizer's first stage, chain 1 grows past 720 flops,
# chain 2 states one flop too many, a copy of the last chain takes the next
# index and a line of no known form ends the list.
proc spoil_chains { source target first_stage } {
  set handle [open $source]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set chains {}
  set body [dict create]
  set current ""
  foreach line $lines {
    if { [regexp {^chain\s+(\d+)} $line -> index] } {
      set current $index
      lappend chains $index
      dict set body $index [list $line]
    } elseif { $current != "" } {
      dict lappend body $current $line
    } else {
      dict lappend body header $line
    }
  }
  set output [dict get $body header]
  foreach index $chains {
    set chain [dict get $body $index]
    lassign [lindex $chain 0] word number scan_in scan_out domains count
    set members [lrange $chain 1 end]
    if { $index == [lindex $chains 0] } {
      lappend members $first_stage
    } elseif { $index == [lindex $chains 1] } {
      set flops [lsearch -all -inline -not -glob $members "lockup *"]
      lappend members {*}[lrange $flops 0 [expr {720 - [llength $flops]}]]
    }
    set count [llength [lsearch -all -inline -not -glob $members "lockup *"]]
    if { $index == [lindex $chains 2] } {
      incr count
    }
    lappend output "chain $index $scan_in $scan_out $domains $count" {*}$members
  }
  set last [lindex $chains end]
  set extra [expr {$last + 1}]
  set chain [dict get $body $last]
  lassign [lindex $chain 0] word number scan_in scan_out domains count
  lappend output "chain $extra scan_in\[$extra\] scan_out\[$extra\] $domains $count" {*}[lrange $chain 1 end]
  lappend output "end of chains"
  set handle [open $target w]
  puts $handle [join $output "\n"]
  close $handle
  puts "Spoiled chain list $target: chain [lindex $chains 0] ends on $first_stage, chain [lindex $chains 1] holds over 720 flops, chain [lindex $chains 2] miscounted, chain $extra and one odd line added"
}
if { [info exists ::env(CHECK_BAD_CHAINS)] } {
  spoil_chains $::env(CHECK_CHAINS) $::env(CHECK_BAD_CHAINS) $first_stage
}
if { [info exists ::env(CHECK_BAD_ZONE_CHAINS)] } {
  spoil_chains $::env(CHECK_ZONE_CHAINS) $::env(CHECK_BAD_ZONE_CHAINS) $first_stage
}
