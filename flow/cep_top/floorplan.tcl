# The partition row sets the width: four partitions with their channels. The
# height holds the south strip, the partitions, the bank rows, the bank bands
# and the north band, and is stretched to the outline's aspect ratio, the
# bank bands taking what is left. The die is built from whole rows and sites.

source $::env(FLOW_DIR)/cep_top/bands.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] ne "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]
set quad_width [expr { [[$db findMaster cep_quad] getWidth] / double($dbu) }]

set row_width [expr { 4 * $quad_width + 3 * $::env(CHANNEL) }]
set sites [expr { int(ceil($row_width / $site_width)) }]
set core_width [expr { $sites * $site_width }]
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_width [expr { $core_width + 2 * $margin_x }]

set bands [top_bands 0 0]
set least [expr { [dict get $bands fixed] + ([dict get $bands rows] - 1) * $::env(BANK_BAND) }]
set core_height [expr { max($least, $die_width / $::env(OUTLINE_ASPECT) - 2 * $margin_y) }]
set rows [expr { int(ceil($core_height / $row_height)) }]
set core_height [expr { $rows * $row_height }]
set die_height [expr { $core_height + 2 * $margin_y }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
set bands [top_bands $margin_y [expr { $margin_y + $core_height }]]

puts [format "floorplan: %d rows of %d sites, core %.2f x %.2f um, die %.2f x %.2f um (%.2f:1)" \
  $rows $sites $core_width $core_height $die_width $die_height [expr { $die_width / $die_height }]]
puts [format "floorplan: %d bank rows, bank bands of %.1f um" [dict get $bands rows] [dict get $bands band]]
