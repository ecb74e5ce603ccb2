# Timing ECO on a routed database
set ::zic_eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Route globally so that repairs can mark nets for rerouting
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30

# Annotate every corner. With ECO_SPEF_DIR the ECO reads the parasitics
# that sign-off extracted from this database (slow with maximum RC, fast
# with minimum RC); the flow's nominal extraction read setup 0.53 ns better
# than sign-off on zone-route-6. Otherwise it extracts the routed wires
# itself. Nets that the repair changes fall back to placement estimates.
# The extraction runs in a session of its own: extract_parasitics drops the
# router's patches from the database, and the ECO's result lost them (8,425
# Metal2 minimum-area misses at sign-off, zone-route-5). With sign-off's
# parasitics no placement estimate comes first: repair then stopped on
# EST-0104 (inconsistent parasitics state).
if { [info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) != "" } {
  foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set spef $::env(ECO_SPEF_DIR)/$name.spef
    if { ![file exists $spef] } {
      error "ECO: no sign-off parasitics $spef"
    }
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
  set spef $::env(ECO_DIR)/eco_before.spef
  set extract_script $::env(ECO_DIR)/eco_extract.tcl
  set script_out [open $extract_script w]
  puts $script_out "read_db $::env(ECO_ODB)"
  puts $script_out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script_out "write_spef $spef"
  close $script_out
  exec $::env(OPENROAD_EXE) -no_splash -no_init -exit $extract_script >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Report the starting point
puts "ECO start"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# With ECO_REPAIR_DESIGN=1, nets over the capacitance and slew limits are
# buffered first: sign-off found wires of 350 to 470 fF on single-strength
# drivers (zone-route-5, zone-route-6). repair_design alone left them
# unsplit (503 fF before and after on zone-route-6), so each net over
# ECO_CAP_TARGET_PF in sign-off's slow parasitics first gets a chain of
# buffers on the line from its driver to the centre of its loads, one for
# each ECO_CAP_TARGET_PF of its load. Nets on ports are left alone.
proc ::zic_pin_location { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" } {
    set bterm [sta::sta_to_db_port [sta::pin_port $pin]]
    set box [$bterm getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

# Nets whose total capacitance in a SPEF file exceeds target_pf. The file is
# read directly: in the flow's session report_check_types printed nothing
# where repair_design found 176 nets over the limit.
proc ::zic_heavy_nets { spef target_pf } {
  set names [dict create]
  set nets [dict create]
  set unit 1.0
  set divider "/"
  set in [open $spef]
  while { [gets $in line] >= 0 } {
    if { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value scale] } {
      set unit [expr { $value * ([string toupper $scale] == "FF" ? 0.001 : 1.0) }]
    } elseif { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] } {
    } elseif { [regexp {^\*([0-9]+)\s+(\S+)$} $line -> index name] } {
      dict set names "*$index" $name
    } elseif { [regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key cap] } {
      set cap [expr { $cap * $unit }]
      if { $cap > $target_pf } {
        set name [expr { [dict exists $names $key] ? [dict get $names $key] : $key }]
        set name [string map [list "\\" "" $divider "/"] $name]
        dict set nets $name $cap
      }
    }
  }
  close $in
  return $nets
}

proc ::zic_split_nets { nets target_pf buffer_cell } {
  set count 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  dict for {name value} $nets {
    set net [sta::find_net $name]
    if { $net == "NULL" || $net == "" } {
      puts "ECO: net $name of the SPEF is not in the design; left alone"
      continue
    }
    set cap_pf $value
    set driver ""
    set loads {}
    set on_port 0
    foreach pin [get_pins -of_objects $net] {
      if { [$pin is_top_level_port] } {
        set on_port 1
      } elseif { [sta::pin_direction $pin] == "output" } {
        set driver $pin
      } else {
        lappend loads $pin
      }
    }
    # A clock net is split only over the limit itself: a buffer in the tree
    # moves its sinks' arrival
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net getSigType] == "CLOCK" && $cap_pf <= $::env(ECO_CLOCK_CAP_LIMIT_PF) } {
      puts "ECO: clock net $name ([format %.1f [expr { $value * 1000 }]] fF) is under the limit; left alone"
      continue
    }
    if { $on_port || $driver == "" || [llength $loads] == 0 } {
      puts "ECO: net $name is on a port, or has no cell driver or no load; left alone"
      continue
    }
    set buffers [expr { max(1, int(ceil($cap_pf / $target_pf)) - 1) }]
    lassign [::zic_pin_location $driver] x0 y0
    set sx 0
    set sy 0
    foreach pin $loads {
      lassign [::zic_pin_location $pin] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    set x1 [expr { $sx / [llength $loads] }]
    set y1 [expr { $sy / [llength $loads] }]
    set current $net
    for { set k 1 } { $k <= $buffers } { incr k } {
      set fraction [expr { double($k) / ($buffers + 1) }]
      set x [expr { ($x0 + ($x1 - $x0) * $fraction) / $dbu }]
      set y [expr { ($y0 + ($y1 - $y0) * $fraction) / $dbu }]
      set current_loads {}
      foreach pin [get_pins -of_objects $current] {
        if { [sta::pin_direction $pin] != "output" } {
          lappend current_loads $pin
        }
      }
      set buffer_name "eco_split_${count}"
      insert_buffer -buffer_cell $buffer_cell -net $current -load_pins $current_loads \
        -location [list $x $y] -buffer_name $buffer_name -net_name "${buffer_name}_net"
      set current [get_nets -of_objects [sta::find_pin $buffer_name/X]]
      incr count
    }
    puts "ECO: split $name ([format %.1f [expr { $value * 1000 }]] fF, [llength $loads] loads) with $buffers buffers"
  }
  puts "ECO: inserted $count buffers on [dict size $nets] nets over the limits"
}

# Nets over the target in sign-off's slow parasitics
if { [info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN) == 1 } {
  set ::zic_heavy [::zic_heavy_nets $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef $::env(ECO_CAP_TARGET_PF)]
  puts "ECO: [dict size $::zic_heavy] nets over $::env(ECO_CAP_TARGET_PF) pF in the slow corner's parasitics"
}

# Note each instance's master before repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair setup, then hold, with margins for the extraction corners.
# Sign-off extracts the slow corner with maximum and the fast one with
# minimum RC, about 11% from the nominal rules used here.
remove_fillers
global_route -start_incremental
# Setup is repaired by sizing and pin swaps alone: new buffer trees on the
# routed database stop with RSZ-0074, and buffer removal crashed in
# stitchTrees (zone-route-4).
if { [info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN) == 1 } {
  if { ([info exists ::env(ECO_SPLIT_MODE)] && $::env(ECO_SPLIT_MODE) == "tree")
       || ([info exists ::env(ECO_PORT_DIODES)] && $::env(ECO_PORT_DIODES) == 1) } {
    source $::zic_eco_dir/eco_split.tcl
  }
  if { [info exists ::env(ECO_SPLIT_MODE)] && $::env(ECO_SPLIT_MODE) == "tree" } {
    ::zic_split_trees $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef $::env(ECO_CAP_TARGET_PF) \
      $::env(ECO_CLOCK_CAP_LIMIT_PF)
  } else {
    ::zic_split_nets $::zic_heavy $::env(ECO_CAP_TARGET_PF) $::env(ECO_SPLIT_BUFFER)
  }
  # With ECO_PORT_DIODES=1 each signal input port gets an antenna diode on
  # the nearest free site inside the level (see flow/common/eco_split.tcl).
  if { [info exists ::env(ECO_PORT_DIODES)] && $::env(ECO_PORT_DIODES) == 1 } {
    ::zic_port_diodes
  }
  # repair_design sees the nets that a repair touches through wire load
  # models: on the top (top-route-5) it put an sg13g2_buf_1 on a 560 fF
  # scan-input wire and setup fell from +0.166 to -1.882 ns.
  # ECO_SKIP_REPAIR_DESIGN=1 leaves it out.
  if { ![info exists ::env(ECO_SKIP_REPAIR_DESIGN)] || $::env(ECO_SKIP_REPAIR_DESIGN) != 1 } {
    repair_design -slew_margin 10 -cap_margin 10 -verbose
  }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
# At the top, hold is repaired against the zones' early output budgets as
# well as against the zones' own clock-to-output: with ECO_ZONE_BUDGETS=1,
# each zone output's earliest change is annotated to the time that the
# budget allows (see flow/common/eco_budgets.tcl).
if { [info exists ::env(ECO_ZONE_BUDGETS)] && $::env(ECO_ZONE_BUDGETS) == 1 } {
  source $::zic_eco_dir/eco_budgets.tcl
  ::zic_zone_budget_annotate
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
if { [info exists ::env(ECO_ZONE_BUDGETS)] && $::env(ECO_ZONE_BUDGETS) == 1 } {
  ::zic_zone_budget_report
}

# With ECO_PIN_DIODES=1 each SRAM input and each top gate that a zone drives
# gets an antenna diode beside it (see flow/common/eco_split.tcl)
if { [info exists ::env(ECO_PIN_DIODES)] && $::env(ECO_PIN_DIODES) == 1 } {
  if { [info commands ::zic_pin_diodes] == "" } {
    error "ECO: ECO_PIN_DIODES needs ECO_SPLIT_MODE=tree"
  }
  ::zic_pin_diodes 20.0
}

# Collect new and resized instances
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    lappend changed $inst
  } elseif { [dict get $masters $name] != [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}
puts "ECO changed [llength $changed] instances"

# Legalize only the changed cells
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $changed $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
if { [info commands ::zic_pin_diode_report] != "" } {
  ::zic_pin_diode_report 20.0
}

# Reroute the nets of new and resized cells from their guides; the other
# wires stay. A stored wire with a diagonal step, which the router rejects
# (DRT-1010, zone-route-4), is rerouted too. ECO_REROUTE_ALL=1 reroutes
# every signal net.
global_route -end_incremental
set reroute [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
      dict set reroute [$net getName] $net
    }
  }
}
set diagonal 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  if { [info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) == 1 } {
    dict set reroute [$net getName] $net
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set have_point 0
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
         || $opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE } {
      set have_point 0
    } elseif { $opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint] x y
      if { $have_point && $x != $last_x && $y != $last_y } {
        dict set reroute [$net getName] $net
        incr diagonal
        break
      }
      set last_x $x
      set last_y $y
      set have_point 1
    }
  }
}
dict for {name net} $reroute {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO reroutes [dict size $reroute] nets, $diagonal of them for a diagonal step"
set route_args [list -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 1]
# The router can still meet a diagonal step that the scan above does not
# see (DRT-1010 at SRAM pins, zone-route-4). It then routes every signal
# net again from its guides.
if { [catch {detailed_route {*}$route_args} route_error] } {
  puts "ECO selective reroute stopped: $route_error"
  set rerouted 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire != "NULL" && [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "ECO reroutes all $rerouted signal nets"
  detailed_route {*}$route_args
}

# Repair antennas on the new wires
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

# Fill and connect supplies
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

# Write the result before the extraction, which drops the router's patches
write_db $::env(ECO_OUT)

# Report the result on fresh parasitics
set spef $::env(ECO_DIR)/eco_after.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "ECO end"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
