# Hub registers
# Global placement pulls the broadcast's R2 registers and the egress's zone
# registers 650 to 840 um east of the hub, towards the rest of their logic
# (top-place-1). They are moved here to a box at the point where the four
# zones' port corners meet, so that the four zones' broadcast and output
# wires are alike. The registers are found by query: every flop on a net of
# a zone's bc_*, zo_* or zs_* pin, directly or through one buffer, and every
# cell of the egress, whose skid registers sit behind the round-robin merge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::zic_is_flop { inst } {
  expr { [[$inst getMaster] findMTerm CLK] != "NULL" }
}

proc ::zic_is_buffer { inst } {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# Find the hub's flops
set zones {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "zic_zone" } {
    lappend zones $inst
  }
}
if { [llength $zones] != 4 } {
  error "hub: expected 4 zones, found [llength $zones]"
}
set hub_flops [dict create]
set hub_buffers [dict create]
foreach zone $zones {
  foreach iterm [$zone getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^(bc|zo|zs)_} $pin] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set nets [list $net]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { [::zic_is_buffer $inst] } {
        if { [$other isOutputSignal] && ![string match u_egress/* [$inst getName]] } {
          dict set hub_buffers [$inst getName] $inst
        }
        foreach buffer_term [$inst getITerms] {
          set other_net [$buffer_term getNet]
          if { $other_net != "NULL" && $other_net != $net && [$other_net getSigType] ni {POWER GROUND} } {
            lappend nets $other_net
          }
        }
      }
    }
    foreach search_net $nets {
      foreach other [$search_net getITerms] {
        set inst [$other getInst]
        if { [::zic_is_flop $inst] } {
          dict set hub_flops [$inst getName] $inst
        }
      }
    }
  }
}

# Split the hub into the zones' side and the egress
# The broadcast's R2 and the status registers drive or read the same pin of
# all four zones, which lie symmetric about the hub, so they stand in a
# column at the hub. The egress merges the zones' outputs and sends one
# stream east, so it stands east of the column.
set column_cells [dict create]
set egress_cells [dict create]
dict for {name inst} $hub_flops {
  if { ![string match u_egress/* $name] } {
    dict set column_cells $name $inst
  }
}
foreach inst [$block getInsts] {
  if { [string match u_egress/* [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]] } {
    dict set egress_cells [$inst getName] $inst
  }
}

# Bring the buffers in front of the zones' pins along
# Timing-driven global placement buffers each R2 net before the hub move,
# near the flops' first place 700 to 1,400 um east, and one such buffer
# drives the same pin of all four zones (top-route-11, 3_3_place_gp:
# place17637 at x = 2,737 um for bc_beams[17], with the hub at 1,332 um),
# which left the zones' mean paths 746 to 1,337 um. A buffer that drives a
# zone's bc_ or zs_ input pin joins the column.
set column_buffers 0
dict for {name inst} $hub_buffers {
  if { ![dict exists $column_cells $name] } {
    dict set column_cells $name $inst
    incr column_buffers
  }
}
puts "hub: $column_buffers buffers in front of the zones' pins join the column"

# Bring each column flop's input logic along
# With the flops alone at the hub, R2's hold multiplexers stayed about 700 um
# east, and the repair after placement buffered each R2 net towards them
# before the zones' pins (top-route-10: mean R2-to-pin paths of 1,321, 774,
# 1,490 and 852 um for zones 0 to 3). A cell that drives a column flop's D
# pin and nothing else joins the column, and so does, one level further, a
# cell that drives only such a cell.
set column_inputs 0
proc ::zic_sole_driver { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    return ""
  }
  set driver ""
  set loads 0
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set driver [$other getInst]
    } else {
      incr loads
    }
  }
  if { $driver == "" || $loads != 1 || [llength [$net getBTerms]] > 0
       || [string match u_egress/* [$driver getName]] } {
    return ""
  }
  set master [$driver getMaster]
  if { [$master isBlock] || [$master findMTerm CLK] != "NULL"
       || [string match sg13g2_tie* [$master getName]] } {
    return ""
  }
  return $driver
}
dict for {name inst} [dict create {*}$column_cells] {
  set d_term [$inst findITerm D]
  if { $d_term == "NULL" } {
    continue
  }
  set first [::zic_sole_driver $d_term]
  if { $first == "" || [dict exists $column_cells [$first getName]] } {
    continue
  }
  dict set column_cells [$first getName] $first
  incr column_inputs
  foreach input [$first getITerms] {
    if { [$input isInputSignal] } {
      set second [::zic_sole_driver $input]
      if { $second != "" && ![dict exists $column_cells [$second getName]] } {
        dict set column_cells [$second getName] $second
        incr column_inputs
      }
    }
  }
}
puts "hub: $column_inputs input cells join the column flops"

# Find each cell's tie cells
# Every flop without a reset has a tie cell of its own on RESET_B. Global
# placement left them 900 um east, and their wires crossed the band, so each
# tie cell is put beside its flop.
set ties [dict create]
foreach group [list $column_cells $egress_cells] {
  dict for {name inst} $group {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      foreach other [$net getITerms] {
        set tie [$other getInst]
        if { [string match sg13g2_tie* [[$tie getMaster] getName]] } {
          dict lappend ties $name $tie
        }
      }
    }
  }
}
set count [expr { [dict size $column_cells] + [dict size $egress_cells] }]
if { [dict size $column_cells] < 100 } {
  error "hub: found only [dict size $column_cells] flops on the zones' functional pins"
}

# Find the hub and the band's free rows
# The rows within 40 um of the zones' edges stay free for the wires that
# leave the zones' pins.
set west_x_max 0
set east_x_min 1e12
set band_south 0
set band_north 1e12
foreach zone $zones {
  set box [$zone getBBox]
  if { [$box xMin] < 100 * $dbu } {
    set west_x_max [expr { max($west_x_max, [$box xMax]) }]
  } else {
    set east_x_min [expr { min($east_x_min, [$box xMin]) }]
  }
  if { [$box yMin] < 100 * $dbu } {
    set band_south [expr { max($band_south, [$box yMax]) }]
  } else {
    set band_north [expr { min($band_north, [$box yMin]) }]
  }
}
set hub_x [expr { ($west_x_max + $east_x_min) / 2 }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_low [expr { $band_south + 40 * $dbu }]
set row_high [expr { $band_north - 40 * $dbu }]
set row_count [expr { int(($row_high - $row_low) / $row_height) }]

# Width of a block at half density, ties included
proc ::zic_block_width { cells ties row_count } {
  set total 0
  set widest 0
  dict for {name inst} $cells {
    set width [[$inst getMaster] getWidth]
    if { [dict exists $ties $name] } {
      foreach tie [dict get $ties $name] {
        incr width [[$tie getMaster] getWidth]
      }
    }
    incr total $width
    set widest [expr { max($widest, $width) }]
  }
  return [expr { int(1.15 * 2.0 * $total / $row_count) + 2 * $widest }]
}

# Pack a block row by row in global placement's order
# Cells are sorted by their placed y into rows and by their placed x within
# a row, two widths apart, so neighbours stay neighbours; detailed placement
# legalizes them.
proc ::zic_pack { cells ties left width row_low row_count row_height } {
  set names [lsort -command [list ::zic_compare_y $cells] [dict keys $cells]]
  set total 0
  dict for {name inst} $cells {
    incr total [expr { 2 * [[$inst getMaster] getWidth] }]
  }
  set per_row [expr { double($total) / $row_count }]
  set rows {}
  set current {}
  set used 0
  foreach name $names {
    lappend current $name
    incr used [expr { 2 * [[[dict get $cells $name] getMaster] getWidth] }]
    if { $used >= $per_row && [llength $rows] < $row_count - 1 } {
      lappend rows $current
      set current {}
      set used 0
    }
  }
  lappend rows $current
  set row 0
  foreach members $rows {
    set members [lsort -command [list ::zic_compare_x $cells] $members]
    set x $left
    set y [expr { $row_low + $row * $row_height }]
    foreach name $members {
      set inst [dict get $cells $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr { $x + [[$inst getMaster] getWidth] }]
      if { [dict exists $ties $name] } {
        foreach tie [dict get $ties $name] {
          $tie setLocation $x $y
          $tie setPlacementStatus PLACED
          set x [expr { $x + [[$tie getMaster] getWidth] }]
        }
      }
      set x [expr { $x + [[$inst getMaster] getWidth] }]
    }
    if { $x > $left + $width } {
      puts [format "hub: row %d runs %.1f um past its block" $row [expr { ($x - $left - $width) / 1000.0 }]]
    }
    incr row
  }
}

proc ::zic_compare_y { cells a b } {
  set ya [lindex [[dict get $cells $a] getLocation] 1]
  set yb [lindex [[dict get $cells $b] getLocation] 1]
  expr { $ya < $yb ? -1 : ($ya > $yb ? 1 : [string compare $a $b]) }
}

proc ::zic_compare_x { cells a b } {
  set xa [lindex [[dict get $cells $a] getLocation] 0]
  set xb [lindex [[dict get $cells $b] getLocation] 0]
  expr { $xa < $xb ? -1 : ($xa > $xb ? 1 : [string compare $a $b]) }
}

# Report how far global placement had put them
set far 0
foreach group [list $column_cells $egress_cells] {
  dict for {name inst} $group {
    lassign [$inst getLocation] x y
    set far [expr { max($far, abs($x - $hub_x)) }]
  }
}
puts [format "hub: farthest cell %.1f um from the hub before the move" [expr { $far / double($dbu) }]]

# Place the column at the hub and the egress east of it
set column_width [::zic_block_width $column_cells $ties $row_count]
set column_left [expr { $hub_x - $column_width / 2 }]
set egress_width [::zic_block_width $egress_cells $ties $row_count]
set egress_left [expr { $column_left + $column_width + 2 * $dbu }]
::zic_pack $column_cells $ties $column_left $column_width $row_low $row_count $row_height
::zic_pack $egress_cells $ties $egress_left $egress_width $row_low $row_count $row_height
puts [format "hub: %d cells, column of %d at x = %.1f to %.1f um, egress of %d at x = %.1f to %.1f um, rows %.1f to %.1f um" \
  $count [dict size $column_cells] [expr { $column_left / double($dbu) }] \
  [expr { ($column_left + $column_width) / double($dbu) }] [dict size $egress_cells] \
  [expr { $egress_left / double($dbu) }] [expr { ($egress_left + $egress_width) / double($dbu) }] \
  [expr { $row_low / double($dbu) }] [expr { $row_high / double($dbu) }]]
