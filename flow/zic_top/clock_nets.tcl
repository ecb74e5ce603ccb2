# Clock nets within the load limit, repeated in the tree
# After the tree is built and its SRAM and zone pins are moved, each clock
# net whose load, in the placement estimate with the flow's 45% margin for
# sign-off's extraction, passes the target gets repeaters of the driver's
# own size: where the wire outweighs the pins, the far loads go behind one
# buffer halfway along a Manhattan path to them, on the nearest placeable
# site; where the pins outweigh the wire, the loads are split into two
# halves, each behind a buffer at its centre. Each new net is treated the
# same way until every net is within the target. On top-route-10 sign-off
# found four clock-tree nets over the 300 fF limit (clkbuf_2_3_1_clk 419.5 fF
# and clkbuf_6_18_0_clk_regs 371 fF at the slow corner), which the ECO's
# split leaves to the tree because their load is mostly wire. The zones'
# clock chains are balanced after this step, so their delay takes in any
# repeater on a zone's branch.

# Placeable rows and obstacles
proc ::zic_cn_read_rows { block } {
  set ::zic_cn_dbu [expr {double([$block getDbUnitsPerMicron])}]
  set ::zic_cn_rows [dict create]
  set ::zic_cn_bottom 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::zic_cn_rows [$box yMin] [list [$box xMin] [$box xMax]]
    set ::zic_cn_height [expr {[$box yMax] - [$box yMin]}]
    set ::zic_cn_bottom [expr {min($::zic_cn_bottom, [$box yMin])}]
  }
  set ::zic_cn_obstacles {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend ::zic_cn_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::zic_cn_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A point in database units on a row, 4 um clear of row ends and obstacles
proc ::zic_cn_placeable { x y } {
  set margin [expr {round(4.0 * $::zic_cn_dbu)}]
  set index [expr {int(floor(double($y - $::zic_cn_bottom) / $::zic_cn_height))}]
  set key [expr {round($::zic_cn_bottom + $index * $::zic_cn_height)}]
  if { ![dict exists $::zic_cn_rows $key] } {
    return 0
  }
  set inside 0
  foreach span [dict get $::zic_cn_rows $key] {
    lassign $span low high
    if { $x >= $low + $margin && $x <= $high - $margin } {
      set inside 1
      break
    }
  }
  if { !$inside } {
    return 0
  }
  foreach box $::zic_cn_obstacles {
    lassign $box lx ly ux uy
    if { $x > $lx - $margin && $x < $ux + $margin && $y > $ly - $margin && $y < $uy + $margin } {
      return 0
    }
  }
  return 1
}

# The placeable point nearest to the middle of either Manhattan path from
# one point to another, within the middle half of the path
proc ::zic_cn_midpoint { x0 y0 x1 y1 } {
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  if { $length == 0 } {
    return [list $x0 $y0]
  }
  set step [expr {max(1000, int($length / 100))}]
  for { set offset 0 } { $offset <= $length / 4 } { incr offset $step } {
    foreach sign {1 -1} {
      set distance [expr {$length / 2 + $sign * $offset}]
      # x first, then y; and y first, then x
      foreach order {xy yx} {
        if { $order == "xy" } {
          if { $distance <= abs($dx) } {
            set px [expr {$x0 + ($dx < 0 ? -$distance : $distance)}]
            set py $y0
          } else {
            set px $x1
            set py [expr {$y0 + ($dy < 0 ? -1 : 1) * ($distance - abs($dx))}]
          }
        } else {
          if { $distance <= abs($dy) } {
            set px $x0
            set py [expr {$y0 + ($dy < 0 ? -$distance : $distance)}]
          } else {
            set px [expr {$x0 + ($dx < 0 ? -1 : 1) * ($distance - abs($dy))}]
            set py $y1
          }
        }
        if { [::zic_cn_placeable $px $py] } {
          return [list $px $py]
        }
      }
    }
  }
  return {}
}

proc ::zic_cn_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

# Load of a net in pF at the slow corner, with the margin on its wire, and
# the share of its pins
proc ::zic_cn_load { net_name margin } {
  set net [sta::find_net $net_name]
  set pins [expr {[$net pin_capacitance [sta::cmd_scene] max] * 1e12}]
  set wire [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e12}]
  return [list [expr {$pins + $wire * (1.0 + $margin / 100.0)}] $pins]
}

# The placeable point nearest to a point
proc ::zic_cn_near { x y } {
  if { [::zic_cn_placeable $x $y] } {
    return [list $x $y]
  }
  for { set radius 2000.0 } { $radius < 400000.0 } { set radius [expr {$radius * 1.2}] } {
    for { set step 0 } { $step < 48 } { incr step } {
      set angle [expr {$step * 3.14159265 / 24}]
      set px [expr {round($x + $radius * cos($angle))}]
      set py [expr {round($y + $radius * sin($angle))}]
      if { [::zic_cn_placeable $px $py] } {
        return [list $px $py]
      }
    }
  }
  return {}
}

# Put a buffer of the driver's size before a set of loads
proc ::zic_cn_buffer { net driver loads x y } {
  set block [ord::get_db_block]
  set master [[$driver getInst] getMaster]
  set buffer_name "clkrep_$::zic_cn_count"
  incr ::zic_cn_count
  set buffer [odb::dbInst_create $block $master $buffer_name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "${buffer_name}_net"]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  foreach load $loads {
    $load disconnect
    $load connect $new_net
  }
  return $buffer_name
}

proc ::zic_repeat_clock_nets { target_pf margin } {
  set block [ord::get_db_block]
  ::zic_cn_read_rows $block
  if { ![info exists ::zic_cn_count] } {
    set ::zic_cn_count 0
  }
  set first $::zic_cn_count
  estimate_parasitics -placement
  set work {}
  foreach net [$block getNets] {
    if { [$net getSigType] == "CLOCK" } {
      lappend work [$net getName]
    }
  }
  set left {}
  while { [llength $work] > 0 } {
    set name [lindex $work 0]
    set work [lrange $work 1 end]
    set rounds 0
    while { 1 } {
      lassign [::zic_cn_load $name $margin] load pins
      if { $load <= $target_pf } {
        break
      }
      set net [$block findNet $name]
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        } else {
          lappend loads $iterm
        }
      }
      if { $driver == "" || [llength $loads] < 1 || [llength [$net getBTerms]] > 0 || $rounds >= 8 } {
        lappend left [format "%s %.1f fF" $name [expr {$load * 1000}]]
        break
      }
      lassign [::zic_cn_xy $driver] x0 y0
      if { [llength $loads] >= 4 && $pins > 0.5 * $load } {
        # Pins outweigh the wire: two halves, split across the wider
        # spread, each behind a buffer at its centre
        set points {}
        foreach iterm $loads {
          lappend points [list $iterm {*}[::zic_cn_xy $iterm]]
        }
        set xs [lsort -integer [lmap p $points {lindex $p 1}]]
        set ys [lsort -integer [lmap p $points {lindex $p 2}]]
        set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
        set points [lsort -integer -index $axis $points]
        set half [expr {[llength $points] / 2}]
        set names {}
        foreach group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
          set sx 0
          set sy 0
          foreach p $group {
            set sx [expr {$sx + [lindex $p 1]}]
            set sy [expr {$sy + [lindex $p 2]}]
          }
          set point [::zic_cn_near [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
          if { $point == {} } {
            continue
          }
          set buffer_name [::zic_cn_buffer $net $driver [lmap p $group {lindex $p 0}] {*}$point]
          lappend names $buffer_name
          lappend work "${buffer_name}_net"
        }
        puts [format "clock nets: %s %.1f fF (pins %.1f fF, %d loads) split into two halves behind %s" \
          $name [expr {$load * 1000}] [expr {$pins * 1000}] [llength $loads] $names]
      } else {
        # The wire outweighs the pins: the far loads, those beyond the middle
        # of the nearest and the farthest load's distance, go behind one
        # buffer halfway to their centre
        set distances {}
        foreach iterm $loads {
          lassign [::zic_cn_xy $iterm] x y
          lappend distances [list $iterm [expr {abs($x - $x0) + abs($y - $y0)}] $x $y]
        }
        set distances [lsort -real -index 1 $distances]
        set near_distance [lindex $distances 0 1]
        set far_distance [lindex $distances end 1]
        set middle [expr {($near_distance + $far_distance) / 2.0}]
        set far {}
        set sx 0
        set sy 0
        foreach entry $distances {
          if { [lindex $entry 1] >= $middle } {
            lappend far [lindex $entry 0]
            set sx [expr {$sx + [lindex $entry 2]}]
            set sy [expr {$sy + [lindex $entry 3]}]
          }
        }
        set x1 [expr {round($sx / [llength $far])}]
        set y1 [expr {round($sy / [llength $far])}]
        set point [::zic_cn_midpoint $x0 $y0 $x1 $y1]
        if { $point == {} || $far_distance < 100 * $::zic_cn_dbu } {
          lappend left [format "%s %.1f fF (farthest load %.0f um away)" $name [expr {$load * 1000}] \
            [expr {$far_distance / $::zic_cn_dbu}]]
          break
        }
        set buffer_name [::zic_cn_buffer $net $driver $far {*}$point]
        puts [format "clock nets: %s %.1f fF, %d of %d loads (%.0f to %.0f um from the driver) behind %s at (%.1f, %.1f) um" \
          $name [expr {$load * 1000}] [llength $far] [llength $loads] [expr {$middle / $::zic_cn_dbu}] \
          [expr {$far_distance / $::zic_cn_dbu}] $buffer_name \
          [expr {[lindex $point 0] / $::zic_cn_dbu}] [expr {[lindex $point 1] / $::zic_cn_dbu}]]
        lappend work "${buffer_name}_net"
      }
      incr rounds
      estimate_parasitics -placement
    }
  }
  puts "clock nets: [expr {$::zic_cn_count - $first}] repeaters"
  foreach entry $left {
    puts "clock nets: left over the target: $entry"
  }
  return [llength $left]
}
