# Top timing, functional mode

# Core clock
create_clock -name clk -period 8.68 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Functional mode: scan, test bypasses and the BIST ports of the macros are
# off, as they are whenever the block processes frames.
set_case_analysis 0 [get_ports test_mode]
# The flow leaves scan_en and bist_mode free, so that its repair buffers
# their nets, which reach every scan flop and every macro's BIST enable;
# with the constants the repair skipped them (A_BIST_EN slew 9.75 ns at
# sign-off, top-route-3).
if { ![info exists ::env(ZIC_IN_FLOW)] } {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports bist_mode]
}

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive inputs and load outputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Limit every driver's load. The zones' abstracts carry no limit on their
# outputs, which the zones drive with sg13g2_buf_1 (0.3 pF), so long nets from
# a zone are buffered at the top.
set_max_capacitance 0.3 [current_design]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Filter-bank input stream on clk
set_input_delay {*}$core_clock -max 3.5 [get_ports {fb_in_valid fb_in_data* fb_in_tag*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {fb_in_valid fb_in_data* fb_in_tag*}]
set_output_delay {*}$core_clock -max 3.5 [get_ports fb_in_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports fb_in_ready]

# Filter-bank output stream on clk
set_input_delay {*}$core_clock -max 3.5 [get_ports fb_out_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports fb_out_ready]
set_output_delay {*}$core_clock -max 3.5 [get_ports {fb_out_valid fb_out_data* fb_out_tag*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {fb_out_valid fb_out_data* fb_out_tag*}]

# Scan ports on clk
# A zone's scan ports give the outside 40% of the period each way. The
# zones' chains reach the top's ports through about 3,000 um of repeated
# wire from the hub, so the tester keeps that share less 2.0 ns.
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period] - 2.0}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# Ring ports on ring_clk
set ring_inputs [get_ports {ring_in_data* ring_in_frame}]
set ring_outputs [get_ports {ring_out_data* ring_out_frame}]
set_input_delay {*}$ring_clock -max 18.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 18.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Zone output budgets at the zones' pins, in the flow
# Each zone drives its functional outputs by its 3.5 ns output budget before
# the next edge (less the setup uncertainty), and the top's wire and logic
# from the pin to its register get the 3.5 ns. Sign-off times the whole path
# from the zone's register, which passes while the zone drives early: on
# top-route-10 the top's path from zo_valid through the egress merge took up
# to 5.6 ns, 2.068 ns over the budget (flat-7). In the flow each pin is also
# a start point at the zone's latest arrival, so that the repair keeps the
# top's share within the budget; the flat check compares the budgets at the
# pins of every instance, so sign-off itself does not read these lines.
if { [info exists ::env(ZIC_IN_FLOW)] } {
  set zone_outputs [get_pins {u_zone*/zo_valid u_zone*/zo_data* u_zone*/zo_band* u_zone*/zs_* u_zone*/bist_done u_zone*/bist_fail}]
  set zone_output_arrival [expr {[get_property [get_clocks clk] period] - 0.26 - 3.5}]
  set_input_delay {*}$core_clock -max $zone_output_arrival $zone_outputs

  # The SRAMs' read paths keep the specification's 0.3 ns margin
  # The slowest read takes about 6.4 ns from A_CLK to A_DOUT at the slow
  # corner, so a late derate of 1.10 in place of 1.05 adds about 0.32 ns,
  # and the repair keeps each read path that much ahead. On top-route-10
  # u_hist3 kept only +0.093 ns (flat-7). The flat check measures the margin
  # with the common derate.
  set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
  if { [llength $srams] > 0 } {
    set_timing_derate -late -cell_delay 1.10 $srams
  }
}
# Bound every crossing to one functional core clock period
set crossing_bound 8.68

# The raw resets are asynchronous and released through the synchronizers of
# each level (directly to the registers in test mode), so they carry a delay
# bound and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# bist_start comes from the tester at any time and passes a two-flop
# synchronizer, so it carries a delay bound and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]

# bist_done and bist_fail change once per BIST run and are read by the tester
# long after, so they carry a delay bound and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports {bist_done bist_fail}]
set_false_path -hold -to [get_ports {bist_done bist_fail}]

# Ring node crossings
# Names are those of the flow's linked netlist, one level per slash. Synthesis
# names some capture registers after the ports that they drive, so held data
# is bounded up to the receiving clock rather than to named pins.
set node u_node

# The first stages of the ring node's two-flop synchronizers sample a signal
# of the other clock, so their inputs are bounded without a hold check.
set core_to_ring [get_pins "$node/u_ack_sync/stage*/D $node/u_mirror_req_sync/stage*/D $node/u_core_reset_to_ring/stage*/D"]
set ring_to_core [get_pins "$node/u_req_sync/stage*/D $node/u_mirror_ack_sync/stage*/D $node/u_ring_reset_to_core/stage*/D"]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring
set_false_path -hold -from [get_clocks clk] -to $core_to_ring
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# The held request is stable from before the request reaches the core side
# until the acknowledge returns, and is captured only after the synchronized
# request, so its paths into clk are bounded without a hold check.
set held_request [get_cells $node/held_*]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# The weight read word is held until the request closes and is copied on the
# ring side only after the synchronized acknowledge, so its paths are bounded
# without a hold check.
set response [get_cells $node/response*]
set_max_delay $crossing_bound -ignore_clock_latency -from $response -to [get_clocks ring_clk]
set_false_path -hold -from $response -to [get_clocks ring_clk]

# The status snapshot is held for the whole mirror loop and copied on the ring
# side only after the synchronized request, so its paths into ring_clk are
# bounded without a hold check.
set snapshot [get_cells $node/snapshot_*]
set_max_delay $crossing_bound -ignore_clock_latency -from $snapshot -to [get_clocks ring_clk]
set_false_path -hold -from $snapshot -to [get_clocks ring_clk]

# Scan lockup latches
# The chains and their lockup latches exist only once placement has stitched
# them, so an earlier read finds none and sets nothing here.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  # A lockup latch feeds only the scan input of a flop of the other clock,
  # which scan_en keeps deselected in this mode, so its paths are bounded
  # without a hold check.
  set_max_delay $crossing_bound -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}
