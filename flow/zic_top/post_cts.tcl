# The top's clock tree, then the common repair
# The tree builder hangs the SRAMs on the macro tree, which carries the
# delay that balances the zones' own insertion: on top-route-4 a history
# SRAM's clock arrived 0.46 ns after its read-data registers at the slow
# corner, and its read path kept only +0.165 to +0.281 ns against the
# specification's 0.3 ns SRAM margin (flat-2). Each SRAM's clock pin is
# moved to a buffer of its own on the register tree, driven from the input
# net of the register leaf buffer nearest the pin, so that it is clocked
# with the registers around it.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster sg13g2_buf_16]

proc ::zic_pin_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

# Register-tree leaf buffers
set leaves {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_leaf_*_clk_regs [$inst getName]] } {
    lappend leaves $inst
  }
}
if { [llength $leaves] == 0 } {
  error "post_cts: no register-tree leaf buffer (clkbuf_leaf_*_clk_regs)"
}

set moved 0
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  set old_net [$clock_pin getNet]
  lassign [::zic_pin_xy $clock_pin] pin_x pin_y
  # Nearest leaf buffer
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  # Tap the tree two levels above the leaf
  # The read path from the history macros kept +0.124 to +0.265 ns against
  # the 0.3 ns SRAM margin with the leaf's timing (flat-5), while their
  # write paths keep over 3.6 ns. An earlier macro clock moves slack from
  # the write side to the read side.
  set tap $best
  for {set level 0} {$level < 2} {incr level} {
    set upstream_driver ""
    foreach iterm [[[$tap findITerm A] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set upstream_driver [$iterm getInst]
      }
    }
    if { $upstream_driver == "" || ![string match clkbuf_* [$upstream_driver getName]] } {
      break
    }
    set tap $upstream_driver
  }
  set source_net [[$tap findITerm A] getNet]
  # A buffer of its own beside the clock pin
  set name "clkbuf_sram_$moved"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $pin_x [expr { max($pin_y - 10000, 0) }]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm X] connect $new_net
  $clock_pin disconnect
  $clock_pin connect $new_net
  puts "post_cts: [$inst getName]/A_CLK from [$old_net getName] to [$tap getName]'s input [$source_net getName], $level levels above [$best getName], [expr { $best_distance / 1000.0 }] um away"
  incr moved
  # Remove the macro-tree buffers that now drive nothing
  set net $old_net
  while { $net != "NULL" } {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || [llength [$net getBTerms]] > 0 || $driver == ""
         || ![regexp {^(clkbuf|delaybuf)_} [$driver getName]] } {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    puts "post_cts: removed [$driver getName], which drove nothing"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}
puts "post_cts: moved $moved SRAM clock pins to the register tree"
if { $moved != 5 } {
  error "post_cts: expected the top's 5 SRAMs, moved $moved"
}

# Repeat the clock nets over the load target
source [file join [file dirname [file normalize [info script]]] clock_nets.tcl]
set_propagated_clock [all_clocks]
::zic_repeat_clock_nets 0.25 $::env(CAP_MARGIN)

# Balance the zones' clock pins with the top's registers
# The tree builder balanced the zones' pins against the register tree with
# its own delay model. On top-route-9 the top's registers then saw clk at
# 4.45 ns and the zones' registers at 3.11 to 3.55 ns (slow corner). Each
# zone's pin is delayed by a buffer chain until it is reached earlier than
# the top's mean register arrival by the zone's own mean insertion delay,
# which the zone's views record for each corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set insertion ""
set view_stage ""
set clock_file $::env(ZIC_ZONE_VIEWS)/zic_zone_slow_clock.txt
set clock_in [open $clock_file]
foreach line [split [read $clock_in] "\n"] {
  switch -- [lindex $line 0] {
    clk { set insertion [lindex $line 1] }
    stage { set view_stage [lindex $line 1] }
  }
}
close $clock_in
if { $insertion == "" } {
  error "post_cts: no clk insertion delay in $clock_file"
}
if { $view_stage != "6_final" } {
  error "post_cts: the zone's views come from $view_stage, which has no clock tree"
}

proc ::zic_top_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock clk] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if { [$master isBlock] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" || $arrival > 1e6 } {
      continue
    }
    set sum [expr { $sum + $arrival }]
    incr count
  }
  if { $count == 0 } {
    error "post_cts: no register of clk is timed"
  }
  return [expr { $sum / $count }]
}

proc ::zic_insert_clock_buffer { iterm master name x y } {
  set block [ord::get_db_block]
  set upstream [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm X] connect $net
  $iterm connect $net
  return $buffer
}

set top_mean [::zic_top_register_mean]
set pin_master [$db findMaster sg13g2_buf_16]
set chain_master [$db findMaster sg13g2_buf_2]
foreach zone {u_zone0 u_zone1 u_zone2 u_zone3} {
  set zone_inst [$block findInst $zone]
  set pin_term [$zone_inst findITerm clk]
  set before [get_property [get_pins $zone/clk] arrival_max_rise]
  set target [expr { $top_mean - $insertion }]
  set head_term $pin_term
  lassign [::zic_pin_xy $pin_term] x y
  if { $y >= [[$zone_inst getBBox] yMax] - 1000 } {
    set y [expr { $y + 10000 }]
  } else {
    set y [expr { $y - 10000 }]
  }
  set added 0
  set arrival $before
  while { $target - $arrival > 0.03 && $added < 40 } {
    set master [expr { $added == 0 ? $pin_master : $chain_master }]
    set buffer [::zic_insert_clock_buffer $head_term $master "clkdly_${zone}_$added" $x $y]
    set head_term [$buffer findITerm A]
    incr added
    estimate_parasitics -placement
    set arrival [get_property [get_pins $zone/clk] arrival_max_rise]
  }
  puts [format "post_cts: %s/clk %.3f -> %.3f ns with %d buffers, target %.3f ns (top registers %.3f, zone insertion %.3f)" \
    $zone $before $arrival $added $target $top_mean $insertion]
  if { $target - $arrival > 0.03 } {
    error "post_cts: $zone/clk stays [format %.3f [expr { $target - $arrival }]] ns short of its target"
  }
}
puts [format "post_cts: top registers' mean clk arrival after balancing %.3f ns" [::zic_top_register_mean]]
set over [::zic_repeat_clock_nets 0.25 $::env(CAP_MARGIN)]
if { $over > 0 } {
  puts "post_cts: $over clock nets stay over the load target"
}

if { ![info exists ::env(ZIC_POST_CTS_MOVE_ONLY)] } {
  source [file join [file dirname [file dirname [file normalize [info script]]]] common post_cts.tcl]
}
