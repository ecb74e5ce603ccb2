# Slow-corner timing of a placed database
# Run: openroad -exit -no_splash flow/common/report_placed.tcl with REPORT_ODB,
# REPORT_SDC and REPORT_LIBS (the slow Liberty files) in the environment.
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Estimate wires from the placement
estimate_parasitics -placement

# Report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -format full -fields {fanout cap slew} -digits 3
report_checks -path_delay max -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
