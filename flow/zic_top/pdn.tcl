# Top power grid
# Connect supply pins by name
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid of the top's own areas
# Metal1 rails reach the TopMetal1 straps by via stacks. TopMetal2 straps
# cover the whole die, over the zones too, and carry the supply to every grid.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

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
