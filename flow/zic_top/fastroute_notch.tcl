# Global routing resources of the top, with the notch's west edge freed
# The input stream's pins sit on the notch's west edge, whose gcell column
# has only the 1.44 um of die west of the edge above the notch's corner.
# Their wires and the clock's run down that slice to buffers below the
# corner, and with the layers' reserves it held 4 vertical tracks: global
# routing after the repair at global route overflowed by one there
# (GRT-0116, clk, fb_in_data[6] and [8], first build on zone-route-10's
# views). Along the pin row the vertical layers keep no reserve.
# Read at global routing and in the ECO, after flow/zic_top/fastroute.tcl.
source [file join [file dirname [file normalize [info script]]] fastroute.tcl]
set zic_notch_block [ord::get_db_block]
set zic_notch_dbu [$zic_notch_block getDbUnitsPerMicron]
set zic_notch_side [expr {[[$zic_notch_block getDieArea] yMax] / double($zic_notch_dbu) / 2}]
set zic_notch_x [expr {1.5 * $zic_notch_side}]
set zic_notch_region [list [expr {$zic_notch_x - 15.0}] [expr {$zic_notch_side - 15.0}] \
  [expr {$zic_notch_x + 15.0}] [expr {$zic_notch_side + 200.0}]]
foreach zic_notch_layer {Metal2 Metal4} {
  set_global_routing_region_adjustment $zic_notch_region -layer $zic_notch_layer -adjustment 0.0
}
puts "Global routing: no reserve on Metal2 and Metal4 in $zic_notch_region"
