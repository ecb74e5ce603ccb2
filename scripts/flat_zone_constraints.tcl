# Zone constraints inside one instance of the flat design
namespace eval zone_constraints {
  variable zone ""
  variable line 0
  variable top_settings {}
  variable ports {}
  variable settings {}
  variable failures 0

  proc note {action command reason} {
    variable zone
    variable line
    ::emit zone_sdc $zone $line $command $action $reason
  }

  proc fail {command reason} {
    variable failures
    incr failures
    note mismatch $command $reason
  }

  # Split SDC arguments into flags with values, bare flags and objects
  proc parse {arguments valued} {
    set options {}
    set objects {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
        if {$word in $valued} {
          incr index
          dict lappend options $word [lindex $arguments $index]
        } else {
          dict set options $word 1
        }
      } else {
        lappend objects $word
      }
    }
    return [list $options $objects]
  }

  # Object queries
  proc query {kind arguments} {
    variable zone
    variable ports
    lassign [parse $arguments {-filter -of_objects}] options patterns
    if {[dict exists $options -of_objects] || [dict exists $options -filter]} {
      error "$kind with -of_objects or -filter is not handled"
    }
    set patterns [concat {*}$patterns]
    set found {}
    foreach pattern $patterns {
      switch $kind {
        get_ports {
          set objects [get_pins -quiet $zone/$pattern]
          foreach object $objects {
            dict set ports $object 1
          }
        }
        get_pins {
          set objects [get_pins -quiet $zone/$pattern]
        }
        get_cells {
          set objects [get_cells -quiet $zone/$pattern]
        }
        get_nets {
          set objects [get_nets -quiet $zone/$pattern]
        }
        get_clocks {
          set objects [get_clocks -quiet $pattern]
        }
      }
      if {![llength $objects] && ![dict exists $options -quiet]} {
        error "$kind $pattern matches nothing in $zone"
      }
      lappend found {*}$objects
    }
    return $found
  }

  proc is_port {object} {
    variable ports
    return [dict exists $ports $object]
  }

  # Exceptions, with zone ports turned into points that a path passes
  proc exception {command arguments} {
    lassign [parse $arguments {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}] options values
    set through_first {}
    set through_last {}
    set words {}
    dict for {flag value} $options {
      if {$flag in {-rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
        error "$command $flag is not handled"
      }
      if {$flag ni {-from -to -through}} {
        lappend words $flag
        continue
      }
      foreach objects $value {
        set objects [concat {*}$objects]
        set port_count [llength [lmap object $objects { if {![is_port $object]} continue; set object }]]
        if {$port_count && $port_count != [llength $objects]} {
          error "$command $flag mixes zone ports with other objects"
        }
        if {$flag eq "-through"} {
          lappend through_first -through $objects
        } elseif {$port_count && $flag eq "-from"} {
          set through_first [linsert $through_first 0 -through $objects]
        } elseif {$port_count && $flag eq "-to"} {
          lappend through_last -through $objects
        } else {
          lappend words $flag $objects
        }
      }
    }
    set words [concat $words $through_first $through_last $values]
    $command {*}$words
    set shown {}
    foreach word $words {
      if {[regexp {^_[0-9a-f]+_p_} [lindex $word 0]]} {
        set names [lmap object $word { ::name $object }]
        set label [lindex $names 0]
        if {[llength $names] > 1} {
          append label " and [expr {[llength $names] - 1}] more"
        }
        lappend shown "{$label}"
      } else {
        lappend shown $word
      }
    }
    note applied $command [join $shown " "]
  }

  # Case analysis on zone ports must already hold in the flat design
  proc case_analysis {arguments} {
    variable zone
    lassign $arguments value objects
    set objects [concat {*}$objects]
    set internal {}
    foreach object $objects {
      if {![is_port $object]} {
        lappend internal $object
        continue
      }
      lassign [::leaf_pins $object] inside outside
      foreach pin $inside {
        set seen [sta::pin_sim_logic_value $pin]
        if {$seen ne $value} {
          fail set_case_analysis "[::name $object] is $seen at [::name $pin], the zone expects $value"
          return
        }
      }
      note checked set_case_analysis "[::name $object] is $value in the flat design"
    }
    if {[llength $internal]} {
      set_case_analysis $value $internal
      note applied set_case_analysis "$value on [llength $internal] pins inside $zone"
    }
  }

  # Clocks come from the top; the zone's must be the same clocks at its pins
  proc clock_definition {arguments} {
    lassign [parse $arguments {-name -period -waveform -add}] options objects
    set objects [concat {*}$objects]
    set clock_name [dict get $options -name]
    set period [dict get $options -period]
    foreach object $objects {
      lassign [::leaf_pins $object] inside outside
      foreach pin [::pick $inside input] {
        set names [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {$clock_name ni $names} {
          fail create_clock "[::name $pin] carries [list $names], not $clock_name"
          return
        }
      }
    }
    set clock [get_clocks -quiet $clock_name]
    if {![llength $clock]} {
      fail create_clock "the top has no clock $clock_name"
      return
    }
    if {abs([get_property $clock period] - $period) > 1e-6} {
      fail create_clock "$clock_name has period [get_property $clock period] in the top, $period in the zone"
      return
    }
    note dropped create_clock "$clock_name reaches the zone pins from the top, period $period"
  }

  # Global settings must equal the top's, since one value serves both levels
  proc same_as_top {command arguments} {
    variable top_settings
    set wanted [normalize $arguments]
    foreach entry $top_settings {
      lassign $entry top_command top_arguments
      if {$top_command eq $command && [normalize $top_arguments] eq $wanted} {
        note dropped $command "the top sets the same"
        return
      }
    }
    fail $command "[join $wanted { }] differs from the top"
  }

  # A design-wide limit must equal the top's, since the flat design has one
  proc same_limit {command arguments} {
    variable top_settings
    foreach entry $top_settings {
      lassign $entry top_command top_arguments
      if {$top_command eq $command && [lindex $top_arguments 0] == [lindex $arguments 0]} {
        note dropped $command "the top sets the same limit on every driver"
        return
      }
    }
    fail $command "[lindex $arguments 0] differs from the top"
  }

  proc normalize {arguments} {
    return [lmap word $arguments {
      if {[regexp {^_[0-9a-f]+_p_} [lindex $word 0]]} {
        lsort [lmap object $word { get_name $object }]
      } else {
        set word
      }
    }]
  }

  proc handle {command args} {
    switch $command {
      get_ports - get_pins - get_cells - get_nets - get_clocks {
        return [query $command $args]
      }
      get_property {
        return [get_property {*}$args]
      }
      all_inputs - all_outputs {
        return {}
      }
      current_design {
        return current_design
      }
      set_max_capacitance {
        same_limit $command $args
      }
      at_mean_arrival {
        return [list -clock [lindex $args 0]]
      }
      source {
        if {[file normalize [lindex $args 0]] ne "/opt/signoff/sdc.tcl"} {
          error "source [lindex $args 0] is not handled"
        }
        note dropped source "the top's constraints sourced it already"
      }
      create_clock {
        clock_definition $args
      }
      set_clock_uncertainty - set_timing_derate {
        same_as_top $command $args
      }
      set_case_analysis {
        case_analysis $args
      }
      set_driving_cell - set_load {
        note dropped $command "the zone ports are driven and loaded by the top's cells and wires"
      }
      set_input_delay - set_output_delay {
        note dropped $command "the top's paths replace it; the port budget check compares them"
      }
      set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
        exception $command $args
      }
      default {
        error "SDC command $command is not handled"
      }
    }
  }

  variable commands {
    get_ports get_pins get_cells get_nets get_clocks get_property all_inputs all_outputs
    current_design set_max_capacitance
    at_mean_arrival source create_clock set_clock_uncertainty set_timing_derate
    set_case_analysis set_driving_cell set_load set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path
  }

  # Evaluate the zone's SDC in a child interpreter, one top-level command at
  # a time, so that every SDC command lands in handle. Queries return the flat
  # objects under the instance and exceptions are applied with them. Any other
  # command is dropped with its reason or compared with the flat design, and
  # a command that nothing handles stops the session.
  proc apply {instance sdc top} {
    variable zone $instance
    variable line
    variable top_settings $top
    variable ports {}
    variable commands
    ::require_file $sdc
    set child [interp create]
    foreach command $commands {
      interp alias $child $command {} ::zone_constraints::handle $command
    }
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    set pending ""
    set number 0
    foreach row [split $text \n] {
      incr number
      if {$pending eq ""} {
        set first $number
      }
      append pending $row \n
      if {![info complete $pending]} {
        continue
      }
      if {[string trim $pending] ne "" && ![string match #* [string trim $pending]]} {
        set line $first
        interp eval $child $pending
      }
      set pending ""
    }
    interp delete $child
    if {[string trim $pending] ne ""} {
      error "$sdc ends inside a command"
    }
  }
}
