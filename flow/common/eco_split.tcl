# Buffer trees for heavy nets
# Loads that spread over more than 500 um, or whose pins alone pass half the
# target, are parted into groups, and each group gets a buffer near it. Long
# runs get repeaters on the nearest placeable site of a Manhattan path from
# driver to loads. Ports count as a net's driver or load. Clock nets feed
# their groups side by side, other nets one after the other.
set ::zic_cap_per_um 0.00025
set ::zic_group_span_um 500.0
set ::zic_site_merge_um 10.0
set ::zic_buffer_count 0
set ::zic_buffer_input_pf 0.01

# Map the placeable rows and the obstacles
proc ::zic_read_rows { block } {
  set ::zic_dbu [expr {double([$block getDbUnitsPerMicron])}]
  set ::zic_rows [dict create]
  set bottom 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::zic_rows [$box yMin] [list [$box xMin] [$box xMax]]
    set ::zic_row_height [expr {[$box yMax] - [$box yMin]}]
    set bottom [expr {min($bottom, [$box yMin])}]
  }
  set ::zic_row_bottom $bottom
  set ::zic_obstacles {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend ::zic_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::zic_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Test a point in um for a free row site, with room for a buffer
proc ::zic_placeable { x y } {
  set margin [expr {round(4.0 * $::zic_dbu)}]
  set xd [expr {round($x * $::zic_dbu)}]
  set yd [expr {round($y * $::zic_dbu)}]
  set index [expr {int(floor(double($yd - $::zic_row_bottom) / $::zic_row_height))}]
  set key [expr {$::zic_row_bottom + $index * $::zic_row_height}]
  if { ![dict exists $::zic_rows $key] } {
    return 0
  }
  set inside 0
  foreach span [dict get $::zic_rows $key] {
    lassign $span low high
    if { $xd >= $low + $margin && $xd <= $high - $margin } {
      set inside 1
      break
    }
  }
  if { !$inside } {
    return 0
  }
  foreach box $::zic_obstacles {
    lassign $box lx ly ux uy
    if { $xd > $lx - $margin && $xd < $ux + $margin && $yd > $ly - $margin && $yd < $uy + $margin } {
      return 0
    }
  }
  return 1
}

# Find the nearest placeable point in the plane
proc ::zic_nearest_placeable { x y } {
  if { [::zic_placeable $x $y] } {
    return [list $x $y]
  }
  for { set radius 2.0 } { $radius < 5000.0 } { set radius [expr {$radius * 1.2}] } {
    for { set step 0 } { $step < 48 } { incr step } {
      set angle [expr {$step * 3.14159265 / 24}]
      set px [expr {$x + $radius * cos($angle)}]
      set py [expr {$y + $radius * sin($angle)}]
      if { [::zic_placeable $px $py] } {
        return [list $px $py]
      }
    }
  }
  error "ECO: no placeable site near ($x, $y)"
}

# Walk a path of points to a distance along it
proc ::zic_path_point { path distance } {
  set left $distance
  for { set k 1 } { $k < [llength $path] } { incr k } {
    lassign [lindex $path [expr {$k - 1}]] x0 y0
    lassign [lindex $path $k] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if { $left <= $length && $length > 0 } {
      set fraction [expr {$left / $length}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set left [expr {$left - $length}]
  }
  return [lindex $path end]
}

# Length of a path of points in um
proc ::zic_path_length { path } {
  set length 0.0
  for { set k 1 } { $k < [llength $path] } { incr k } {
    lassign [lindex $path [expr {$k - 1}]] x0 y0
    lassign [lindex $path $k] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Choose repeater points from one point towards another
# The paths tried are the given ones, or else either Manhattan path. Each
# point moves along its path to the nearest placeable site, by at most a
# quarter of the path; where no path has one, the point goes to the nearest
# placeable site in the plane, on the straight line.
proc ::zic_repeater_points { from to count {paths {}} } {
  lassign $from x0 y0
  lassign $to x1 y1
  if { $paths == {} } {
    set paths [list [list $from [list $x1 $y0] $to] [list $from [list $x0 $y1] $to]]
  }
  set best {}
  set best_shift 1e18
  foreach path $paths {
    set length [::zic_path_length $path]
    set points {}
    set worst 0.0
    for { set k 1 } { $k <= $count } { incr k } {
      set ideal [expr {$length * $k / ($count + 1.0)}]
      set found {}
      for { set shift 0.0 } { $shift <= $length / 4 } { set shift [expr {$shift + 5.0}] } {
        foreach distance [list [expr {$ideal - $shift}] [expr {$ideal + $shift}]] {
          if { $distance < 0 || $distance > $length } {
            continue
          }
          set point [::zic_path_point $path $distance]
          if { [::zic_placeable {*}$point] } {
            set found $point
            break
          }
        }
        if { $found != {} } {
          break
        }
      }
      if { $found == {} } {
        set points {}
        break
      }
      lappend points $found
      set worst [expr {max($worst, $shift)}]
    }
    if { [llength $points] == $count && $worst < $best_shift } {
      set best $points
      set best_shift $worst
    }
  }
  if { $best == {} } {
    for { set k 1 } { $k <= $count } { incr k } {
      set fraction [expr {$k / ($count + 1.0)}]
      lappend best [::zic_nearest_placeable \
        [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
  }
  return $best
}

# The routed path of a net from the wire's point nearest to one point to
# the farthest, along the wire, of the points nearest to a list of others
# Returns a list of points in um, or an empty list where the net has no
# wire. Points of the wire are joined where its segments meet, whatever
# the layer, and each path is the shortest along them.
proc ::zic_wire_path { net_name from targets } {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    return {}
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set adjacent [dict create]
  set ids [dict create]
  set last ""
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_SHORT
         || $opcode == $::odb::dbWireDecoder_VWIRE } {
      set last ""
    } elseif { $opcode == $::odb::dbWireDecoder_JUNCTION } {
      set junction [$decoder getJunctionValue]
      set last [expr {[dict exists $ids $junction] ? [dict get $ids $junction] : ""}]
    } elseif { $opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint] x y
      set key [list $x $y]
      dict set ids [$decoder getJunctionId] $key
      if { $last != "" && $last != $key } {
        lassign $last lx ly
        set length [expr {abs($x - $lx) + abs($y - $ly)}]
        dict lappend adjacent $key [list $last $length]
        dict lappend adjacent $last [list $key $length]
      } elseif { ![dict exists $adjacent $key] } {
        dict set adjacent $key {}
      }
      set last $key
    }
  }
  if { [dict size $adjacent] == 0 } {
    return {}
  }
  set ends {}
  foreach point [concat [list $from] $targets] {
    lassign $point ex ey
    set ex [expr {$ex * $::zic_dbu}]
    set ey [expr {$ey * $::zic_dbu}]
    set best_distance 1e18
    foreach key [dict keys $adjacent] {
      lassign $key x y
      set distance [expr {abs($x - $ex) + abs($y - $ey)}]
      if { $distance < $best_distance } {
        set nearest $key
        set best_distance $distance
      }
    }
    lappend ends $nearest
  }
  set node(from) [lindex $ends 0]
  set distance [dict create $node(from) 0]
  set previous [dict create]
  set open [list $node(from)]
  set done [dict create]
  while { [llength $open] > 0 } {
    set best_index 0
    for { set k 1 } { $k < [llength $open] } { incr k } {
      if { [dict get $distance [lindex $open $k]] < [dict get $distance [lindex $open $best_index]] } {
        set best_index $k
      }
    }
    set current [lindex $open $best_index]
    set open [lreplace $open $best_index $best_index]
    if { [dict exists $done $current] } {
      continue
    }
    dict set done $current 1
    foreach edge [dict get $adjacent $current] {
      lassign $edge next length
      set candidate [expr {[dict get $distance $current] + $length}]
      if { ![dict exists $distance $next] || $candidate < [dict get $distance $next] } {
        dict set distance $next $candidate
        dict set previous $next $current
        lappend open $next
      }
    }
  }
  set node(to) ""
  set farthest -1
  foreach end [lrange $ends 1 end] {
    if { [dict exists $done $end] && [dict get $distance $end] > $farthest } {
      set node(to) $end
      set farthest [dict get $distance $end]
    }
  }
  if { $node(to) == "" } {
    return {}
  }
  set path {}
  set keys {}
  set current $node(to)
  while { 1 } {
    lassign $current x y
    set path [linsert $path 0 [list [expr {$x / $::zic_dbu}] [expr {$y / $::zic_dbu}]]]
    set keys [linsert $keys 0 $current]
    if { $current == $node(from) } {
      break
    }
    set current [dict get $previous $current]
  }

  # Each target's chain of wire points back to the start
  set chains {}
  foreach end [lrange $ends 1 end] {
    set chain {}
    set current $end
    while { [dict exists $done $current] } {
      lappend chain $current
      if { $current == $node(from) } {
        break
      }
      set current [dict get $previous $current]
    }
    lappend chains $chain
  }
  set ::zic_wire_keys $keys
  set ::zic_wire_chains $chains
  return $path
}

# The loads behind a point at a distance along the last path of
# ::zic_wire_path: those whose way back along the wire passes the first
# point of the path at or beyond that distance
proc ::zic_loads_behind { path loads distance } {
  set walked 0.0
  set cut [lindex $::zic_wire_keys end]
  for { set k 1 } { $k < [llength $path] } { incr k } {
    lassign [lindex $path [expr {$k - 1}]] x0 y0
    lassign [lindex $path $k] x1 y1
    set walked [expr {$walked + abs($x1 - $x0) + abs($y1 - $y0)}]
    if { $walked >= $distance } {
      set cut [lindex $::zic_wire_keys $k]
      break
    }
  }
  set behind {}
  foreach load $loads chain $::zic_wire_chains {
    if { [lsearch -exact $chain $cut] >= 0 } {
      lappend behind $load
    }
  }
  return $behind
}

# Read a net's capacitance, driver and loads from report_net
# A terminal is {pin x y capacitance name}, in um and pF.
proc ::zic_terminals { name } {
  sta::redirect_string_begin
  report_net -corner slow -digits 4 $name
  set text [sta::redirect_string_end]
  set section ""
  set total ""
  set driver {}
  set loads {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*Total capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $line -> low high] } {
      set total [expr {$high != "" ? $high : $low}]
      continue
    }
    if { [regexp {^Driver pins} $line] } {
      set section driver
      continue
    }
    if { [regexp {^Load pins} $line] } {
      set section load
      continue
    }
    if { [regexp {^\S} $line] } {
      set section other
      continue
    }
    if { ($section != "driver" && $section != "load") || [string trim $line] == "" } {
      continue
    }
    if { ![regexp {^\s*(\S+)\s+(.*)\((-?[0-9.]+), (-?[0-9.]+)\)\s*$} $line -> pin_name middle x y] } {
      error "ECO: unparsed report_net line of $name: $line"
    }
    set capacitance 0.0
    regexp {([0-9.]+)$} [string trim $middle] -> capacitance
    if { [regexp {\mport\M} $middle] } {
      set pin [sta::get_port_pin [get_ports $pin_name]]
    } else {
      set pin [sta::find_pin $pin_name]
    }

    # Match escaped names, such as a tree buffer named after a hierarchical clock
    if { $pin == "NULL" || $pin == "" } {
      foreach candidate [get_pins -of_objects [sta::find_net $name]] {
        if { [string map {"\\" ""} [get_full_name $candidate]] == $pin_name } {
          set pin $candidate
        }
      }
    }
    if { $pin == "NULL" || $pin == "" } {
      error "ECO: no pin $pin_name on net $name"
    }
    set terminal [list $pin $x $y $capacitance $pin_name]
    if { $section == "driver" } {
      set driver $terminal
    } else {
      lappend loads $terminal
    }
  }
  if { $total == "" } {
    error "ECO: report_net gave no capacitance for $name"
  }
  return [list $total $driver $loads]
}

# Sum the pins and estimate the wire of a driver and its loads
proc ::zic_estimate { driver loads } {
  set xs [list [lindex $driver 1]]
  set ys [list [lindex $driver 2]]
  set pins 0.0
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
    set pins [expr {$pins + [lindex $load 3]}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set wire [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if { [llength $loads] > 2 } {
    set wire [expr {1.2 * $wire}]
  }
  return [expr {$wire * $::zic_cap_per_um + $pins}]
}

proc ::zic_centre { terminals } {
  set sx 0.0
  set sy 0.0
  foreach terminal $terminals {
    set sx [expr {$sx + [lindex $terminal 1]}]
    set sy [expr {$sy + [lindex $terminal 2]}]
  }
  return [list [expr {$sx / [llength $terminals]}] [expr {$sy / [llength $terminals]}]]
}

# Part loads into groups
# Loads within a few um of each other stay together, so that a zone's pin
# keeps its antenna diode.
proc ::zic_groups { loads target } {
  set sites {}
  foreach load $loads {
    set placed 0
    for { set k 0 } { $k < [llength $sites] } { incr k } {
      set site [lindex $sites $k]
      lassign [::zic_centre $site] cx cy
      if { abs([lindex $load 1] - $cx) + abs([lindex $load 2] - $cy) <= $::zic_site_merge_um } {
        lset sites $k [concat $site [list $load]]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend sites [list $load]
    }
  }
  set pending [list $sites]
  set groups {}
  while { [llength $pending] > 0 } {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set members [concat {*}$group]
    set xs {}
    set ys {}
    set pins 0.0
    foreach load $members {
      lappend xs [lindex $load 1]
      lappend ys [lindex $load 2]
      set pins [expr {$pins + [lindex $load 3]}]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if { [llength $group] > 1 && ($width + $height > $::zic_group_span_um || $pins > 0.5 * $target) } {
      set axis [expr {$width >= $height ? 1 : 2}]
      set sorted [lsort -real -command [list apply {{axis a b} {
        set ca [lindex [::zic_centre $a] [expr {$axis - 1}]]
        set cb [lindex [::zic_centre $b] [expr {$axis - 1}]]
        expr {$ca < $cb ? -1 : ($ca > $cb ? 1 : 0)}
      }} $axis] $group]
      set half [expr {[llength $sorted] / 2}]
      lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    } else {
      lappend groups $members
    }
  }
  return $groups
}

# Insert one buffer before a set of loads
# Returns the buffer's input terminal and the net that it drives.
proc ::zic_buffer { net_name loads x y } {
  set pins {}
  foreach load $loads {
    lappend pins [lindex $load 0]
  }
  set name "eco_tree_$::zic_buffer_count"
  incr ::zic_buffer_count
  set inst [insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -net [sta::find_net $net_name] \
    -load_pins $pins -location [list $x $y] -buffer_name $name -net_name "${name}_net"]
  set inst_name [get_full_name $inst]
  set input [sta::find_pin $inst_name/A]
  set output_net [get_full_name [get_nets -of_objects [sta::find_pin $inst_name/X]]]
  return [list [list $input $x $y $::zic_buffer_input_pf $inst_name/A] $output_net]
}

# Put repeaters between a driver and its loads
proc ::zic_chain { net_name driver loads estimate target } {
  set count [expr {int(ceil($estimate / $target)) - 1}]
  if { $count < 1 } {
    return
  }
  # Repeaters go along the net's routed wire where it has one, on the path
  # to the load that is farthest along it: a wire that runs round the SRAMs
  # was 1,447 um long between points 545 um apart, and a repeater placed
  # towards the loads left 327 fF behind it (zone-route-9,
  # u_nlms/eco_tree_3215840).
  set from [lrange $driver 1 2]
  set to [::zic_centre $loads]
  set targets {}
  foreach load $loads {
    lappend targets [lrange $load 1 2]
  }
  set routed [::zic_wire_path $net_name $from $targets]
  set groups {}
  if { [llength $routed] >= 2 } {
    set points [::zic_repeater_points $from $to $count [list $routed]]
    set length [::zic_path_length $routed]
    set along [format ", along its %.0f um wire" $length]
    # Each repeater takes the loads behind it on the wire; the loads before
    # it stay on its input net
    for { set k 1 } { $k <= $count } { incr k } {
      set behind [::zic_loads_behind $routed $loads [expr {$length * $k / ($count + 1.0)}]]
      if { $behind == {} } {
        set behind [lindex $groups end]
      }
      if { $behind == {} } {
        set behind $loads
      }
      lappend groups $behind
    }
    set kept [expr {[llength $loads] - [llength [lindex $groups 0]]}]
    if { $kept > 0 } {
      append along ", $kept loads before it kept"
    }
  } else {
    set points [::zic_repeater_points $from $to $count]
    set along ""
    foreach point $points {
      lappend groups $loads
    }
  }
  set current $net_name
  foreach point $points group $groups {
    lassign [::zic_buffer $current $group {*}$point] input current
  }
  puts [format "ECO: %d repeaters on %s towards %s%s" $count $net_name [lindex [lindex $loads 0] 4] $along]
}

# Split one net into a tree
proc ::zic_split_tree { net_name driver loads estimate target is_clock } {
  if { $estimate <= $target } {
    return
  }
  set groups [::zic_groups $loads $target]
  if { [llength $groups] == 1 } {
    ::zic_chain $net_name $driver $loads $estimate $target
    return
  }

  # Buffer each group near its centre
  # On a clock a lone light load stays on the trunk, to add no level there.
  set feeds {}
  foreach group $groups {
    if { $is_clock && [llength $group] == 1 && [lindex $group 0 3] < 0.2 * $target } {
      lappend feeds [lindex $group 0]
      continue
    }
    lassign [::zic_nearest_placeable {*}[::zic_centre $group]] x y
    lassign [::zic_buffer $net_name $group $x $y] input output_net
    set buffer [list [lindex $input 0] $x $y 0.0 [lindex $input 4]]
    ::zic_split_tree $output_net $buffer $group [::zic_estimate $buffer $group] $target $is_clock
    lappend feeds $input
  }
  puts [format "ECO: %d groups on %s" [llength $groups] $net_name]

  # Feed the groups side by side on a clock
  if { $is_clock } {
    set estimate [::zic_estimate $driver $feeds]
    if { $estimate > $target } {
      puts [format "ECO: clock net %s still carries about %.1f fF" $net_name [expr {$estimate * 1000}]]
    }
    return
  }

  # Otherwise chain them, nearest first
  set previous_net $net_name
  set previous $driver
  set left $feeds
  while { [llength $left] > 0 } {
    set best 0
    set best_distance 1e18
    for { set k 0 } { $k < [llength $left] } { incr k } {
      set feed [lindex $left $k]
      set distance [expr {abs([lindex $feed 1] - [lindex $previous 1]) + abs([lindex $feed 2] - [lindex $previous 2])}]
      if { $distance < $best_distance } {
        set best $k
        set best_distance $distance
      }
    }
    set feed [lindex $left $best]
    set left [lreplace $left $best $best]
    if { $previous_net != $net_name } {
      set iterm [sta::sta_to_db_pin [lindex $feed 0]]
      $iterm disconnect
      $iterm connect [sta::sta_to_db_net [sta::find_net $previous_net]]
    }
    set hop [expr {$best_distance * $::zic_cap_per_um + [lindex $feed 3]}]
    ::zic_chain $previous_net $previous [list $feed] $hop $target
    set buffer_name [file dirname [lindex $feed 4]]
    set previous_net [get_full_name [get_nets -of_objects [sta::find_pin $buffer_name/X]]]
    set previous [list [sta::find_pin $buffer_name/X] [lindex $feed 1] [lindex $feed 2] 0.0 $buffer_name/X]
  }
}

# Part the loads of a clock net among copies of its driver
# The loads are halved along the longer side of their span until each part's
# estimate from its centre is under 0.8 of the target. The driver keeps the
# part whose centre is nearest to it; each other part gets a copy of the
# driver near its centre, on the driver's input net, with the net's
# non-default rule. The net keeps its name; its wire is destroyed here, so
# that the ECO's detailed routing routes it again like the nets of new cells.
set ::zic_clone_count 0
proc ::zic_bisect { loads } {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc ::zic_clone_driver { net_name driver loads target total } {
  foreach terminal [concat [list $driver] $loads] {
    if { [[lindex $terminal 0] is_top_level_port] } {
      puts "ECO: clock net $net_name has a port; left alone"
      return
    }
  }
  set parts {}
  set pending [list $loads]
  while { [llength $pending] > 0 } {
    set part [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set centre [concat {{}} [::zic_centre $part] {0.0 centre}]
    if { [llength $part] > 1 && [::zic_estimate $centre $part] > 0.8 * $target } {
      lappend pending {*}[::zic_bisect $part]
    } else {
      lappend parts $part
    }
  }
  # Loads that form one part far from the driver get repeaters towards them
  # instead: a copy of the driver would leave it without loads. On the zone
  # of zone-route-8 such a net, a leaf buffer about 300 um from two SRAMs'
  # clock pins, carried 362.8 fF.
  if { [llength $parts] < 2 } {
    puts "ECO: clock net $net_name has a single part; repeaters towards it"
    ::zic_chain $net_name $driver $loads $total $target
    return
  }

  # The driver keeps the part nearest to it
  set keep 0
  set best 1e18
  for { set k 0 } { $k < [llength $parts] } { incr k } {
    lassign [::zic_centre [lindex $parts $k]] cx cy
    set distance [expr {abs($cx - [lindex $driver 1]) + abs($cy - [lindex $driver 2])}]
    if { $distance < $best } {
      set keep $k
      set best $distance
    }
  }

  set block [ord::get_db_block]
  set driver_iterm [sta::sta_to_db_pin [lindex $driver 0]]
  set driver_inst [$driver_iterm getInst]
  set master [$driver_inst getMaster]
  set input_iterm ""
  foreach iterm [$driver_inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input_iterm $iterm
    }
  }
  if { $input_iterm == "" || [$input_iterm getNet] == "NULL" } {
    error "ECO: the driver of clock net $net_name has no input net"
  }
  set input_net [$input_iterm getNet]
  set db_net [$block findNet $net_name]
  set rule [$db_net getNonDefaultRule]
  puts [format "ECO: %s keeps %d loads (about %.1f fF)" [$driver_inst getName] \
    [llength [lindex $parts $keep]] [expr {1000 * [::zic_estimate $driver [lindex $parts $keep]]}]]
  for { set k 0 } { $k < [llength $parts] } { incr k } {
    if { $k == $keep } {
      continue
    }
    set part [lindex $parts $k]
    lassign [::zic_nearest_placeable {*}[::zic_centre $part]] x y
    set name "eco_clone_$::zic_clone_count"
    incr ::zic_clone_count
    set clone [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block "${name}_net"]
    $output_net setSigType CLOCK
    if { $rule != "NULL" } {
      $output_net setNonDefaultRule $rule
    }
    [$clone findITerm [[$input_iterm getMTerm] getName]] connect $input_net
    [$clone findITerm [[$driver_iterm getMTerm] getName]] connect $output_net
    foreach load $part {
      set iterm [sta::sta_to_db_pin [lindex $load 0]]
      $iterm disconnect
      $iterm connect $output_net
    }
    $clone setLocation [expr {round($x * $::zic_dbu)}] [expr {round($y * $::zic_dbu)}]
    $clone setPlacementStatus PLACED
    set clone_terminal [list {} $x $y 0.0 $name]
    puts [format "ECO: copy %s of %s at (%.1f, %.1f) takes %d loads (about %.1f fF)" $name \
      [$driver_inst getName] $x $y [llength $part] [expr {1000 * [::zic_estimate $clone_terminal $part]}]]
  }
  set wire [$db_net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# Buffer each output port that logic drives directly
# Scan stitching joins the last register of some of the top's own chains to
# its scan_out port with no buffer between, which sign-off's electrical
# check fails (scan_out[28] to [30] in rebuild-1). The buffer is placed on
# the nearest free site to the port.
proc ::zic_buffer_ports {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "OUTPUT" } {
      continue
    }
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set driven_by_buffer 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
        set driven_by_buffer 1
      }
    }
    if { $driven_by_buffer } {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::zic_dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::zic_dbu}]
    lassign [::zic_nearest_placeable $x $y] x y
    set port [$bterm getName]
    set name "eco_port_[regsub -all {[^A-Za-z0-9]+} $port _]"
    set name [string trimright $name _]
    set port_pin [sta::get_port_pin [get_ports $port]]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $port_pin] -location [list $x $y] \
      -buffer_name $name -net_name "${name}_net"
    puts [format "ECO: buffer %s on the port %s at (%.1f, %.1f)" $name $port $x $y]
    incr count
  }
  puts "ECO: buffered $count output ports"
}

# Put an antenna diode beside each signal input port
# The level above sees a port as a gate's input with no diffusion, and the
# abstract of a hardened level carries no wire inside it. A top wire that
# reaches a port on one metal, with the top's own diode beside the pin
# joined only on a higher one, then charges the gates inside through the
# port's metal alone: 231 against the kit's 200 on Metal2 into a zone
# (top-route-15, make antenna-edge). A diode on the nearest free site to
# the port joins the port's net inside the level, close to its pin, and
# the abstract's antenna values then give the pin its diffusion. Clock
# ports and ports whose net already has such a diode are left alone.
proc ::zic_port_diodes {} {
  set block [ord::get_db_block]
  ::zic_read_rows $block
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if { $master == "NULL" } {
    error "ECO: no sg13g2_antennanp in the libraries"
  }
  set count 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "INPUT" } {
      continue
    }
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set present 0
    foreach iterm [$net getITerms] {
      if { [string match eco_port_diode_* [[$iterm getInst] getName]] } {
        set present 1
      }
    }
    if { $present } {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::zic_dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::zic_dbu}]
    lassign [::zic_nearest_placeable $x $y] x y
    set name "eco_port_diode_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]"
    set name [string trimright $name _]
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation [expr {round($x * $::zic_dbu)}] [expr {round($y * $::zic_dbu)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
  }
  puts "ECO: put antenna diodes beside $count input ports"
}

# Split every heavy net of a SPEF file
proc ::zic_split_trees { spef target_pf clock_limit_pf } {
  ::zic_read_rows [ord::get_db_block]
  ::zic_buffer_ports
  set before $::zic_buffer_count
  set heavy 0
  set wires [::zic_heavy_nets $spef [expr {0.2 * $target_pf}]]
  dict for {name wire} $wires {
    if { [sta::find_net $name] == "NULL" || [sta::find_net $name] == "" } {
      puts "ECO: net $name of the SPEF is not in the design; left alone"
      continue
    }
    lassign [::zic_terminals $name] total driver loads
    if { $total <= $target_pf } {
      continue
    }
    incr heavy
    set db_net [sta::sta_to_db_net [sta::find_net $name]]
    set is_clock [expr {[$db_net getSigType] == "CLOCK"}]
    if { $is_clock && $total <= $clock_limit_pf } {
      puts [format "ECO: clock net %s (%.1f fF) is under the limit; left alone" $name [expr {$total * 1000}]]
      continue
    }

    if { $driver == {} || [llength $loads] == 0 } {
      puts "ECO: net $name has no driver or no load; left alone"
      continue
    }

    # Part a clock net whose wire outweighs its pins among copies of its driver
    # Groups would add a level on one branch of the tree; a copy of the
    # driver on the same input net keeps every sink at the same depth.
    set pins 0.0
    foreach load $loads {
      set pins [expr {$pins + [lindex $load 3]}]
    }
    if { $is_clock && $pins <= 0.5 * $target_pf } {
      puts [format "ECO: clock net %s (%.1f fF, pins %.1f fF) is mostly wire" \
        $name [expr {$total * 1000}] [expr {$pins * 1000}]]
      ::zic_clone_driver $name $driver $loads $target_pf $total
      continue
    }
    puts [format "ECO: net %s carries %.1f fF on %d loads" $name [expr {$total * 1000}] [llength $loads]]
    ::zic_split_tree $name $driver $loads $total $target_pf $is_clock
  }
  puts "ECO: inserted [expr {$::zic_buffer_count - $before}] buffers on $heavy nets over $target_pf pF"
}

# Repair setup with the test bypasses on
# In shift the raw resets reach the registers through the bypass of their
# synchronizers under the 8.68 ns crossing bound, which the functional
# constraints that the ECO reads turn off. On top-route-10 five such paths
# from rst_n into u_node/status_copy missed by -0.054 ns at sign-off in shift
# while every functional path met. After the splits, setup is repaired once
# with test_mode at 1 (the clocks keep the functional period, stricter than
# the shift period for every register path), then the ECO goes on in the
# functional mode. Only the top's ECO sets ECO_TEST_BYPASS.
proc ::zic_repair_test_bypass { margin } {
  set_case_analysis 1 [get_ports test_mode]
  puts "ECO: setup with the test bypasses on, before"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  repair_timing -setup -setup_margin $margin -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  puts "ECO: setup with the test bypasses on, after"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  set_case_analysis 0 [get_ports test_mode]
}

rename ::zic_split_trees ::zic_split_trees_only
proc ::zic_split_trees { spef target_pf clock_limit_pf } {
  ::zic_split_trees_only $spef $target_pf $clock_limit_pf
  if { [info exists ::env(ECO_TEST_BYPASS)] && $::env(ECO_TEST_BYPASS) == 1 } {
    ::zic_repair_test_bypass $::env(ECO_SETUP_MARGIN)
  }
}

# Balance the zones' clock chains on sign-off's parasitics, before the splits
if { $::env(DESIGN_NAME) == "zic_top" } {
  source [file join [file dirname [file dirname [file normalize [info script]]]] zic_top clock_balance.tcl]
  ::zic_balance_zone_clocks sg13g2_buf_2
}

# Put an antenna diode beside each SRAM input and each gate that a zone drives
# With ECO_PORT_DIODES=1 each signal input port is checked again too. The kit's stricter antenna deck holds a net's metal against gates inside an
# SRAM or a zone, whose own wires take up to 41% of the limit, and counts a
# diode only from the metal level that joins it. A diode on the nearest free
# site to the pin joins the net within a few um of it. It runs after the
# hold repair, so that a buffer added there gets its own diode: a diode
# placed before global routing was left 300 um from the buffer that a later
# repair put on a zone's output (top-route-16, 563.8 against 200 on
# Metal3). Pins on a tie cell's net and pins that already have a diode on
# their net nearby are left alone.
proc ::zic_pin_diodes { radius_um } {
  set block [ord::get_db_block]
  ::zic_read_rows $block
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if { $master == "NULL" } {
    error "ECO: no sg13g2_antennanp in the libraries"
  }

  # Collect the pins
  set pins {}
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if { [string match RM_IHPSG13_* $cell] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend pins $iterm
        }
      }
    } elseif { $cell == "zic_zone" } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" } {
          continue
        }
        if { [$iterm isInputSignal] } {
          lappend pins $iterm
        } elseif { [$iterm isOutputSignal] } {
          foreach load [$net getITerms] {
            set load_master [[$load getInst] getMaster]
            if { [$load isInputSignal] && ![$load_master isBlock] && [$load_master getName] != "sg13g2_antennanp" } {
              lappend pins $load
            }
          }
        }
      }
    }
  }

  # Add the input ports where the level puts diodes beside them
  if { [info exists ::env(ECO_PORT_DIODES)] && $::env(ECO_PORT_DIODES) == 1 } {
    foreach bterm [$block getBTerms] {
      if { [$bterm getIoType] == "INPUT" && [$bterm getNet] != "NULL" && [[$bterm getNet] getSigType] == "SIGNAL" } {
        lappend pins $bterm
      }
    }
  }

  # Add the missing diodes
  set count 0
  set kept 0
  set far 0.0
  foreach iterm $pins {
    set net [$iterm getNet]
    if { $net == "NULL" || ([$net getSigType] != "SIGNAL" && [$net getSigType] != "CLOCK") } {
      continue
    }
    set tied 0
    set diodes {}
    foreach other [$net getITerms] {
      set other_cell [[[$other getInst] getMaster] getName]
      if { [$other isOutputSignal] && [string match sg13g2_tie* $other_cell] } {
        set tied 1
      } elseif { $other_cell == "sg13g2_antennanp" } {
        lappend diodes [$other getInst]
      }
    }
    if { $tied } {
      continue
    }
    if { [$iterm getObjectType] == $::odb::dbBTermObj } {
      set box [$iterm getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $::zic_dbu}]
      set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $::zic_dbu}]
    } else {
      lassign [$iterm getAvgXY] found px py
      if { !$found } {
        error "ECO: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set px [expr {$px / $::zic_dbu}]
      set py [expr {$py / $::zic_dbu}]
    }
    lassign [::zic_nearest_placeable $px $py] x y
    set reach [expr {hypot($x - $px, $y - $py) + $radius_um}]
    set present 0
    foreach diode $diodes {
      lassign [$diode getLocation] dx dy
      if { hypot($dx / $::zic_dbu - $px, $dy / $::zic_dbu - $py) <= $reach } {
        set present 1
        break
      }
    }
    if { $present } {
      incr kept
      continue
    }
    set name "eco_pin_diode_$::zic_pin_diode_count"
    while { [$block findInst $name] != "NULL" } {
      incr ::zic_pin_diode_count
      set name "eco_pin_diode_$::zic_pin_diode_count"
    }
    incr ::zic_pin_diode_count
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation [expr {round($x * $::zic_dbu)}] [expr {round($y * $::zic_dbu)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    set site [expr {hypot($x - $px, $y - $py)}]
    lappend ::zic_pin_diode_pins [list $diode $px $py $site]
    set far [expr {max($far, $site)}]
    incr count
  }
  puts [format "ECO: %d pins checked, %d had a diode nearby, %d diodes added (farthest site %.1f um from its pin)" \
    [llength $pins] $kept $count $far]
}
set ::zic_pin_diode_count 0
set ::zic_pin_diode_pins {}

# Report each added diode that legalization moved away from its site
proc ::zic_pin_diode_report { radius_um } {
  set far 0.0
  set beyond 0
  foreach entry $::zic_pin_diode_pins {
    lassign $entry diode px py site
    lassign [$diode getLocation] dx dy
    set distance [expr {hypot($dx / $::zic_dbu - $px, $dy / $::zic_dbu - $py)}]
    set far [expr {max($far, $distance)}]
    if { $distance > $site + $radius_um } {
      incr beyond
      puts [format "ECO: diode %s placed %.1f um from its pin, its site %.1f um" [$diode getName] $distance $site]
    }
  }
  puts [format "ECO: %d added diodes, farthest %.1f um from its pin, %d over %.1f um beyond their sites" \
    [llength $::zic_pin_diode_pins] $far $beyond $radius_um]
}
