# Antenna repair on a routed database: the diodes of a plan
# (scripts/antenna_plan.py), each on a free site whose pin lies under a wire
# of the piece that needs it. The diodes' nets are routed again from their
# guides, as in the ECO (flow/common/eco.tcl); the other wires stay.
# Inputs: ANTENNA_ODB, ANTENNA_PLAN, ANTENNA_OUT, ANTENNA_DRC, ECO_FILL_CELLS
# and FASTROUTE_TCL.
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]

source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30

remove_fillers
global_route -start_incremental
set master [[ord::get_db] findMaster sg13g2_antennanp]
if { $master == "NULL" } {
  error "antenna repair: no sg13g2_antennanp in the libraries"
}
set plan [open $::env(ANTENNA_PLAN)]
set nets [dict create]
set count 0
while { [gets $plan line] >= 0 } {
  if { [string trim $line] == "" } {
    continue
  }
  lassign $line name x y orient net_name join kind anchor pin
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    error "antenna repair: no net $net_name"
  }
  if { [$block findInst $name] != "NULL" } {
    error "antenna repair: $name exists"
  }
  set diode [odb::dbInst_create $block $master $name]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus FIRM
  [$diode findITerm A] connect $net
  dict set nets $net_name $net
  incr count
  puts "antenna repair: $name at ($x, $y) $orient on $net_name, to be joined through $join"
}
close $plan
check_placement -verbose
global_route -end_incremental

# Route the diodes' nets again from their guides
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "antenna repair: $count diodes, [dict size $nets] nets routed again"
detailed_route -output_drc $::env(ANTENNA_DRC) -verbose 1

filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect
write_db $::env(ANTENNA_OUT)
puts "antenna repair end"
