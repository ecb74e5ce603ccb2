# Flat timing session, one mode and one corner
fconfigure stdout -buffering line

# Inputs from the driver, scripts/flat_timing.py
proc setting {name} {
  if {![info exists ::env(FLAT_$name)]} {
    error "FLAT_$name is not set"
  }
  return $::env(FLAT_$name)
}

# Records for the driver, which fails on any other line
proc emit {args} {
  puts "flat: [join $args \t]"
}

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

proc name {object} {
  return [get_full_name $object]
}

proc require_file {path} {
  if {![file readable $path]} {
    error "missing file $path"
  }
}

# Leaf pins on each side of a zone port
proc leaf_pins {port} {
  set inside {}
  set outside {}
  set zone [name [get_cells -of_objects $port]]
  set pins [[get_nets -of_objects $port] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    if {[string match $zone/* [name $pin]]} {
      lappend inside $pin
    } else {
      lappend outside $pin
    }
  }
  $pins finish
  return [list $inside $outside]
}

proc pick {pins direction} {
  return [lmap pin $pins { if {[get_property $pin direction] ne $direction} continue; set pin }]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc extreme {function values} {
  set values [lmap value $values { if {![finite $value]} continue; set value }]
  if {![llength $values]} {
    return none
  }
  return [format %.4f [tcl::mathfunc::$function {*}$values]]
}

# The value that case analysis or a tie holds on every pin, or X
proc constant {pins} {
  set values [lsort -unique [lmap pin $pins { sta::pin_sim_logic_value $pin }]]
  if {[llength $values] == 1 && $values in {0 1}} {
    return $values
  }
  return X
}

proc arrivals {pins side} {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      lappend values [get_property $pin arrival_${side}_$edge]
    }
  }
  return $values
}

# Required time at a pin on the worst path through a zone output. The slack
# of the pin itself would also count the zone's own paths from its driver.
proc port_required {port pins side} {
  set worst ""
  foreach end [find_timing_paths -through $port -path_delay $side -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return none
  }
  set slack [get_property $worst slack]
  foreach point [get_property $worst points] {
    if {[get_property $point pin] in $pins} {
      set arrival [get_property $point arrival]
      if {$side eq "max"} {
        return [format %.4f [expr {$arrival + $slack}]]
      }
      return [format %.4f [expr {$arrival - $slack}]]
    }
  }
  error "the worst $side path through [name $port] misses its boundary pins"
}

set mode [setting MODE]
set corner [setting CORNER]
set zones [setting ZONES]
set macros [setting MACROS]
set checks [setting CHECKS]
set report_dir [setting REPORTS]
file mkdir $report_dir
emit session $mode $corner
set started [clock milliseconds]

# Read the libraries of the corner
foreach library [setting LIBERTY] {
  require_file $library
  read_liberty $library
}

# Link both levels
require_file [setting ZONE_NETLIST]
require_file [setting TOP_NETLIST]
read_verilog [setting ZONE_NETLIST]
read_verilog [setting TOP_NETLIST]
if {![link_design zic_top]} {
  error "link_design zic_top failed"
}
foreach zone $zones {
  set cell [get_cells -quiet $zone]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "zic_zone"} {
    error "instance $zone of zic_zone not found"
  }
  if {[get_property $cell is_hierarchical] != 1} {
    error "$zone is linked as a leaf cell, not as the zone netlist"
  }
}
emit linked [llength [get_cells -hierarchical *]] instances

# Read the parasitics of each level
proc read_parasitics {spef {path ""}} {
  require_file $spef
  if {$path eq ""} {
    set done [read_spef $spef]
  } else {
    set done [read_spef -path $path $spef]
  }
  if {$done == 0} {
    error "read_spef $spef failed"
  }
}
proc read_all_parasitics {} {
  read_parasitics [setting TOP_SPEF]
  foreach zone $::zones {
    read_parasitics [setting ZONE_SPEF] $zone
  }
}
read_all_parasitics
emit parasitics_read [expr {([clock milliseconds] - $started) / 1000.0}]

# Record the top's derates, uncertainties and limit for the comparison with the zone
set top_settings {}
foreach command {set_timing_derate set_clock_uncertainty set_max_capacitance} {
  rename $command real_$command
  proc $command {args} [format {
    lappend ::top_settings [list %1$s $args]
    real_%1$s {*}$args
  } $command]
}

# Count the top's port delays from the top's own registers
# The top's sign-off reads each zone and SRAM as a macro, so at_mean_arrival
# there averages over the top's registers alone. Flat, the zones' registers
# would count too and move every top port's reference to a zone register,
# whose clock arrives about 1 ns before the top's (flat-4). The helper is
# wrapped each time an SDC sources it.
proc top_registers_only {} {
  if {[info commands ::clock_arrival::latencies_flat] ne ""} {
    rename ::clock_arrival::latencies_flat {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::latencies_flat
  proc ::clock_arrival::latencies {{skip {}}} {
    set kept {}
    dict for {clock pins} [::clock_arrival::latencies_flat $skip] {
      dict for {pin corners} $pins {
        set full [sta::get_full_name $pin]
        set inside 0
        foreach zone $::zones {
          if {[string match $zone/* $full]} {
            set inside 1
          }
        }
        if {$inside || [[[$pin instance] cell] name] in $::macros} {
          continue
        }
        dict set kept $clock $pin $corners
      }
    }
    return $kept
  }
}
rename source source_unwrapped
proc source {args} {
  set result [uplevel 1 [list source_unwrapped {*}$args]]
  if {[file normalize [lindex $args end]] eq "/opt/signoff/sdc.tcl"} {
    top_registers_only
  }
  return $result
}

# Read the top's constraints with the tree built
set ::clock_tree_built 1
foreach sdc [setting TOP_SDC] {
  require_file $sdc
  source $sdc
}
rename source {}
rename source_unwrapped source
foreach command {set_timing_derate set_clock_uncertainty set_max_capacitance} {
  rename $command {}
  rename real_$command $command
}
set_propagated_clock [all_clocks]

# Zone constraints inside each instance
source [file join [file dirname [info script]] flat_zone_constraints.tcl]
foreach zone $zones {
  foreach sdc [setting ZONE_SDC] {
    zone_constraints::apply $zone $sdc $top_settings
  }
}

# Read the parasitics again, since set_load came after them. A second
# read_spef replaces every annotation, so the zones are read again too.
read_all_parasitics
emit constrained [expr {([clock milliseconds] - $started) / 1000.0}]

# Check that every loaded net has parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line eq "" || [string match Found* $line]} {
    continue
  }
  set driver [get_pins -quiet $line]
  if {[llength $driver] != 1} {
    lappend missing $line
    continue
  }
  set loads 0
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL}} {
    incr unloaded
    continue
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      incr loads
    }
  }
  $pins finish
  if {$loads} {
    lappend missing $line
    if {[llength $missing] >= 10} {
      break
    }
  } else {
    incr unloaded
  }
}
emit unannotated_unloaded $unloaded
if {[llength $missing]} {
  error "loaded nets without parasitics, first at [join $missing {, }]"
}

# Time the design
sta::worst_slack_cmd max
emit timed [expr {([clock milliseconds] - $started) / 1000.0}]

# Slack
if {"slack" in $checks} {
  foreach side {max min} {
    emit slack $side [ns [sta::worst_slack_cmd $side]] [ns [sta::total_negative_slack_cmd $side]] \
      [sta::endpoint_violation_count $side]
    foreach end [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] {
      emit path $side [format %.4f [get_property $end slack]] \
        [name [get_property $end startpoint]] [name [get_property $end endpoint]]
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text \n] {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> found]} {
      set count $found
    }
  }
  emit unconstrained $count
  set stream [open $report_dir/unconstrained.rpt w]
  puts $stream $text
  close $stream
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/hold.rpt
}

# Mean latency of the active clock edge over a zone's registers, macros left out
proc zone_latency {zone} {
  global macros
  set found {}
  foreach pin [all_registers -clock_pins] {
    set full [name $pin]
    if {![string match $zone/* $full]} {
      continue
    }
    set cell [lindex [get_cells -of_objects $pin] 0]
    if {[get_property $cell ref_name] in $macros} {
      continue
    }
    set edge rise
    if {[string match *_N [get_property $pin name]]} {
      set edge fall
    }
    foreach clock [get_property $pin clocks] {
      set offset [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![finite $early] || ![finite $late]} {
        continue
      }
      dict lappend found [get_name $clock] [expr {($early + $late) / 2.0 - $offset}]
    }
  }
  set means {}
  dict for {clock values} $found {
    dict set means $clock [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
  }
  return $means
}

# Arrivals and required times at the zone ports
if {"budgets" in $checks} {
  foreach {key pin} [array get ::clock_arrival::chosen] {
    emit top_reference {*}[split $key ,]
  }
  foreach clock [all_clocks] {
    emit period [get_name $clock] [get_property $clock period]
  }
  foreach entry $top_settings {
    lassign $entry command arguments
    if {$command ne "set_clock_uncertainty"} {
      continue
    }
    lassign [zone_constraints::parse $arguments {}] options objects
    lassign $objects value clocks
    foreach side {setup hold} {
      set both [expr {![dict exists $options -setup] && ![dict exists $options -hold]}]
      if {$both || [dict exists $options -$side]} {
        foreach clock $clocks {
          emit uncertainty [get_name $clock] $side $value
        }
      }
    }
  }
  foreach zone $zones {
    dict for {clock mean} [zone_latency $zone] {
      emit reference $zone $clock [format %.4f [lindex $mean 0]] [lindex $mean 1]
    }
    foreach port [get_pins $zone/*] {
      set port_name [get_property $port name]
      lassign [leaf_pins $port] inside outside
      if {[get_property $port direction] eq "input"} {
        set late [extreme max [arrivals [pick $inside input] max]]
        set early [extreme min [arrivals [pick $outside output] min]]
        emit port $zone $port_name input [constant [pick $inside input]] $early $late
      } else {
        set late [port_required $port [pick $inside output] max]
        set early [port_required $port [pick $outside input] min]
        emit port $zone $port_name output [constant [pick $inside output]] $early $late
      }
    }
  }
}

# Setup slack into and out of every SRAM macro
if {"sram" in $checks} {
  set count 0
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] ni $macros} {
      continue
    }
    incr count
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    set outputs [get_pins -of_objects $cell -filter "direction==output"]
    foreach side {in out} pins [list $inputs $outputs] {
      if {$side eq "in"} {
        set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1]
      } else {
        set ends [find_timing_paths -through $pins -path_delay max -group_path_count 1]
      }
      set worst ""
      foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
          set worst $end
        }
      }
      if {$worst eq ""} {
        emit sram [name $cell] [get_property $cell ref_name] $side none
      } else {
        emit sram [name $cell] [get_property $cell ref_name] $side [format %.4f [get_property $worst slack]] \
          [name [get_property $worst startpoint]] [name [get_property $worst endpoint]]
      }
    }
  }
  emit sram_count $count
}

# With FLAT_TRACE (pins), the worst hold path through each pin with its
# clocks expanded, and each zone's mean register clock arrival, into
# trace.rpt of the session's folder
if {[info exists ::env(FLAT_TRACE)] && $::env(FLAT_TRACE) ne ""} {
  set trace_file $report_dir/trace.rpt
  set stream [open $trace_file w]
  puts $stream "# Worst hold paths through [llength $::env(FLAT_TRACE)] pins, $mode mode, $corner corner (scripts/flat_timing.tcl)"
  foreach zone $zones {
    puts $stream "mean clock arrival at the registers of $zone: [zone_latency $zone]"
  }
  close $stream
  foreach name $::env(FLAT_TRACE) {
    set pins [get_pins $name]
    if {[llength $pins] == 0} {
      error "flat-trace: no pin $name"
    }
    report_checks -through $pins -path_delay min -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 4 >> $trace_file
  }
  emit trace $trace_file
}

emit done [expr {([clock milliseconds] - $started) / 1000.0}]
