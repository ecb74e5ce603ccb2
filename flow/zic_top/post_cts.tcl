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
  set source_net [[$best findITerm A] getNet]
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
  puts "post_cts: [$inst getName]/A_CLK from [$old_net getName] to [$best getName]'s input [$source_net getName], [expr { $best_distance / 1000.0 }] um away"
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

if { ![info exists ::env(ZIC_POST_CTS_MOVE_ONLY)] } {
  source [file join [file dirname [file dirname [file normalize [info script]]]] common post_cts.tcl]
}
