# Hold at the top against the zones' early output budgets
#
# A zone promises, by its port budgets (the zone's sign-off configuration,
# [[timing.port]] output_ns and output_pct), that an output changes no
# earlier than the mean clock arrival at its registers plus the budget's
# minimum, which is 0.0 ns for every group. Flat timing
# (scripts/flat_timing.py, check budgets) holds the top to that promise:
#   margin = mean arrival + hold uncertainty - minimum - the earliest time
#            that the top's capturing register allows at the zone's pin
# The zone's Liberty view gives the top the zone's real clock-to-output,
# which is later than the budget, so the top's own hold repair can leave a
# capture too close: on top-route-12, u_zone3 zs_drained missed the budget
# by 0.023 ns at the fast corner (the hub's register clocked 0.153 ns after
# that zone's mean, with 0.02 ns of wire between them).
#
# Before hold repair, each zone output's minimum delay from its clock pin
# is annotated at the fast corner, where these margins are smallest, so that
# its early arrival is the budget's earliest change:
#   early arrival at the zone's clock pin / early derate  (the mean of the
#       early and late arrivals, which flat timing takes)
#   + the view's mean register insertion / late derate  (the view records
#       late arrivals)
#   + minimum (0.0) - hold uncertainty - ECO_BUDGET_ALLOWANCE
# An output whose view is already earlier keeps the view. The derates also
# scale the annotated delay, so its effect is measured and set once more.
# Hold repair then buffers the top's side wherever the budget is short.

proc ::zic_sdc_value { pattern what } {
  set stream [open $::env(SCAN_SDC_FILE)]
  set text [read $stream]
  close $stream
  if { ![regexp -line $pattern $text -> value] } {
    error "ECO budgets: [file tail $::env(SCAN_SDC_FILE)] gives no $what"
  }
  return $value
}

# The minimum delay of every arc from one pin to another at one corner
# (OpenSTA's set_arc_delay; this OpenROAD has no set_annotated_delay)
proc ::zic_set_min_arc_delay { from_pin to_pin corner delay } {
  set scene [sta::find_scene $corner]
  if { $scene == "NULL" } {
    error "ECO budgets: no corner $corner"
  }
  set count 0
  foreach edge [get_timing_edges -from $from_pin -to $to_pin] {
    foreach arc [$edge timing_arcs] {
      sta::set_arc_delay $edge $arc $scene min [sta::time_ui_sta $delay]
      incr count
    }
  }
  if { $count == 0 } {
    error "ECO budgets: no arc from [get_full_name $from_pin] to [get_full_name $to_pin]"
  }
}

proc ::zic_zone_budget_annotate {} {
  set corner fast
  set views $::env(ZIC_ZONE_VIEWS)
  set allowance $::env(ECO_BUDGET_ALLOWANCE)
  set uncertainty [::zic_sdc_value {^set_clock_uncertainty -hold ([0-9.]+) \[get_clocks clk\]} \
    "hold uncertainty of clk"]
  set early_derate [::zic_sdc_value {^set_timing_derate -early -cell_delay ([0-9.]+)\s*$} "early cell derate"]
  set late_derate [::zic_sdc_value {^set_timing_derate -late -cell_delay ([0-9.]+)\s*$} "late cell derate"]

  set means [dict create]
  set path $views/zic_zone_${corner}_clock.txt
  if { ![file exists $path] } {
    error "ECO budgets: no $path"
  }
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if { [llength $line] == 3 && [lindex $line 0] in {clk ring_clk} } {
      dict set means [lindex $line 0] [lindex $line 1]
    }
  }
  close $stream
  if { [dict size $means] != 2 } {
    error "ECO budgets: $path gives no mean arrival of clk and ring_clk"
  }

  set ::zic_budget_pins {}
  set zones [get_cells -filter "ref_name == zic_zone" *]
  if { [llength $zones] == 0 } {
    error "ECO budgets: no zic_zone instance"
  }
  foreach zone $zones {
    set name [get_full_name $zone]
    dict for {clock mean} $means {
      set clock_pin [get_pins $name/$clock]
      set clock_early [get_property $clock_pin arrival_min_rise]
      set target [expr { $clock_early / $early_derate + $mean / $late_derate - $uncertainty - $allowance }]
      set want [expr { $target - $clock_early }]
      set pins {}
      set earlier 0
      foreach pin [get_pins $name/*] {
        if { [get_property $pin direction] != "output" } {
          continue
        }
        if { [llength [get_timing_edges -from $clock_pin -to $pin]] == 0 } {
          continue
        }
        set view [expr { [get_property $pin arrival_min_rise] - $clock_early }]
        if { $view <= $want } {
          incr earlier
          continue
        }
        lappend pins [list $pin $view]
      }
      if { [llength $pins] == 0 } {
        puts "ECO budgets: $name $clock: no output to annotate ($earlier already earlier)"
        continue
      }
      # Set, measure the effect of the derates on one pin, and set again
      set delay $want
      foreach entry $pins {
        ::zic_set_min_arc_delay $clock_pin [lindex $entry 0] $corner $delay
      }
      set probe [lindex $pins 0 0]
      set seen [expr { [get_property $probe arrival_min_rise] - $clock_early }]
      if { $seen <= 0 } {
        error "ECO budgets: [get_full_name $probe] arrives [format %.4f $seen] ns after its clock pin"
      }
      set delay [expr { $want * $want / $seen }]
      foreach entry $pins {
        ::zic_set_min_arc_delay $clock_pin [lindex $entry 0] $corner $delay
        lappend ::zic_budget_pins [lindex $entry 0]
      }
      set seen [expr { [get_property $probe arrival_min_rise] - $clock_early }]
      set views_min [tcl::mathfunc::min {*}[lmap entry $pins {lindex $entry 1}]]
      puts [format "ECO budgets: %s %s: %d outputs from %.4f ns after the clock pin (view's earliest %.4f ns), %d already earlier; clock pin %.4f, mean insertion %.4f" \
        $name $clock [llength $pins] $seen $views_min $earlier $clock_early $mean]
    }
  }
  puts "ECO budgets: [llength $::zic_budget_pins] zone outputs annotated"
  puts "ECO budgets: before hold repair"
  ::zic_zone_budget_report
}

proc ::zic_zone_budget_report {} {
  set worst ""
  foreach path [find_timing_paths -through $::zic_budget_pins -path_delay min -group_path_count 20 \
                  -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst == "" } {
    error "ECO budgets: no hold path through the annotated zone outputs"
  }
  puts [format "ECO budgets: worst hold slack through the annotated zone outputs %.4f ns" $worst]
}
