# Final database, DEF, netlist and parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Connect every added cell to the supplies
global_connect
write_db $::env(RESULTS_DIR)/6_final.odb

# Drop routing obstructions for the DEF. The database keeps its own
# obstructions over the notch of a polygon die, which cannot be deleted, so
# the flow's script stops on them (ODB-1111).
set deleted 0
foreach obstruction [$block getObstructions] {
  if { ![$obstruction isSystemReserved] } {
    odb::dbObstruction_destroy $obstruction
    incr deleted
  }
}
puts "Deleted $deleted routing obstructions"
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# Extract the routed wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report the result
puts "Final report"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
