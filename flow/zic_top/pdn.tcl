# Top power grid
# Connect supply pins by name
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Drop row pieces that the zones' halos leave at the ends of a row. Such a
# piece, 2.4 um wide at the band's north-west corner, holds rails that no
# strap reaches, and the grid's channel repair then stops (PDN-0179).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] - [$box xMin] < 20 * $dbu } {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "Dropped $dropped row pieces under 20 um"

# Build the cell grid of the top's own areas
# Metal1 rails reach the TopMetal1 straps by via stacks. TopMetal2 straps
# cover the whole die, over the zones too, and carry the supply to every grid.
# They are 6 um wide: with 4 um straps the north-east zone's supply met the
# west edge's pins through 2,000 um of TopMetal2, and the MBIST drop on VSS
# was 1.018% against the top's 1.0% share (top-route-17). The 5 um between a
# pair keeps the kit's recommended spacing of lines wider than 5 um (TM2.bR).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 5.0 -pitch 75.6 -offset 20.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The straps stop at the zones' edges, so the north row's TopMetal2 straps
# would reach the south only through the zones (zic_top:grid, top-route-2).
# A TopMetal1 strap in each outer margin joins them, VSS in the west and VDD
# in the east. The margins hold no zone pins, since every zone turns its pin
# edge to the channel, where a pair's via stacks to the rails had left 125
# global-route overflows.
set zone_west 1e9
set zone_east 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "zic_zone" } {
    set box [$inst getBBox]
    set zone_west [expr {min($zone_west, [$box xMin] / double($dbu))}]
    set zone_east [expr {max($zone_east, [$box xMax] / double($dbu))}]
  }
}
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
# the core keeps its margin inside the notch too
set notch_x [expr {1.5 * [[$block getDieArea] yMax] / double($dbu) / 2}]
set core_block_east [expr {$notch_x - $core_west}]
# Each strap keeps 2 um from the zone's edge; closer, the west one was cut
# wherever it passed a zone.
set link_width 2.2
set link_clearance 2.0
foreach {net low high side} [list VSS $core_west $zone_west -1 VDD $zone_east $core_block_east 1] {
  if { $high - $low < $link_width + $link_clearance + 0.5 } {
    error [format "no room for the %s link strap between %.2f and %.2f um" $net $low $high]
  }
  if { $side < 0 } {
    set centre [expr {$high - $link_clearance - $link_width / 2}]
  } else {
    set centre [expr {$low + $link_clearance + $link_width / 2}]
  }
  set centre [expr {0.01 * round(100 * $centre)}]
  puts [format "Link strap %s at %.2f um, between %.2f and %.2f um" $net $centre $low $high]
  add_pdn_stripe -grid core -layer TopMetal1 -width $link_width -pitch 75.6 \
    -offset [expr {$centre - $core_west}] -number_of_straps 1 -nets $net
}

# Join the zones' TopMetal1 pins from the TopMetal2 straps above
define_pdn_grid -name zone -macro -cells zic_zone -voltage_domains CORE
add_pdn_connect -grid zone -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5
# VDD! reaches only 38.8 um in from the pin edge. Straps from 8 um at a 30 um
# pitch put a VDD and VSS pair inside that band in R0 and in MX.
define_pdn_grid -name sram -macro \
  -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 6.0 -pitch 30.0 -offset 8.0 \
  -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
