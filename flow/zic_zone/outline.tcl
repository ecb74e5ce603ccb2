# Zone outline
# The core is sized for 52% utilization on the routed block, and the macros
# count in full. Synthesis buffers are left out of the count. Scan flops and
# placement repair alone took the cells from 430,000 to 533,000 um2 (1.24
# times) in zone-place-2, and the clock tree and timing repair add more, so
# the cells are allowed to grow by 45%.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { ![string match sg13g2_buf_* [$master getName]] } {
    set cell_area [expr {$cell_area + $area}]
  }
}

set growth 1.45
set utilization 0.52
set aspect 0.8
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]

# Snap the core to the site and row grid
set site_width 0.48
set row_height 3.78
set core_height [expr {$row_height * ceil(sqrt($core_area / $aspect) / $row_height)}]
set core_width [expr {$site_width * ceil($aspect * $core_height / $site_width)}]

# Keep a margin for the pins and the outer grid
set margin 10.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "Outline: cells %.0f um2 (x%.2f), macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $growth $macro_area $core_width $core_height]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
