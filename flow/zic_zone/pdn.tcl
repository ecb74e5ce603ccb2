# Zone power grid
# Connect supply pins by name
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid with TopMetal1 block pins
# Rails reach TopMetal1 by via stacks. Metal5 straps across the rows would
# block those stacks, so Metal5 carries supply only over the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the macros' Metal4 supply pins with Metal5
# VDD! reaches only 38.8 um in from the pin edge. Straps from 8 um at a 30 um
# pitch put a VDD and VSS pair inside that band at the bottom (R0) and at the
# top (MX) of the 191.34 um macro.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 6.0 -pitch 30.0 -offset 8.0 \
  -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
