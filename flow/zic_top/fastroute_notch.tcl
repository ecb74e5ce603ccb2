# Global routing resources of the top, and a full route where an
# incremental one ends with overflow at the notch's west edge
# The input stream's pins sit on the notch's west edge. Above the notch's
# corner the gcell column on that edge holds only the 1.44 um of die west
# of the notch: 4 vertical tracks across a gcell boundary with the layers'
# reserves. The full global route finds a way west of it for every net,
# but the incremental route after the repair at global route does not rip
# those nets up: on the first build on zone-route-10's views it ended with
# one overflow in two gcells of that column (x 2664 to 2671 um, y 1771 to
# 1786 um, clk, fb_in_data[6] and [8]) and stopped the flow (GRT-0116),
# though the full route before the repair had none. Where an incremental
# route ends with overflow, every net is routed globally again, with the
# flow's congestion iterations, and that route must end without overflow.
# Read at global routing and in the ECO, after flow/zic_top/fastroute.tcl.
source [file join [file dirname [file normalize [info script]]] fastroute.tcl]
if { [info commands ::zic_global_route_strict] == "" } {
  rename ::global_route ::zic_global_route_strict
  proc ::global_route { args } {
    if { [lsearch -exact $args -end_incremental] < 0 } {
      return [::zic_global_route_strict {*}$args]
    }
    if { ![catch { ::zic_global_route_strict {*}$args } message] } {
      return
    }
    puts "Global routing: the incremental route stopped ($message); every net is routed again"
    set full [lsearch -all -inline -not -exact $args -end_incremental]
    if { [lsearch -exact $full -congestion_iterations] < 0 } {
      lappend full -congestion_iterations 30
    }
    ::zic_global_route_strict {*}$full
  }
}
