# The height follows from the cell area at the target placement density, with
# the die built from whole rows and sites.

set block [ord::get_db_block]
foreach lib [[$block getDb] getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] ne "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set dbu [$block getDbUnitsPerMicron]
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# cell area with every flop already a scan flop
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
  if { [$master isBlock] } {
    set halo $::env(MACRO_HALO)
    set macro_area [expr { $macro_area + ([$master getWidth] / double($dbu) + $halo) \
      * ([$master getHeight] / double($dbu) + $halo) }]
    continue
  }
  if { [dict exists $::env(SCAN_FLOPS) [$master getName]] } {
    set scan_master [[$block getDb] findMaster [dict get $::env(SCAN_FLOPS) [$master getName]]]
    set area [expr { [$scan_master getWidth] * [$scan_master getHeight] / double($dbu) / $dbu }]
  }
  set cell_area [expr { $cell_area + $area }]
}

set margin_x [expr { $::env(CORE_MARGIN_SITES) * $site_width }]
set margin_y [expr { $::env(CORE_MARGIN_ROWS) * $row_height }]
set sites [expr { int(floor(($::env(DIE_WIDTH) - 2 * $margin_x) / $site_width)) }]
set core_width [expr { $sites * $site_width }]
set core_needed [expr { $cell_area / $::env(TARGET_DENSITY) + $macro_area }]
set rows [expr { int(ceil($core_needed / $core_width / $row_height)) }]

# An outline that the top already places keeps its row count, and the starting
# density follows from the cells.
if { [info exists ::env(CORE_ROWS)] && $::env(CORE_ROWS) ne "" } {
  set rows $::env(CORE_ROWS)
}
set core_height [expr { $rows * $row_height }]

set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

puts [format "floorplan: cells %.0f um2 with scan, macros and halos %.0f um2" $cell_area $macro_area]
puts [format "floorplan: %d rows of %d sites, core %.2f x %.2f um, die %.2f x %.2f um" \
  $rows $sites $core_width $core_height $die_width $die_height]
puts [format "floorplan: starting density %.1f %%" \
  [expr { 100.0 * $cell_area / ($core_width * $core_height - $macro_area) }]]
