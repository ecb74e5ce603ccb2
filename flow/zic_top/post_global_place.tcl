# After global placement of the top
set zic_top_dir [file dirname [file normalize [info script]]]
source $zic_top_dir/../common/scan_stitch.tcl
unset_dont_touch [get_nets scan_en]

# Move the zones' port buffers into the repeater yard
# The buffers of ports at the channel's south end otherwise went to the
# top's region, 1,360 um east, and their nets ran out and back along the die
# edge (top-place-7). They are spread over the yard's height: packed into its
# lower half, they left six gcells of vertical overflow at its south end.
set block [ord::get_db_block]
set yard_west 1e18
set yard_south 1e18
set yard_east 0
set yard_north 0
foreach row [$block getRows] {
  if { [string match *_yard [$row getName]] } {
    set box [$row getBBox]
    set yard_west [expr {min($yard_west, [$box xMin])}]
    set yard_south [expr {min($yard_south, [$box yMin])}]
    set yard_east [expr {max($yard_east, [$box xMax])}]
    set yard_north [expr {max($yard_north, [$box yMax])}]
  }
}
if { $yard_east == 0 } {
  error "no repeater yard rows"
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(scan_(in|out)\[([0-9]|1[0-9]|2[0-3])\]|ring_out_.*)$} $name] } {
    continue
  }
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend cells [$iterm getInst]
  }
  if { [llength $cells] == 1 && [string match sg13g2_buf_* [[[lindex $cells 0] getMaster] getName]] } {
    lappend port_buffers [list [[$bterm getBBox] xMin] [lindex $cells 0]]
  }
}
set port_buffers [lsort -integer -index 0 $port_buffers]
set count [llength $port_buffers]
set x [expr {($yard_west + $yard_east) / 2}]
set span [expr {$yard_north - $yard_south}]
set index 0
foreach entry $port_buffers {
  set y [expr {$yard_south + round(($index + 0.5) * $span / $count)}]
  [lindex $entry 1] setLocation $x $y
  incr index
}
puts "Moved $count port buffers into the repeater yard"
