# The partition row sets the width, as in the base outline. The height is the
# whole number of rows that the outline's aspect ratio gives, and the strip S2
# takes what the other bands leave, which must be at least NORTH_BAND.

source $::env(FLOW_DIR)/cep_top/compact/bands.tcl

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
set sites [expr { int(ceil($row_width / $site_width - 1e-6)) }]
set core_width [expr { $sites * $site_width }]
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_width [expr { $core_width + 2 * $margin_x }]

set rows [expr { int(ceil(($die_width / $::env(OUTLINE_ASPECT) - 2 * $margin_y) / $row_height)) }]
set core_height [expr { $rows * $row_height }]
set die_height [expr { $core_height + 2 * $margin_y }]

set bands [compact_bands 0 $core_height 0 $core_width]
if { [dict get $bands north_band] < $::env(NORTH_BAND) } {
  error [format "floorplan: strip S2 of %.2f um, under NORTH_BAND = %s um" [dict get $bands north_band] $::env(NORTH_BAND)]
}
if { [dict get $bands side] < 0 } {
  error "floorplan: three bank columns do not fit in the core"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

puts [format "floorplan: %d rows of %d sites, core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1), %.0f um2" \
  $rows $sites $core_width $core_height $die_width $die_height [expr { $die_width / $die_height }] \
  [expr { $die_width * $die_height }]]
puts [format "floorplan: bank rows A, B and C at %.2f, %.2f and %.2f um, strip S1 %.2f um, strip S2 %.2f um" \
  [dict get $bands row_a] [dict get $bands row_b] [dict get $bands row_c] $::env(BANK_BAND) [dict get $bands north_band]]
puts [format "floorplan: side area %.2f um, bank columns at %s um" [dict get $bands side] \
  [join [lmap x [dict get $bands columns] { format %.2f $x }] {, }]]
