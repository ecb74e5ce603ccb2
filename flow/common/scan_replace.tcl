# Scan flop swap
# Flops take their scan twins right after the floorplan, so that placement
# sees the final cell sizes. Synchronizer flops keep their plain cell and stay
# out of the chains, so that no chain ends on a first stage.
set block [ord::get_db_block]
set db [ord::get_db]

# Pair each plain flop with its scan twin
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Collect the synchronizer modules
set excluded {}
foreach module_inst [$block getModInsts] {
  set module [$module_inst getMaster]
  foreach pattern $::env(SCAN_EXCLUDE_MODULES) {
    if { [string match $pattern [$module getName]] } {
      lappend excluded [$module getName]
      break
    }
  }
}
puts "Scan: [llength $excluded] synchronizer instances stay out of the chains"

# Find the scan enable
set enable_net [[$block findBTerm scan_en] getNet]
if { $enable_net == "NULL" } {
  error "scan_en has no net"
}

# Swap every other flop
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $twins $master_name] } {
    continue
  }
  set module [$inst getModule]
  if { $module != "NULL" && [lsearch -exact $excluded [$module getName]] >= 0 } {
    incr kept
    continue
  }

  # Create the twin beside the plain flop
  set name [$inst getName]
  set twin_master [$db findMaster [dict get $twins $master_name]]
  if { $twin_master == "NULL" } {
    error "scan twin [dict get $twins $master_name] of $master_name is not loaded"
  }
  set twin [odb::dbInst_create $block $twin_master "${name}_scan"]
  if { $module != "NULL" && $module != [$block getTopModule] } {
    $module addInst $twin
  }
  set location [$inst getLocation]
  $twin setLocation [lindex $location 0] [lindex $location 1]
  $twin setOrient [$inst getOrient]
  $twin setPlacementStatus [$inst getPlacementStatus]

  # Move the connections by pin name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable_net

  # Take over the plain flop's name
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "Scan: swapped $swapped flops, kept $kept synchronizer flops"

# Read the constraints again
# Exceptions that named a deleted plain flop went with it, so the mode's
# constraints are read once more against the scan netlist.
read_sdc $::env(SCAN_SDC_FILE)

# Write constraints without the emptied exceptions
# The exceptions that named a deleted flop stay behind with an empty -from or
# -to list, and write_sdc prints them in a form that read_sdc rejects, so the
# floorplan's constraint file leaves those commands out.
proc ::orfs_write_sdc { output_file } {
  write_sdc -no_timestamp $output_file
  set handle [open $output_file]
  set text [read $handle]
  close $handle
  set kept {}
  set dropped 0
  foreach command [split [string map [list "\\\n" "\x01"] $text] "\n"] {
    if { [regexp {\-(from|to|through)\s*\x01?\s*(\-|$|[0-9])} $command] } {
      incr dropped
      continue
    }
    lappend kept [string map [list "\x01" "\\\n"] $command]
  }
  set handle [open $output_file w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  puts "Scan: left $dropped emptied exceptions out of $output_file"
}
